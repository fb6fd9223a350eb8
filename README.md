# Azov-DECON

Azov-DECON is the two-dimensional frequency-domain deconvolution and
region-of-interest block of a liquid-argon TPC readout ASIC. It takes tiles of
16 wires by 128 ticks on a 32-bit AXI4-Stream, runs a real wire transform, a
128-point time transform, a multiply by a stored response spectrum, the
inverse transforms, and sends the samples above a per-group threshold out on a
second stream. Registers and the spectrum load use AHB-Lite. The block is hardened
flat in IHP SG13G2 at 120 MHz with seven SRAM macros.

![Routed layout of azov_decon, the release 1.5 final: the 1.5 base final with the header widening change in its metal layers (picture by make eco1-pictures on the build of r15_final)](runs/layout.png)

## Status: release 1.5 signed off at both levels (`rel15_release`), figures from `0510f13`

Release 1.5 gives each of the 2,012 SRAM inputs an antenna diode of its own,
on 1.4's RTL, synthesis and floorplan (record [Release 1.5](runs/release_1_5.rst)).
On 1.4's finals a reading of the antenna rule that includes the metal inside
the SRAMs put `u_dl_ram`'s `B_ADDR[4]` at 247 on Metal4 against 200, while the
sign-off's antenna check, which reads the database and sees neither the
metal nor the gates inside a macro, passed. The project's GDS antenna check
(`make antenna-gds`, `eco1-antenna-gds`) reads the GDS with the SRAMs'
insides and stands in for that part of the sign-off's check; on both 1.5
finals it finds no marker (`r15_antenna2`, `r15_eco1_antenna2`). The first
release run failed the sign-off's `clocks` and `electrical` checks on one
clock leaf and one net (`rel15_release_first`); the ECO passes now size up
such a leaf's driver and buffer a net within 3% of its capacitance limit. The
release run on `0510f13` gives SIGNOFF PASS with the release bars at both
levels (`rel15_release`, `rel15_eco1_release`), and the own checks, the GDS
antenna check among them, pass on both finals.

| release | commit | judging run | what changed |
|---|---|---|---|
| 1.0 | `118b3fb` | `rel2_release` (SIGNOFF PASS, release bars) | first release: the final of the clock trunk |
| 1.1 | `2a302fe` | `rel11_release` (SIGNOFF PASS, release bars) | clock power recovery on the same RTL: local clock trees grown in eights from the sinks and sized for their load, no dummy loads, the core reset and the gate copies' enable nets built as buffered trees, the trunk's double-width rule kept through the ECO; `clk` network 31.93 to 11.35 mW in the sign-off's power check |
| 1.2 | `ba361a0` | `rel12_release` (SIGNOFF PASS, release bars) | spare cells in the base layers on the same RTL: 42 clusters of 1,566 spare gates, ties and scan flip-flops within 333 um of every register; register names kept through synthesis and the tree stage, so that `equiv` and `rtl` pair every register in both full runs; a tree stage that balances to a window set once and pads register leaves for setup, and global route that buffers long stages: worst setup at slow +0.086 to +0.238 ns, `clk` skew 0.568 to 0.391 ns |
| 1.3 | `82d8a38` | record run `eco1_record` only; never released | the header beat carries the tile's widening in `tdata[13:12]`, a metal-only change on the 1.2 final. Its register block lets a reset of one domain change a crossing's data while the other domain may still take it (`unit_ahb_pre_mend`), so it is replaced by 1.4 |
| 1.4 | `f59d092` | `rel14_release` (SIGNOFF PASS, release bars, at the base level and at the change level) | the register block's crossings mended on a new base layout, with 1.3's header widening as the same metal-only change on that base |
| 1.5 | `0510f13` | `rel15_release` (SIGNOFF PASS, release bars, at the base level and at the change level) | an antenna diode at each SRAM input on a new base layout of the same RTL, with the header widening as the same metal-only change on that base; the GDS antenna check with the SRAMs' insides |

### Release 1.4: crossings mended

In the register block, the configuration snapshot that `clk` captures, and
the window access's address, write flag and data, are registers without reset
in `hclk` that load only when a transfer or access starts. The window answer
`access_error` in `clk` has no reset, like the read data. Neither `hresetn`
nor `rst_n` can then change a crossing's data while the other domain may
still take it (Azov-DECON specification, Clocks and resets). Every other
function is 1.3's, the header's widening included, which stays the patch in
`eco/eco1/` applied by the change's stages on the new base final, because the
locked main bench checks headers without it. The record
[Release 1.4](runs/release_1_4.rst) gives the fault, the mend, the strikes and
the layout runs. The 1.4 figures come from the base final built by the
stages of `9d70e97` on the RTL of `aaea5df`, and from the change's final
built on it by the stages of `5678140`.

