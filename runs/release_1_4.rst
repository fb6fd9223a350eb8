Release 1.4
===========

Release 1.4 is release 1.3's function with the register block's crossings
mended, on a new base layout. Its RTL is ``rtl/`` of ``aaea5df``. The header's
widening is still the patch in ``eco/eco1/``, applied by the change's stages
as a metal-only change on the new base final, because the locked main bench
checks headers without it.

Release 1.4 is commit ``f59d092``, judged by the release run
``rel14_release``: ``make signoff`` from a clean clone of that commit with an
empty build folder, SIGNOFF PASS with the release bars at both levels.

The fault
---------

Two crossings between ``hclk`` and ``clk`` carried data that the sending
domain's own reset cleared, while the receiving domain could still take that
data behind its synchronized request or acknowledge for up to two of its own
clock edges.

* The configuration registers ``CTRL``, ``GROUP0`` and ``GROUP1`` were
  themselves the snapshot, with ``hresetn`` as their asynchronous clear.
  ``hresetn`` also clears ``config_request``, but ``u_config_request_sync``
  still holds the request for two ``clk`` edges, and the capture then loaded
  the reset settings (threshold 0x7FFF, widening 0). A tile taken during the
  reset was cut with settings that nobody wrote.
* ``access_error`` in ``clk`` took ``rst_n`` as its clear. ``u_access_ack_sync``
  in ``hclk`` still delivered the acknowledge, so a refused window access
  answered OKAY.

The mend
--------

* ``hclk`` loads a snapshot without reset (37 flip-flops) when a transfer
  starts, and ``clk`` captures that. The registers that the host reads keep
  their ``hresetn`` reset.
* The window access's address and write flag load, like its data, when the
  access starts (11 flip-flops without reset), so an address phase after a
  reset can't move them.
* ``access_error`` has no reset, like ``access_read_data``, and changes only
  when ``clk`` answers an access.

After ``hresetn`` falls, ``clk`` takes a request in flight within three of its
cycles or never, and ``hclk`` starts the next transfer or access no sooner
than four ``hclk`` cycles later, so the snapshot and the access words stay
still while ``clk`` can take them at any ``hclk`` period above three quarters
of the ``clk`` period (Azov-DECON specification, Clocks and resets). The
qualified crossing entries of both sign-off configurations give these reasons.

Strikes
-------

The register block's unit bench (``make unit-ahb``) asserts ``hresetn`` at 100
times in 0.5 ns steps from the rise of a ``GROUP0`` request (0x0001_0000 to
0x0002_00C8, with ``GROUP1`` at 0x0003_0055), once for 40 ns and once for
1 us. At every ``clk`` edge until the reset snapshot has been captured it
checks that ``clk`` holds the old or the new settings of both groups. It then
asserts ``rst_n`` at 100 times in 0.5 ns steps after ``clk`` has refused a
window access (``ENABLE`` set), for 60 ns and for 300 ns, on reads and writes,
and checks that each access answers ERROR.

.. list-table::
   :header-rows: 1

   * - register block
     - ``hresetn`` strikes failed
     - ``rst_n`` strikes failed
     - run
   * - release 1.3 (``82d8a38``)
     - 67 of 200, ``clk`` left at 0x7FFF and widening 0 for 128 cycles or
       more, strikes 1.0 to 19.5 ns after the request
     - 127 of 200 answered OKAY, strikes 5.0 to 49.5 ns after the refusal
     - ``unit_ahb_pre_mend``
   * - mended (``aaea5df``)
     - 0 of 200 (8 kept the old settings, 192 took the new, each followed by
       the reset snapshot)
     - 0 of 200
     - ``unit_ahb``

The main bench passes 16 of 16 runs on the mended RTL (``bench_mend``), with
the same tile period and latency as before (2,048 and 2,234 cycles). The
strike cases run in Icarus on the RTL only. No strike moves an address phase
into a reset, so the window words' own loading is covered by the argument
above, not by a strike.

