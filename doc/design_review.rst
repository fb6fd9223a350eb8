Design review
=============

The plan was reviewed before any design work from the requirements and the
plan alone, and a second time later from the same two documents. Each finding below was shown by a worked case. The fix is in the
specification or the interface document, and the last column names the
testbench run (see Azov-DECON verification, section Testbench runs) or the
flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - At saturation, a tile's inverse frames rewrite an output buffer that the
       output side has not finished reading when ``m_axis_tready`` is held low
       for 3,000 cycles, or when it takes one beat in two of a tile with every
       sample kept.
     - high
     - A tile's forward frames start only when the output buffer that its
       inverse frames will write has been read out. Backpressure then reaches
       ``s_axis_tready`` through the full input buffers.
     - run ``backpressure``
   * - DR-2
     - A release synchronizer on ``hresetn`` holds the AHB slave in reset for
       two more cycles, so a write in the first cycle after the release
       completes with OKAY and is lost.
     - high
     - The AHB flip-flops use ``hresetn`` directly, timed as a synchronous
       input with the AHB budget. Only the ``clk`` side synchronizes it.
     - run ``reset_ahb``; recovery and removal in every timing run
   * - DR-3
     - Toggle crossings are left out of step by a reset of one domain, so the
       datapath runs on with old settings or a false event raises ``irq``.
     - high
     - Each domain's reset state is synchronized into the other. Receivers take
       their state after a reset without an event, and the whole configuration
       is sent again after either reset.
     - runs ``reset_core`` and ``reset_ahb``
   * - DR-4
     - Two register writes 20 ns apart let the ``clk`` side capture a changing
       bus, and two framing errors 8.3 ns apart are seen as one or none.
     - medium
     - Configuration crosses as a snapshot with a four-phase handshake and
       ``hreadyout`` held low while one is in flight. Events are sticky levels
       with an acknowledge.
     - run ``regs``
   * - DR-5
     - A spectrum load during traffic multiplies four to six tiles by a mixture
       of old and new coefficients.
     - medium
     - The spectrum window answers ERROR unless the datapath is disabled and
       drained.
     - run ``spectrum``
   * - DR-6
     - With 64-tick tiles no engine index bit maps to itself, so the
       filtered-spectrum buffer needs 96 accesses in 64 cycles, and the fixed
       latency exceeds the proportional limit (1,214 against 1,200 cycles).
     - high
     - ``TILE_TICKS`` is built at 128 only, and the specification says why.
     - run ``place_first`` (built at 128 ticks)
   * - DR-7
     - An empty tile's only output left after its ticks were scanned, about
       2,680 cycles after its last beat, beyond the 2,400-cycle limit.
     - high
     - Every tile's output begins with a header beat sent when the output side
       starts the tile.
     - run ``workload`` (``latency_cycles``)
   * - DR-8
     - Macro clock pins 0.5 ns ahead of the registers leave 0.1 ns of the
       0.6 ns skew limit for the flip-flops.
     - high
     - Macros are clocked balanced with their registers, read registers sit at
       the pins, and hold repair is budgeted on the macro inputs.
     - runs ``r16_grt`` (SRAM clock pins 2.12 to 2.48 ns, registers 2.12 to
       2.59 ns) and ``rel1_routed_clock_tree`` (2.06 to 2.44 ns inside 2.02 to
       2.57 ns)
   * - DR-9
     - A clock pin at the south-west corner gives a tree of about 3 mm and up
       to 2.7 ns of insertion.
     - medium
     - Clock, AHB and test pins sit in the middle of the south edge.
     - runs ``fp_fixed`` (pins by edge) and ``r16_grt`` (2.591 ns)
   * - DR-10
     - A group change mid-tile dropped the new tile's first beat, so a good
       tile was lost as well.
     - medium
     - The changing beat is beat 0 of the new tile.
     - run ``framing``
   * - DR-11
     - Conjugation and the -j rotations turn -32,768 into +32,768.
     - medium
     - Every negation saturates, in the RTL and in the model.
     - run ``fullscale``
   * - DR-12
     - After the last tile the delay lines keep the last frame, and a gated
       engine would hold it until the next tile.
     - medium
     - A flush frame of zeros, with the engine's clock on until it has left.
     - runs ``one_group`` and ``workload`` (isolated tiles)
   * - DR-13
     - The plan claimed that ordering the inverse output gains latency, but the
       engine writes the output buffer in every inverse cycle.
     - low
     - Claim removed.
     - none needed
   * - DR-14
     - The standard-cell area of 0.70 mm2 held only with few flip-flops, while
       the delay lines alone are 2,016 scan flip-flops.
     - medium
     - The plan gives 0.7 to 0.8 mm2, recomputed from the first synthesis.
     - run ``place_first``
   * - DR-15
     - The header of an empty tile had to carry ``tlast`` before the block
       could know that the tile was empty, about 408 cycles later.
     - high
     - Every tile ends with a trailer beat that carries ``tlast``, and the
       header never does.
     - runs ``workload`` (``empty``) and ``backpressure``
   * - DR-16
     - After an ``hresetn`` pulse, a tile already accepted was filtered with
       the reset threshold, because ``u_roi`` took the settings at tile start.
     - high
     - A tile's threshold and widening are taken when its beat 0 is accepted
       and travel with it.
     - run ``reset_ahb``
   * - DR-17
     - An asynchronous ``rst_n`` during a read of the response spectrum can
       alter stored words, and the resent configuration enabled the datapath
       again on the damaged spectrum.
     - high
     - ``rst_n`` clears ``ENABLE`` and sets ``SPEC_STALE``, and ``ENABLE``
       cannot be set until the host has reloaded the spectrum and cleared it.
     - run ``reset_core``
   * - DR-18
     - With ``rst_n`` held, a configuration write started a transfer that the
       ``clk`` side could not acknowledge, and the next write stalled the bus
       for as long as the reset lasted.
     - high
     - While ``CORE_RESET`` is 1 a transfer is abandoned and writes complete
       in ``hclk``. The snapshot is sent again when it falls.
     - run ``reset_core``
   * - DR-19
     - A spectrum write right after a disable was decided in ``hclk`` while the
       disable was still crossing, and a tile accepted meanwhile met a partly
       changed spectrum.
     - medium
     - A window access waits for the configuration transfer, then is decided
       in ``clk`` from the enable and drained state there.
     - run ``spectrum``

