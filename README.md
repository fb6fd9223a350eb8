# Azov-DECON

Azov-DECON is the two-dimensional frequency-domain deconvolution and
region-of-interest block of a liquid-argon TPC readout ASIC. It takes tiles of
16 wires by 128 ticks on a 32-bit AXI4-Stream, runs a real wire transform, a
128-point time transform, a multiply by a stored response spectrum, the
inverse transforms, and sends the samples above a per-group threshold out on a
second stream. Registers and the spectrum load use AHB-Lite. The block is hardened
flat in IHP SG13G2 at 120 MHz with seven SRAM macros.

![Routed layout of azov_decon, the final of the clock trunk (rel1_final, rebuilt byte for byte from an empty build folder in rel2_final)](runs/layout.png)

## Status: release 1.0, signed off

| release | commit | judging run | what changed |
|---|---|---|---|
| 1.0 | `118b3fb` | `rel2_release` (SIGNOFF PASS, release bars) | first release: the final of the clock trunk |
| 1.1 | not yet | none yet; candidate final `rc2_final` (flow of `fda999f`) | clock power recovery on the frozen RTL, in progress on main |

Release 1.0 is commit `118b3fb`, judged by the run `rel2_release`, and its
layout is the final of the clock trunk. It stays buildable from that commit,
and it is the release: every figure in the targets table below comes from it.

`make signoff` in a clean checkout, with `build/` a link to an empty folder, rebuilt it from nothing
byte for byte in about two and a half hours on eight threads (`rel2_final`,
checkout of `603249d`). The same checkout, moved to `118b3fb` to take the
committed record, ran the full sign-off with the release bars: **SIGNOFF
PASS** at the level `azov_decon`, 30 checks passed and none open, with an
empty `signoff/pending` (`rel2_release`, `signoff run --release`). The
project's own checks pass on the same final: scan shift through every chain,
the four-state reset check, the clock tree's insertion and skew, power ratios
and gated share, the views check and the integration figures
(`rel2_release_own`; `make signoff: 0 of 9 steps failed`), and the floorplan
check, run on the same final after it (`rel2_release_floorplan`). The figures below
come from that run and from the record run on the same final (`rel1_record`),
and they hold for `118b3fb`: commits after it change the tree stage and the
global-route stage, so main no longer builds that layout. The section Towards
release 1.1 gives what main builds now. The record
[Release sign-off](runs/signoff_release.rst) gives every run.

Every figure names the run that made it; the runs are listed in the
[run table](runs/runs.csv) with a record for each run that decided
something. `runs/signoff.csv` comes from `rel1_record`, and the release run
found each of its 23 figures within its bar.

| target | limit | measured | run |
|---|---|---|---|
| tile period at saturation | at most 2,200 cycles | 2,048 | bench `workload`, `rel2_release` |
| latency, last beat to first output | at most 2,400 cycles | 2,234 | bench `workload`, `rel2_release` |
| `clk` setup, every corner, both modes, extracted | met | +0.218 ns (`func`, slow); `shift` +6.008 ns | `rel2_release`, `rel1_record` |
| hold, every corner, both modes, extracted | met | +0.032 ns (fast) | `rel2_release` |
| slew, capacitance, fanout | Liberty's, 8 | met, 0 pins over | `rel2_release` |
| clock pin slew at typical | 150 ps | 84.46 ps at worst, no clock pin on a branch net | `rel2_release`, `rel2_release_own` |
| `clk` insertion delay and skew, slow | 2.7 ns, 0.6 ns | 2.575 ns and 0.555 ns (2.981 ns and 0.963 ns on the ninth pass) | `rel2_release_own`, `r9_eco_clock_tree` |
| static IR drop per rail | 3% | 0.34% on `VDD`, 0.07% on `VSS`, fed over every TopMetal1 strap | `rel2_release` |
| idle and one-group power | 15% and 60% of full load | 4.8% and 54.1% of 77.9 mW (standard cells, typical, the sign-off's extraction) | `rel2_release_own` |
| flip-flops behind clock gates | at least 90% | 99.4% (11,620 of 11,694) | `rel2_release_own` |
| die area | at most 4,070,000 um2 | 4,069,378 um2 (2387.04 x 1704.78 um) | `rel2_release` |
| utilization at the floorplan, aspect | 53%, 1.4:1 | 52.95%, 1.40 | `rel2_release_floorplan`, `fp_fixed` |
| cells (planned about 32,000) | estimate | 61,122 after synthesis | `rel2_release` |
| testbench, RTL and gate level | every run passes | 16 of 16 on RTL; 24 of 24 on the synthesised and final netlists | `rel2_release` |
| line and branch coverage | 90% | 99.6% and 99.4% by the main bench | `rel2_release` |
| mutants caught | 26 of 30, control 14 of 20 | 26 of 30, control 15 of 20 by the main bench, which binds at a release (17 of 20 with the idle checks) | `rel2_release`, `rel1_record` |
| RTL and synthesised netlist against the final | proved | synthesised netlist: every register and macro input proved (the record run left two SRAM clock pins unproved once); RTL: 61 of 37,554 points on 20,000 random cycles | `rel2_release`, `rel1_record`, `rel1_equiv_only` |
| scan shift through every chain | every chain | 8 chains (11,563 flops on `clk` in 7, 131 on `hclk`) | `rel2_release_own` |
| no control output unknown after reset | none | none | `rel2_release_own` |
| DRC and LVS | clean | the kit's decks 0 markers (front-end, back-end and wells at the release; the extra decks, which a release of this size leaves out, in the record run; density not checked, as the block draws no fill); LVS clean | `rel2_release`, `rel1_record` |

## Power and clock figures

From the final with the sign-off's extraction at the typical corner (record
[Power and clock figures](runs/power_clock.rst)); power is the standard
cells' in the testbench runs named. The record run and the release run gave
the same figures again (`rel1_record_own`, `rel2_release_own`).