Base layout
-----------

``make final THREADS=8`` built every stage of the mended RTL from an empty
build folder (21:21 to 22:57, run ``r14_final``). Synthesis gave 61,102
cells. Global route read -0.489 ns of setup at slow, on an ``o21ai_1`` inside
the first twiddle rotator that drives 225 fF through a 3.34 ns edge. The
sign-off's extraction of the routed block read -0.862 ns, and the first ECO
pass sized 20 cells and swapped pins on 7, after which both passes left no
setup or hold miss at any corner by their own extraction.

The first record run on that final (``r14_record_first``) failed one check:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 227.79 ps (at most 150), spare_c30_sdff_1/CLK; 2 of 11867 pins over

The tree stage had hung ``spare_c30_sdff_1`` on the leaf of
``clock_tap_ne_s_1_10``, 241 um from that buffer, beside a spare flip-flop of
cluster ``c40``. The ECO passes now move a spare flip-flop's clock pin that
lies over 200 um from its leaf driver to the nearest leaf of the same clock,
joined to the port by buffers alone, with a load to spare. On this final that
moved one pin, to ``net26139`` 29 um away, and the second pass moved none.
The other checks of the first run passed, LVS, ``equiv``, ``rtl`` and the
mutants among them. Its extra DRC decks were stopped when the final was
rebuilt.

The change on the new base
--------------------------

The connect stage picks cluster ``c15``, 144.8 um from the four header
registers, as in release 1.3. Both bits take ``start_accept`` from
``net13181`` (4 loads), and the widening from ``sample_info[45]`` and
``sample_info[46]``. With release 1.3's picks, ``spare_c15_mux2_1`` for bit 12
and ``spare_c15_aoi21_0`` with ``spare_c15_inv_0`` for bit 13 and ``mux2_0``
left out, the change's floorplan check failed: with no usable ``mux2`` left in
``c15``, a register lay 412.6 um from a cluster with a free ``mux2``, against
the plan's 400 um (``r14_eco1_own_first``). A trial with both ``mux2`` had
left a Metal4 short and two antenna faults in the route
(``r14_eco1_mux2_trial``, branches joined at their nearest wires). A bit now
takes a ``mux2`` only while another stays free, so bit 12 takes
``spare_c15_mux2_0``, which routes clean, and ``mux2_1`` stays free.

Two faults of the branches needed changes to the change's stages.

.. list-table::
   :header-rows: 1

   * - branch joined at
     - result on the change's final
   * - the net's wire nearest the new pin (release 1.3's rule)
     - antenna faults on ``sample_info[45]`` and ``[46]``, cumulative ratios
       376 and 358 on Metal3 against 200, because those wires reach their
       drivers only over Metal5
   * - the wire nearest the driver's pin
     - antenna clean, but ``parasitics`` failed on ``net13181``, whose branch
       to ``spare_c15_mux2_1/S`` ended off the held wire's points and was
       left open in the extraction (run ``r14_eco1_quick_first``)
   * - a via of the wire nearest the driver, one branch net for every new pin
       of a net
     - antenna clean, every branch on a point of its net's wire, 11 nets
       changed (8 routed again, 3 branched)

Worst setup and hold through the changed nets, each final on its own
extraction (``r14_eco1_own``):

.. list-table::
   :header-rows: 1

   * - through
     - base final, slow setup; fast hold
     - change's final, slow setup; fast hold
   * - ``push_data[12]``
     - 2.337 ns; 0.673 ns
     - 1.709 ns; 0.812 ns
   * - ``push_data[13]``
     - 3.364 ns; 0.570 ns
     - 2.949 ns; 0.662 ns
   * - ``header_data[12]``, ``[13]``
     - none
     - 1.709 and 2.949 ns; 0.479 and 0.444 ns

