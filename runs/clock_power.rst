Clock power
===========

Release 1.0 drew 31.93 mW in its ``clk`` network at full load, 41% of the
standard cells' 77.87 mW (``rel1_record``). The power script now splits that
network by class (``scripts/clock_split.tcl``, run from
``scripts/power_report`` after the workload run). A cell is charged its
internal and leakage power and the switching of its own clock pin. Wires and
the sinks' clock pins are charged apart, each net at its driver's rate. The
classes add up to OpenSTA's clock group within 0.01% on every database below,
and the script fails on a difference over 1% (shown once on a copy of the
report with the leaf buffers' internal power raised by 5%).

The 1.0 flow was rebuilt from ``b3671cf`` into an empty folder (``rel10``), and
each database was read at global route with the guides the stage stored, at
the typical corner with the workload's activity from a gate-level run.

Split on the 1.0 final
----------------------

The rebuilt 1.0 final gives release 1.0's figures again: 77.865 mW for the
standard cells at full load, 31.931 mW of it in the clock group, idle 4.8%
and one group 54.1% (``rel10_final_power``, with the sign-off's typical
extraction of that final, against ``rel1_final_power``).

.. list-table:: ``clk`` network of the 1.0 final at full load, typical corner
   :header-rows: 1

   * - class
     - cells
     - sizes
     - mW
   * - trunk
     - 10
     - ``buf_16``
     - 0.205
   * - tap trees
     - 24
     - ``buf_16``
     - 0.499
   * - root gates
     - 74
     - ``slgcp_1``
     - 0.275
   * - register gates
     - 216
     - ``slgcp_1``
     - 0.570
   * - gate trees
     - 665
     - ``buf_16``
     - 5.330
   * - leaf buffers
     - 2,551
     - 2,254 ``buf_16``, 297 ``buf_8``
     - 16.509
   * - pads
     - 334
     - ``buf_4``
     - 1.598
   * - dummy loads
     - 833
     - 714 ``inv_1``, 59 other inverters, 60 buffers
     - 0.634
   * - sink clock pins
     - 11,571
     - 11,563 flip-flops, 8 SRAM pins
     - 2.096
   * - wire
     - 3,875 nets
     -
     - 4.063
   * - ``clk`` total
     -
     -
     - 31.778

The ``hclk`` network adds 0.166 mW, and the two port nets 0.013 mW, which
makes OpenSTA's clock group of 31.931 mW.

Split at global route
---------------------

.. list-table:: ``clk`` network at full load, mW (count and sizes)
   :header-rows: 1

   * - class
     - 1.0 (``rel10_grt_power``)
     - tree builder, sized (``cp1_grt``)
     - own trees, sized (``cp2_grt``)
   * - trunk
     - 0.206 (10 ``buf_16``)
     - 0.206 (10 ``buf_16``)
     - 0.210 (10 ``buf_16``)
   * - tap trees
     - 0.500 (24 ``buf_16``)
     - 0.387 (24: 15 ``buf_16``, 5 ``buf_8``, 4 ``buf_4``)
     - 0.260 (13: 12 ``buf_16``, 1 ``buf_8``)
   * - root gates
     - 0.275 (74)
     - 0.271 (74)
     - 0.272 (74)
   * - register gates
     - 0.570 (216)
     - 0.554 (216)
     - 0.552 (216)
   * - gate trees
     - 5.339 (665 ``buf_16``)
     - 2.469 (652: 302 ``buf_8``, 140 ``buf_16``, 111 ``buf_4``, 99 smaller)
     - 1.840 (381: 177 ``buf_8``, 148 ``buf_16``, 38 ``buf_4``, 18 smaller)
   * - leaf buffers
     - 16.510 (2,551: 2,254 ``buf_16``, 297 ``buf_8``)
     - 2.251 (2,518: 1,695 ``buf_2``, 706 ``buf_1``, 117 larger)
     - 1.929 (1,657: 1,007 ``buf_2``, 486 ``buf_4``, 163 ``buf_1``, 1 ``buf_8``)
   * - pads
     - 1.599 (334 ``buf_4``)
     - 0.592 (350 ``buf_1``)
     - 0.612 (370 ``buf_1``)
   * - dummy loads
     - 0.633 (833, 714 of them ``inv_1``)
     - 0
     - 0
   * - sink clock pins
     - 2.096 (11,571)
     - 2.097
     - 2.097
   * - wire
     - 5.317 (3,875 nets)
     - 5.115 (3,845 nets)
     - 4.564 (2,722 nets)
   * - ``clk`` total
     - 33.045
     - 13.942
     - 12.335

The leaf buffers carried half of 1.0's clock power, almost all of it the
internal power of ``sg13g2_buf_16`` cells driving four to eight clock pins.
Sizing every buffer for its load takes that to 2 mW. The tree builder's
binary branching still left 2,518 leaves with five sinks on average and deep
paths, so the latest sink came at 2.79 ns, over the 2.7 ns limit (``cp1_grt``,
slow corner, global-route parasitics). Growing the trees from the sinks up in
eights took the leaves to 1,657 and the latest sink back to 2.577 ns, and cut
the wire by a seventh.

.. list-table:: Standard cells at the typical corner, global-route parasitics
   :header-rows: 1

   * - figure
     - ``cp1_grt``
     - ``cp2_grt``
   * - full load (workload run)
     - 60.710 mW
     - 58.974 mW
   * - idle, share of full load
     - 2.562 mW, 4.2%
     - 2.354 mW, 4.0%
   * - one group, share of full load
     - 33.010 mW, 54.4%
     - 32.045 mW, 54.3%
   * - flip-flops behind a clock gate
     - 99.4%
     - 99.4%

On the routed final
-------------------

The grown trees went through routing and the ECO (``cp2_final``, without the
register move of ``cp3_grt``), and the power script read that final with the
sign-off's typical extraction of it (``cp2_final_power``).

.. list-table:: ``clk`` network at full load, typical corner, sign-off extraction, mW
   :header-rows: 1

   * - class
     - 1.0 final (``rel10_final_power``)
     - grown trees (``cp2_final_power``)
   * - trunk
     - 0.205 (10 ``buf_16``)
     - 0.208 (10 ``buf_16``)
   * - tap trees
     - 0.499 (24 ``buf_16``)
     - 0.259 (12 ``buf_16``, 1 ``buf_8``)
   * - root and register gates
     - 0.845 (290)
     - 0.824 (290)
   * - gate trees
     - 5.330 (665 ``buf_16``)
     - 1.830 (177 ``buf_8``, 148 ``buf_16``, 38 ``buf_4``, 18 smaller)
   * - leaf buffers
     - 16.509 (2,254 ``buf_16``, 297 ``buf_8``)
     - 1.924 (1,007 ``buf_2``, 486 ``buf_4``, 163 ``buf_1``, 1 ``buf_8``)
   * - pads
     - 1.598 (334 ``buf_4``)
     - 0.611 (370 ``buf_1``)
   * - dummy loads
     - 0.634 (833)
     - 0
   * - sink clock pins
     - 2.096
     - 2.097
   * - wire
     - 4.063 (3,875 nets)
     - 3.488 (2,722 nets)
   * - ``clk`` total
     - 31.778
     - 11.242

.. list-table:: Standard cells, typical corner, sign-off extraction
   :header-rows: 1

   * - figure
     - 1.0 final
     - grown trees
   * - clock group at full load (the target's figure)
     - 31.931 mW
     - 11.288 mW
   * - full load
     - 77.865 mW
     - 56.833 mW
   * - idle, share of full load
     - 3.761 mW, 4.8%
     - 2.154 mW, 3.8%
   * - one group, share of full load
     - 42.096 mW, 54.1%
     - 30.857 mW, 54.3%
   * - flip-flops behind a clock gate
     - 99.4%
     - 99.4%

The clock group falls by 65%, against the target of a quarter (at most
24.0 mW). These are the power script's figures, which gave release 1.0's
31.93 mW as the sign-off did. The sign-off's own power check has not run on
the new tree, and it judges the release.