Clock tree review
-----------------

The clock tree's redesign (Azov-DECON specification, Clock tree under Clocks
and resets) was reviewed from the requirements and the plan alone,
independently of the design work. The findings and where each stands:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - finding
     - severity
     - answer
     - covered by
   * - CT-1
     - The plan's estimate of about 2.6 ns for the deepest path leaves little
       for routing, and with the 5% OCV derate it reads 2.73 ns.
     - major
     - At global route the deepest sink arrives at 2.591 ns (14 stages, listed by the clock tree report). Routed, with the sign-off's extraction, it is 2.574 ns, and 2.575 ns on the final. The clock tree report reads it with the constraints' 5% late derate on cells and nets, as on every earlier pass.
     - ``r16_grt``, ``rel1_routed_clock_tree``, ``rel1_final_clock_tree``
   * - CT-2
     - Padding to within 0.4 ns of the latest sink, with the derate, leaves
       the skew at about 0.62 ns against 0.6 ns.
     - major
     - The pad window is now 0.3 ns and the pads are judged on global-route parasitics. Skew is 0.475 ns at global route and 0.555 ns routed and on the final.
     - ``r15_grt``, ``r16_grt``, ``rel1_routed_clock_tree``, ``rel1_final_clock_tree``
   * - CT-3
     - The trunk, the taps' trees and the root gates' clock pins now toggle
       ahead of the root gates when the block is idle, which raises idle and
       one-group power.
     - major
     - Idle and one-group power are read with the testbench's activity on the new tree: 4.8% and 54.1% of full load on the routed database with the sign-off's extraction, against 2.4% and 52.9% on the ninth pass. The always-on part doubles the idle share, which stays well inside 15%.
     - ``r16_power``, ``rel1_routed_power``, ``rel1_final_power``
   * - CT-4
     - The stage count was ambiguous, and stages added after the tree builder
       (split leaves, buffers for sinks on branch nets, pads) were not counted.
     - minor
     - The plan lists the 14 stages of the deepest path by kind. The clock tree
       report prints the stage table of the latest and the earliest sink.
     - ``r16_grt``
   * - CT-5
     - The text put the junction halfway between the bands' centre lines,
       while the figures put it halfway between the tap lines, and the runs
       beyond the channel were described as in it.
     - minor
     - Text corrected: the junction is halfway between the tap lines, and the
       trunk runs on the channel's centre line through the channel and the
       rows beyond it.
     - plan text
   * - CT-6
     - Equal wire and buffer counts do not give equal arrival at the four taps,
       since the taps' loads differ.
     - minor
     - The four taps arrive within 12 ps of each other at global route (0.678 to 0.690 ns). The quarters' own trees differ, and the pads absorb that.
     - ``r14_grt``, ``r16_grt``
   * - CT-7
     - The enable budget of the root gates leaves out the launch register's
       clock-to-output, the enable net's buffers and the gate's setup, and the
       register gates' budget is not stated.
     - minor
     - The plan now states the register gates' budget and the terms the root gates' budget leaves out. The sign-off's slack check times every clock gating check at the slow corner and hold at the fast one.
     - ``rel1_routed_subset`` (every gating check met; setup +0.261 ns), ``rel1_final_subset`` (slack passes at every corner in both modes)
   * - CT-8
     - Copies of clock gates must be shown equal to the synthesised netlist,
       and shift must still pass through every chain.
     - minor
     - The equivalence, structure and crossing checks pass with 77 copies, and shift passes through all eight chains on the routed netlist with 106.
     - ``eq_r12``, ``rel1_routed_scan_shift``, ``rel1_final_subset`` (equivalence with 106 copies), ``rel1_final_scan_shift``
   * - CT-9
     - The clock gating paragraph still spoke of one root gate per unit.
     - minor
     - Text corrected: each gate is copied by region and by place, and every
       copy takes the same enable.
     - plan text
   * - CT-10
     - The floorplan section said both that the outline is fixed and that the
       script computes it from the synthesized area.
     - minor
     - Text corrected: the outline is fixed, and the floorplan check holds it
       (run ``fp_fixed``).
     - run ``fp_fixed``
   * - CT-11
     - SRAM clock pins hang on the taps and need long padding chains, which
       take the read-data budget's margin if they arrive early.
     - note
     - The SRAM clock pins are padded like any branch and arrive at 2.12 to 2.48 ns at global route, inside the registers' 2.12 to 2.59 ns.
     - ``r16_grt``
   * - CT-12
     - The trunk shares the channel with the crossing logic and runs along the
       delay-line SRAM's pin edge.
     - note
     - Global routing has no overflow, detailed routing ends with no marker and no antenna violation, and on the final the sign-off's routing, antenna and LVS checks pass and every kit DRC deck gives 0 markers.
     - ``r16_grt``, ``rel1_drt``, ``rel1_record``
   * - CT-13
     - The share of flip-flops behind clock gates must be counted through the
       copies.
     - note
     - The power report counts a flip-flop as gated when a clock gate lies on its clock path, copies included.
     - ``r16_power``, ``rel1_routed_power``
   * - CT-14
     - The plan stated no clock pin slew limit and allowed registers on branch
       nets.
     - minor
     - The plan now states the 150 ps limit at the typical corner and that no
       clock pin may hang on a branch net. The tree stage gives each group of
       such pins a leaf buffer, and the clock tree report fails on any left.
     - ``r16_grt`` and ``rel1_routed_clock_tree`` (0 pins), ``rel1_routed_subset`` (no clock pin over 150 ps); the check fails on the ninth pass's final (58 pins, ``r9_eco_branch``)