The scratch route reports shorts between each branch and its own net where
the branch meets its pin on the held via. Those shapes belong to one net once
spliced, and the sign-off's routing, antenna, LVS and DRC checks judge the
spliced final.

Base level sign-off
-------------------

The record run on the base final (``r14_record``, ``signoff run
signoff/azov_decon.toml -j 6 --record``, 23:44 to 01:58) gave **SIGNOFF
PASS** with 29 checks passed and wrote the level's rows into
``runs/signoff.csv``.

.. code-block:: text

   PASS  crossings    7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 8231 s
   SIGNOFF PASS azov_decon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``rel12_record``)
     - release 1.4 base (``r14_record``)
   * - cells after synthesis
     - 59,076
     - 61,095
   * - setup at slow (``func``); hold at fast
     - +0.238 ns; +0.050 ns
     - +0.220 ns; +0.050 ns
   * - clock pin slew at typical
     - 109.15 ps
     - 106.62 ps
   * - power at full load; of it clock
     - 75.45 mW; 13.51 mW
     - 75.89 mW; 13.45 mW
   * - IR drop on ``VDD``
     - 0.30%
     - 0.29%
   * - ``equiv`` registers; ``rtl`` registers proved
     - every register; 103 points on random cycles
     - 11,790 of 11,790; 12,008 of 12,111, 103 points on random cycles
   * - DRC with the extra decks; LVS
     - 0 markers; clean
     - 0 markers (862 rules); clean

The own checks on the same final passed (``r14_own``): clock tree ``clk``
2.153 to 2.626 ns with 0.473 ns of skew, within 2.7 and 0.6 ns; idle 6.1% and
one group 55.4% of 59.31 mW of standard cells; 98.7% of flip-flops behind
gates; scan shift through every chain; reset recovery +4.793 ns at slow;
every register within 323.8 um of a spare cluster; views 329 of 329.

The ``crossings`` check reads structure only. The two qualified entries'
reasons rest on the strikes above and on the reset widths of the
specification, which no check of the sign-off measures.

Change level sign-off
---------------------

The change's run with the release bars on its final (``r14_eco1_release``,
02:05 to 02:28) passed 30 checks, frozen (0 cells added, removed, resized or
moved, 11 nets rerouted), goals, DRC, LVS, ``equiv``, ``rtl``, slack and
mutants among them, and failed one:

.. code-block:: text

   FAIL  record       22 of 23 items passed
         fail wire_length_um: 4.2465e+06, recorded as 4.15e+06 (within 8.3e+04)
   SIGNOFF FAIL azov_decon_eco1 (not signed off): 30 passed; failed: record

The recorded figures of ``azov_decon_eco1`` were those of the 1.3 final,
whose base had 1.2's wires. The change's record run writes them anew. The one
started at 01:49 (``r14_eco1_record``) was stopped in its extra DRC decks by
the end of that session. The next one ran on the same final, unchanged, as
the build folder's content stamps showed (``r14_eco1_record2``, ``signoff run
signoff/azov_decon_eco1.toml -j 6 --record``, 03:02 to 05:21) and gave
**SIGNOFF PASS** with 30 checks passed.

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  lvs          11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 8348 s
   PASS  goals        8 of 8 items passed
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS azov_decon_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure of ``azov_decon_eco1``
     - release 1.3 (``eco1_record``)
     - release 1.4 (``r14_eco1_record2``)
   * - setup at slow (``func``); hold at fast
     - +0.238 ns; +0.050 ns
     - +0.220 ns; +0.050 ns
   * - power at full load
     - 75.45 mW
     - 75.89 mW
   * - cells after synthesis
     - 60,980
     - 61,110
   * - wire length; cell area
     - 4.150e6 um; 1.4545e6 um2
     - 4.2465e6 um; 1.4771e6 um2
   * - DRC with the extra decks; LVS
     - 0 markers; clean
     - 0 markers (862 rules); clean
   * - frozen
     - 0 cells touched
     - 0 cells added, removed, resized or moved; 11 nets rerouted