| figure | value | run |
|---|---|---|
| idle power (`+test=idle`) | 3.761 mW, 4.8% of full load (limit 15%) | `rel1_final_power` |
| one-group power (`+test=one_group`) | 42.096 mW, 54.1% of full load (limit 60%) | `rel1_final_power` |
| two groups at full load (`+test=workload`) | 77.865 mW | `rel1_final_power` |
| whole block at full load, SRAMs included (sign-off's power check) | 94.44 mW, of which SRAMs 16.43 mW and clock network 31.93 mW | `rel1_record` |
| clock network power, full load and idle | 31.931 mW and 3.460 mW | `rel1_final_power` |
| flip-flops behind clock gates | 99.4% (limit at least 90%) | `rel1_final_power` |
| `clk` insertion at slow and fast, skew | 2.021 to 2.575 ns (0.555 ns); 0.896 to 1.158 ns (0.262 ns) | `rel1_final_clock_tree`, `rel1_final_integration` |
| `hclk` insertion at slow and fast, skew | 0.696 to 1.116 ns (0.420 ns); 0.301 to 0.484 ns (0.183 ns) | `rel1_final_clock_tree`, `rel1_final_integration` |
| `clk` tree cells | 3,584 buffers and inverters, 290 clock gates, 833 dummy loads | `rel1_final_clock_tree` |
| `hclk` tree cells | 56 buffers and inverters, 6 clock gates, 13 dummy loads | `rel1_final_clock_tree` |

## Towards release 1.1

Main's flow has moved on since, towards release 1.1, on the same frozen RTL.
The tree stage grows the local clock trees itself, in eights from the sinks
up, sizes every tree buffer for its load from a derivation in the plan
(`scripts/clock_tree_sizing.py`), leaves no dummy load, and rebuilds the core
reset and the clock-gate copies' enable nets as buffered trees. Registers that
stand across an SRAM from their logic move beside it. The ECO now keeps the
trunk's double-width rule (each pass routes the trunk nets whole with it and
checks them in the database it writes, record [Trunk rule in the
ECO](runs/trunk_rule_eco.rst)), and its second pass times each corner with an
extraction scaled as the sign-off scales its own.

The candidate final of 1.1 is `rc2_final` (flow of `fda999f`), built on the
stages of a clean-checkout run (`rc1`, from an empty build folder). The
record run of `rc1`'s final failed one capacitance pin (305.7 fF against 300
fF at slow), which the ECO's nominal extraction had hidden; the scaled
extraction buffered that net in `rc2`. Ten groups of the sign-off pass on
`rc2_final`, LVS among them (`rc2_final_subset`), and the project's own
steps pass on it. It is not signed off: the record run and the release run
from a clean checkout have not run on it. Record [Release 1.1](runs/release_1_1.rst).

| figure | 1.0 final | 1.1 candidate, `rc2_final` | run |
|---|---|---|---|
| `clk` clock group at full load (target at most 24.0 mW) | 31.931 mW | 11.353 mW | `rel10_final_power`, `rc2_final_power` |
| `clk` network, of it leaf buffers | 31.778 mW, 16.509 mW | 11.306 mW, 1.923 mW | same |
| standard cells at full load; idle and one group | 77.865 mW; 4.8% and 54.1% | 57.252 mW; 3.8% and 54.3% | same |
| `clk` sinks, slow, earliest to latest; skew | 2.021 to 2.575 ns; 0.555 ns | 1.993 to 2.561 ns; 0.568 ns | `rel10_final_clock_tree`, `rc2_final_clock_tree` |
| `clk` tree | 3,584 buffers and inverters, 833 dummy loads | 2,434 buffers, no dummy load | same |
| worst clock pin slew at typical (limit 150 ps) | 84.46 ps | 116.99 ps | `rel1_record`, `rc2_final_subset` |
| worst setup; worst hold | +0.218 ns; +0.032 ns | +0.086 ns; +0.050 ns | `rel1_record`, `rc2_final_subset` |
| core reset recovery, slow; removal, fast | +2.382 ns; +0.658 ns | +5.172 ns; +0.613 ns | `rel10_final_paths`, `rc2_final_paths` |
| trunk nets with the double-width rule on the final | none (taken off in the ECO) | all six | `rel1_eco`, `rc2_final` |

