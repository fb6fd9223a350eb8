Release 1.3
===========

Release 1.3 is a metal-only functional change on the 1.2 final: the header beat
carries the tile's widening in ``tdata[13:12]`` (Azov-DECON plan, Header widening
change). No cell is added, removed, resized or moved, and Metal5 and the grid's
layers keep every shape. The base tree stays as released, so ``make final``
builds the 1.2 final byte for byte, and the change is the patch
``eco/eco1/header_widening.patch`` with the scripted stages ``eco1-connect``,
``eco1-route`` and ``eco1-final`` on that database. Its sign-off configuration,
``signoff/azov_decon_eco1.toml``, includes the locked limits unchanged.

The patch
---------

In ``u_roi`` the header term of ``push_data`` takes ``sample_info[46:45]`` in
bits 13:12. The scoreboard expects the widening that each tile was cut with,
prints how many headers it checked at each widening, and names bits 13:12 when
they are wrong. For a tile whose beat 0 meets a ``GROUPn`` write before
``CONFIG_BUSY`` falls (30 cycles at most), it accepts the old or the new pair,
takes the one that the header names and checks the samples against it. The run
``regs`` places two writes so that they meet a beat 0, one tile taking the old
pair and one the new, and fails unless both race. The unit vectors of the output
side expect the new bits. The reference model forms no header beats and is
unchanged.

Gates and spares
----------------

In the 1.2 netlist ``push_data[12]`` is an ``a21oi`` with ``start_accept`` on B1
and ``push_data[13]`` a ``nor2`` with ``push_user[1]``, each 0 on a header and
each with two loads. Synthesis of the patched RTL with the base settings gives
60,980 cells against 59,076, since ABC maps the whole netlist afresh, so its
gates are not copied. The difference is mapped from the function instead: each
bit becomes ``push_data[b] | start_accept & sample_info[b + 33]``, and ``equiv``
proves the result against that synthesis.

.. list-table::
   :header-rows: 1

   * - bit
     - spare
     - pins
   * - 12
     - ``spare_c15_mux2_1`` (``sg13g2_mux2_1``)
     - S ``net21641`` (``start_accept``), A0 ``push_data[12]``, A1 ``net24151``
       (``sample_info[45]``), X ``header_data[12]``
   * - 13
     - ``spare_c15_aoi21_0`` (``sg13g2_a21oi_1``) and ``spare_c15_inv_0``
       (``sg13g2_inv_2``)
     - A1 ``net13014`` (``start_accept``), A2 ``sample_info[46]``, B1
       ``push_data[13]``, Y ``header_data_n[13]``; the inverter gives
       ``header_data[13]``

Cluster ``c15`` (centre 2203.4, 512.2 um) is the one nearest the centroid of the
four header registers, 139.4 um away, and the fix takes all its cells there. The
first route (run ``eco1_first_route``) gave each bit a ``mux2`` of ``c15`` and
ended with two Metal2 shorts at the X pin of ``spare_c15_mux2_0``, which lies
under a wire of ``net22566`` that the route holds. That cell is listed as out of
the router's reach in the change's settings. Bit 12 takes the other ``mux2``,
and bit 13 the ``a21oi`` and inverter. ``start_accept`` at the ``a21oi`` of bit 12 already drives 8 loads, so
the selects take the next copies back along its buffer chain, ``net21641`` and
``net13014``, with 7 loads each.

Nets
----

.. list-table::
   :header-rows: 1

   * - net
     - pins before, after
     - how it changes
   * - ``push_data[12]``
     - 3, 2
     - loads move to ``header_data[12]``, gains the ``mux2``'s A0; routed again
   * - ``header_data[12]``
     - new, 3
     - ``mux2`` X to the ``a22oi`` B1 and ``spare_data_q[12]`` D; routed
   * - ``push_data[13]``
     - 3, 2
     - loads move to ``header_data[13]``, gains the ``a21oi``'s B1; routed again
   * - ``header_data_n[13]``
     - new, 2
     - ``a21oi`` Y to the inverter; routed
   * - ``header_data[13]``
     - new, 3
     - inverter Y to the ``a22oi`` B1 and ``spare_data_q[13]`` D; routed
   * - ``spare_c15_tielo_net5``, ``net2``, ``net0``
     - 9, 6; 9, 6; 9, 8
     - tie loads freed; routed again
   * - ``net24151``, ``sample_info[46]``
     - 4, 5; 3, 4
     - keep every wire, Metal5 included, and gain a branch to the new pin
   * - ``net21641``, ``net13014``
     - 8, 9; 8, 9
     - keep every wire and gain a branch to the new pin

Layers held
-----------

