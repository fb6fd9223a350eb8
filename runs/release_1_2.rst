Release 1.2
===========

Release 1.2 adds spare cells to the base layers of release 1.1, on the same
RTL (frozen at ``3adca58``), so that a late functional change can be made in
the metal layers alone. It also gives the sign-off's equivalence checks
register names to pair by, and gives the worst setup path at slow its margin
back. Only the flow and the documents change: synthesis keeps each
register's name, a spare stage follows global placement, the tree stage
balances to a fixed window and pads register leaves for setup, and global
route buffers the long stages of critical paths.

This record compares the 1.1 final (``rc2_final``, byte-identical to the
clean-checkout ``rel11_final``) with the 1.2 candidate final ``r12d_final``,
built by ``make final THREADS=8`` from ``8f68163`` into an empty build folder.
Every figure is at the slow corner unless named otherwise.

Release 1.2 is commit ``ba361a0``, judged by the release run
``rel12_release`` (SIGNOFF PASS with the release bars) from a clean checkout
of it. The record run before it (``rel12_record``) passed too, and a rebuild
from an empty build folder (``rel12_final``) gave the same databases as
``r12d_final``, so every figure read on ``r12d_final`` holds for the release
final.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - ``r12c_spares``
     - synthesis that keeps every register's name, placement, spare stage
     - 42 clusters, 1,566 cells, farthest register 333.0 um, ``hclk``
       register 260.0 um
   * - ``r12c_cts``, ``r12c_base_grt``, ``r12c_grt``, ``r12c_long``
     - tree stage and global route variants, judged at global route
     - record `Rotator skew`_ below and the run table
   * - ``r12d_grt``
     - the taken tree stage and global route
     - worst setup on a new global route -0.018 ns, ``clk`` 2.348 to
       2.665 ns
   * - ``r12d_final``
     - ``make final THREADS=8`` from ``r12d_grt``
     - 0 router violations; setup 0 and hold +0.050 ns at every corner
       after two ECO passes on their own extraction
   * - ``r12d_signoff``
     - ``signoff run --only`` eleven groups on ``r12d_final``, ``-j 6``
     - 11 of 11 PASS, setup +0.238 ns, hold +0.050 ns
   * - ``r12d_own``, ``r12d_power``
     - the project's own checks on ``r12d_final`` with ``r12d_signoff``'s
       extraction
     - every check passes
   * - ``r12d_record``
     - ``make signoff-record SIGNOFF_JOBS=12`` on ``r12d_final``
     - cut off by the end of a session while the extra DRC decks ran; see
       Sign-off below
   * - ``rel12_record``
     - ``make signoff-record SIGNOFF_JOBS=7`` on ``r12d_final`` (checkout of
       ``ba639fb``, every stage kept by content)
     - SIGNOFF PASS, 29 checks passed; ``runs/signoff.csv`` written
   * - ``rel12_final``, ``rel12_views``
     - fresh clone of ``ba639fb``, ``build/`` linked to an empty folder,
       ``make final THREADS=8``, then ``make views`` and ``check-views``
     - every database and view byte-identical to ``r12d_final``'s (GDS and
       SPEF apart from their dates); views check 329 of 329
   * - ``rel12_release``
     - clean checkout of ``ba361a0`` on the build folder of ``rel12_final``,
       ``make signoff THREADS=8 SIGNOFF_JOBS=10``: ECO and final again, views
       and their check, ``signoff run --release -j 10``
     - SIGNOFF PASS, release bars, 30 checks passed and none open
   * - ``rel12_release_own``
     - the same ``make signoff``'s own steps on the release run's extraction
     - 0 of 12 steps failed; every figure equal to ``r12d_own``'s and
       ``r12d_power``'s

Spare cells: plan and build
---------------------------

