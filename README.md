# Azov-DECON

Azov-DECON is the two-dimensional frequency-domain deconvolution and
region-of-interest block of a liquid-argon TPC readout ASIC. It takes tiles of
16 wires by 128 ticks on a 32-bit AXI4-Stream, runs a real wire transform, a
128-point time transform, a multiply by a stored response spectrum, the
inverse transforms, and sends the samples above a per-group threshold out on a
second stream. Registers and the spectrum load use AHB-Lite. The block is hardened
flat in IHP SG13G2 at 120 MHz with seven SRAM macros.

![Routed layout of azov_decon, the release 1.1 final (rel11_final, built from an empty build folder; picture by make pictures-layout)](runs/layout_1_1.png)

## Status: release 1.1, signed off

| release | commit | judging run | what changed |
|---|---|---|---|
| 1.0 | `118b3fb` | `rel2_release` (SIGNOFF PASS, release bars) | first release: the final of the clock trunk |
| 1.1 | `2a302fe` | `rel11_release` (SIGNOFF PASS, release bars) | clock power recovery on the same RTL: local clock trees grown in eights from the sinks and sized for their load, no dummy loads, the core reset and the gate copies' enable nets built as buffered trees, the trunk's double-width rule kept through the ECO; `clk` network 31.93 to 11.35 mW in the sign-off's power check |

Release 1.1 is commit `2a302fe`, judged by the run `rel11_release`. Its
RTL is release 1.0's (frozen at `3adca58`); only the flow changed. Every
figure in the targets table below comes from the 1.1 final. Release 1.0
stays buildable from `118b3fb`, and its figures stand in the record
[Release sign-off](runs/signoff_release.rst) and beside 1.1's in the power
and clock table below.

`make signoff-record` on the 1.1 final (`rc2_record`) wrote
`runs/signoff.csv`, committed in `2a302fe`. A fresh clone of `89ca378`, with
`build/` a link to an empty folder under /var/cache, built every stage from
nothing in 2 h 28 min on eight threads into the same databases as the
candidate final `rc2_final`, byte for byte, its GDS differing only in the
time stamps (`rel11_final`). The same checkout, moved to `2a302fe`, ran
`make signoff`: the views and their check (329 of 329 port checks), then the
full sign-off with the release bars: **SIGNOFF PASS** at the level
`azov_decon`, 30 checks passed and none open, with an empty
`signoff/pending`, the record's 23 figures within their bars, and `equiv` and
`rtl` proving the final against the synthesised netlist and the RTL
(`rel11_release`, `signoff run --release`, 06:53 to 07:51). The project's own
checks pass on the same final with the release run's extraction: scan shift,
the reset check, clock tree, worst paths with recovery and removal, power,
floorplan, integration figures, and the enable nets on the routed block
before the ECO (`rel11_release_own`; `make signoff: 0 of 12 steps failed`).

Every figure names the run that made it; the runs are listed in the
[run table](runs/runs.csv) with a record for each run that decided
something, and the record [Release 1.1](runs/release_1_1.rst) gives the runs
of this release. The `runs/signoff.csv` of its release commit came from
`rc2_record`, and the release run found each of its 23 figures within its
bar; on main it now holds 1.2's record (`rel12_record`).