The route runs in a scratch design read from the connect stage's DEF. Every
other net, 83,244 of them, becomes special with its 1,166,903 wire shapes as
fixed special wires. Each net that only gains a pin keeps its wires there too,
and a branch net joins the new pin to the wire nearest it on Metal2 to Metal4,
which stands in as the branch's pin. The router works on Metal1 to Metal4 and
ends with 0 violations and 0 antenna violations (1 min 52 s of routing). The
wires of the 8 nets routed again and the 4 branches then go back into the
database, the branches appended to their nets' wires. Only those 12 nets differ
from the 1.2 final in the DEF, and every extended net's old routing is kept
unchanged at the start of its new one. The new wires use Metal1 to Metal4 and
Via1 to Via3, 111 vias in all.

The connect stage stops if a net that it routes again has a wire on a held
layer. Seen on the 1.2 final, the check gives Metal5 for ``net24151`` and none
for ``push_data[12]`` (run ``eco1_held_check``). ``net24151`` was routed again
whole in a second trial, which left ``frozen`` failing on Metal5 and Via4 (a
Via4 gone at 1637.76, 565.32 um; run ``eco1_two_clusters``). That trial led to
the branches.

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - runs ``eco1_partial`` and ``eco1_record``
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     - at most 12
     - 12
   * - held layers Metal5, Via4, TopVia1, TopMetal1, TopVia2, TopMetal2
     - unchanged
     - unchanged, with base layers, pins, pin order and outline (10 of 10
       items)

Benches both ways
-----------------

.. list-table::
   :header-rows: 1

   * - bench
     - on
     - result
     - run
   * - patched
     - patched RTL
     - 16 of 16
     - ``eco1_function2``
   * - patched
     - synthesis of the patched RTL and the change's final
     - 24 of 24
     - ``eco1_partial``
   * - patched
     - base RTL
     - 0 of 12: ``header widening bits 13:12 expected 2 got 0`` in every run
     - ``eco1_bench_on_base_rtl``
   * - patched
     - 1.2 final
     - 12 of 24: the synthesis passes, all 12 runs on the final fail with
       ``header widening bits 13:12 expected 2 got 0``
     - ``eco1_bench_on_base``
   * - 1.2
     - change's final
     - 12 of 24: all 12 runs on the final fail with ``header beat 0:
       expected 00000010 user 10 last 0, got 00002010 user 10 last 0``
     - ``base_bench_on_eco1``

Headers checked at each widening, over the twelve runs: 20 at 0, 17 at 1, 76 at
2 and 14 at 3, so no case is added. In ``regs`` two tiles race a ``GROUPn``
write, one taking the old pair and one the new. With the scoreboard forced to
take only the new pair, ``regs`` fails with ``header widening bits 13:12
expected 2 got 1``, and with the RTL's header term put back every run fails
(run ``eco1_race_bite``).

Coverage stays at 99.6% of lines and 99.4% of branches. The mutants drawn are
those of 1.2 with the same verdicts: 26 of 30, and 17 of 20 in control logic
with the idle bench (15 of 20 by the main bench). The survivors are 3, 8, 10,
23, 95, 104 and 105, and 100 and 110 by the main bench alone, as in 1.2.

Changed paths
-------------

Worst setup and hold through each changed net and at the header registers, on
the 1.2 final with its sign-off extraction and on the change's final with its
own (``make eco1-changed-paths``, run ``eco1_own``). Slack in ns:

.. list-table::
   :header-rows: 1

   * - through or to
     - slow setup, 1.2 / 1.3
     - slow hold
     - fast setup
     - fast hold
   * - ``m_axis_tdata[12]_reg/D``
     - 1.570 / 1.570
     - 0.719 / 0.722
     - 2.960 / 2.960
     - 0.252 / 0.252
   * - ``m_axis_tdata[13]_reg/D``
     - 1.611 / 1.610
     - 0.659 / 0.657
     - 2.974 / 2.973
     - 0.230 / 0.231
   * - ``spare_data_q[12]_reg/D``
     - 2.313 / 1.883
     - 1.332 / 1.666
     - 5.807 / 5.656
     - 0.482 / 0.612
   * - ``spare_data_q[13]_reg/D``
     - 2.799 / 2.412
     - 1.451 / 1.575
     - 6.004 / 5.866
     - 0.502 / 0.546
   * - ``push_data[12]``
     - 2.049 / 1.620
     - 1.332 / 1.711
     - 5.712 / 5.560
     - 0.482 / 0.612
   * - ``push_data[13]``
     - 2.558 / 2.179
     - 1.451 / 1.607
     - 5.908 / 5.776
     - 0.502 / 0.560
   * - ``net24151``
     - 6.004 / 5.400
     - 1.180 / 1.352
     - 7.260 / 7.045
     - 0.424 / 0.484
   * - ``net21641``
     - 3.137 / 2.544
     - 2.011 / 2.208
     - 6.278 / 6.074
     - 0.715 / 0.780
   * - ``net13014``
     - 2.888 / 2.544
     - 1.792 / 1.891
     - 6.186 / 6.074
     - 0.630 / 0.661
   * - ``sample_info[46]``
     - 4.130 / 3.891
     - 1.145 / 1.343
     - 6.624 / 6.552
     - 0.390 / 0.457