| figure | value | run |
|---|---|---|
| register block unit bench, 200 `hresetn` strikes across a configuration transfer and 200 `rst_n` strikes after a refused window access | 1.3's block: 67 and 127 strikes failed; mended block: 0 and 0 | `unit_ahb_pre_mend`, `unit_ahb` |
| release run, `make signoff` from a fresh clone with an empty build folder | **SIGNOFF PASS** with the release bars at both levels (30 and 31 checks), the own checks 0 of 12 steps failed at each | `rel14_release`, `rel14_eco1_release` |
| main bench on the mended RTL | 16 of 16 runs, tile period 2,048 and latency 2,234 cycles as before | `bench_mend`, `r14_record` |
| base level, record run with the kit's extra DRC decks | **SIGNOFF PASS**, 29 checks passed; DRC 862 rules, 0 markers (8,231 s); LVS clean | `r14_record` |
| `equiv`, base final against its synthesis | 11,790 of 11,790 registers, 2,012 of 2,012 macro inputs, 72 of 72 outputs | `r14_record` |
| `rtl`, base final against the RTL | 12,008 of 12,111 registers proved, 103 points on 64 random runs of 20,000 cycles with 0 differences | `r14_record` |
| setup at slow (`func`), hold at fast, base final | +0.220 ns, +0.050 ns; `shift` setup +7.009 ns | `r14_record` |
| power at full load, of it clock; clock pin slew at typical; IR drop | 75.89 mW, 13.45 mW; 106.62 ps; 0.29% on `VDD` | `r14_record` |
| cells after synthesis | 61,095 (1.2: 59,076) | `r14_record` |
| mutants caught | by the main bench, which binds at a release: 26 of 30, control 15 of 20; with the extra benches: 26 of 30, control 16 of 20 | `rel14_release`, `r14_record` |
| spare flip-flop clock pins moved by the ECO passes | 1 (`spare_c30_sdff_1`, 241 um from its leaf driver gave 228 ps of clock pin slew in `r14_record_first`) | `r14_final2` |

### The header's widening (change eco1)

The header beat carries the tile's widening in `tdata[13:12]`, the value taken
with its beat 0, so that the event formatter downstream need not follow the
`GROUPn` writes, which race a tile's capture (interface, Output stream). The
change is made in the metal layers alone on the base final: `make` applies
the patch to a copy under `build/eco1/`, synthesises it, and the change's
stages connect three spare cells and route only the changed nets on Metal1 to
Metal4 with every other wire held. The plan's section Header widening change
gives the gates, the spares, the layers held and the tests.

| figure of the change on the 1.5 base | value | run |
|---|---|---|
| spares used | `spare_c15_mux2_0` (bit 12), `spare_c15_aoi21_0` and `spare_c15_inv_0` (bit 13), cluster `c15`, 144.8 um from the four header registers; `spare_c15_mux2_1` stays free | `r15_eco1_final2` |
| nets changed | 11: 8 routed again, 3 branched from a via of their wire nearest the driver (`net13181` with two new pins) | `r15_eco1_final2`, `r15_eco1_record_quick2` |
| cells added, removed, resized, moved | 0, 0, 0, 0 (`frozen`) | `r15_eco1_record_quick2`, `rel15_eco1_release` |
| spare reach after the change | every register within 323.8 um of a cluster with a free `mux2`, `aoi21` or `inv` | `rel15_eco1_release_own` |
| changed paths, worst setup at slow through `push_data[12]` and `[13]` | 1.662 and 2.833 ns (base final: 2.268 and 3.299 ns) | `rel15_eco1_release_own` |

The change's own sign-off configuration, `signoff/azov_decon_eco1.toml`,
includes the locked limits unchanged and adds the `[frozen]` table against
the base final with its goals. On the 1.5 change's final, its checks that
the change moves wrote the level's figures (`r15_eco1_record_quick2`: setup
+0.226 ns at slow, hold +0.052 ns at fast, 76.03 mW, 4.2695e6 um of wire),
and its run with the release bars (`rel15_eco1_release`) gave SIGNOFF PASS
with 31 checks passed, frozen (0 cells added, removed, resized or moved; 11
nets rerouted against the bar of 11), goals, DRC (590 rules), LVS, `equiv`,
`rtl`, slack and mutants among them. The
change level's record run with the kit's extra DRC decks ran on the 1.4
change's final (`r14_eco1_record2`, SIGNOFF PASS, 862 rules, 0 markers), not
on 1.5's.

