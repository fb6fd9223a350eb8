Second ECO round on azov_decon
==============================

The ECO stage now times the routed block with the sign-off's own parasitics.
It reads the final database of the second back-end pass (``f59b6db``), removes
the fill, and reads the slow and fast SPEF of the full sign-off run on that
same final, one file for each corner (``read_spef -corner``). With these the
stage reproduces the sign-off's slack exactly: -0.724 ns of setup on 14
endpoints (TNS -3.29 ns), and -0.329 ns and -0.297 ns of hold at the slow and
fast corners.

The round then opens the global route incrementally, repairs setup by sizing
and pin swaps, repairs hold, legalizes, removes the wires of every net whose
pins changed or moved, closes the global route and routes again. Antennas are
repaired with up to three rounds of diodes, as in the detailed route stage.
The database is written before the stage extracts the new route for its own
report, and ``make eco`` then runs the finish stage and the stream on it.

Cause of the diagonal wires
---------------------------

The wires that the router refused in the first round were never diagonal in
the database. Its own extraction made them so for the router only.
``extract_parasitics`` rewrites every net's wire as one ordered path from the
driver, where the router had written short paths of two points each. When the
router reads a wire back, it ends a segment at a turn only if the next point is
a plain point. A turn into a point with a wire extension, such as the truncated
end on an SRAM pin or a port, is read as one segment from before the turn to
after it, and the detailed route stops with DRT-1010.

In a trial of the stage (half the setup TNS chased, no locked cells) we
listed the wires of every net on an SRAM pin or a port (2,316 nets) after each
step, and read all wires the way the router reads them:

.. list-table::
   :header-rows: 1

   * - step
     - nets on SRAM pins or ports with a changed wire
     - nets the router reads as diagonal
   * - final as loaded
     - 
     - 0
   * - ``global_route -start_incremental``
     - 0
     - 0
   * - setup repair
     - 1
     - 0
   * - hold repair
     - 0
     - 0
   * - ``detailed_placement``
     - 0
     - 0
   * - ``odb::dbWire_destroy`` on the changed nets
     - 26
     - 0
   * - ``global_route -end_incremental``
     - 0
     - 0
   * - ``extract_parasitics`` on the unchanged final
     - not counted
     - 1,098

None of the 1,098 nets has a diagonal shape in the database. The SRAM enable
``u_oct/u_oct_ram0/enable`` shows the mechanism. As routed, its last three
Metal2 pieces are separate paths::

    NEW Metal2 ( 408640 206330 0 ) ( 408640 207480 )
    NEW Metal2 ( 408480 207480 ) ( 408640 207480 )
    NEW Metal2 ( 408480 207480 ) ( 408480 209160 )

After the extraction the whole net is one path from the driver::

    NEW Metal1 ( 412320 235620 ) Via1_YY Via2_YX ( 414240 235620 ) Via3_XY
      ( 414240 209160 ) Via3_XY ( 408480 209160 ) Via2_YX
      ( 408480 207480 ) ( 408640 207480 ) ( 408640 206330 0 )

The last point carries the extension, so the router does not end the segment
at ``( 408640 207480 )`` and reads ``( 408480 207480 )`` to
``( 408640 206330 )`` as one Metal2 segment. It ends on the pin edge of the
south SRAMs at y = 206.33, where most of the first round's errors lay. The port net ``hrdata[12]`` is read the same
way, from ``( 1258080 1680 )`` to ``( 1256160 420 )``.

As a check, the unchanged final was extracted and routed at once, with no
repair. The router reported the first round's error on 33 nets within its
first pass, on the same SRAM edges, before the run was stopped::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(48.355, 206.33) end=(48, 208.32), layer Metal2 on net net613

Without the extraction, the round below routed without it.

Fix
---

The stage no longer extracts before the route: it reads the sign-off's SPEF
files instead (``build/signoff/full/parasitics``), and the Makefile takes
them as inputs of the stage. Its own extraction runs only after
``write_db``, for the report of the new route, so neither the ECO database nor
the final made from it carries the rewritten wires. The same holds for any
later script: a database that has been extracted in a session must not be
written and then routed again.

Two further changes were needed on this final:

* Rebuffering stopped the setup repair with RSZ-0074 (``Failed to build tree
  from global routes ... found route to 1 pins, expected 8``), since the
  incremental global route holds the routes of a routed block only in part.
  Setup is now repaired by ``sizeup`` and ``swap`` alone, over all failing
  endpoints (``-repair_tns 100``).
