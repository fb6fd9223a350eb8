# Azov-DECON

Azov-DECON is the two-dimensional frequency-domain deconvolution and
region-of-interest block of a liquid-argon TPC readout ASIC. It takes tiles of
16 wires by 128 ticks on a 32-bit AXI4-Stream, runs a real wire transform, a
128-point time transform, a multiply by a stored response spectrum, the
inverse transforms, and sends the samples above a per-group threshold out on a
second stream. Registers and the spectrum load use AHB-Lite. The block is hardened
flat in IHP SG13G2 at 120 MHz with seven SRAM macros.

![Routed layout of azov_decon, fourth back-end pass](runs/layout.png)

The block is **not signed off**. Three back-end passes have reached a routed
GDS. A full `signoff run` completed on the second (`r2_signoff`, SIGNOFF FAIL),
with two of the kit's DRC decks stopped after 3.5 hours; the full run on the
third was stopped partway, and the fourth ran every check but the decks. The
function figures come from commit `3adca58`, the proposed RTL freeze; the
flow of the current commit built the fourth pass (`7f0dbc5`) except for the
grid's on-grid via stacks (`d1346b8`). Every figure below names the run that
made it; the runs are listed in [runs/runs.csv](runs/runs.csv) with a record
for each run that decided something. What fails stands in `signoff/pending`.

| target | limit | measured | run |
|---|---|---|---|
| tile period at saturation | at most 2,200 cycles | 2,048 | bench `workload`, `r4_signoff` |
| latency, last beat to first output | at most 2,400 cycles | 2,234 | bench `workload`, `r4_signoff` |
| `clk` setup, slow corner, extracted | met | -1.244 ns on 6 endpoints before the ECO; -0.504 ns on 5 after the ECO round on the third pass | `r4_signoff`, `r3eco_check` |
| hold, every corner, extracted | met | -0.155 ns on 30 endpoints (fast) before the ECO; met after the ECO round on the third pass | `r4_signoff`, `r3eco_check` |
| slew and capacitance | Liberty's | 71 slew and 45 capacitance pins over at the slow corner | `r4_signoff` |
| clock pin slew at typical | 150 ps | 384 ps on 73 pins | `r4_signoff` |
| `clk` insertion delay and skew | 2.7 ns, 0.6 ns | 3.255 ns and 1.204 ns routed; 2.534 ns and 0.568 ns on placement estimates | `r4_clock_tree_final`, `r4_cts` |
| static IR drop per rail | 3% | 0.35% on VDD, 0.10% on VSS, fed over every TopMetal1 strap | `r4_signoff` |
| idle and one-group power | 15% and 60% of full load | 2.7% and 53.0% of 77.0 mW (standard cells, typical corner, routed netlist with the sign-off's extraction) | `r4_power_final` |
| flip-flops behind clock gates | at least 90% | 99.4% (11,620 of 11,694) | `r4_power_final` |
| utilization at the floorplan, aspect | 53%, 1.4:1 | 52.9%, 1.40 | `place_rtl4` |
| cells (planned about 32,000) | estimate | 61,129 after synthesis | synthesis of `3adca58` |
| testbench, RTL and gate level | every run passes | 16 of 16 items on RTL; 24 of 24 on the synthesized and final netlists | `r4_signoff` |
| mutants caught | 26 of 30, control 14 of 20 | 26 of 30, control 15 of 20 | `mut1` |
| line and branch coverage | 90% | 99.6% and 99.4% | `mut1`, `r3_signoff` |
| scan shift through every chain | every chain | 8 chains (7 of 1,651 or 1,652 flops on `clk`, 131 on `hclk`) | `r4_scan_shift` |
| no control output unknown after reset | none | none | `r4_reset_xcheck` |
| DRC and LVS | clean | LVS clean on the second, third and fourth passes; the back-end deck found off-grid supply stacks on the second, and two decks did not finish | `r2_signoff`, `r3_signoff`, `r4_signoff` |

## Closed and open

Closed: the specification, reference model and full-size RTL; the testbench,
bit-exact on every run at RTL and gate level, with the mutant and coverage
bars met; constraints for `func` and `shift`; the flow from synthesis to GDS
(scan stitching, clock tree, global routing without overflow, detailed routing
with 0 markers and 0 antenna violations, fill and stream); a scripted ECO
round on the routed block that times it with the sign-off's own extraction;
the hand-off views; the LVS, routing, antenna, grid, placement, macros,
crossings, equivalence, RTL-to-netlist, IR, power and constraint checks of the
sign-off on the fourth pass.

Open, each with its figure in `signoff/pending`:

- setup and hold at the slow and fast corners, which the ECO round closes on
  hold but leaves -0.5 ns of setup on a few nets that run round the middle SRAM
  row;
- slew and capacitance on the same kind of nets, and on SRAM inputs;
- the clock tree once routed: the tree is balanced on placement estimates, and
  its wires detour round the SRAMs, so insertion and skew exceed their limits
  and leaf clock pins see slow edges;
- DRC: the off-grid supply stacks are fixed in the flow, but no routed pass has
  been built with that fix, and two of the kit's decks did not finish in the
  time of a run;
- the cell count, near twice the planned 32,000, which the specification
  corrects from the first synthesis rather than cutting function.

Commit `3adca58` is proposed as the RTL freeze. It registers the enables of two
late clock-gate paths (the tile information in `u_engine`, and a ready term
in `u_roi`). Later changes are to the flow, not the RTL.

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
| `make scan-stitch`, `cts`, `grt`, `drt`, `final` | the layout stages, to the final database and GDS |
| `make eco` | a repair round on the routed block, timed with the sign-off's extraction in `build/signoff/full` |
| `make views` | abstract LEF, netlist, SDC, and SPEF and Liberty for the slow and fast corners, one corner a session |
| `make scan-shift`, `reset-xcheck`, `clock-tree-final`, `power-final` | the project's own checks on the final netlist |
| `make signoff` | every stage from a clean checkout, the ECO, the views, the full sign-off run and the own checks; takes hours and runs outside CI |
| `make pictures-layout` | the layout picture in `runs/` |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` |

`build/` holds every result and is not committed. `runs/signoff.csv` holds the
main figures for the sign-off's record check; `signoff run --record` writes it,
and the committed copy comes from the fourth pass before any ECO (`r4_record`).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, verification plan, design review |
| `rtl/` | Verilog-2005 RTL, one module per file |
| `tb/` | top-level testbench and unit testbenches |
| `model/` | bit-exact reference model and case generator |
| `tests/cases/` | generated test inputs and expected beats |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | one Tcl script per flow stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table and run records |