Release 1.5 is commit `0510f13`, judged by the release run `rel15_release`:
`make signoff THREADS=8 SIGNOFF_JOBS=12` in the main checkout of that commit,
with the stages of `r15_final2` and `r15_eco1_final2` current by their content
stamps (built from an empty build folder by the stages of `a3118d0`, with the
ECO passes and the finals run again by those of `0510f13`), from 01:48 to
03:14. It ended `make signoff: 0 of 2 levels failed`, and gave
**SIGNOFF PASS** with the release bars at both levels, with an empty
`signoff/pending`: `azov_decon` with 30 checks passed (01:59 to 02:15) and
`azov_decon_eco1` with 31, `frozen` among them (02:36 to 02:56), each level's
record figures within their bars. The project's own checks, the GDS antenna
check among them, passed on both finals with the release run's extraction
(`rel15_release_own`, `rel15_eco1_release_own`: 0 of 13 steps failed at each
level). Release 1.4 (`f59d092`, `rel14_release`) was judged the same way
from a fresh clone with an empty build folder, and its figures stand in the
record [Release 1.4](runs/release_1_4.rst).

The targets below are read on the change's final, which is the block that
release 1.5 delivers, where its level measures them, and otherwise on the
base final beneath it (marked base). The record [Release 1.5](runs/release_1_5.rst)
gives both levels' runs, and 1.2's figures stand in the record
[Release 1.2](runs/release_1_2.rst). Releases 1.0 (`118b3fb`), 1.1
(`2a302fe`), 1.2 (`ba361a0`) and 1.4 (`f59d092`) stay buildable from their
commits.