The change's ``equiv`` proves 11,790 of 11,790 registers and 2,012 of 2,012
macro inputs against the change's synthesis, and ``rtl`` 12,008 of 12,111
registers against the patched RTL, with 103 points on 64 random runs of
20,000 cycles and no difference. The mutation check catches 26 of 30 mutants
and 16 of 20 in control logic; the control survivors are 95, 101, 106 and
107, as at the base level.

Release run
-----------

A fresh clone of ``f59d092``, with ``build/`` linked to an empty folder under
/var/cache, ran ``make signoff THREADS=8 SIGNOFF_JOBS=12`` from 06:09 to 08:46
(run ``rel14_release``; the log ends ``make signoff: 0 of 2 levels
failed``). It built every stage from synthesis to the base final (GDS at
07:29), with the first ECO pass moving ``spare_c30_sdff_1``'s clock pin from
241.4 um to 29.1 um of its leaf driver and neither pass leaving a trunk net
open, then the views, the sign-off and the own checks of the base level, and
then the change's copy, synthesis, stages, final (GDS at 08:11), views,
sign-off and own checks.

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS azov_decon: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  frozen       10 of 10 items passed, 272 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS azov_decon_eco1: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - step
     - base level
     - change level
   * - ``signoff run --release -j 12``
     - SIGNOFF PASS, 30 checks, 07:32 to 07:46
     - SIGNOFF PASS, 31 checks (``frozen`` among them), 08:15 to 08:31
   * - setup at slow (``func``); hold at fast; ``shift`` setup at slow
     - +0.220 ns; +0.050 ns; +7.009 ns
     - +0.220 ns; +0.050 ns; +7.009 ns
   * - power at full load; of it clock; SRAMs
     - 75.89 mW; 13.45 mW; 16.43 mW
     - 75.89 mW; 13.45 mW; 16.43 mW
   * - ``equiv``; ``rtl``
     - 11,790 of 11,790 registers; 12,008 of 12,111 proved, 103 points on
       64 random runs of 20,000 cycles with 0 differences
     - the same
   * - ``frozen``
     - not applicable
     - 0 cells added, removed, resized or moved; 11 nets rerouted
   * - DRC; LVS
     - 590 rules, 0 markers (the extra decks are left out at a release of
       over 10,000 cells; they ran in the record runs); clean
     - the same
   * - mutants caught by the main bench
     - 26 of 30, control 15 of 20
     - 26 of 30, control 15 of 20
   * - own checks (``make signoff-base``, ``signoff-eco1``)
     - 0 of 12 steps failed (``rel14_release_own``)
     - 0 of 12 steps failed (``rel14_eco1_release_own``)

The record check compared each level's figures with the rows of
``runs/signoff.csv`` written by ``r14_record`` and ``r14_eco1_record2``, and
every one lay within its bar. The own checks gave the figures of ``r14_own``
and ``r14_eco1_own``: clock tree ``clk`` 2.153 to 2.626 ns with 0.473 ns of
skew, 59.31 mW of standard cells with idle at 6.1% and one group at 55.4%,
98.7% of flip-flops behind gates, scan shift through all eight chains, 329
of 329 view port checks, every register within 323.8 um of a cluster with a
free ``mux2``, ``aoi21`` or ``inv`` after the change, and through the changed
nets 1.709 and 2.949 ns of setup at slow.