Clock power review
------------------

The low-power local trees and the reset and enable trees (Azov-DECON plan,
Clock tree and the paragraph after it) were reviewed once more from the
requirements and the plan alone, by a reviewer who had no part in the change.
The findings and where each stands:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - finding
     - severity
     - answer
     - covered by
   * - LP-1
     - Below a register gate at 1.9 ns, the gate, two 60 ps stages and a
       100 ps leaf add up to about 2.8 ns, over the 2.7 ns limit.
     - high
     - A gate copy now drives one buffer and at most two levels below it, and
       the latest sink arrives at 2.577 ns at global route, 0.014 ns earlier
       than on the 1.0 tree rebuilt the same way. On the 1.1 final it
       arrives at 2.561 ns with the sign-off's slow extraction.
     - ``cp2_grt``, ``rel10_grt``; ``rc2_final_clock_tree``,
       ``rel11_release_own``
   * - LP-2
     - The 0.3 ns padding window does not match a 0.46 to 0.5 ns spread, and
       5% OCV on the 1.9 ns that branches do not share adds about 0.19 ns.
     - high
     - The window is a target for the pads, not the skew: on 1.0 the spread
       was 0.475 ns at global route and 0.555 ns signed off. The sign-off's
       timing applies the derates on every path, macro reads included, so OCV
       is judged there rather than in the skew figure. The 1.1 final's skew
       is 0.568 ns, and its setup and hold pass at every corner with the
       derates.
     - ``cp2_grt`` (0.457 ns); ``rc2_final_clock_tree``, ``rel11_release``
   * - LP-3
     - The 60 ps bound cannot be met at the top levels, where 190 fF and more
       exceed what ``sg13g2_buf_16`` drives within it.
     - medium
     - The plan now says that the largest size is taken there and its edge is
       slower. The stage tables of the latest and earliest sinks show those
       stages.
     - plan text; ``cp2_grt``
   * - LP-4
     - Register-gate enables lose time to the early gate clock and to the new
       enable trees.
     - high
     - The gating checks are timed with every other setup check: the worst
       setup path at global route is a data path with +0.058 ns, so no gating
       check is worse. On the 1.1 final the worst setup path is again a data
       path, +0.086 ns at slow.
     - ``cp2_grt``; ``rc2_final_paths``, ``rel11_release``
   * - LP-5
     - Branches are balanced at the slow corner only, so hold at the fast
       corner may suffer, on the delay line and on scan paths.
     - medium
     - Hold is repaired at both corners in the tree and global-route stages
       and read at the fast corner: +0.047 ns at global route, and +0.050 ns
       on the 1.1 final in both modes.
     - ``cp2_grt``; ``rel11_release``
   * - LP-6
     - Two trees at one tap may leave 16 tops, a pad on part of a leaf group
       makes a branch net, and a ``sg13g2_buf_1`` pad into a ``sg13g2_buf_16``
       breaks its own bound.
     - medium
     - Tops over eight are grouped once more before the tap drives them. The
       clock tree report finds no clock pin on a branch net. A pad is sized
       for delay, not load, which the plan states.
     - ``cp2_grt`` (0 pins on branch nets); on the 1.1 final
       ``rc2_final_clock_tree`` (0 pins on branch nets) and the sign-off's
       fanout, slew and capacitance items, ``rel11_release``
   * - LP-7
     - The 19 mW estimate is at full activity and leaves out the trunk, the
       gates and the pads, so it is not on the basis of the 31.93 mW.
     - medium
     - The estimate only chose the sizes. The power script measures the whole
       network by class on the workload, the basis of the 31.93 mW.
     - ``rel10_grt_power``, ``cp2_grt`` (12.3 mW)
   * - LP-8
     - With full-load power falling, the 15% and 60% limits tighten.
     - medium
     - Measured: idle 4.0% and one group 54.3% of full load at global route,
       3.8% and 54.3% of 57.25 mW on the 1.1 final.
     - ``cp2_grt``; ``rc2_final_power``, ``rel11_release_own``
   * - LP-9
     - The trunk figures come from double-width nets that the ECO routes
       again as plain nets.
     - medium
     - Fixed at the cause: the ECO's first pass rerouted part of a trunk
       arm and wrote its wide Metal5 path back cut to one point, which the
       second pass read as open. Each pass now routes the ruled nets whole
       with the rule and checks them in the database it writes.
     - ``ndr_eco``, ``ndr_eco2`` (record Trunk rule in the ECO); the 1.1
       final, ``rel11_final`` (six ruled nets, none open)
   * - LP-10
     - The trunk text reads as two turn buffers driving four arms.
     - low
     - Text corrected: the junction drives four turn buffers, two at each
       turn, and each drives one arm.
     - plan text
   * - LP-11
     - The plan does not say which enable nets are rebuilt, where
       ``test_mode`` acts on the reset, or the reset tree's recovery.
     - low
     - Text added. Recovery and removal are read on the final: +5.172 ns
       and +6.925 ns recovery, +1.720 ns and +0.613 ns removal, at slow and
       fast.
     - plan text; ``rc2_final_paths``, ``rel11_release_own``
   * - LP-12
     - The mean ``clk`` arrival for the views and the ``hclk`` tree figures
       are missing, and every figure is from global route.
     - low
     - The integration notes and views are written from the 1.1 final. The
       ``hclk`` tree arrives at 0.549 to 0.990 ns at global route.
     - ``cp2_grt``; the views and notes of the 1.1 final, ``rc2_views``,
       ``rel11_views`` (``hclk`` 0.567 to 0.990 ns at slow)

