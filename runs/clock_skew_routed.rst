Clock skew of the routed tree
=============================

The clk tree of azov_decon is built in flow/cts.tcl and was balanced with
sg13g2_buf_4 pads against placement parasitics. We measured the r2 tree (its
scan_stitch, cts, grt and final databases, and sign-off's slow-corner SPEF of
the final one) with ``scripts/report_clock_tree.tcl`` and with a per-pin dump of
late rising arrivals over the whole clock network (slow corner, 5% derates).

Cause
-----

The routed tree is 1.388 ns wide, not 0.94 ns (that was the first trial). The
earliest sink is ``u_wt/clock_on_q_reg`` on every model (1.880, 1.932, 1.992 ns
for placement, global route and routed). The latest is
``u_axis_in/group_q_reg`` once routed (3.380 ns), which read 2.339 ns on
placement estimates.

Two things make the routed spread larger:

* Wire detours. The SRAMs block Metal1 to Metal4, and the clock is held to
  Metal4 and Metal5, so no clock wire crosses an SRAM upright. The tree builder
  places buffers as if it could. Of 3,480 clock nets, 25 have more than 0.1 ns
  of wire delay once routed, against 22 on global routes and 4 on placement
  estimates. The u_axis_in run from its root buffer at the south edge to its tree (1,199 um apart) was routed
  2,271 um long, east round ``u_specmul/u_rsp_ram`` and back (30 Via4 cuts).
* Wrong wire values. Fitted over all clock nets, sign-off's slow extraction has
  0.44 ohm/um on Metal2 to Metal5, 0.117 fF/um on Metal4, 0.198 fF/um on Metal5
  and 20 ohm a via cut. The platform's setRC.tcl has 2.54, 1.54, 0.63 and
  0.68 ohm/um, 0.166 fF/um on Metal4, 0.086 fF/um on Metal5, and 2 ohm. Every deep branch grows by 0.02 to 0.05 ns a
  stage once routed, while the pad chains (short wires) hardly move.

The pads had been sized on placement estimates, so branches whose wires later
detoured had been padded most. The u_axis_in branch carried five pads (0.67 ns)
ahead of its root gate and still came out latest.

Stages of the latest sink, increments in ns (placement, global route,
global route with sign-off's wire values, routed):

.. list-table::
   :header-rows: 1

   * - stage
     - distance (um)
     - placement
     - global route
     - global route, fitted values
     - routed
   * - root buffer to clkbuf_0 of u_axis_in (wire)
     - 1199
     - 0.071
     - 0.195
     - 0.227
     - 0.329
   * - clkbuf_0 (input slew 0.16, 0.38 and 0.63 ns)
     -
     - 0.186
     - 0.263
     - 0.284
     - 0.327
   * - clkbuf_2_3 to gate _93310_ (wire)
     - 333
     - 0.016
     - 0.113
     - 0.174
     - 0.232
   * - gate _93310_
     -
     - 0.229
     - 0.295
     - 0.339
     - 0.354
   * - leaf buffer to group_q_reg (wire)
     - 389
     - 0.028
     - 0.218
     - 0.161
     - 0.242
   * - sink arrival
     -
     - 2.339
     - 2.925
     - 3.091
     - 3.380

Without its pads the deepest branch is the 1,063 registers of the engine's
first delay line, behind clock gate ``_93254_``. That gate hangs from a leaf of
the u_engine tree (depth 5) and drives a tree of four levels of its own. Its
registers read 2.450 ns on placement, 2.555 on global route and 3.014 routed,
0.30 ns behind any other branch.

How well each model predicts the routed arrival (11,562 clk sinks):

.. list-table::
   :header-rows: 1

   * - model
     - latest (ns)
     - skew (ns)
     - mean error (ns)
     - rms error (ns)
     - worst error (ns)
   * - placement
     - 2.450
     - 0.569
     - 0.224
     - 0.244
     - 1.041
   * - global route, platform values
     - 2.925
     - 0.993
     - 0.136
     - 0.159
     - 0.474
   * - global route, fitted values
     - 3.091
     - 1.161
     - 0.040
     - 0.069
     - 0.328
   * - routed (sign-off SPEF)
     - 3.380
     - 1.388
     -
     -
     -

Proposed fix, not in the flow
-----------------------------

A change of flow/cts.tcl along these lines was tried and is not part of the
flow, since no tree built with it reached global routing:

* After the fanout split, global-route the design with the grt stage's layer
  adjustments, set the wire and via values fitted above, and run the pad rounds
  on ``estimate_parasitics -global_routing``, rerouting the new pads
  incrementally each round. Repair then goes back to the platform's values on
  placement estimates.
* Move a clock gate with 512 or more sinks up its unit's tree to the highest
  buffer within 150 um that has a free load. Only ``_93254_`` qualifies. It moved
  from the leaf net of ``clkbuf_leaf_40`` to the net of ``clkbuf_3_7_0`` (80 um
  away), so two buffer stages drop out. In r2's tree those two stages cost
  0.280 ns with the fitted values and 0.283 ns routed.

What ran, on copies of r2's scan_stitch database with 4 threads:

* The gate move ran as intended in four runs. The first stopped with EST-0104
  in the fanout split, because the parasitics were not estimated again after
  the move.
* A run with ``global_route -congestion_iterations 10 -allow_congestion``
  finished with congestion (GRT-0115). Its first pad round read clk sinks from
  0.794 to 3.836 ns, and the wire into ``clkbuf_leaf_148__45512_`` read
  0.596 ns with a 1.13 ns slew, so that run was stopped.
* With 50 rounds, the global route inside the tree stage was still in its maze
  rounds after 40 minutes, where r2's grt stage needed 9 extra rounds
  (2 min 19 s). A version with ``-allow_congestion`` was stopped after
  19 minutes in the route, before any pad round.

We expect, without having measured it, that pads sized on the fitted
global-route model (0.069 ns rms from the routed arrivals, at most 0.33 ns low)
would leave the routed skew near 0.57 ns with detour noise on top. Insertion is
bounded below by the deepest branch without pads (3.014 ns routed in r2, about
2.73 ns after the gate move), so it stays near the 2.7 ns limit without a
shallower tree.

Open and unchecked
------------------

* No tree built with the proposed change has reached global routing, so it has
  no figures.
* A global route inside the tree stage converged far more slowly than the grt
  stage's. The pad rounds could instead move into flow/grt.tcl after its own
  route, with fewer pads placed at the tree stage, because pads placed on
  placement estimates cannot be taken back later.
* The moved gate's enable gets about 0.28 ns less time. Clock-gate enables were
  already the worst setup paths after the tree.
* Insertion is limited by tree depth, not by balancing: three gated levels,
  13 stages deep, each about 0.02 to 0.05 ns slower once routed. The deepest branches
  will not clear 2.7 ns by a safe margin without a shallower tree.
* Clock routes that cross an SRAM upright still detour. The pads make up for
  the detour, but the detailed router can choose a different detour from the
  global router. That is the 0.33 ns worst error above.
* scripts/report_clock_tree.tcl has no global-route mode. The global-route
  figures here come from a per-pin dump of arrivals by a probe script that is
  not kept in the repository. It agrees with the report on placement estimates
  (1.880 to 2.450 ns).