The layout picture of `rc2_final` is `runs/layout_1_1.png`, and the
integration notes now give its figures.

## Closed and open

Closed: the sign-off of release 1.0, SIGNOFF PASS with the release bars from
a clean checkout (`rel2_release`), with the project's own checks passing on
the same final (`rel2_release_own`); the specification, reference model and
full-size RTL (frozen at `3adca58`); the testbench, bit-exact on every run at
RTL and gate level, with the coverage and mutant bars met; constraints for
`func` and `shift`; the outline fixed as numbers and held by the floorplan
check (`fp_fixed`) and the goal of at most 4.07 mm2; the flow from synthesis
to GDS, rebuilt byte for byte from an empty build folder (`rel2_final`); the
clock trunk, whose final meets the insertion, skew and clock pin slew limits;
the ECO in two passes; the hand-off views and their check (`rel1_views`,
`rel2_final`, `rel2_release_own`); the integration notes of release 1.0 (at
`b3671cf`) and the power and clock figures
([Power and clock figures](runs/power_clock.rst)).

Release 1.1, clock power recovery on the same RTL, is in progress on main.
Closed so far: the split of the 1.0 clock power by class on its rebuilt final
(`rel10_final_power`); the derivation of the tree sizes in the plan, with
`scripts/clock_tree_sizing.py`, which fails when the tree stage's table
differs from it; an independent review of the change, whose findings stand in
the design review with their runs; the local trees judged at global route
(`cp1_grt`, which missed the insertion limit, then `cp2_grt` to `cp4_grt`,
records [Clock power](runs/clock_power.rst) and [Local clock
trees](runs/clock_tree_local.rst)); the trunk's double-width rule kept through
the ECO, fixed at its cause ([Trunk rule in the ECO](runs/trunk_rule_eco.rst),
`ndr_eco2`, and on `rc1_final` and `rc2_final`); the ECO's corner-scaled
extraction; the gate copies' enable nets buffered, with no slew or
capacitance miss on them before the ECO (`rc1_routed_enable`, against 153
pins on 1.0's routed block); and the candidate final `rc2_final`, whose clock group of 11.35
mW meets the target of at most 24.0 mW with every 1.0 target that its runs
read still held (record [Release 1.1](runs/release_1_1.rst)). The integration
notes and the views now come from that final.

Open for 1.1: `make signoff-record` on the final of main's flow and then `make
signoff` from a clean checkout of the commit that carries the record, with
the release bars; the sign-off's own power check, equivalence, function, DRC
decks and IR on that final (the record run of `rc1_final`, whose final
differs from `rc2_final` by two cells, passed IR, power, LVS, function
coverage and the bench before its DRC decks and equivalence had finished,
`rc1_record`); the equivalence check's verdict in both full runs; and the
README's targets table from the 1.1 run.

Open for 1.0 (nothing that the sign-off judges; `signoff/pending` is empty):

- mutants 100 and 110 (idle clock gating and SRAM enables) survive the main
  bench; the idle checks, an extra bench, catch both, but a release does not
  count an extra bench;
- the cell count, near twice the planned 32,000, which the specification
  corrects from the first synthesis rather than cutting function.

Known weaknesses of 1.0: the IR figure feeds the grid over every TopMetal1 strap (no
pads or bumps are named as sources), so it is the drop below TopMetal1 alone;
the tree stage connects clock gate copies to their gates' enable nets without
buffering them, and the ECO mends what that leaves; the tree builder leaves
833 dummy loads on the `clk` tree, which toggle at idle; the ECO routes the
trunk's nets again without their double-width rule; 61 of the `rtl` check's
compare points rest on random simulation, not a proof; the Liberty views are
models, whose input setup reads up to 0.42 ns better than flat timing;
placement still estimates wires with the platform's values (the fitted ones
serve from the tree stage on); the ECO's second pass times the slow corner
with the nominal extraction and so takes SRAM inputs above 88% of their slew
limit as over it; the sign-off's equivalence verdict on this final changed
between runs.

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
| `make ci` | the test command: model self-test, function sign-off, flow to global placement with its checks, early sign-off |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `report` | one flow stage each, rerun when its inputs' content changes |
| `make flow-ci` | the flow through global placement with the floorplan, scan and constraint checks |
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
and the committed copy comes from the full run `rc2_record` on the 1.1 final.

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