| target | limit | 1.1 measured | run |
|---|---|---|---|
| tile period at saturation | at most 2,200 cycles | 2,048 | bench `workload`, `rel11_release` |
| latency, last beat to first output | at most 2,400 cycles | 2,234 | bench `workload`, `rel11_release` |
| `clk` setup, every corner, both modes, extracted | met | +0.086 ns (`func`, slow); `shift` +6.034 ns | `rel11_release` |
| hold, every corner, both modes, extracted | met | +0.050 ns (fast) | `rel11_release` |
| slew, capacitance, fanout | Liberty's, 8 | met, 0 pins over | `rel11_release` |
| clock pin slew at typical | 150 ps | 116.99 ps at worst, no clock pin on a branch net | `rel11_release`, `rel11_release_own` |
| `clk` insertion delay and skew, slow | 2.7 ns, 0.6 ns | 2.561 ns and 0.568 ns | `rel11_release_own` |
| `clk` network power at full load, typical, sign-off's power check | at most 24.0 mW | 11.35 mW of clock power, both trees (1.0: 31.93 mW); `clk` alone 11.306 mW by the power script | `rel11_release`, `rel11_release_own` |
| dummy loads on either tree | none | none; 2,434 `clk` tree buffers, each sized from the plan's derivation | `rel11_release_own` |
| trunk with its double-width, double-spacing rule on the final | kept | all six trunk nets, none open | `rel11_final` |
| gate copies' enable nets on the routed block before the ECO | no slew or capacitance miss | 0 of 64 pins over a limit lie on them | `rel11_release_own` |
| core reset recovery and removal | met at slow and fast | recovery +5.172 ns and +6.925 ns, removal +1.720 ns and +0.613 ns | `rel11_release_own` |
| static IR drop per rail | 3% | 0.36% on `VDD`, 0.06% on `VSS`, fed over every TopMetal1 strap | `rel11_release` |
| idle and one-group power | 15% and 60% of full load | 3.8% and 54.3% of 57.25 mW (standard cells, typical, the sign-off's extraction) | `rel11_release_own` |
| flip-flops behind clock gates | at least 90% | 99.4% (11,620 of 11,694) | `rel11_release_own` |
| every flip-flop on scan; scan shift through every chain | all | 11,694 of 11,694; 8 chains (11,563 flops on `clk` in 7, 131 on `hclk`) | `rel11_release_own` |
| die area | at most 4,070,000 um2 | 4,069,378 um2 (2387.04 x 1704.78 um) | `rel11_release` |
| utilization at the floorplan, aspect | 53%, 1.4:1 | 52.95%, 1.40 | `rel11_release_own`, `fp_fixed` |
| cells (planned about 32,000) | estimate | 61,122 after synthesis | `rel11_release` |
| testbench, RTL and gate level | every run passes | 16 of 16 on RTL; 24 of 24 on the synthesised and final netlists | `rel11_release` |
| line and branch coverage | 90% | 99.6% and 99.4% by the main bench | `rel11_release` |
| mutants caught | 26 of 30, control 14 of 20 | 26 of 30, control 15 of 20 by the main bench, which binds at a release | `rel11_release`, `rc2_record` |
| RTL and synthesised netlist against the final | proved | synthesised netlist: every register and 2,012 of 2,012 macro inputs proved; RTL: 61 of 37,554 points on 20,000 random cycles. Inside the record run both checks failed on points that they proved alone on the same files | `rel11_release`, `rc2_record`, `eqrtl_rc2` |
| no control output unknown after reset | none | none | `rel11_release_own` |
| DRC and LVS | clean | the kit's decks 0 markers (front-end, back-end and wells at the release; the extra decks, which a release of this size leaves out, in the record run; density not checked, as the block draws no fill); LVS clean | `rel11_release`, `rc2_record` |

## On main: release 1.2 in progress

Release 1.1 stays the release until 1.2 is signed off. Main's flow builds 1.2
on the same RTL: spare cells in the base layers, register names that the
equivalence checks pair by, and a tree stage and global route that give the
worst setup path back its margin. The 1.2 candidate final is `r12d_final`,
built by `make final THREADS=8` from commit `8f68163`, and built again into
the same databases from an empty build folder (`rel12_final`). Its record
run passed: **SIGNOFF PASS**, 29 checks passed, `equiv` and `rtl` with every
register paired, and the kit's DRC decks, the extra decks among them, with 0
markers (`rel12_record`, `make signoff-record`, which wrote
`runs/signoff.csv`). The release run from a clean checkout of the commit
that holds that record is still to be made, so 1.2 is not yet the release.
What the candidate has shown:

- Spare cells: 42 clusters of spare gates, ties and scan flip-flops, 1,566
  cells in 20,118.1 um2 (two `sdff` on `clk` in each, four `hsdff` on `hclk`
  in the three clusters that serve the AHB registers), every register within
  a 332.9 um run round no SRAM of a cluster and every `hclk` register within
  258.9 um of one with `hclk` flip-flops, against the plan's 400 um (plan,
  Spare cells; floorplan check and integration figures on `r12d_final`). The
  floorplan check holds the clusters in CI and on the final, and fails on a
  database short of a spare (`spares_check_bad`).
