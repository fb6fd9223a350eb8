Third ECO round on azov_decon
=============================

The round ran on the final of the third back-end pass (commit ``3adca58``),
with the slow and fast SPEF of the full sign-off run on that final
(``r3_signoff``), from the ECO stage of ``6644b33``: slew and capacitance
repair first, then setup by sizing and pin swaps, then hold. The router ran on
four threads for this run only (the stage's setting is eight), and the run took
100 minutes beside two other runs.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``repair_design``
     - 58 slew, 41 capacitance and 10 fanout misses found; 14 buffers in 104
       nets, 6 cells resized
   * - setup repair
     - 16 endpoints; 20 cells sized up, pins swapped on 14
   * - hold repair
     - 291 endpoints; 267 delay cells
   * - legalization and route
     - 307 cells new, resized or moved, 655 nets changed; router 1,293 to 0
       markers
   * - antennas
     - two rounds, 11 and 2 diodes, then 0 markers and 0 antenna violations

The sign-off's slack, electrical and clocks groups then ran on the new final
(``signoff run ... --only slack,electrical,clocks``, run ``r3eco_check``):

.. list-table::
   :header-rows: 1

   * - figure
     - before (``r3_signoff``)
     - after (``r3eco_check``)
   * - setup, slow corner
     - -0.949 ns, 16 endpoints, TNS -5.31 ns
     - -0.504 ns, 5 endpoints, TNS -0.90 ns
   * - hold, worst corner
     - -0.067 ns (fast), 63 endpoints
     - met at every corner in both modes
   * - slew misses, slow corner
     - 130 pins
     - 105 pins
   * - capacitance misses, slow corner
     - 45 pins
     - 34 pins

The worst setup path is unchanged: ``_94465_`` (``o21ai_1``) drives
``u_specmul/product[19]_reg/D`` through 311 fF with a 4.58 ns edge. The gate
sits at y = 612 um and the register at y = 862 um, on the two sides of the
middle SRAM row, so the wire runs round the end of the row. The repair did not
touch this net. The slew and capacitance misses that remain lie on nets of the
same kind, so the placement of registers across that row is the next fix, not
a further repair round.

The stage's own report after the route reads -1.228 ns of setup at the slow
corner. Those paths run from ``scan_en`` to scan enable pins
(``u_wt/bank3[43]_reg/SCE``), which only the flow's constraints time, against
``clk``; the sign-off holds ``scan_en`` by case analysis in both modes.

Open and unchecked
------------------

* Only the slack, electrical and clocks groups ran on the new final. The kit's
  decks, LVS, routing and the rest did not.
* The ECO stage has not yet run on the fourth pass, which is the flow of the
  current commit.
