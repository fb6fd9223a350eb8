Release 1.5
===========

Release 1.5 is release 1.4's function on a base layout in which every SRAM
input has an antenna diode of its own. The RTL, the synthesis and the
floorplan are 1.4's. The header's widening is still the patch in
``eco/eco1/``, applied by the change's stages as a metal-only change on the
new base final.

The fault
---------

On release 1.4's base final and on its change's final, a reading of the
kit's antenna rule on the GDS that includes the metal and the gates inside
the SRAMs, and counts a driver's diffusion only from the layers that join
it, gives one net over the limit: ``u_engine/u_dl_ram/u_macro`` pin
``B_ADDR[4]`` (``net27064``), a cumulative ratio of 247 on Metal4 against
200. That figure was read outside the project's runs; release 1.4's GDS was
not rebuilt here to measure it.

The sign-off's antenna check passed on both finals. It reads
``check_antennas`` on the database, where an SRAM's abstract gives each
input its gate area (``ANTENNAGATEAREA`` 0.20085 um2 on ``B_ADDR[4]``) but
not the macro's own wire on that pin (``ANTENNAPARTIALMETALAREA`` 14.73 um2
on Metal2, a ratio of 74 on its own; up to 82, 41% of the limit, on other
inputs). The flow's antenna repair reads the same, so it left the net as it
was. The kit's own antenna deck passes it too, since it counts a driver that
only a higher metal joins as protecting every layer.

The mend
--------

* Each SRAM input on a net gets an ``sg13g2_antennanp`` of its own, named
  after its macro and pin, in the first row past the halo in front of its
  pin: 2,012 diodes on the seven SRAMs, clock and tied inputs among them
  (``flow/macro_diodes.tcl``). The short wire from the pin reaches the diode
  below the layers that a route climbs to.
* The gates that an SRAM's outputs drive get no diode of their own: each
  SRAM output is a driver with its diffusion in the abstract
  (``ANTENNADIFFAREA`` 0.988 um2 on ``A_DOUT[4]``), joined on Metal2, the
  pin's layer, so ``check_antennas`` and the router's repair treat those nets
  as they treat any cell's, and the GDS antenna check finds no marker on them.
* The global route stage places them before its first route, legalizes and
  connects their supplies, and moves each diode to its pin's new net when a
  repair puts a buffer before the pin. The ECO passes do the same after
  their buffers, and both stop if an SRAM input is left without its own
  diode. The change's connect stage stops on the same condition.
* The GDS antenna check (``scripts/antenna_gds.py``; ``make antenna-gds``
  and ``make eco1-antenna-gds``, steps of ``make signoff``) writes a copy of
  the kit's antenna deck at run time in which a diffusion of over 0.16 um2
  protects a layer only where that layer and those below it join it, and no
  net counts as protected on every layer by a diode. It fails on any gate
  whose cumulative metal ratio lies above 220, and lists those above the
  limit of 200 and up to 220, which stand, since the copy sums the whole
  area of every layer up to the marked one. It is seen to pass an inverter
  alone and to fail the same inverter with a 100 um2 Metal1 plate on its
  input (417.1 on Metal1, ``tests/antenna/run_test.sh``, in CI).

The sign-off command's antenna check is unchanged and still reads only the
database. It takes no pending row for a check that passes: with a row
``azov_decon:antenna`` it passed and noted "nothing fails under the pending
row azov_decon:antenna ... remove the row if its fault is mended" (run
``pending_tool_try``). The limitation is therefore stated in the README and
here, and the GDS antenna check stands in for it.

The new base layout
-------------------

``make final THREADS=8`` from an empty build folder (run ``r15_final``,
22:03 to 23:40): the stages from synthesis to the tree stage run 1.4's
scripts on 1.4's RTL.

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.4 (``r14_final``)
     - release 1.5 (``r15_final``)
   * - global route: diodes
     - none
     - 2,012 placed, cells moved by at most 36.8 um, HPWL unchanged; 26
       moved to a new net after repair
   * - global route: setup at slow after repair
     - -0.489 ns
     - -0.48 ns (TNS -1.13 ns); hold +0.04 ns
   * - detailed route
     - 0 markers, 0 antenna violations
     - antenna rounds of 14 and 3 nets, then 0 markers and 0 antenna
       violations
   * - routed block on the sign-off's extraction, setup at slow
     - -0.862 ns, TNS -3.933 ns
     - -1.280 ns, TNS -6.835 ns (``g_twiddle[0]`` ``common_operand[15]``)
   * - ECO pass 1
     - 20 cells sized, 7 pin swaps, 29 hold buffers
     - 20 sized, 8 pin swaps, 23 hold buffers, 16 long-net buffers (3 for
       nets within 3% of their capacitance limit), 56 SRAM pin buffers, 56
       diodes moved to their pin's new net, ``clock_gate88_s_1_2`` from
       ``buf_2`` to ``buf_4`` (71.6 fF); ``spare_c30_sdff_1``'s clock pin
       241.4 to 31.0 um from its driver; setup 0.000 and hold +0.151 slow,
       +0.028 fast on its own extraction
   * - ECO pass 2, its own extraction
     - setup 0.000, hold +0.132 slow, +0.050 fast
     - 5 SRAM pin buffers, 1 hold buffer, 5 diodes moved, no leaf or net near
       a limit; setup 0.000, hold +0.171 slow, +0.090 typical, +0.052 fast