* Cells that keep their master are locked during ``detailed_placement``, so
  that only new and resized cells move. In the trial without locks,
  legalization moved 460 cells, and the stage destroyed the wires of 407
  more nets. Locked, it placed 181 cells.

Note that ``repair_timing`` on a routed block already removes the wires of
the nets it changes. The stage's own ``dbWire_destroy`` found no wire left to
remove in this run.

Run
---

``make eco THREADS=4`` with the router on four threads took 64 minutes, from
the final of the second pass to a new final and GDS:

.. list-table::
   :header-rows: 1

   * - part
     - minutes
   * - load, SPEF, repair and legalization
     - 3
   * - detailed route (pin access 14, passes 15)
     - 30
   * - antenna round (one diode, pin access 13, passes 13)
     - 28
   * - extraction and report
     - 2
   * - finish and stream
     - 1

The repair sized up 28 cells, swapped pins on 25 and added 156 delay cells
(``sg13g2_dlygate4sd3_1``) for the 182 endpoints inside the 0.05 ns hold
margin, although RSZ-0032 reports one. The router converged in six passes::

    [INFO DRT-0199]   Number of violations = 671.
    [INFO DRT-0199]   Number of violations = 156.
    [INFO DRT-0199]   Number of violations = 148.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

One net then broke the antenna rule. One ``sg13g2_antennanp`` and a second
route (4, 1, 1, 0 markers) cleared it::

    Antenna violations after routing: 0
    Router violations: 0
    after slow: setup wns -0.040 tns -0.040, hold worst 0.069 tns 0.000
    after fast: setup wns 0.000 tns 0.000, hold worst 0.003 tns 0.000

.. list-table::
   :header-rows: 1

   * - parasitics
     - setup WNS (ns)
     - setup TNS (ns)
     - hold, slow (ns)
     - hold, fast (ns)
     - hold TNS, fast (ns)
   * - before, sign-off SPEF (slow and fast)
     - -0.724
     - -3.29
     - -0.329
     - -0.297
     - -1.51
   * - before, stage's extraction (nominal)
     - -0.312
     - -0.40
     - -0.297
     - -0.327
     - -2.60
   * - after, stage's extraction (nominal)
     - -0.040
     - -0.04
     - 0.069
     - 0.003
     - 0
   * - after, sign-off (``--only slack``, func mode)
     - -0.420
     - -0.47
     - 0.082
     - 0.017
     - 0

The stage's extraction reads the same rule file as the sign-off, but at
nominal capacitance for both corners, where the sign-off's slow and fast SPEF
carry 1.12 and 0.88 times that. The stage's own "after" figures are therefore
optimistic and are compared with its own "before" row. The sign-off's slack
group on the new final (``signoff run signoff/azov_decon.toml --only slack``,
6 minutes) passes 38 of 39 items. Hold passes in both modes at every corner,
and setup misses on 2 of 24,362 endpoints::

    fail setup/func/slow_1p08V_125C: -0.42041 ns (at least 0),
      u_engine/g_twiddle[0].u_rotator/u_multiplier/coef_sum_q[10]_reg/Q to
      u_engine/g_twiddle[0].u_rotator/u_multiplier/im_2_q[16]_reg/D;
      2 of 24362 endpoints miss, by 0.4694 ns in all

The route has 4,157,458 um of wire and 544,650 vias.

Open and unchecked
------------------

* The final of the second pass gives 1,699 nets the names of instances (buffers of
  the scan enable and test mode trees). Their SPEF nodes read as instance pins (STA-1652), so they
  had no parasitics in the sign-off run or in this stage. The finish stage
  renamed them in the new final.
* Setup still misses on two endpoints, the worst
  ``u_engine/g_twiddle[0].u_rotator/u_multiplier/im_2_q[16]_reg/D``, which
  sizing alone does not reach. The stage reads it as -0.040 ns and the
  sign-off as -0.420 ns. The same gap (0.41 ns) lies between the two "before"
  rows, which time one database, so it comes from the extraction.
* Only the sign-off's slack group was run on the new final. The kit's decks,
  the routing, antenna and electrical groups and the stricter antenna deck
  were not.
* The next round needs a sign-off run on the new final first, since the SPEF
  files must come from the database the stage reads.
