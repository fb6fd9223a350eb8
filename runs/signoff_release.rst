Release sign-off on the trunk's final
=====================================

The final of the clock trunk (``rel1_final``) was judged by a full sign-off
run that wrote the record, rebuilt byte for byte from an empty build folder,
and judged again with the release bars: **SIGNOFF PASS** (``rel2_release``).
This record gives each run, what it read, and what it showed.

Clean-checkout rebuild
----------------------

``rel2_final``: ``make signoff THREADS=8`` in a fresh clone of ``603249d``
with ``build/`` linked to an empty folder under /var/cache. Every stage ran
from nothing, beside the record run below on four more cores:

.. list-table::
   :header-rows: 1

   * - stage
     - finished (UTC)
   * - start
     - 04:12
   * - synthesis to scan stitching (placement at 04:18)
     - 04:19
   * - clock tree
     - 04:34
   * - global route
     - 04:44
   * - detailed route
     - 05:46
   * - routed database and GDS, the sign-off's extraction of it
     - 05:51
   * - ECO pass 1, pass 2, final and GDS
     - 06:26, 06:42, 06:43
   * - views and their check
     - 06:48

Each stage's database (floorplan, scan, grid, placement, scan stitching, tree,
global route, detailed route, routed, both ECO passes and the final), the
final DEF and netlist, and the LEF, Liberty, netlist and SDC views are
byte-identical to those of ``rel1_final``, which an earlier clean checkout of
``c8dc1ef`` built and ``ef5d806`` finished from its routed stage. The GDS and
SPEF files differ only in the time stamps they carry. The views check passes
(329 of 329 port checks on 183 pins), and so do the scan shift and the
four-state reset check on this final.

The same ``make signoff`` then stopped at the full run: the checkout had been
moved to ``9a9b25f``, whose Makefile asked for ``--release`` and ``--record``
together, and the command refuses that pair at once (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``,
run ``rel2_release_error``). The clock tree, power and integration steps then
failed for want of the run's extraction. Since ``b1bf9cb``, ``make
signoff-record`` writes the record in a full run of its own, and ``make
signoff`` judges with ``--release`` alone.

Record run
----------

``rel1_record``: ``make signoff`` in a fresh clone of ``603249d`` with
``build/`` linked to the kept stages of ``rel1_final`` (each stage kept by
content, so nothing was rebuilt), which ran ``signoff run --record -j 4`` from
04:14 to 08:00 and wrote ``runs/signoff.csv``.

Verdict: **SIGNOFF FAIL**, 28 checks passed and ``equiv`` failed. ``frozen``,
``rebuilt``, ``levels``, ``faults`` and ``record`` did not apply (nothing is
frozen, no view is rebuilt, no macro is a hardened block, no fault is listed,
and a recording run compares nothing).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - ``lock``, ``design``, ``size``, ``structure``, ``crossings``
     - pass
     - 61,122 cells after synthesis; 112 crossings
   * - ``bench``
     - pass, 16 of 16
     - tile period 2,048 cycles, latency 2,234 cycles
   * - ``coverage``
     - pass
     - lines 99.6%, branches 99.4%, by the main bench alone
   * - ``mutants``
     - pass
     - 26 of 30 caught and 17 of 20 in control logic; by the main bench
       alone, which binds at a release, 26 of 30 and 15 of 20
   * - ``gatesim``
     - pass, 24 of 24
     - every run on the synthesised and final netlists from three random
       starts and from all ones
   * - ``rtl``
     - pass
     - 61 of 37,554 compare points rest on 20,000 random cycles
   * - ``equiv``
     - **fail**, 5 of 6
     - 2 of 2,012 macro inputs not proved: ``A_CLK`` of ``u_rsp_ram`` and of
       ``u_oct_ram0``, behind ``clock_gate_copy21`` and ``clock_gate_copy9``,
       which found no partner; 11,697 registers compared
   * - ``placement``, ``macros``, ``grid``, ``antenna``, ``routing``
     - pass
     - utilization 65.3%; wire 4.11 m; 0 router violations
   * - ``drc``
     - pass
     - every kit deck 0 markers; density not checked
   * - ``lvs``
     - pass
     - 416,225 instances, 85,332 nets and 185 ports; SRAMs as black boxes
   * - ``parasitics``, ``corners``
     - pass
     - 
   * - ``slack``
     - pass, 39 of 39
     - setup +0.218 ns (``func``, slow), hold +0.032 ns (fast); ``shift``
       setup +6.008 ns, hold +0.032 ns
   * - ``clocks``
     - pass
     - clock pin slew 84.46 ps at most (limit 150); port skew 0.257 ns
   * - ``electrical``
     - pass
     - 0 slew, capacitance or fanout pins over
   * - ``power``, ``ir``
     - pass
     - 94.44 mW; drop 0.34% on ``VDD`` and 0.07% on ``VSS``
   * - ``sdc``, ``constrained``, ``exceptions``
     - pass
     - 
   * - ``goals``
     - pass
     - die 4.069e6 um2 (at most 4.07e6), tile period and latency

The record holds 21 figures; against the eighth pass's record the setup slack
rose from +0.090 to +0.218 ns and hold fell from +0.050 to +0.032 ns.

Equivalence
-----------