The plan (Azov-DECON plan, Spare cells) against the final, read by the
floorplan check, the integration figures and the power script on
``r12d_final``:

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - built
   * - clusters
     - one in each of 40 grid cells with at least 20 registers, and a few
       more for registers beyond the target (40 to 44)
     - 42: 40 in the first pass, which left 16 registers beyond 360 um, and
       2 in the second
   * - cells of a cluster
     - 4 ``inv``, 4 ``nand2``, 4 ``nor2``, 2 each of ``aoi21``, ``oai21``,
       ``aoi22``, ``mux2``, ``xor2``, ``xnor2``, ``buf``, 8 ``tielo``,
       1 ``tiehi``, 2 ``sdff``
     - the same in each of the 42
   * - clusters with four ``hsdff`` on ``hclk``
     - at least two, nearest the ``hclk`` registers
     - 3 (``c03``, ``c11``, ``c12``)
   * - cells by kind
     - \-
     - 168 ``inv``, 168 ``nand2``, 168 ``nor2``, 84 each of ``aoi21``,
       ``oai21``, ``aoi22``, ``mux2``, ``xor2``, ``xnor2``, ``buf``, 336
       ``tielo``, 42 ``tiehi``, 84 ``sdff``, 12 ``hsdff``: 1,566
   * - spacing
     - an 8 by 5 grid, 292.7 by 334.9 um
     - neighbouring centres 256 to 352 um apart along the two southern rows
   * - farthest register, L-shaped run round the SRAMs
     - 400 um (target 360 um)
     - 332.9 um (``u_engine/u_rotator4/operand_re_q[16]_reg``)
   * - farthest ``hclk`` register to an ``hsdff`` cluster
     - 400 um
     - 258.9 um
   * - area
     - about 1.42% of the standard cells
     - 20,118.1 um2 from the LEF sizes, 1.38% of the final's
       1,454,500 um2 of cells
   * - leakage, typical
     - \-
     - 0.0002 mW
   * - power at full load, typical (spare class)
     - \-
     - 0.482 mW (0.82% of the standard cells), 0.457 mW at idle
   * - spare flip-flops' clock pins at full load
     - 0.280 mW (``clk``) and 0.011 mW (``hclk``), with their leaves and
       pads left out
     - 0.046 mW for the pins; their leaf buffers and pads are counted in the
       tree's classes
   * - flip-flops behind a clock gate
     - 98.6%
     - 98.6% (11,659 of 11,823, the 96 spare flip-flops counted)
   * - spare flip-flops on the tree, final
     - inside the range of their clock's sinks
     - ``clk`` 2.205 to 2.383 ns within 2.154 to 2.545 ns; ``hclk`` 0.732
       to 0.813 ns within 0.732 to 0.938 ns

The spare class's power is almost all internal power of the 96 spare
flip-flops, whose clocks run at idle too. The plan's per-pin estimate was
larger than what the power script charges to the pins, because it counted a
share of the leaf wire.

Rotator skew
------------

1.1's worst setup path at slow ran inside the first rotator with its capture
clock 0.32 ns before its launch clock. The record Rotator skew gives the
causes and each variant. In short: the balancing rounded its pads down, which
was fixed first (``skew_b``); on the 1.2 placement the balancing's window
chased its own overshoot, which a window set once and pads counted at 0.2 ns
against the ceiling fixed (``r12c_cts``, ``r12c_base_grt``); leaves whose
inputs lack setup slack that their outputs have now take a pad
(``r12c_grt``); and the path's 1.75 ns crossing of the delay-line SRAM from
an ``o21ai_1`` now has a ``buf_8`` beside that gate (``r12c_long``,
``r12d_grt``).

Worst paths before and after
----------------------------