- Equivalence: synthesis keeps every register's name and the tree stage
  names each gate copy after its gate. On `r12d_final`, `equiv` proved 11,742
  registers and 2,012 of 2,012 macro inputs, and `rtl` passed 7 of 7 items
  with no register without a partner, in a partial sign-off run
  (`r12d_signoff`) and in the full record run (`rel12_record`).
- Worst setup at slow: +0.238 ns (`r12d_signoff`, `u_specmul`'s
  `coef_difference_q[12]`), against +0.086 ns on 1.1 and the +0.2 ns target.
  1.1's worst path, in the first rotator, now has its launch and capture
  clocks 0.05 ns apart, and its crossing of the delay-line SRAM takes a
  `buf_8` beside its driver (record [Rotator skew](runs/rotator_skew.rst)).
  Hold +0.050 ns at fast.
- Clock tree on the final, slow: `clk` 2.154 to 2.545 ns, skew 0.391 ns
  (1.1: 0.568 ns), the spare flip-flops inside the range, no dummy load, no
  clock pin on a branch net (`r12d_own`).
- The other partial sign-off groups pass on the candidate: power 75.45 mW at
  full load, IR drop 0.30%, clock pin slew 109.15 ps, electrical, corners,
  structure and placement (`r12d_signoff`); scan shift through every chain
  with the spare flip-flops, the reset check, the views check (329 of 329)
  and the enable nets pass too (`r12d_own`).

