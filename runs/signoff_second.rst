Full sign-off of the second back-end pass
=========================================

The second pass ran every stage from commit ``f59b6db`` to detailed routing
(0 markers, 0 antenna violations) and the finish stage. ``signoff run
signoff/azov_decon.toml -j 4`` then ran on its final database and GDS, both
modes at every corner. It is the first full run, and it decided the flow and
ECO changes of the fourth pass.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - lock, design, size, placement, antenna, grid, corners, exceptions,
       constrained, sdc, routing, macros, bench, coverage
     - pass
     -
   * - lvs
     - pass, 2,505 s
     - the SRAMs are black boxes (the kit's)
   * - rtl, structure, crossings, equiv, ir, power
     - could not run
     - the final netlist gave 1,698 scan-enable buffers the names of nets
       (``scan_enable_1_0``), which Yosys refuses; fixed in the stitching and
       finish stages from ``a0b65d5``
   * - parasitics
     - 0 of 3
     - the same 1,698 nets read as instance pins in the SPEF
   * - slack
     - setup -0.724 ns on 14 endpoints, hold -0.329 ns (slow) and
       -0.297 ns (fast, 36 endpoints)
     - single-load gates driving long nets (an ``xnor2_1`` into 207 fF), and
       hold between the ungated and gated branches of ``u_axis_in``
   * - electrical
     - 149 slew and 39 capacitance pins over at the slow corner
     - the same long nets
   * - clocks
     - clock slew 428 ps at typical on 50 pins (at most 150 ps)
     - leaf wires that detour round the SRAMs (see ``clock_skew_routed``)
   * - gatesim
     - the ``test_mode`` run fails on the synthesized netlist
     - see below
   * - drc
     - stopped after 3.5 hours with two decks unfinished
     - see below

Test mode on the netlist
------------------------

The gate-level bench failed its ``test_mode`` run on the synthesized netlist
from every initial state::

    BENCH FAIL 1314.1 ns test_mode: 010 reads 00020040 with hresetn low in test_mode, expected 00010123

Synthesis had joined the test enable of every register clock gate to
``test_mode``. With ``test_mode`` high those gates stayed open, so each
register loaded its input in every cycle, and ``GROUP0`` read the last bus
write. The RTL has no such gates, so the RTL bench passed. From ``aa6b7e1``
the register gates take ``scan_en`` as their test enable, joined at scan
stitching, and only the units' root gates take ``test_mode``.

Kit decks
---------

The decks ran one after another on four workers. Those that finished:

.. list-table::
   :header-rows: 1

   * - deck
     - errors
   * - extra1, extra2, extra3, extra5, wells, front
     - 0
   * - back
     - via1 to via4 Offgrid (49,960 each), Metal1 to Metal4 Offgrid (4,654 to
       4,996), M1.b 603, M1.e 319
   * - extra0, extra4
     - not finished after 3.5 hours, stopped

The Offgrid errors lie on the short supply via stacks that replace the grid's
full-length via rows, placed by centre at unrounded positions. The M1.b and
M1.e errors lie beside them, on shapes with the same off-grid edges. From
``d1346b8`` the grid stage puts each stack on the manufacturing grid; the third
and fourth passes were built before that change.