Before, the 1.1 final (``rc2_final_paths``, the sign-off's extraction)::

  slow setup  u_engine/g_twiddle[0].u_rotator/in_data[3]_reg
           -> u_engine/g_twiddle[0].u_rotator/u_multiplier/common_operand[16]_reg
              clock 2.520 ns against 2.197 ns                 +0.086 ns
  slow hold   (path not kept in the run's record)                +0.155 ns
  fast setup  (path not kept in the run's record)                +2.751 ns
  fast hold   u_ahb/u_core/window_write_data[2]_reg
           -> u_specmul/u_rsp_ram/write_data[2]_reg            +0.050 ns

After, the 1.2 final in the sign-off's timing (``r12d_signoff``, ``func``)::

  slow setup  u_specmul/response_read_data[33]_reg
           -> u_specmul/u_multiplier/coef_difference_q[12]_reg
              clock 2.396 ns against 2.076 ns                 +0.238 ns
  slow hold   ict_write_half_reg -> u_ict/u_ict_ram0/u_macro/A_BM[61]   +0.096 ns
  fast setup  m_axis_tready (input port) -> m_axis_tdata[20]_reg       +2.926 ns (path by make paths-final, r12d_own)
  fast hold   ict_write_data[27]_reg -> u_ict/u_ict_ram0/u_macro/A_DIN[27]  +0.050 ns

Both clock arrivals carry the constraints' derates, late on the launch and
early on the capture, and the two paths part at the trunk's junction, so the
pair stands 0.32 ns apart as 1.1's did; dividing out the 5% derates leaves
about 0.1 ns between the two trees. The first rotator's path is no
longer among the worst: +0.14 ns at global route (``r12d_grt``). The new worst path spends 1.65 ns in its first two
stages, a ``buf_2`` that drives 312 fF and a ``mux2_1`` behind it, and then
22 levels of the multiplier's adder.

The project's paths report (``make paths-final``, ``r12d_own``) reads the
flow's constraints, which leave ``scan_en`` free so that the flow repairs
shift paths. Its worst ``clk`` setup path at slow is ``scan_en`` into a clock
gate's test enable (+0.221 ns), which the sign-off's modes hold constant.

.. list-table:: worst slack of each check, ns (project's paths report)
   :header-rows: 1

   * - check
     - 1.1 slow
     - 1.1 fast
     - 1.2 slow
     - 1.2 fast
   * - ``clk`` hold
     - +0.155
     - +0.050
     - +0.096
     - +0.050
   * - ``hclk`` setup, hold
     - +3.439, +0.246
     - +6.605, +0.064
     - +1.780, +0.220
     - +6.036, +0.061
   * - core reset recovery (``core_rst_n``; 429 flip-flops on 1.1, 442 on 1.2)
     - +5.172
     - +6.925
     - +4.568
     - +6.725
   * - core reset removal
     - +1.720
     - +0.613
     - +2.145
     - +0.737

Clock tree and power split
--------------------------

.. list-table:: the final with the sign-off's extraction, slow corner
   :header-rows: 1

   * - figure
     - 1.1 (``rc2_final``)
     - 1.2 (``r12d_final``)
   * - ``clk`` sinks, earliest to latest; skew
     - 1.993 to 2.561 ns; 0.568 ns
     - 2.154 to 2.545 ns; 0.391 ns
   * - ``hclk`` sinks
     - 0.567 to 0.990 ns
     - 0.732 to 0.938 ns
   * - ``clk`` tree cells
     - 2,434 buffers, 291 gates, no dummy load
     - 3,682 buffers, 318 gates, no dummy load
   * - clock pins on branch nets
     - none
     - none

.. list-table:: ``clk`` network at full load, typical corner, mW (power script, ``rc2_final_power`` and ``r12d_power``)
   :header-rows: 1

   * - class
     - 1.1 final
     - 1.2 final
   * - trunk
     - 0.208 (10 ``buf_16``)
     - 0.208 (10 ``buf_16``)
   * - tap trees
     - 0.259
     - 0.478 (22 ``buf_16``, 12 ``buf_1``)
   * - root gates
     - 0.272 (74)
     - 0.287 (78)
   * - register gates
     - 0.555 (217)
     - 0.634 (240)
   * - gate trees
     - 1.830 (380)
     - 1.823 (386)
   * - leaf buffers
     - 1.923 (1,658)
     - 2.035 (1,695)
   * - pads
     - 0.615 (373 ``buf_1``)
     - 1.760 (1,557 ``buf_1``)
   * - dummy loads
     - 0
     - 0
   * - sink clock pins
     - 2.097 (11,577)
     - 2.119 (11,712)
   * - wire
     - 3.546
     - 4.081
   * - ``clk`` total
     - 11.306
     - 13.425
   * - standard cells at full load
     - 57.252
     - 58.872
   * - idle, one group
     - 3.8%, 54.3%
     - 6.4%, 55.5%
   * - spare cells at full load
     - none
     - 0.482

The pads, which bring the branches into the 0.2 ns window and move setup
slack, take 1.15 mW more than on 1.1, and the spare flip-flops and their
leaves take about 0.5 mW more, all of it drawn at idle too. The ``clk``
network stays at 13.4 mW against the 24.0 mW limit.

Sign-off
--------

``r12d_signoff``: ``signoff run --only`` eleven groups on ``r12d_final`` with
``-j 6``. Verdict: 11 of 11 PASS (structure, placement, equiv, parasitics,
electrical, slack, corners, rtl, power, clocks, ir), with the figures::

  setup_slack_ns=0.23801 hold_slack_ns=0.050038 power_mw=75.447
  cell_area_um2=1.4545e+06 die_area_um2=4.0694e+06

``r12d_record``: ``make signoff-record SIGNOFF_JOBS=12`` on ``r12d_final``,
started at 00:24, was stopped by the end of its session at 01:55 while two of
the kit's extra DRC decks were still running. By then 27 groups had passed,
``equiv`` and ``rtl`` among them, and it wrote no record.

``rel12_record``: ``make signoff-record SIGNOFF_JOBS=7`` on the same final
in the next session, from 02:33 to 04:43. Verdict::

  SIGNOFF PASS azov_decon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ``drc`` group took 7,783 s (862 rules of the kit's decks, the extra decks
among them, 0 markers; density not checked, as the block draws no fill) and
``lvs`` passed 11 of 11 with the SRAMs as black boxes. It wrote
``runs/signoff.csv`` with 21 figures: against 1.1's record, setup slack
0.086155 to 0.238006 ns, hold slack 0.050066 to 0.050038 ns, power 73.828 to
75.447 mW, cell area 1.44551e6 to 1.4545e6 um2, synthesised cells 61,122 to
59,076, timed endpoints 49,641 to 50,003 and excepted endpoints 446 to 442,
wire length 4.18233e6 to 4.14886e6 um. Its
``equiv`` and ``rtl`` lines::

  PASS  equiv        6 of 6 items passed, 569 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
  PASS  rtl          7 of 7 items passed, 699 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
          note: not a full proof: 103 of 37595 compare points rest on 20000 random cycles (ict_tile_info_in[17], ict_tile_info_in[18], ict_tile_info_in[19] and 100 more)

Its report gives the items: ``equiv`` proved 72 of 72 outputs, 11,742 of
11,742 registers' next states, 11,729 of 11,729 registers' clocks and resets,
and 2,012 of 2,012 macro inputs equal to the synthesised netlist, with an
empty ``points.txt``; ``rtl`` proved 72 of 72 outputs, 11,960 of 12,063
registers' next states, 11,724 of 11,724 clocks and resets and 2,012 of 2,012
macro inputs equal to the RTL, with 0 differences in 64 random runs of 20,000
cycles for the other 103 points, which are the whole of its ``points.txt``
(``undecided registers``). Neither check notes a register without a partner.
On 1.1 both checks failed inside the record run (``rc2_record``); with every
register named they pass inside it.

The mutants group, which counts the extra benches in a record run, caught 26
of 30 and 17 of 20 control mutants; by the main bench alone, which binds at a
release, 26 of 30 and 15 of 20, as on 1.1.

``rel12_release``: a fresh clone of ``ba361a0`` in a folder of its own,
with ``build/`` linked to the folder that ``rel12_final`` had built from
empty in the same session, ran ``make signoff THREADS=8 SIGNOFF_JOBS=10``
from 05:03 to 06:13. The routed block's extraction was made anew, and its
SPEF carries a new date, so the ECO's inputs changed: both ECO passes and
the final ran again (38 hold buffers in pass 1 and 6 in pass 2, as in
``r12d_final``) into
the same ODB, DEF and netlists, byte for byte, and a GDS identical apart from
its dates. The views and their check followed (329 of 329), then the full
sign-off with the release bars, from 05:35 to 05:52. Verdict::

  SIGNOFF PASS azov_decon: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals the record's, and the ``record`` group found all 23
within their bars. ``lock`` passed 3 of 3. At a release of over 10,000 cells
the ``drc`` group runs 590 of the kit's rules and leaves the extra decks out;
the record run ran them (862 rules, 0 markers). The mutants group, by the
main bench alone: 26 of 30 and 15 of 20, survivors 3, 8, 10 and 23, and 95,
100, 104, 105 and 110 of the control mutants, as on 1.1. Its ``equiv`` and
``rtl`` lines::

  PASS  equiv        6 of 6 items passed, 565 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
  PASS  rtl          7 of 7 items passed, 670 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
          note: not a full proof: 103 of 37595 compare points rest on 20000 random cycles (ict_tile_info_in[17], ict_tile_info_in[18], ict_tile_info_in[19] and 100 more)

Its items are those of the record run: ``equiv`` 11,742 of 11,742 registers,
11,729 of 11,729 clocks and resets and 2,012 of 2,012 macro inputs, with an
empty ``points.txt``; ``rtl`` 11,960 of 12,063 registers proved and the other
103 on random cycles with 0 differences. So both full runs of 1.2 pass both
checks with no register without a partner and no macro input differing.

``rel12_release_own``: the same ``make signoff``'s own steps on the release
run's extraction: views check 329 of 329; scan shift through 8 chains
(11,683 flip-flops on ``clk`` in 7, 140 on ``hclk``); reset check; clock
tree ``clk`` 2.154 to 2.545 ns (0.391) and ``hclk`` 0.732 to 0.938 ns, the
spare flip-flops inside both, 3,682 buffers, 318 gates, no dummy load, no
clock pin on a branch net; worst paths and the core reset's recovery
(+4.568, +6.725 ns) and removal (+2.145, +0.737 ns); power report with the
spare class (the file equal to ``r12d_power``'s apart from its paths and
build time); floorplan check with the spare clusters (52.46%, 332.9 um and
258.9 um); integration figures (equal to ``r12d_own``'s apart from their
paths); enable nets (32 pins over a limit on the routed block before the ECO,
none on a clock gate's enable net). ``make signoff: 0 of 12 steps failed``.
