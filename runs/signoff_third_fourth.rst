Sign-off of the third and fourth back-end passes
================================================

The third pass (commit ``3adca58``) added the registered clock-gate enables in
``u_engine`` and ``u_roi`` and drew short supply via stacks in the grid stage.
The fourth (``7f0dbc5``) gave the register clock gates ``scan_en`` as their
test enable, after the second pass's gate-level ``test_mode`` run failed. Both
ran every stage from synthesis to GDS on eight threads with no overflow at
global routing, and 0 router markers and 0 antenna violations after detailed
routing (87 and 75 minutes).

The full ``signoff run`` started on the third pass (``r3_signoff``), but was
stopped after 85 minutes, when a kill meant for the second pass's run took its
main process. The checks through ``sdc`` below had reported by then; ``rtl``,
``gatesim``, ``mutants``, ``ir``, ``power`` and the kit's decks had not, and the
decks' workers were stopped later. The fourth pass ran without the kit's decks,
and without mutants and coverage, whose RTL is that of the third
(``r4_signoff``).

.. list-table::
   :header-rows: 1

   * - check
     - ``r3_signoff``
     - ``r4_signoff``
   * - lock, design, size, structure, placement, equiv, antenna, crossings,
       grid, parasitics, corners, exceptions, constrained, sdc, routing,
       macros, bench
     - pass
     - pass
   * - lvs
     - pass
     - pass
   * - rtl
     - did not report
     - one item fails: ``hresetn`` was declared a synchronous reset in the
       design file, and the RTL takes it asynchronously; with the design file
       corrected, 7 of 7 on the same final (``r4_rtlcheck``), 61 of 37,548
       compare points resting on 20,000 random cycles rather than a proof
   * - ir
     - did not report
     - pass, 0.35% on VDD and 0.10% on VSS at 93.6 mW
   * - power
     - did not report
     - pass
   * - gatesim
     - did not report
     - pass, 24 of 24
   * - setup, slow corner
     - -0.949 ns, 16 endpoints
     - -1.244 ns, 6 endpoints
   * - hold
     - -0.067 ns, 63 endpoints (fast)
     - -0.155 ns, 30 endpoints (fast)
   * - slew and capacitance, slow corner
     - 130 and 45 pins over
     - 71 and 45 pins over
   * - clock pin slew, typical
     - 525 ps, 69 pins
     - 384 ps, 73 pins

Long nets
---------

The worst setup path of the third pass ends in a single-load ``o21ai_1`` that
drives ``u_specmul/product[19]_reg/D`` through 311 fF::

     1  311.0304    4.5774    3.5506   10.2826 ^ _94465_/Y (sg13g2_o21ai_1)
                    4.5842    0.1551   10.4377 ^ u_specmul/product[19]_reg/D (sg13g2_sdfrbpq_1)

The gate and the register are 250 um apart, on the two sides of the middle
SRAM row, and no wire crosses an SRAM upright, so the route runs round the
end of the row. The global-route repair did not see it: the platform's wire
values put less capacitance on Metal5 than the sign-off's extraction, and the
placer counts the straight distance. The fourth pass has the same kind of net
into ``u_engine/g_stage[4].u_stage/in_data[18]_reg/D`` (4.37 ns). The ECO
round on the third pass (``eco_third``) closes hold and part of setup, and
leaves these nets.

Clock tree once routed
----------------------

``scripts/report_clock_tree.tcl`` with the sign-off's slow SPEF of the fourth
pass reads:

.. list-table::
   :header-rows: 1

   * - model
     - clk insertion (ns)
     - clk skew (ns)
   * - tree stage, placement estimates (``r4_cts``)
     - 2.534
     - 0.568
   * - routed, sign-off extraction (``r4_clock_tree_final``)
     - 3.255
     - 1.204

The latest sink is ``u_axis_in/group_q_reg`` and the earliest
``u_iwt/land_valid_q_reg``, as in the analysis of the second pass's tree
(``clock_skew_routed``): wires detour round the SRAMs and the pads were sized
on placement estimates.

Open and unchecked
------------------

* The kit's decks did not run to the end on any pass. On the second pass
  (``r2_signoff``) they ran 3.5 hours, and two of them had not finished.
* The ECO round has not run on the fourth pass.
* The IR figure feeds the grid over every TopMetal1 strap, since the
  configuration names no pads or bumps as sources.