| target | limit | 1.5 measured | run |
|---|---|---|---|
| tile period at saturation | at most 2,200 cycles | 2,048 | bench `workload`, `rel15_eco1_release` |
| latency, last beat to first output | at most 2,400 cycles | 2,234 | bench `workload`, `rel15_eco1_release` |
| `clk` setup, every corner, both modes, extracted | met | +0.226 ns (`func`, slow); `shift` +6.935 ns | `rel15_eco1_release` |
| hold, every corner, both modes, extracted | met | +0.052 ns (fast) | `rel15_eco1_release` |
| slew, capacitance, fanout | Liberty's, 8 | met, 0 pins over | `rel15_eco1_release` |
| clock pin slew at typical | 150 ps | 123.41 ps at worst, no clock pin on a branch net | `rel15_eco1_release`, `rel15_eco1_release_own` |
| `clk` insertion delay and skew, slow | 2.7 ns, 0.6 ns | 2.668 ns and 0.425 ns (earliest sink 2.243 ns) | `rel15_eco1_release_own` |
| `clk` network power at full load, typical, sign-off's power check | at most 24.0 mW | 13.50 mW of clock power, both trees; `clk` alone 13.431 mW by the power script | `rel15_eco1_release`, `rel15_eco1_release_own` |
| dummy loads on either tree | none | none; 3,581 `clk` tree buffers and inverters, 323 clock gates | `rel15_eco1_release_own` |
| trunk with its double-width, double-spacing rule on the final | kept | all trunk nets, none open after either ECO pass (base) | `r15_final2` |
| gate copies' enable nets on the routed block before the ECO | no slew or capacitance miss | 0 of 40 pins over a limit lie on them (base) | `rel15_release_own` |
| core reset recovery and removal | met at slow and fast | `core_rst_n` (441 flip-flops): recovery +4.716 ns and +6.870 ns, removal +1.919 ns and +0.606 ns; every asynchronous reset pin: removal +0.626 ns and +0.202 ns (`enable_reg`) | `rel15_eco1_release_own`, `rel15_eco1_release` |
| static IR drop per rail | 3% | 0.28% on `VDD`, fed over every TopMetal1 strap | `rel15_eco1_release` |
| idle and one-group power | 15% and 60% of full load | 6.2% and 55.4% of 59.45 mW (standard cells, typical, the sign-off's extraction) | `rel15_eco1_release_own` |
| flip-flops behind clock gates | at least 90% | 98.7% (11,707 of 11,867, the 92 spare flip-flops counted) | `rel15_eco1_release_own` |
| every flip-flop on scan; scan shift through every chain | all | 11,867 of 11,867, the spares included; 8 chains (11,683 flops on `clk` in 7, 184 on `hclk`) | `rel15_eco1_release_own` |
| spare cells: every register within a run of a whole cluster | 400 um | 323.8 um, also to a cluster with a free `mux2`, `aoi21` or `inv` after the change; `hclk` registers to an `hclk` cluster 345.4 um | `rel15_eco1_release_own` |
| SRAM inputs with their own antenna diode; GDS antenna check with the SRAMs' insides | all; no ratio above 220 (limit 200) | 2,012 of 2,012; no marker of any rule on either final | `r15_final2`, `r15_antenna2`, `r15_eco1_antenna2` |
| die area | at most 4,070,000 um2 | 4,069,378 um2 (2387.04 x 1704.78 um) | `rel15_eco1_release` |
| utilization at the floorplan, aspect | 53%, 1.4:1 | 52.98%, 1.40 | `rel15_eco1_release_own`, `fp_fixed` |
| cells (planned about 32,000) | estimate | 61,110 after synthesis (base 61,095) | `rel15_eco1_release`, `rel15_release` |
| testbench, RTL and gate level | every run passes | 16 of 16 on RTL; 24 of 24 on the synthesised and final netlists | `rel15_eco1_release` |
| line and branch coverage | 90% | 99.6% and 99.4% by the main bench | `rel15_eco1_release` |
| mutants caught | 26 of 30, control 14 of 20 | 26 of 30, control 15 of 20 by the main bench, which binds at a release | `rel15_eco1_release` |
| RTL and synthesised netlist against the final | proved | synthesised netlist: 11,790 of 11,790 registers and 2,012 of 2,012 macro inputs proved; RTL: every register paired, 12,008 of 12,111 proved, 103 of 37,739 points on 64 random runs of 20,000 cycles with 0 differences | `rel15_eco1_release` |
| no control output unknown after reset | none | none | `rel15_eco1_release_own` |
| DRC and LVS | clean | the kit's decks 0 markers (590 rules; the extra decks, which a release of this size leaves out, were not run on the 1.5 finals; density not checked, as the block draws no fill); LVS clean | `rel15_eco1_release` |

Every figure names the run that made it; the runs are listed in the
[run table](runs/runs.csv) with a record for each run that decided
something.

### Spare cells

The block carries 42 clusters of spare cells for a later change in the metal
layers alone (plan, Spare cells): each holds 4 `inv`, 4 `nand2`, 4 `nor2`,
2 each of `aoi21`, `oai21`, `aoi22`, `mux2`, `xor2`, `xnor2` and `buf_4`,
8 `tielo`, 1 `tiehi` and 2 scan flip-flops on `clk`, and the two clusters
nearest the AHB registers (`c11`, `c12`) 4 more on `hclk`. On the 1.4 base
final these are 1,562 cells in 19,864.1 um2, 1.34% of the cell area, with
0.0002 mW of leakage and 0.479 mW at full load (0.81% of the standard cells,
almost all of it the internal power of the 92 spare flip-flops, whose clocks
run at idle too; `rel14_release_own`). Their inputs are tied, their outputs
open, the gates `dont_touch`, and the flip-flops sit on the scan chains and
on their clock's tree (`clk` 2.153 to 2.580 ns, where they set the earliest
sink by 0.127 ns; `hclk` 0.892 to 0.896 ns at slow). The header widening
change uses three of them in `c15`. The floorplan check holds the count by
kind and the distances in CI and on the final, and fails on a database short
of a spare (`spares_check_bad`). The integration notes give each cluster's
place and name pattern.

![Spare clusters on the 1.4 base final, each cluster's cells in yellow (make pictures-spares on the build of rel14_release)](runs/spares.png)

## Power and clock figures

Releases 1.1, 1.2 and 1.4 side by side, each on its final (for 1.4 the
change's) with the sign-off's extraction: the power script's figures are the standard cells' at
the typical corner in the testbench runs named, and the block's figures are
the sign-off's power check (records [Release 1.1](runs/release_1_1.rst),
[Release 1.2](runs/release_1_2.rst) and [Release 1.4](runs/release_1_4.rst); 1.0's in [Power and clock
figures](runs/power_clock.rst)). Release 1.5's figures by the same scripts
stand in the targets table above and in the record
[Release 1.5](runs/release_1_5.rst): 76.03 mW for the block, 13.50 mW of
clock power, 59.45 mW of standard cells with idle at 6.2% and one group at
55.4%, `clk` 2.243 to 2.668 ns with 0.425 ns of skew (`rel15_release`,
`rel15_release_own`).