At the release the mutation check counts the main bench alone. Its control
survivors are 95, 101, 102, 106 and 107, one more than in the record runs,
which also count the extra benches: mutant 102 (``tile_open_q`` inverted in
the inverse wire transform's clock enable) survives the main bench.

The release's databases, by the first 16 hex digits of their SHA-256:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (first 16 digits)
   * - base final, ``build/final/azov_decon.odb``; ``.def``
     - ``f0eada97d085f100``; ``9513cba8217341ec``
   * - change's final, ``build/eco1/final/azov_decon.odb``; ``.def``
     - ``376efde4f49b5f4e``; ``668600ccb4ac655b``

An earlier fresh clone (``d8629ed``, ``make final eco1-final THREADS=8``,
03:03 to 04:40, run ``rel14_final``) had built both finals byte for byte as
the candidate databases, their GDS files differing only in the dates of
their library and structure headers. A release run started on that folder
passed the base level's sign-off and was cut off during the change level by
the end of its session; this run replaces it.

Documents amended
-----------------

Commit ``1553068`` changes the interface and the change level's sign-off
configuration, and nothing that a stage builds. Three statements of the
interface did not hold for 1.4 and now say what the design does:

* ``SPEC_STALE`` and ``CONFIG_BUSY`` are set at the ``hclk`` edge after
  ``core_reset_seen`` rises, while ``STATUS.CORE_RESET`` shows
  ``core_reset_seen`` itself, so the first read with ``CORE_RESET`` at 1 can
  show both at 0. The interface says that both are 1 from the ``hclk`` cycle
  after ``CORE_RESET`` rises.
* ``decon_axis_in`` drops ``s_axis_tready`` for one cycle after any beat that
  may be beat 1,023. When that beat starts a discard, ``s_axis_tready`` is low
  in the one cycle after it and then high; the interface says so.
* An event waits in ``event_pending`` while the four-phase handshake of the
  one before it of the same bit runs. The bounds in the interface come from
  the cycle counts of ``decon_ahb_core`` and ``decon_ahb_slave``, with
  ``Th`` = 20 ns and ``Tc`` = 8.333 ns and each two-stage synchronizer taking
  at most three periods of its clock (one to the sampling edge, one to its
  output, and one for a metastable first stage). The handshake, from a
  request's rise to the next request's earliest rise, takes at most
  4 ``Th`` + 4 ``Tc`` for each edge of the request, 226.7 ns. An event reaches
  ``STATUS`` at most 2 ``Tc`` + 4 ``Th`` (96.7 ns, within five ``hclk``
  cycles) after it is raised when nothing is in flight. When it waits, the
  request in flight began at least one ``clk`` cycle before it, so it reaches
  ``STATUS`` at most 226.7 + 8.3 + 80 = 315 ns after it is raised, within 16
  ``hclk`` cycles. Any event is sent at most 226.7 - 8.3 ns after the
  ``clk`` edge at which it could first have been sent, even behind one that
  waited itself, and its handshake ends at most 226.7 ns later, so an event
  445 ns (22.25 ``hclk`` cycles) or more after the one before it of the same
  bit never waits: the interface says within 16 if the
  event comes less than 23 ``hclk`` cycles after the one before it. A host can
  therefore see a bit set again after it was cleared, by an event raised
  before the clear. These bounds are derived, not measured by a committed
  test.

The ``[frozen]`` reason of ``signoff/azov_decon_eco1.toml`` names the 1.4 base
final as the change's start, and its comment on ``nets_rerouted`` says eight
nets routed again and three branched, the 11 of ``r14_eco1_quick2``. The bar
is 11, down from the 12 of 1.3's change.

A clean clone of ``1553068`` under /work, with ``build/`` a link to a copy of
``rel14_release``'s build folder, ran ``make signoff THREADS=8
SIGNOFF_JOBS=12`` from 15:22 to 16:39 (runs ``rel14_docs`` and
``rel14_docs_eco1``; the log ends ``make signoff: 0 of 2 levels failed``).
Every stage's content stamp was current, so no stage ran again and both
finals kept the SHA-256 listed above. With the release bars, the base level
gave SIGNOFF PASS with 30 checks and the change level with 31, ``frozen``
(11 nets rerouted) and ``goals`` (8 of 8) among them, and the own checks
failed 0 of 12 steps at each level. The figures are those of
``rel14_release``.