The new nets carry the paths of the old ``push_data`` bits. The mux and the
``a21oi`` with its inverter cost 0.43 and 0.38 ns at slow through
``push_data``, and the worst path at each header register is the output mux's
own, which the change leaves alone. The worst paths of the block are those of
1.2: setup +0.221 ns and hold +0.096 ns at slow with the flow's constraints,
core reset recovery +4.568 and +6.725 ns and removal +2.145 and +0.737 ns (run
``eco1_own``).

Power and clock
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (``rel12_release_own``)
     - 1.3 (``eco1_own``)
   * - standard cells at full load, typical
     - 58.872 mW
     - 58.873 mW
   * - idle and one-group share
     - 6.4%, 55.5%
     - 6.4%, 55.5%
   * - ``clk`` and ``hclk`` networks
     - 13.425, 0.087 mW
     - 13.425, 0.087 mW
   * - ``clk`` insertion, skew at slow
     - 2.154 to 2.545 ns, 0.391 ns
     - 2.154 to 2.545 ns, 0.391 ns
   * - flip-flops behind clock gates
     - 98.6% (11,659 of 11,823)
     - 98.6% (11,659 of 11,823)

The spare cells as a class draw 0.483 mW at full load on both.

Spares after the change
-----------------------

The floorplan check on the change's final (run ``eco1_own``) finds the three
listed spares in use and no other spare gate output driven. It counts 1
``inv``, 1 ``aoi21`` and 1 ``mux2`` used, 1 ``mux2`` out of the router's
reach, and leaves 167 ``inv``, 83 ``aoi21`` and 82 ``mux2``, every other kind as
built. Every register lies within 332.9 um of a cluster with a free ``inv`` or
``aoi21``, and within 391.7 um of one with a free ``mux2``, ``c15`` left out.
On the 1.2 final with the change's list the same check fails with 0 of 3
listed spares in use (run ``eco1_floorplan_base``).

Views
-----

The change's views come from its final with the base's script, and their check
passes 329 of 329 (run ``eco1_views``). The LEF and both SDC files equal
1.2's. The Liberty views differ in 186 and 184 lines. The largest change is
``m_axis_tvalid``'s clock to output, 13.2 ps later at slow (2.906 to 2.919 ns at
the smallest load) and 3.9 ps at fast; every other value moves by under 1 ps.
The netlist differs in the 3 new nets, the 2 moved ``a22oi`` inputs and the 3
spares' pins.

Record run
----------

``make eco1-signoff-record SIGNOFF_JOBS=7`` on the change's final, 07:55 to
09:38 (run ``eco1_record``)::

    PASS  frozen       10 of 10 items passed, 262 s
    PASS  gatesim      24 of 24 items passed, 440 s
    PASS  equiv        6 of 6 items passed, 651 s
    PASS  rtl          7 of 7 items passed, 674 s
    PASS  lvs          11 of 11 items passed, 815 s
    PASS  drc          3 of 3 items passed, 6143 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS azov_decon_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

* ``equiv`` against the synthesis of the patched RTL: 72 of 72 outputs, 11,742
  of 11,742 registers' next states, 11,729 registers' clocks and resets, and
  2,012 of 2,012 macro inputs proved; ``points.txt`` is empty.
* ``rtl`` against the patched RTL: 11,960 of 12,063 registers proved, the other
  103 compare points on 64 random runs of 20,000 cycles with 0 differences.
  Neither check reports a register without a partner.
* DRC: 862 rules of the kit's decks, the extra decks among them, 0 markers,
  and the GDS holds every shape and cell of the database. Density is not
  checked, as the block draws no fill.
* Setup +0.238 ns (``func``, slow) and hold +0.050 ns (fast), as 1.2. Power
  75.449 mW (1.2: 75.447), clock power 13.51 mW, clock pin slew 109.15 ps, IR
  drop 0.30% on ``VDD`` and 0.06% on ``VSS``.
* ``runs/signoff.csv`` gained the 21 rows of ``azov_decon_eco1``; the rows of
  ``azov_decon`` stay as ``rel12_record`` wrote them. ``synth_cells`` is 60,980.

Not run or open
---------------

* The release run, ``make signoff`` from a clean checkout of the release
  commit with an empty build folder, is still to come.

* Pin access of the spares is known only for the cells that a route has tried.
* The change's bench is a patch outside the lock.
* ``ID`` reads the same on 1.2 and 1.3.