Spare cells review
------------------

The section Spare cells of the plan was reviewed from the requirements and the
plan alone, by a reviewer who had no part in it. The findings and where each
stands:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - finding
     - severity
     - answer
     - covered by
   * - SC-1
     - The 400 um bound is a straight distance across the SRAM rows, which no
       route can take, so it does not bound the wire of the worst register.
     - high
     - The spare stage and the floorplan check now take the length of an
       L-shaped run that passes over no SRAM, and a second pass gives a cluster
       to the registers beyond the stage's 360 um target.
     - ``spares_bands``; the floorplan check on the spare stage of each 1.2
       build and on the final
   * - SC-2
     - The fix delay of 0.5 to 1.1 ns leaves out the existing driver, the
       levels in the cluster and the slower edge after 64 fF.
     - medium
     - The plan now estimates 1.3 to 1.6 ns for a fix at the farthest
       cluster, uses the cluster's ``buf_4`` for a long run, and reads the
       control endpoints' slack on the final before an ECO is planned.
     - plan text
   * - SC-3
     - Four flip-flops a cluster are not derived from the fix table, where no
       fix needs more than one ``clk`` register.
     - high
     - Two a cluster, which allows a state bit and one more register; the
       four ``hclk`` flip-flops of the AHB field stay in the two clusters
       beside the AHB registers, and in a third where ``hclk`` registers lie
       beyond the target from both.
     - ``spares_bands`` (19,403 um2 against 24,023 um2); ``r12c_spares``
       (three such clusters)
   * - SC-4
     - The clock power estimate leaves out the leaf buffers, the upper levels
       and the pads that reach the clusters.
     - medium
     - The plan gives the flip-flops' part from the Liberty and takes the
       measured figure from the power report, which now carries the spares
       as a class of their own.
     - the power report of the 1.2 builds
   * - SC-5
     - All spare clock power is drawn at idle, and the idle ratio is the
       plan's named risk.
     - medium
     - Measured by the power report at idle, against 15% of full load.
     - the power report of the 1.2 builds
   * - SC-6
     - The spares' branches may widen the skew, which had 32 ps left on 1.1.
     - medium
     - The clock tree report now gives the spare flip-flops' latency range
       against the other sinks' range. The first tree with spares put a spare
       at the earliest end and the skew at 0.595 ns on placement estimates,
       so the tree stage's balancing was changed (record Rotator skew).
     - ``spares_8x5`` clock tree; the clock tree report of the 1.2 builds
   * - SC-7
     - A constant cannot be changed by moving an input to a tie net, since
       synthesis folds constants, and the ties have little free load.
     - high
     - The claim is gone. The plan states the free tie loads of a cluster.
     - plan text
   * - SC-8
     - A spare that stands in for a register with reset needs a leaf of the
       reset tree, with its recovery, removal, slew and fanout.
     - medium
     - Stated as a rule of the ECO, which that ECO's sign-off checks.
     - plan text; the ECO release's sign-off
   * - SC-9
     - The MUX2 that holds a spare flip-flop of a gated unit may not be
       counted, and its select under ``test_mode`` is not given.
     - medium
     - The counts include it, and the select is the register's clock gate
       enable, which ``test_mode`` does not reach.
     - plan text
   * - SC-10
     - A NOR2 after ``clock_on_q`` would break the rule that a root gate's
       enable comes straight from a flip-flop.
     - medium
     - The fix ORs into the D input of ``clock_on_q``.
     - plan text
   * - SC-11
     - No bound is given for the ``hclk`` fixes, whose registers straddle the
       trunk channel.
     - medium
     - Every ``hclk`` register must lie within 400 um of a cluster with
       ``hclk`` flip-flops, which the stage reports and the floorplan check
       holds. The channel is 160 um wide.
     - ``spares_bands`` (252.4 um); the floorplan check of the 1.2 builds
   * - SC-12
     - Metal-only ECO hazards are not covered: antennas, routing access, the
       trunk's reroute and repairs that add cells.
     - medium
     - Stated as rules for the ECO: layer jumpers for antennas, no repair
       that adds or changes cells, and a sign-off of antennas, DRC and the
       unchanged base layers.
     - plan text; the ECO release's sign-off
   * - SC-13
     - Spares could be removed by a later step, CI checks before the spares
       exist, and legalizing the clusters moves cells on critical paths.
     - medium
     - Gates and ties are ``dont_touch``. CI runs the floorplan check on the
       spare stage's database and ``make signoff`` on the final. The stage
       reports the largest move, and the next stage's timing shows its cost.
     - ``spares_8x5`` (43.0 um); the floorplan check of the 1.2 final
   * - SC-14
     - The rule for choosing spares may scatter one fix over several
       clusters.
     - low
     - A fix takes all its cells from the one cluster nearest the centroid of
       the registers it touches.
     - plan text
   * - SC-15
     - The chains that take the spare flip-flops and the checks of hold and
       crossings are not named.
     - low
     - The ``clk`` spares join the ``clk`` chains by sector and the ``hclk``
       spares the ``hclk`` chain. The scan shift simulation runs every chain.
     - the scan stitch log and scan shift simulation of the 1.2 builds
   * - SC-16
     - The requirements exclude logic added to reach a size.
     - low
     - The spares serve later changes in the metal layers, not a size. The
       plan says so and names release 1.2 as the first that carries them.
     - plan text
   * - SC-17
     - Style: clauses in parentheses, figures outside the cluster table, an
       undefined "whole cluster".
     - low
     - Rewritten.
     - plan text