![Spare clusters on the 1.2 candidate final r12d_final, each cluster's cells in yellow (make pictures-spares)](runs/spares.png)

![Routed layout of the 1.2 candidate final r12d_final (make pictures-layout)](runs/layout.png)

## Power and clock figures

Release 1.0 and release 1.1 side by side, each on its final with the
sign-off's extraction: the power script's figures are the standard cells' at
the typical corner in the testbench runs named (record [Power and clock
figures](runs/power_clock.rst) for 1.0, [Release 1.1](runs/release_1_1.rst)
for both), and the block's figures are the sign-off's power check.

| figure | 1.0 (`118b3fb`) | 1.1 (`2a302fe`) | runs (1.0; 1.1) |
|---|---|---|---|
| whole block at full load, SRAMs included (sign-off's power check) | 94.44 mW | 73.83 mW | `rel1_record`; `rel11_release` |
| of it SRAMs; `clk` network | 16.43 mW; 31.93 mW | 16.43 mW; 11.35 mW | same |
| standard cells at full load (`+test=workload`) | 77.865 mW | 57.252 mW | `rel1_final_power`; `rel11_release_own` |
| idle (`+test=idle`), share of full load | 3.761 mW, 4.8% | 2.170 mW, 3.8% | same |
| one group (`+test=one_group`), share of full load | 42.096 mW, 54.1% | 31.088 mW, 54.3% | same |
| clock group at full load (`clk`, `hclk`, port nets) | 31.931 mW | 11.353 mW | same |
| `clk` network by the power script; of it leaf buffers | 31.778 mW; 16.509 mW | 11.306 mW; 1.923 mW | `rel10_final_power`; `rel11_release_own` |
| flip-flops behind clock gates | 99.4% | 99.4% | `rel1_final_power`; `rel11_release_own` |
| `clk` insertion at slow, earliest to latest; skew | 2.021 to 2.575 ns; 0.555 ns | 1.993 to 2.561 ns; 0.568 ns | `rel2_release_own`; `rel11_release_own` |
| `hclk` insertion at slow, earliest to latest | 0.696 to 1.116 ns | 0.567 to 0.990 ns | `rel2_release_own`; `rel11_release_own` |
| `clk` tree cells | 3,584 buffers and inverters, 290 clock gates, 833 dummy loads | 2,434 buffers, 291 clock gates, no dummy load | `rel1_final_clock_tree`; `rel11_release_own` |
| worst clock pin slew at typical | 84.46 ps | 116.99 ps | `rel2_release`; `rel11_release` |
| worst setup (`func`, slow); worst hold (fast) | +0.218 ns; +0.032 ns | +0.086 ns; +0.050 ns | `rel2_release`; `rel11_release` |
| core reset recovery at slow; removal at fast | +2.382 ns; +0.658 ns | +5.172 ns; +0.613 ns | `rel10_final_paths`; `rel11_release_own` |

The `clk` network's power in the sign-off's power check fell from 31.93 mW
to 11.35 mW, and the block's from 94.44 mW to 73.83 mW. The leaf
buffers, half of 1.0's clock power, now take 1.9 mW: the tree stage grows
the local trees in eights from the sinks up and sizes each buffer for its
load (Azov-DECON plan, Clock tree), where 1.0's tree builder gave
most leaves a `buf_16` (2,254 of 2,551). The worst clock pin slew rose from
84 ps to 117 ps, inside the 150 ps that the derivation sized the leaves for,
and the skew by 13 ps to 0.568 ns, inside 0.6 ns. The setup margin fell from 0.218 ns to 0.086 ns, on a path inside
the first twiddle rotator whose capture clock comes 0.32 ns before its launch
clock (record [Release 1.1](runs/release_1_1.rst), Worst paths on the final).

## Closed and open

Closed: release 1.1, SIGNOFF PASS with the release bars from a clean
checkout (`rel11_release`), with the project's own checks passing on the
same final (`rel11_release_own`), and the record run before it
(`rc2_record`); release 1.0, SIGNOFF PASS with the release bars from a clean
checkout (`rel2_release`); the specification, reference model and full-size
RTL (frozen at `3adca58`); the testbench, bit-exact on every run at RTL and
gate level, with the coverage and mutant bars met; constraints for `func`
and `shift`; the outline fixed as numbers and held by the floorplan check
(`fp_fixed`) and the goal of at most 4.07 mm2; the flow from synthesis to
GDS, rebuilt from an empty build folder into the same databases
(`rel11_final`, as `rel2_final` did for 1.0); the clock trunk and the local
trees, whose final meets the insertion, skew, clock pin slew and clock power
limits with no dummy load; the derivation of the tree sizes in the plan, with
`scripts/clock_tree_sizing.py`, which fails when the tree stage's table
differs from it; the split of 1.0's clock power by class (`rel10_final_power`)
against 1.1's; an independent review of the change, whose findings stand in
the design review with their runs; the trunk's double-width rule kept through
the ECO, fixed at its cause ([Trunk rule in the ECO](runs/trunk_rule_eco.rst));
the core reset built as a buffered tree, with recovery and removal read at
both corners; 1.0's worst setup path, long because its register stood across
the delay-line SRAM from its logic, fixed at that cause by the tree stage,
which moves such registers beside their logic (record [Local clock
trees](runs/clock_tree_local.rst), Straddled registers); the gate copies' enable nets buffered by the tree stage, with
no slew or capacitance miss on them before the ECO; the hand-off views and
their check, and the integration notes, from the 1.1 final (`rel11_views`,
`rel11_release_own`).

Open (nothing that the sign-off judges; `signoff/pending` is empty):

- release 1.2: the candidate final `r12d_final` (flow of `8f68163`) passes
  the record run (`rel12_record`, SIGNOFF PASS) and the project's own
  checks, and the integration notes come from it; the release run from a
  clean checkout of the record commit is still to be made;

- mutants 100 and 110 (idle clock gating and SRAM enables) survive the main
  bench; the idle checks, an extra bench, catch both, but a release does not
  count an extra bench;
- the cell count, near twice the planned 32,000, which the specification
  corrects from the first synthesis rather than cutting function.

Known weaknesses: the IR figure feeds the grid over every TopMetal1 strap
(no pads or bumps are named as sources), so it is the drop below TopMetal1
alone; 61 of the `rtl` check's compare points rest on random simulation, not
a proof; the Liberty views are models, whose input setup read up to 0.52 ns
better and output setup up to 0.29 ns worse than flat timing on the ninth
pass's final (record Hand-off views; not measured on 1.1's); placement still
estimates wires with the platform's values (the fitted ones serve from the
tree stage on); the sign-off's `equiv` check failed two SRAM clock pins
inside both record runs and passed alone on the same files, and on 1.1's
record run its `rtl` check failed too and passed alone (`rc2_record`,
`eqrtl_rc2`), a dependence on the run whose cause was not found (on the
1.2 candidate both pass with every register paired, `r12d_signoff`); the
setup margin at slow is 0.086 ns on 1.1, against 0.218 ns on 1.0 and
0.238 ns on the 1.2 candidate.