The ECO passes in this table are those of the mended passes (next section),
run again on the same routed block (``r15_final2``, 00:50 to 01:19); the
first passes (``r15_final``) differed only in having no near-limit nets and
no leaf sizing, and left setup 0.000 and hold +0.052 ns at fast.

The first release run
---------------------

``make signoff THREADS=8 SIGNOFF_JOBS=12`` on ``f0e734c`` with the stages of
``r15_final`` current (``rel15_release_first``, from 00:17) built the views
and ran the sign-off with the release bars on the base final, which failed
two checks of 30:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_engine/g_twiddle[0].u_rotator/u_multiplier/bypass_1_q[23]_reg/Q 300.4 fF (at most 300)
   FAIL  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 153.87 ps (at most 150), u_engine/g_twiddle[1].u_rotator/u_multiplier/bypass_3_q[4]_reg/CLK; 5 of 11867 pins over
   SIGNOFF FAIL azov_decon (not signed off): 28 passed; failed: clocks, electrical

The run was stopped there, with the base level's own checks and the change
level not run.

* ``bypass_1_q[23]`` drives the next register's data input beside it and,
  on the scan chain, a scan input 627 um away. Both ECO passes had read the
  net under its limit. Two more nets of flip-flop outputs lay within 3% of
  300 fF (``u_ict/read_buffer_q`` at 296.4 fF, ``in_data[17]`` of the fifth
  stage at 291.6 fF).
* The five clock pins are the sinks of ``clock_gate88_s_1_2_net``, an
  ``sg13g2_buf_2`` leaf with 57 fF of routed wire and 72 fF in all, beyond the
  69 fF at which a ``buf_2``'s edge reaches 150 ps at the typical corner. Its
  sinks stand where the tree stage put them (the global route stage's
  legalization moved one by 3.78 um), and the tree stage was 1.4's, whose
  worst clock pin slew was 106.62 ps; what lengthened the leaf's route in 1.5
  was not found.

Both ECO passes now count a pin beyond 97% of its capacitance limit at the
slow corner as over it, and give its net a strong buffer beside the driver as
they do a net over the limit; and they size up a leaf buffer loaded on the
extraction beyond 90% of its 150 ps load at the typical corner
(``flow/clock_leaves.tcl``). A net that a spare flip-flop's clock pin has just
left is judged in the next pass, since its extraction still holds that pin's
wire: in a first trial the tap net ``clock_tap_ne_s_1_10_net`` read 246.6 fF
before ``spare_c30_sdff_1`` left it, and was sized to ``buf_16`` (stopped).

The record of the figures
-------------------------

``signoff run signoff/azov_decon.toml --record --only
placement,routing,parasitics,slack,power,constrained,exceptions,clocks,electrical
-j 4`` on the base final of the mended passes (``r15_record_quick2``, 01:19
to 01:28) passed its nine checks, ``clocks`` and ``electrical`` among them, and
wrote the 12 figures of those checks into ``runs/signoff.csv``. The bench and
synthesis figures are those of 1.4's record run, on the same RTL and
synthesis.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 base (``r14_record``)
     - release 1.5 base (``r15_record_quick2``)
   * - cell area
     - 1,477,141 um2
     - 1,489,463 um2 (+0.83%; the diodes take 10,952 um2)
   * - wire length
     - 4,244,440 um
     - 4,267,447 um (+0.54%)
   * - setup at slow (``func``); hold at fast
     - +0.220 ns; +0.050 ns
     - +0.226 ns; +0.052 ns
   * - worst clock pin slew at typical
     - 106.62 ps
     - 123.41 ps
   * - power at full load; of it clock
     - 75.89 mW; 13.45 mW
     - 76.03 mW; 13.50 mW

The change on the new base
--------------------------

``make eco1-final`` on the new base final (``r15_eco1_final2``) took the same
three spares of cluster ``c15``, 144.8 um from the four header registers:
``spare_c15_mux2_0`` for bit 12, ``spare_c15_aoi21_0`` and
``spare_c15_inv_0`` for bit 13. It routed 8 nets again and branched 3
(``net13181`` with two new pins), and every SRAM input kept its own diode.