| figure | 1.1 (`2a302fe`) | 1.2 (`ba361a0`) | 1.4 (`f59d092`) | runs (1.1; 1.2; 1.4) |
|---|---|---|---|---|
| whole block at full load, SRAMs included (sign-off's power check) | 73.83 mW | 75.45 mW | 75.89 mW | `rel11_release`; `rel12_release`; `rel14_eco1_release` |
| of it SRAMs; clock power (both trees) | 16.43 mW; 11.35 mW | 16.43 mW; 13.51 mW | 16.43 mW; 13.45 mW | same |
| standard cells at full load (`+test=workload`) | 57.252 mW | 58.872 mW | 59.312 mW | `rel11_release_own`; `rel12_release_own`; `rel14_eco1_release_own` |
| idle (`+test=idle`), share of full load | 2.170 mW, 3.8% | 3.780 mW, 6.4% | 3.644 mW, 6.1% | same |
| one group (`+test=one_group`), share of full load | 31.088 mW, 54.3% | 32.663 mW, 55.5% | 32.835 mW, 55.4% | same |
| clock group at full load (`clk`, `hclk`, port nets) | 11.353 mW | 13.507 mW | 13.451 mW | same |
| `clk` network by the power script; of it leaf buffers; pads | 11.306 mW; 1.923 mW; 0.615 mW (373) | 13.425 mW; 2.035 mW; 1.760 mW (1,557) | 13.373 mW; 2.033 mW; 1.740 mW (1,450) | same |
| spare cells at full load; at idle | none | 0.482 mW; 0.457 mW | 0.480 mW; 0.449 mW | -; `rel12_release_own`; `rel14_eco1_release_own` |
| flip-flops behind clock gates | 99.4% (11,620 of 11,694) | 98.6% (11,659 of 11,823) | 98.7% (11,707 of 11,867) | same |
| `clk` insertion at slow, earliest to latest; skew | 1.993 to 2.561 ns; 0.568 ns | 2.154 to 2.545 ns; 0.391 ns | 2.153 to 2.626 ns; 0.473 ns | same |
| `hclk` insertion at slow, earliest to latest | 0.567 to 0.990 ns | 0.732 to 0.938 ns | 0.824 to 1.000 ns | same |
| `clk` tree cells | 2,434 buffers, 291 clock gates, no dummy load | 3,682 buffers, 318 clock gates, no dummy load | 3,581 buffers and inverters, 323 clock gates, no dummy load | same |
| worst clock pin slew at typical | 116.99 ps | 109.15 ps | 106.62 ps | `rel11_release`; `rel12_release`; `rel14_eco1_release` |
| worst setup (`func`, slow); worst hold (fast) | +0.086 ns; +0.050 ns | +0.238 ns; +0.050 ns | +0.220 ns; +0.050 ns | `rel11_release`; `rel12_release`; `rel14_eco1_release` |
| core reset recovery at slow; removal at fast | +5.172 ns; +0.613 ns | +4.568 ns; +0.737 ns | +4.793 ns; +0.605 ns | `rel11_release_own`; `rel12_release_own`; `rel14_eco1_release_own` |

From 1.1 to 1.2 the clock power rose by 2.16 mW, within the 24.0 mW limit: the tree stage's
1,557 pads, which bring every branch into one 0.2 ns window and give setup
slack to leaves that lack it, take 1.15 mW more than 1.1's 373, and the 96
spare flip-flops with their leaves about 0.5 mW, drawn at idle too, which
lifts the idle share from 3.8% to 6.4%. In return the skew fell from 0.568
to 0.391 ns and the worst setup at slow rose from +0.086 to +0.238 ns: 1.1's
worst path, inside the first twiddle rotator, had its capture clock 0.32 ns
before its launch clock, and its crossing of the delay-line SRAM now takes a
`buf_8` beside its driver (record [Rotator skew](runs/rotator_skew.rst)).
Release 1.4 is a new layout of the mended RTL by the same flow: its clock
power is 0.06 mW below 1.2's, its standard cells draw 0.44 mW more at full
load, its `clk` tree ends 0.081 ns later with 0.473 ns of skew, within the
0.6 ns limit, and its worst setup at slow is +0.220 ns, inside the first
twiddle rotator again. It has 92 spare flip-flops against 1.2's 96, since two
clusters, not three, carry the four on `hclk`.

## Closed and open

Closed: release 1.2, SIGNOFF PASS with the release bars from a clean
checkout (`rel12_release`), with the project's own checks passing on the
same final (`rel12_release_own`), and the record run before it
(`rel12_record`), `equiv` and `rtl` passing in both with every register
paired; CI (`.ci/run`) from a fresh clone of the release commit with an
empty HOME (`ci_ba361a0`: 4 passed, 0 failed); releases 1.1
(`rel11_release`) and 1.0 (`rel2_release`), SIGNOFF PASS
with the release bars from clean checkouts; the specification, reference
model and full-size RTL (release 1.2's at `3adca58`); the testbench, bit-exact on
every run at RTL and gate level, with the coverage and mutant bars met;
constraints for `func` and `shift`; the outline fixed as numbers and held by
the floorplan check (`fp_fixed`) and the goal of at most 4.07 mm2; the flow
from synthesis to GDS, rebuilt from an empty build folder into the same
databases (`rel12_final`, as `rel11_final` and `rel2_final` did before);
the spare cells, planned in the plan's section Spare cells, reviewed, built
and held by the floorplan check; register names kept for the equivalence
checks (record [Register names for equivalence](runs/equivalence_names.rst));
the clock trunk and the local trees, whose final meets the insertion, skew,
clock pin slew and clock power limits with no dummy load; the derivation of
the tree sizes in the plan, with `scripts/clock_tree_sizing.py`; the trunk's
double-width rule kept through the ECO; the core reset built as a buffered
tree, with recovery and removal read at both corners; 1.1's worst setup
path, fixed at its causes in the tree stage and global route; the gate
copies' enable nets buffered by the tree stage, with no slew or capacitance
miss on them before the ECO; the hand-off views and their check, and the
integration figures of the 1.2 final (`rel12_release_own`, `r12d_own`).

Closed for release 1.4 (the record [Release 1.4](runs/release_1_4.rst)):
release 1.4, SIGNOFF PASS with the release bars at the base level and at
the change level from a fresh clone of `f59d092` with an empty build folder
(`rel14_release`, `rel14_eco1_release`), with the own checks passing on both
finals (`rel14_release_own`, `rel14_eco1_release_own`); the mended register block, whose unit bench strikes each reset across its
crossing and fails on 1.3's block (`unit_ahb_pre_mend`, `unit_ahb`); the new
base layout and its record run, SIGNOFF PASS with the extra DRC decks and
`equiv` and `rtl` pairing every register (`r14_record`); the base final's own
checks, every one passing (`r14_own`: floorplan, clock tree `clk` 2.153 to
2.626 ns with 0.473 ns of skew, scan shift through 8 chains, reset check,
power with idle 6.1% and one group 55.4% of 59.31 mW and 98.7% of
flip-flops behind gates, worst paths with reset recovery +4.793 ns at slow,
integration figures, views 329 of 329); the change's stages on the new base,
its frozen, antenna, routing and parasitics checks (`r14_eco1_quick2`), its
own checks (`r14_eco1_own`) and its record run, SIGNOFF PASS with the extra
DRC decks (`r14_eco1_record2`); the documents' bounds and reset rules from
the mended RTL, with `SPEC_STALE` and `CONFIG_BUSY` under `CORE_RESET`, `s_axis_tready`
when a discard starts and the `STATUS` bound for an event close behind another
stated as the design does them, and SIGNOFF PASS at both levels on the amended
commit `1553068` (`rel14_docs`, `rel14_docs_eco1`); CI on `aaea5df`, `40b4522`, the release commit `f59d092` and the amended `d940bdb` (`ci_aaea5df`, `ci_40b4522`, `ci_f59d092`, `ci_d940bdb`: 6 passed, 0 failed).

Closed for release 1.5 (the record [Release 1.5](runs/release_1_5.rst)):
release 1.5, SIGNOFF PASS with the release bars at the base level and at the
change level on `0510f13` (`rel15_release`, `rel15_eco1_release`), with the
own checks passing on both finals, the GDS antenna check among them
(`rel15_release_own`, `rel15_eco1_release_own`); an antenna diode of its own
at each of the 2,012 SRAM inputs, held by the global route stage, the ECO
passes and the change's connect stage; the GDS antenna check with the SRAMs'
metal and gates, seen to pass a clean layout and fail a plate on a gate in CI,
with no marker on either 1.5 final (`r15_antenna2`, `r15_eco1_antenna2`);
the ECO passes' capacitance margin and clock leaf sizing, which mended the
first release run's two misses (`rel15_release_first`, `r15_final2`); both
levels' figures recorded (`r15_record_quick2`, `r15_eco1_record_quick2`); CI
on `a3118d0` and `0510f13` (`ci_a3118d0`, `ci_0510f13`: 7 passed, 0 failed).

Release 1.3 (`82d8a38`) was recorded (`eco1_record`) but never released. Its
stages ran on the 1.2 final, and its figures stand in the record
[Release 1.3](runs/release_1_3.rst).

Open (nothing that the sign-off judges; `signoff/pending` is empty):

- the sign-off's antenna check reads `check_antennas` on the database, which
  sees neither the metal nor the gates inside the SRAMs, so it passed 1.4's
  finals with `u_dl_ram`'s `B_ADDR[4]` at 247 on Metal4 against 200. The
  command takes no pending row for a check that passes (with one it noted
  "nothing fails under the pending row ... remove the row", run
  `pending_tool_try`), so the item stands here, and the project's GDS antenna
  check (`scripts/antenna_gds.py`) stands in for it on both finals. That
  check's copy of the kit's deck sums every layer's area up to the marked
  one, so a ratio above 200 and up to 220 is listed and stands;

- mutants 100 and 110 (idle clock gating and SRAM enables) survive the main
  bench when drawn; the idle checks, an extra bench, catch both, but a release
  does not count an extra bench. In the record runs of 1.4 the control
  survivors are 95, 101, 106 and 107; in its release run, by the main bench
  alone, 95, 101, 102, 106 and 107 (15 of 20 against a bar of 14), so mutant
  102 (`tile_open_q` inverted in the inverse wire transform's clock enable)
  is caught only by an extra bench. Mutant 101 (`access_start` stuck at 1 as the load
  enable of the window access's words) survives the unit bench too: the words
  then load on every cycle, but the bus holds them through the access, and
  under the specified reset widths no address phase reaches them before `clk`
  has taken its request;
- the cell count, near twice the planned 32,000, which the specification
  corrects from the first synthesis rather than cutting function;
- the strikes run on the RTL in Icarus only, with no metastability; no strike
  puts an address phase inside a reset;
- pin access is known only for the spare cells that a route has tried;
- the change's bench is a patch applied to a copy, outside the lock; it is
  seen to check the change, since it fails on the base RTL with a message
  that names header bits 13:12;
- `ID` reads the same on releases 1.2, 1.3 and 1.4, so software must know the
  release from the chip to read the header's widening.

Known weaknesses of release 1.5: the kit's extra DRC decks, which a
release of this size leaves out, ran on the 1.4 finals (`r14_record`,
`r14_eco1_record2`, 862 rules, 0 markers) but not on the 1.5 finals, whose
release runs ran the 590 rules of the main deck; the figures of 1.5 were
recorded by runs of the checks that the change moves (`r15_record_quick2`,
`r15_eco1_record_quick2`), not by a full record run, so the bench and
synthesis rows are 1.4's, on the same RTL and synthesis; the fault on 1.4's
`B_ADDR[4]` (247 against 200) was read outside the project's runs, and the
GDS antenna check was not run on 1.4's GDS; the leaf `clock_gate88_s_1_2_net`
routed with 57 fF of wire where 1.4's same leaf met the slew limit, and what
lengthened it was not found (the ECO passes size its driver up).

Other known weaknesses: the IR figure feeds the grid over every TopMetal1 strap
(no pads or bumps are named as sources), so it is the drop below TopMetal1
alone; 103 of the `rtl` check's compare points rest on random simulation,
not a proof; the Liberty views are models, whose input setup read up to
0.44 ns better and output setup up to 0.19 ns worse than flat timing on the
1.2 final (integration notes, Port timing); placement still estimates wires
with the platform's values (the fitted ones serve from the tree stage on);
the worst `s_axis` input and AHB output paths fell by 0.96 ns and 1.66 ns
against 1.1, each through one slow stage that the flow repairs only on paths
within 0.3 ns of their limit (0.823 ns and 1.778 ns left, integration notes,
Port timing); the clock pads draw 1.740 mW at full load in 1.4 (1.1: 0.615
mW) and lift the idle share to 6.1%;
on 1.1's record runs `equiv` and `rtl` failed inside the full run and passed
alone on the same files, a dependence on the run whose cause was not found
(record [Register names for equivalence](runs/equivalence_names.rst)); with
every register named, neither failed in 1.2's two full runs nor in any
full run of 1.4.

The RTL of releases 1.0 to 1.2 is that of `3adca58`. Release 1.4's RTL,
`aaea5df`, changes only the register block's crossings, and the header's
widening stays the patch in `eco/eco1/`.

## Tools

The project needs the `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3,
GNU patch and the IHP SG13G2 PDK in `$PDK_ROOT`. Only `SIGNOFF PASS` from
`signoff run signoff/azov_decon.toml` signs the block off, and from release
1.3 on also from `signoff run signoff/azov_decon_eco1.toml`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, the register block's unit bench, the GDS antenna check on its two small layouts, function sign-off, flow through global placement and the spare cells with its checks, the change's bench, early sign-off |
| `make unit-ahb` | the register block's unit bench, with resets struck across its crossings |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `report` | one flow stage each, rerun when its inputs' content changes |
| `make flow-ci` | the flow through global placement and the spare cells, with the floorplan, spare, scan and constraint checks |
| `make scan-stitch`, `cts`, `grt`, `drt`, `routed` | the layout stages, to the routed database and GDS |
| `make clock-tree-grt`, `power-grt` | the clock tree report and the power script, with the clock network split by class, on the global-route database and its own routes |
| `make routed-parasitics`, `eco`, `final` | the sign-off's extraction of the routed block, two ECO passes timed with it and with the first pass's own, and the final database and GDS |
| `make views`, `check-views` | GDS, abstract LEF, netlist, SPEF and Liberty for the slow and fast corners (one corner a session), SDC for `func` and `shift`; then the abstract and both Liberty views timed together in a wrapper |
| `make scan-shift`, `clock-tree-final`, `paths-final`, `power-final`, `floorplan-final`, `reset-xcheck` | the project's own checks: the first five on the final (`paths-final` gives the worst setup, hold, recovery and removal paths at slow and fast), the last on the RTL |
| `make enable-nets-routed` | the routed block before the ECO: no slew or capacitance miss on a clock gate's enable or test enable net |
| `make signoff` | every stage from a clean checkout, the ECO, the views and their check, the full sign-off run with the release bars (`--release`, which compares its figures with `runs/signoff.csv`) and the own checks, for the base level and then for the change's final; takes hours, runs outside CI, and keeps each stage by content so that a stopped run resumes |
| `make signoff-record` | a full sign-off run of its own that writes `runs/signoff.csv` (`--record`) |
| `make pictures-layout`, `pictures-spares` | the layout picture and the spare cluster picture in `runs/` |
| `make eco1-copy`, `eco1-synth`, `eco1-bench` | the header widening change: the patched copy under `build/eco1/`, its synthesis with the base settings, and its bench by the sign-off's bench check |
| `make eco1-final` | the change's scripted ECO on the base final: connect the spares, route the changed nets on Metal1 to Metal4 with every other wire held, splice them back, and stream the GDS |
| `make eco1-views`, `eco1-check-views`, `eco1-signoff-run`, `eco1-signoff-record` | the change's views and their check, and its sign-off with the release bars or with `--record` |
| `make eco1-scan-shift`, `eco1-reset-xcheck`, `eco1-clock-tree`, `eco1-paths`, `eco1-changed-paths`, `eco1-power`, `eco1-floorplan`, `eco1-integration-figures`, `eco1-pictures` | the own checks on the change's final, the changed nets' paths before and after, and its pictures |
| `make signoff-base`, `signoff-eco1` | each level's part of `make signoff` |
| `make antenna-gds`, `eco1-antenna-gds` | the GDS antenna check on each final, with the metal and gates inside the SRAMs (over half an hour each; steps of `make signoff`) |
| `make antenna-test` | the GDS antenna check on an inverter alone and on one with a plate on its input, which it must pass and fail |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` |

`build/` holds every result and is not committed. `runs/signoff.csv` holds the
main figures for the sign-off's record check, a block of rows for each level;
`make signoff-record` writes the base level's and `make eco1-signoff-record`
the change's. The committed rows of `azov_decon` come from the full run
`r14_record` on the 1.4 base final, and those of `azov_decon_eco1` from
`r14_eco1_record2` on the 1.4 change's final (1.2's, from `rel12_record`, are in `ba361a0`, and 1.1's, from
`rc2_record`, in `2a302fe`).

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
| `signoff/` | sign-off configurations of the block and of the change, locked limits, pending list |
| `eco/eco1/` | the header widening change: the patch of RTL and bench, and the scripted ECO's stages and settings |
| `runs/` | run table and run records |