The RTL is frozen at `3adca58`, which registers the enables of two late
clock-gate paths (the tile information in `u_engine`, and a ready term in
`u_roi`). Later changes are to the testbench, the flow and the documents.

## Tools

The project needs the `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3
and the IHP SG13G2 PDK in `$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff run
signoff/azov_decon.toml` signs the block off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, function sign-off, flow through global placement and the spare cells with its checks, early sign-off |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `report` | one flow stage each, rerun when its inputs' content changes |
| `make flow-ci` | the flow through global placement and the spare cells, with the floorplan, spare, scan and constraint checks |
| `make scan-stitch`, `cts`, `grt`, `drt`, `routed` | the layout stages, to the routed database and GDS |
| `make clock-tree-grt`, `power-grt` | the clock tree report and the power script, with the clock network split by class, on the global-route database and its own routes |
| `make routed-parasitics`, `eco`, `final` | the sign-off's extraction of the routed block, two ECO passes timed with it and with the first pass's own, and the final database and GDS |
| `make views`, `check-views` | GDS, abstract LEF, netlist, SPEF and Liberty for the slow and fast corners (one corner a session), SDC for `func` and `shift`; then the abstract and both Liberty views timed together in a wrapper |
| `make scan-shift`, `clock-tree-final`, `paths-final`, `power-final`, `floorplan-final`, `reset-xcheck` | the project's own checks: the first five on the final (`paths-final` gives the worst setup, hold, recovery and removal paths at slow and fast), the last on the RTL |
| `make enable-nets-routed` | the routed block before the ECO: no slew or capacitance miss on a clock gate's enable or test enable net |
| `make signoff` | every stage from a clean checkout, the ECO, the views and their check, the full sign-off run with the release bars (`--release`, which compares its figures with `runs/signoff.csv`) and the own checks; takes hours, runs outside CI, and keeps each stage by content so that a stopped run resumes |
| `make signoff-record` | a full sign-off run of its own that writes `runs/signoff.csv` (`--record`) |
| `make pictures-layout` | the layout picture in `runs/` |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` |

`build/` holds every result and is not committed. `runs/signoff.csv` holds the
main figures for the sign-off's record check; `make signoff-record` writes it,
and the committed copy comes from the full run `rel12_record` on the 1.2 final
(1.1's, from `rc2_record`, is in its release commit `2a302fe`).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | Azov-DECON specification, interface, verification plan, design review, integration notes |
| `rtl/` | Verilog-2005 RTL, one module per file |
| `tb/` | top-level testbench and unit testbenches |
| `model/` | bit-exact reference model and case generator |
| `tests/cases/` | generated test inputs and expected beats |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | one Tcl script per flow stage |
| `scripts/` | the project's own checks and the layer RC fit |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table and run records |