GDS antenna check
-----------------

.. list-table::
   :header-rows: 1

   * - final
     - markers
     - run
   * - base
     - none, of any rule (01:19 to 01:44)
     - ``r15_antenna2``
   * - change
     - none, of any rule (01:32 to 01:57)
     - ``r15_eco1_antenna2``

Release run
-----------

Release 1.5 is commit ``0510f13``. ``make signoff THREADS=8 SIGNOFF_JOBS=12``
in the main checkout of that commit (``rel15_release``), with the stages of
``r15_final2`` and ``r15_eco1_final2`` current by their content stamps, ran
from 01:48 to 03:14 and ended ``make signoff: 0 of 2 levels failed``.

.. code-block:: text

   SIGNOFF PASS azov_decon: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff-base: 0 of 13 steps failed
   SIGNOFF PASS azov_decon_eco1: 31 passed; not applicable: rebuilt, levels, faults
   make signoff-eco1: 0 of 13 steps failed
   make signoff: 0 of 2 levels failed

At the base level (01:59 to 02:15): record 23 of 23 within their bars;
bench 16 of 16; gatesim 24 of 24; coverage 99.6% of lines and 99.4% of
branches; ``equiv`` 11,790 of 11,790 registers, 2,012 of 2,012 macro inputs
and 72 of 72 outputs; ``rtl`` 12,008 of 12,111 registers proved, 103 of
37,739 points on 64 random runs of 20,000 cycles with 0 differences; setup
+0.226 ns (``func``, slow), +6.935 ns (``shift``), hold +0.052 ns (fast);
clock pin slew 123.41 ps at typical; power 76.03 mW (clock 13.50, SRAMs
16.43); IR 0.28%; DRC 590 rules, 0 markers (the extra decks left out at a
release of over 10,000 cells); LVS clean (440,191 instances, 86,743 nets,
185 ports); mutants 26 of 30 and 15 of 20 by the main bench (control
survivors 95, 101, 102, 106 and 107, as in 1.4).

The base level's own checks on the same extraction (``rel15_release_own``):
views 329 of 329; scan shift through 8 chains (11,683 flip-flops on ``clk``
in 7, 184 on ``hclk``); reset check; clock tree ``clk`` 2.243 to 2.668 ns
(skew 0.425 ns, within 2.7 and 0.6 ns), ``hclk`` 0.823 to 1.006 ns, 3,581
buffers and inverters and 323 clock gates, no dummy load, no clock pin on a
branch net; worst paths: ``core_rst_n`` recovery +4.716 and +6.870 ns,
removal +1.919 and +0.606 ns (slow, fast), every asynchronous reset pin's
removal +0.626 and +0.202 ns; power 59.45 mW of standard cells, idle 3.67 mW
(6.2%), one group 32.92 mW (55.4%), ``clk`` 13.43 mW, 98.7% of flip-flops
behind gates; floorplan utilization 52.98%, 42 clusters, farthest register
323.8 um from a cluster, ``hclk`` 345.4 um; integration figures; enable nets
on the routed block: 40 pins over a limit, 0 on enable nets; GDS antenna
check current from ``r15_antenna2``.

At the change level (02:36 to 02:56): SIGNOFF PASS with 31 checks passed;
frozen 10 of 10 with 0 cells added, removed, resized or moved and 11 nets
rerouted against the bar of 11; goals 8 of 8; record 23 of 23 within their
bars; the same bench, gatesim, coverage, ``equiv``, ``rtl``, slack, power,
DRC, LVS and mutant figures as the base level, with 61,110 cells after
synthesis and 4,269,548 um of wire. Its own checks (``rel15_eco1_release_own``,
0 of 13 steps failed) gave the base level's clock tree, worst paths, scan
shift, reset check and views figures; power 59.45 mW of standard cells with
idle at 6.2% and one group at 55.4%; every register within 323.8 um of a
cluster with a free ``mux2``, ``aoi21`` or ``inv``; the changed paths' worst
setup at slow through ``push_data[12]`` and ``[13]`` 1.662 and 2.833 ns (base
final 2.268 and 3.299 ns), hold at fast 0.814 and 0.681 ns (base 0.682 and
0.568 ns); GDS antenna check current from ``r15_eco1_antenna2``.

Not run on the 1.5 finals: the kit's extra DRC decks, which a release of this
size leaves out (862 rules with 0 markers on the 1.4 finals, ``r14_record``,
``r14_eco1_record2``), and a full record run; the figures were recorded by
the runs of the moved checks above.