Header widening change review
-----------------------------

The section Header widening change of the plan was reviewed from the
requirements, the plan and the change's patch, by a reviewer who had no part in
the change. The findings and where each stands:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - CR-1
     - The scoreboard takes a group's new threshold and widening when the AHB
       write completes, while ``clk`` takes them up to about 24 cycles later.
       A beat 0 accepted in between may legally get the old pair, and the bench
       would then fail a correct design. No run made that race, which is the
       one the change is for.
     - medium
     - For a tile whose beat 0 falls in that window the scoreboard accepts the
       old or the new pair, picks the one that the header's bits 13:12 name and
       checks the samples against it. One run places a write so that it meets
       a beat 0 on purpose, and fails if no tile raced.
     - run ``eco1_function2``
   * - CR-2
     - The interface still gave 0 in the header's ``tdata[15:12]``, and its
       table of requests that meet had no row for a configuration write that
       meets a beat 0.
     - medium
     - The header row gives the widening in bits 13:12 from release 1.3, and a
       new row says that such a tile takes either pair and reports the one it
       was cut with.
     - Azov-DECON interface, sections Output stream and Requests that meet
   * - CR-3
     - The ``a21oi`` is not in the output word fix's allowance, ``c15`` is left
       with no usable ``mux2`` while the count said every cluster kept each
       kind, and seven tie loads are freed, not six.
     - low
     - The plan names the allowance that the ``a21oi`` comes from and the
       seven loads. The floorplan check counts ``spare_c15_mux2_0`` as out of
       the router's reach and gives the reach of the free ``mux2`` without it
       (391.7 um). Pin access of the other spares is known only where a route
       has tried them, and stays open.
     - run ``eco1_own`` (floorplan check); open: pin access of untried spares
   * - CR-4
     - The tests as listed would pass a splice that dropped a changed net's
       wires, and the route stage's antenna check saw each branch alone.
     - low
     - The test list names the routing check (no open), antennas, DRC and LVS
       on the change's final, and the record names the 12 nets.
     - runs ``eco1_partial`` (routing, antenna, LVS) and ``eco1_record`` (DRC)
   * - CR-5
     - The lock covers the base bench only. The change's bench is a patch
       that its own sign-off runs from the build folder, and no lock covers
       that copy.
     - low
     - The patched bench fails on the unpatched RTL and on the 1.2 final with
       a message that names the header bits, so it is seen to check the change.
       The copy stays outside the lock, which the project cannot extend, and
       this stays open.
     - runs ``eco1_bench_on_base_rtl`` and ``eco1_bench_on_base``; open: no
       lock on the change's bench
   * - CR-6
     - Section Clock tree says that each ECO pass routes the trunk nets again
       on Metal4 and Metal5, which would change Metal5, and nothing stopped a
       net routed again from losing Metal5 wires.
     - low
     - The plan says that the trunk rule belongs to the base flow's repair
       passes. The connect stage stops when a net that it routes again has a
       wire on a held layer, and does so on ``net24151`` of the 1.2 final.
     - plan text; run ``eco1_held_check``
   * - CR-7
     - ``ID`` reads the same on releases 1.2 and 1.3, so software cannot tell
       whether header bits 13:12 carry the widening.
     - low
     - The interface says that ``ID`` does not change with a metal-only
       release and that the formatter must know the release from the chip. A
       revision field in the block would need a change of its own, and this
       stays open.
     - Azov-DECON interface, section Output stream; open