The equivalence check took 36 minutes in the record run (05:46 to 06:22,
beside the kit's deck jobs and the rebuild's detailed route), and compared
11,697 registers. Run alone on the same files, byte for byte, it compared
11,701 and proved every register and all 2,012 macro inputs in each of seven
runs: six of ``--only equiv`` at ``-j`` 1, 2 and 4 (68 to 90 s) and one of
``--only equiv,rtl`` at ``-j 4`` (144 s), run ``rel1_equiv_only``. The
earlier run on this final with eleven check groups also proved them
(``rel1_final_subset``). The command's verdict on these files therefore
changes from run to run; what it depends on was not found, and the command's
own workings were not read. The proofs of those seven runs cover both
copies, and in the record run the clock pins that they drive pass the clocks,
slack and gate-level simulation checks.

Own checks
----------

The same ``make signoff`` ran the project's checks on the record run's
extraction (``rel1_record_own``): scan shift through all eight chains, the
four-state reset check, the clock tree check (``clk`` 2.021 to 2.575 ns,
skew 0.555 ns; ``hclk`` 0.696 to 1.116 ns; no clock pin on a branch net),
the power check (idle 4.8% and one group 54.1% of 77.865 mW, 99.4% of
flip-flops gated) and the integration figures all pass, with the same
figures as on the earlier extraction of this final.

Clock tree, before and after
----------------------------

.. list-table::
   :header-rows: 1

   * - routed final, sign-off extraction
     - ninth pass (``r9_eco_clock_tree``, ``r9_eco``, ``r9_eco_branch``, ``r9_eco_power``)
     - trunk (``rel1_record``, ``rel1_record_own``)
   * - ``clk`` insertion delay, slow (limit 2.7 ns)
     - 2.981 ns
     - 2.575 ns
   * - ``clk`` skew, slow (limit 0.6 ns)
     - 0.963 ns
     - 0.555 ns
   * - worst register clock pin slew, typical (limit 150 ps)
     - 162.66 ps
     - 84.46 ps
   * - clock pins on branch nets
     - 58
     - 0
   * - idle and one-group power, share of full load
     - 2.4% and 52.9%
     - 4.8% and 54.1%

The stage tables of the latest and earliest sinks are in the record Clock
trunk.

Targets read on this final
--------------------------

Read on this final in the record run: setup and hold at every corner in both
modes, slew, capacitance and fanout, clock pin slew, DRC with every kit deck
(no density), LVS, antennas, the grid and static IR drop, power; and by the
own checks: insertion and skew, idle and one-group power, the gated share,
scan shift through every chain, and the outline (the ``goals`` check).
Not read on it: capture mode, which no mode times, and density, which the
block leaves to the chip's fill.

Release run
-----------

``rel2_release``: ``make signoff THREADS=8`` again in the clone of
``rel2_final``, moved to ``118b3fb`` (the committed record), with every stage
kept by content, so that it went straight to the views check and then ran
``signoff run --release -j 4`` from 08:01 to 08:55 with nothing else running
on the machine.

Verdict: **SIGNOFF PASS**, 30 checks passed; ``frozen``, ``rebuilt``,
``levels`` and ``faults`` did not apply, for the reasons above. ``record``
compared 23 figures with ``runs/signoff.csv`` and found each within its bar
(the record's figures were measured again exactly). The equivalence check
proved all 11,701 registers and 2,012 macro inputs. At a release the
mutation and coverage checks count the main bench alone: 26 of 30 mutants
caught and 15 of 20 in control logic, with mutants 100 and 110 among the
survivors, which the idle checks catch outside a release. The command runs
the kit's front-end, back-end and wells decks at a release of over 10,000
cells and leaves out its extra decks; these gave 0 markers on the same GDS
in the record run. Density was not checked. Every other figure equals the
record run's.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``lock``, ``design``, ``size``, ``structure``, ``crossings``
     - pass
   * - ``bench``, ``gatesim``, ``coverage``, ``mutants``
     - pass (16, 24, 3 and 2 items)
   * - ``equiv``, ``rtl``
     - pass (6 and 7 items)
   * - ``placement``, ``macros``, ``grid``, ``antenna``, ``routing``
     - pass
   * - ``drc``, ``lvs``
     - pass; 0 markers, LVS clean
   * - ``parasitics``, ``corners``, ``slack``, ``clocks``, ``electrical``
     - pass; setup +0.218 ns, hold +0.032 ns, clock pin slew 84.46 ps
   * - ``sdc``, ``constrained``, ``exceptions``
     - pass
   * - ``power``, ``ir``
     - pass; 94.44 mW, 0.34% drop
   * - ``goals``, ``record``
     - pass

The same ``make signoff`` then ran the project's own checks on the release
run's extraction (``rel2_release_own``): the views check, the scan shift
through all eight chains, the four-state reset check, the clock tree check,
the power check and the integration figures all pass, with figures equal to
those of ``rel1_record_own``. It ended with ``make signoff: 0 of 9 steps
failed``. The floorplan check (utilization and aspect at the floorplan, the
fixed core and die, the die area goal, macros and halos, pins by edge, scan
on every flip-flop) was not among those nine steps; it was run afterwards on
the same final database and passes (``rel2_release_floorplan``), and ``make
signoff`` runs it since as its step ``floorplan-final``.

So the final that a clean checkout builds from an empty folder is signed off
at the level with the release bars, with an empty pending list, and the
project's own checks pass on it. The one miss of the record run, in the
equivalence check, did not recur in this run or in seven runs of that check
alone. It stays listed as a weakness: the check's verdict on the same files
changed once, and its cause was not found.
