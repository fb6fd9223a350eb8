Azov-DECON integration notes
============================

``azov_decon`` is one flat hard block in IHP SG13G2, 2387.04 by 1704.78 um,
with seven SRAM macros inside, its supply pins on TopMetal1 and its signal
pins on three edges. These notes give the chip what it needs to place, supply,
clock, time and test the block.

Release 1.5 (``0510f13``, judged by ``rel15_release`` with SIGNOFF PASS at
both levels) keeps 1.4's function, pins, outline, straps and SRAM places, and
adds an antenna diode at each SRAM input, with a new base layout and the same
metal-only change on it. Its sign-off figures are in the record Release 1.5:
setup +0.226 ns at slow, hold +0.052 ns at fast, clock pin slew 123.41 ps,
76.03 mW. The integration figures of the 1.5 finals were written by their
own checks (``rel15_release_own``, ``rel15_eco1_release_own``) but are not
transcribed here: the tables below give the 1.4 finals' figures, as each
names its run.

The notes describe the release 1.4 final, a metal-only change on the release
1.4 base final that puts each tile's widening in the header beat (section
Release 1.4). The base final is built by the flow of ``9d70e97`` on the RTL of
``aaea5df``, in which neither reset changes a crossing's data while the other
domain may take them. The 1.4 final comes from it by the same scripted stages
that made release 1.3 from the 1.2 final. Its pins, outline, straps, SRAM
places and every cell are those of the base final. Each figure names the run it
came from in the run table. The figures were read on the 1.4 final by the
change's own checks (integration figures, clock tree and worst-path reports,
scan shift, power and floorplan checks, views and their check) in run
``r14_eco1_own``, with the extraction of the change's quick sign-off run
(``r14_eco1_quick2``). On the base final the same scripts give the same
figures within 1 ps and 0.01 mW (``r14_own``), because the change adds no cell
and moves no wire outside its 11 nets. The figures of the spares that the
change uses exist on the 1.4 final alone.

Release 1.4 is commit ``f59d092``. Its release run, ``make signoff`` from a
fresh clone with an empty build folder (``rel14_release``), gave SIGNOFF PASS
with the release bars on the base final (30 checks) and on the change's
final (31 checks, ``frozen`` among them). The base final passes its record
run (``r14_record``, SIGNOFF PASS with 29 checks passed), and the change's
final passes its own (``r14_eco1_record2``, SIGNOFF PASS with 30 checks
passed), which wrote the change level's figures: setup +0.220 ns at slow,
hold +0.050 ns at fast and 75.89 mW, as on the base final. Where
these notes give a sign-off figure it is the base final's from
``r14_record``. On the 1.4 final the frozen, antenna, routing and
parasitics checks of the sign-off pass (``r14_eco1_quick2``). The frozen check
finds no cell added, removed, resized or moved.

Release 1.4
-----------

* The register block's crossings are mended. ``hclk`` loads a configuration
  snapshot of 37 flip-flops without reset when a transfer starts, and ``clk``
  captures that snapshot. The window access's address and write flag are 11
  flip-flops without reset that load, like its data, when the access starts.
  ``access_error`` in ``clk`` has no reset. The registers that the host reads
  keep their ``hresetn`` reset (Azov-DECON specification, section Clocks and
  resets). The ports and the register map are unchanged.
* The header beat carries the tile's widening in ``tdata[13:12]``, the value
  taken with its beat 0, and ``tdata[15:14]`` stay 0 (Azov-DECON interface,
  section Output stream). Sample and trailer beats are unchanged. ``ID`` reads
  0xDEC00128 as in releases 1.2 and 1.3, so software must know the release
  from the chip.
* Three spare cells of cluster ``spare_c15``, 144.8 um from the header
  registers, make the change: ``mux2_0`` for bit 12, ``aoi21_0`` and
  ``inv_0`` for bit 13. Eight nets are routed again. Three gain a branch from
  a via of their wire nearest the driver, one of them (``net13181``) to two
  new pins. All of it lies on Metal1 to Metal4. Metal5, TopMetal1 and the vias
  between them are as in the base final, and so are the base layers.
* Views: the LEF and both SDC views equal the base final's. Every value in
  the Liberty views is within 1 ps of the base final's, and the netlist and
  SPEF views carry the new nets.
* Spares: 1,559 of the 1,562 cells stay unused, ``spare_c15_mux2_1`` among
  them, and the floorplan check passes on this final (section Spare cells).

Release 1.0's notes stay in the history at its release commit ``118b3fb``,
and their last form, with that release run's figures, at ``b3671cf``. Release
1.1's stay at its release commit ``2a302fe``, and their last form at
``ba639fb``. Release 1.2's stay at its release commit ``ba361a0``, and their
last form at ``ebc76ae``. The notes of the release 1.3 final are last at
``12e1fca``.

Views
-----

``make eco1-views`` writes the hand-off views of this final from its database
and GDS, as ``make views`` does for the base final. Each Liberty view is
written by an OpenROAD session that has only its own corner loaded, because
with both loaded the fast view takes the slow clock-to-output and hides hold
misses at the chip. ``make eco1-check-views`` loads the abstract and both
Liberty views together, puts the block in a wrapper and reports the port timing
of the section Port timing. On this final it times all 329 port checks on 183
pins (``r14_eco1_own``). The fast Liberty view gives ``m_axis_tvalid`` 1.239 ns
from the clock pin to a rising output at 1 fF, and the slow one 2.947 ns.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - content
   * - ``azov_decon.gds``
     - the layout with the SRAMs' own GDS, top cell ``azov_decon``
   * - ``azov_decon.lef``
     - abstract: outline, pins, obstructions, and the antenna gate and
       diffusion area behind each signal pin
   * - ``azov_decon.v``
     - final netlist without fill cells, the spare cells included
   * - ``azov_decon_slow.spef``, ``azov_decon_fast.spef``
     - extraction of the final with the kit's rules, capacitance 1.12 and
       0.88 times nominal as at sign-off
   * - ``azov_decon_func.sdc``, ``azov_decon_shift.sdc``
     - the block's constraints as the sign-off reads them, each budget
       referred to a register near the mean clock arrival
   * - ``azov_decon_slow.lib``, ``azov_decon_fast.lib``
     - timing models at slow (1.08 V, 125 C) and fast (1.32 V, -40 C) with
       supply pins, written with ``scan_en`` free so that they carry the scan
       ports' arcs too. Each comment gives the mean register clock arrival.

The netlist, SPEF and SDC views reproduce the block's sign-off. On the earlier
final of the ninth pass, timed flat, they gave its sign-off's own figures,
0.081 ns of setup slack at slow and 0.035 ns of hold slack at fast
(``r9_eco``). The sign-off of the base final gives 0.220 ns of setup slack
at slow and 0.050 ns of hold slack at fast in the functional mode
(``r14_record``). The flow's worst-path reports on the 1.4 final, with the
flow's constraints and the extraction above, give the same two slacks
(``r14_eco1_own``). The views themselves have not been timed flat on this
final. The SDC views name registers inside the block, so they serve a flat
analysis of the block, not the chip's SDC.

Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - item
     - value
     - run
   * - outline
     - 2387.04 x 1704.78 um (4.069 mm2), fixed for the frozen RTL
     - ``r14_eco1_own``, ``fp_fixed``
   * - origin
     - lower left corner of the outline (LEF ``FOREIGN azov_decon 0 0``), and
       the GDS top cell spans (0, 0) to (2387.04, 1704.78) um
     - ``r14_eco1_own``
   * - core
     - 2341.92 x 1674.54 um with its origin at (22.56, 15.12) um
     - ``r14_eco1_own``
   * - pin edges
     - input stream on the west, AHB, clocks, resets and test on the south,
       output stream on the east, none on the north
     - ``r14_eco1_own``

The block is placed N or mirrored (FN, FS, S). A quarter turn would put its
Metal2 pins on an upright edge and its Metal3 pins on a level one, against the
kit's preferred directions. The pins lie on a 0.48 um grid along the south
edge and on a 0.42 um grid along the west and east edges, counted from the
block's origin, and the outline is a whole number of both. An origin on a
multiple of 0.48 um in x and 0.42 um in y therefore keeps every pin on the
chip's Metal2 and Metal3 tracks in each of the four orientations.

Pins
----

Every signal pin is 0.2 um wide and reaches 0.72 um in from the outline. The
south edge has its pins on Metal2 at a pitch of 0.96 um, and the west and east
edges on Metal3 at 0.84 um. The tables give the centre of the first and the
last pin of each group, x on the south edge and y on the others, from the
block's origin. Within a group the pins follow each other at the edge's pitch
in the order listed, and a range ``[a:b]`` lists its bits in that order. All
positions are read from the final DEF (``r14_eco1_own``) and are those of
release 1.0.

West edge (Metal3, 36 pins):

.. list-table::
   :header-rows: 1
   :widths: 11 11 7 71

   * - first (um)
     - last (um)
     - pins
     - order, from south to north
   * - 853.02
     - 875.70
     - 28
     - ``s_axis_tdata[10:11]``, ``s_axis_tdata[16:19]``,
       ``s_axis_tdata[1]``, ``s_axis_tdata[20:27]``, ``s_axis_tdata[2:9]``,
       ``s_axis_tlast``, ``s_axis_tready``, ``s_axis_tuser``,
       ``s_axis_tvalid``, ``s_axis_tdata[0]``
   * - 1472.10
     - 1477.98
     - 8
     - ``s_axis_tdata[31:28]``, ``s_axis_tdata[15:12]`` (read by no cell)

South edge (Metal2, 110 pins):

.. list-table::
   :header-rows: 1
   :widths: 11 11 7 71

   * - first (um)
     - last (um)
     - pins
     - order, from west to east
   * - 827.04
     - 830.88
     - 5
     - ``htrans[0]``, ``hwdata[28:31]`` (read by no cell)
   * - 1088.16
     - 1149.60
     - 65
     - ``haddr[0]``, ``hwrite``, ``hwdata[9:2]``, ``hwdata[27:20]``,
       ``hwdata[1]``, ``hwdata[19:10]``, ``hwdata[0]``, ``htrans[1]``,
       ``hsize[2:0]``, ``hsel``, ``hready``, ``haddr[9:1]``,
       ``haddr[12:10]``, ``scan_en``, ``scan_in[0:7]``, ``scan_out[0:7]``
   * - 1189.92
     - 1193.76
     - 5
     - ``rst_n``, ``clk``, ``hclk``, ``hresetn``, ``test_mode``
   * - 1254.24
     - 1286.88
     - 35
     - ``hrdata[9]``, ``hrdata[20]``, ``hrdata[3]``, ``hresp``,
       ``hrdata[16]``, ``hrdata[26]``, ``hrdata[21]``, ``hrdata[18]``,
       ``hrdata[12]``, ``hrdata[27]``, ``hrdata[23]``, ``hrdata[13]``,
       ``hrdata[4]``, ``hrdata[2]``, ``hrdata[8]``, ``hrdata[24]``, ``irq``,
       ``hrdata[30]``, ``hrdata[14]``, ``hrdata[5]``, ``hrdata[1]``,
       ``hrdata[22]``, ``hrdata[25]``, ``hrdata[28]``, ``hrdata[31]``,
       ``hrdata[6]``, ``hreadyout``, ``hrdata[11]``, ``hrdata[15]``,
       ``hrdata[17]``, ``hrdata[7]``, ``hrdata[19]``, ``hrdata[10]``,
       ``hrdata[0]``, ``hrdata[29]``

East edge (Metal3, 37 pins):

.. list-table::
   :header-rows: 1
   :widths: 11 11 7 71

   * - first (um)
     - last (um)
     - pins
     - order, from south to north
   * - 590.10
     - 620.34
     - 37
     - ``m_axis_tdata[0]``, ``m_axis_tvalid``, ``m_axis_tuser[1:0]``,
       ``m_axis_tready``, ``m_axis_tlast``, ``m_axis_tdata[9:3]``,
       ``m_axis_tdata[31:30]``, ``m_axis_tdata[2]``,
       ``m_axis_tdata[29:20]``, ``m_axis_tdata[1]``, ``m_axis_tdata[19:10]``

The 13 inputs marked as read by no cell may be left open, since no gate
hangs on them inside. ``hrdata[29]`` is driven low at all times.

Keep-outs
---------

* The abstract obstructs Metal1 to TopMetal1 over the full width from the
  south edge to y = 1690.29 um. The 14.49 um strip above it holds no shape of
  the block.
* TopMetal2 is the chip's over the whole block, for its supply grid and its
  own wires.
* Each pin is reached from outside the outline on its own layer, so chip
  cells and blockages stay clear of the pin groups above.
* The abstract gives each signal pin the gate area (``ANTENNAGATEAREA``) and
  diffusion area (``ANTENNADIFFAREA``) of the cells on its net, so the chip's
  antenna check and repair see the gates behind the boundary. The block's own
  wire from a pin to those gates is not listed.
* Inside the block each SRAM input has an antenna diode of its own (2,012
  ``sg13g2_antennanp``), because the SRAMs' abstracts leave out the macros'
  own wire. The GDS antenna check, which reads the metal and gates inside
  the SRAMs, finds no marker on the base final (``r15_antenna2``).
* The block draws no metal fill, and the sign-off's DRC run leaves out the
  density rules. On the base final it runs 862 KLayout rules, the extra decks
  included, and finds no marker (``r14_record``). Fill over the block is the
  chip's, on the merged GDS.

Supplies
--------

The block's supply pins are its TopMetal1 straps, upright and interleaved
25.2 um apart. Every strap runs at least from y = 14.90 to 1689.88 um.

.. list-table::
   :header-rows: 1
   :widths: 10 10 28 12 12 28

   * - net
     - straps
     - centres, x (um)
     - width (um)
     - pitch (um)
     - run
   * - ``VDD``
     - 46
     - 59.76 to 2327.76
     - 4.0
     - 50.4
     - ``r14_eco1_own``
   * - ``VSS``
     - 47
     - 34.56 to 2352.96
     - 4.0
     - 50.4
     - ``r14_eco1_own``

The chip's TopMetal2 runs east to west across the straps and joins each strap
of both nets with TopVia2 where it crosses it, anywhere between y = 14.90 and
1689.88 um.

The table gives the base final's IR drop from the sign-off's static IR
analysis (``r14_record``). The sign-off configuration names no supply sources,
so the analysis feeds each net over its block pins on their highest layer. It
holds each whole TopMetal1 strap at the supply (the 46 ``VDD`` and 47 ``VSS``
pin shapes are its sources), and its figure is therefore the drop below
TopMetal1 alone. It is taken at the typical corner (1.2 V) during the
full-load window of the workload run. In that window the base final draws
75.89 mW with its SRAMs, 16.43 mW of it in the SRAMs and 13.45 mW in the clock
network (``r14_record``). The standard cells of the 1.4 final draw 59.31 mW
there, with the same 13.45 mW in the clock network (``r14_eco1_own``).

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 12 20 14

   * - net
     - block's drop
     - worst at (um)
     - limit
     - left for the chip
     - run
   * - ``VDD``
     - 0.29% (3.43 mV)
     - (23.04, 1477.98), Metal1 rail at the west end of row 386
     - 3%
     - 2.71% (32.6 mV)
     - ``r14_record``
   * - ``VSS``
     - 0.07% (0.794 mV)
     - (23.04, 226.80), Metal1 rail at the west end of row 56
     - 3%
     - 2.93% (35.2 mV)
     - ``r14_record``

What is left covers TopMetal1 along the straps, the chip's grid and its pads
or bumps. The straps take little of it when they are joined at both ends or
more often. A 4 um TopMetal1 strap has 5.25 mohm/um at the kit's 0.021 ohm
per square. At the 1.0 IR run's 94.44 mW each ``VDD`` strap carried about
1.7 mA over its 1675 um, and dropped about 1.9 mV (0.16%) at its middle when
joined at both ends and about 7.5 mV (0.63%) when joined at one end. TopMetal2
across the block every 100 um makes it negligible.

Clocks
------

``clk`` and ``hclk`` are asynchronous to each other. Every crossing inside is
synchronized, so the chip may take both from one source but must not rely on
their phase.

The ``clk`` tree starts at a trunk of four ``sg13g2_buf_16`` stages from the
``clk`` pin to one tap in each quarter of the core, and its trees are built
only below the taps (Azov-DECON specification, section Clock tree). The trunk
is release 1.0's. Below the taps, the tree stage balances every branch to one
window and pads the register leaves whose inputs lack setup slack that their
outputs have. On this final the insertion delay and skew at slow, 2.626 ns and
0.473 ns, are within the limits of 2.7 ns and 0.6 ns, and the clock tree check
passes (``r14_eco1_own``).

Latencies are the late rising edge at every register and SRAM clock pin,
counted from the clock edge at the port with the driver of the sign-off
(``sg13g2_buf_8``) and 5% OCV. The mean is that of the registers' early and
late arrivals, and the port budgets count from it. The table is read by ``make
eco1-integration-figures`` on the final with the extraction above, and its slow
earliest and latest figures agree with the clock tree report. The Liberty views
give their own mean in their comment without the driver, because the chip's
driver replaces it, and ``make eco1-check-views`` reads the same means. All are
in run ``r14_eco1_own``.

.. list-table::
   :header-rows: 1
   :widths: 9 9 11 11 11 13 14 22

   * - clock
     - corner
     - earliest (ns)
     - latest (ns)
     - skew (ns)
     - mean (ns)
     - Liberty mean (ns)
     - run
   * - ``clk``
     - slow
     - 2.153
     - 2.626
     - 0.473
     - 2.341
     - 2.291
     - ``r14_eco1_own``
   * - ``clk``
     - fast
     - 0.980
     - 1.195
     - 0.214
     - 1.022
     - 1.004
     - ``r14_eco1_own``
   * - ``hclk``
     - slow
     - 0.824
     - 1.000
     - 0.176
     - 0.876
     - 0.825
     - ``r14_eco1_own``
   * - ``hclk``
     - fast
     - 0.357
     - 0.425
     - 0.068
     - 0.377
     - 0.359
     - ``r14_eco1_own``

Against the release 1.3 final (``r12d_own``) the ``clk`` means are 0.127 ns
later at slow and 0.061 ns later at fast, and the ``hclk`` means 0.069 ns and
0.036 ns later.
The Liberty means moved by 0.129, 0.061, 0.068 and 0.035 ns. A chip that
balanced its clocks against the release 1.3 figures must balance them again
against these.

The block was closed with ``sg13g2_buf_8`` driving each clock pin and its net.
That gives these edges at the pins (20% to 80%), and the chip's clocks reach
the pins with edges no slower:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - pin
     - slow, rise / fall (ps)
     - typical, rise / fall (ps)
     - fast, rise / fall (ps)
   * - ``clk``
     - 48.8 / 45.9
     - 31.3 / 28.7
     - 21.0 / 19.3
   * - ``hclk``
     - 48.8 / 45.9
     - 31.4 / 28.7
     - 21.1 / 19.4

All from ``r14_eco1_own``. A slower edge lengthens the insertion delay and the
skew, and raises the slew at the registers' clock pins. The sign-off's clocks
group holds every clock pin inside the block to 150 ps at typical, and on the
base final the slowest edge is 106.62 ps (``r14_record``).

The spare flip-flops hang on leaves of their clock's tree like any register:
the 84 on ``clk`` see 2.153 to 2.580 ns and the 8 on ``hclk`` 0.892 to 0.896 ns
at slow (``r14_eco1_own``). The ``hclk`` spares lie inside that clock's range.
The earliest ``clk`` sink is a spare (``spare_c40_sdff_0``), 0.127 ns before
any other sink of that clock.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers
(Azov-DECON specification, section Timing budgets). An input arrives at most
its budget after that mean, and an output leaves the block at least its budget
before the next one. With the Liberty views the budgets hold when the chip's
registers on these interfaces are clocked at the block's clock pin arrival
plus the Liberty mean above, and ``make eco1-check-views`` times them so.

The slack columns are the worst port of each row against its budget, setup at
slow and hold at fast. They come from a flat timing of the final with the
extraction above by ``make eco1-integration-figures``, with the Liberty views'
figures from ``make eco1-check-views`` beside them (both ``r14_eco1_own``).
The smallest setup slack is 1.435 ns on ``m_axis_tready``, and the smallest
hold slack 0.085 ns on ``hwdata[22]``. Every port keeps a positive slack at
both corners.

.. list-table::
   :header-rows: 1
   :widths: 21 8 10 10 7 11 11 22

   * - ports
     - clock
     - budget (ns)
     - driver
     - load (fF)
     - setup (ns)
     - hold (ns)
     - Liberty views, setup / hold (ns)
   * - ``s_axis_tdata`` (24 bits read), ``s_axis_tvalid``,
       ``s_axis_tuser``, ``s_axis_tlast`` (in)
     - ``clk``
     - 3.3
     - ``buf_4``
     - 10
     - 1.561
     - 0.218
     - 1.982 / 0.335
   * - ``s_axis_tready`` (out)
     - ``clk``
     - 3.3
     - 
     - 10
     - 3.610
     - 0.264
     - 3.441 / 0.234
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tuser``,
       ``m_axis_tlast`` (out)
     - ``clk``
     - 4.2
     - 
     - 30
     - 3.165
     - 0.111
     - 2.972 / 0.089
   * - ``m_axis_tready`` (in)
     - ``clk``
     - 4.2
     - ``buf_4``
     - 30
     - 1.435
     - 0.143
     - 1.801 / 0.234
   * - ``hsel``, ``haddr``, ``htrans[1]``, ``hwrite``, ``hsize``,
       ``hwdata[27:0]``, ``hready``, ``hresetn`` (in)
     - ``hclk``
     - 11
     - ``buf_4``
     - 20
     - 5.706
     - 0.085
     - 5.941 / 0.102
   * - ``hreadyout``, ``hresp``, ``hrdata``, ``irq`` (out)
     - ``hclk``
     - 11
     - 
     - 20
     - 3.653
     - 0.324
     - 3.530 / 0.334
   * - ``scan_in[6:0]``, ``scan_in[7]`` (in)
     - ``clk``, ``hclk``
     - 3.333, 8.0
     - ``buf_4``
     - 20
     - 3.312
     - 0.092
     - 3.621 / 0.113
   * - ``scan_out[6:0]``, ``scan_out[7]`` (out)
     - ``clk``, ``hclk``
     - 3.333, 8.0
     - 
     - 20
     - 2.680
     - 0.247
     - 2.498 / 0.221
   * - ``rst_n`` (in)
     - 
     - 8.333 to the synchronizer, no hold
     - ``buf_4``
     - 20
     - 7.949
     - 
     - 10.195 / 
   * - ``test_mode``, ``scan_en`` (in)
     - 
     - static
     - ``buf_4``
     - 20
     - 
     - 
     - 
   * - ``clk``, ``hclk`` (in)
     - 
     - 
     - ``buf_8``
     - 20
     - 
     - 
     - 

Drivers are ``sg13g2_buf_4`` and ``sg13g2_buf_8``. The scan budgets are 40%
of each chain's clock period. The loads are the chip's wire and pins beyond
the block's pin.

The Liberty views are an estimate. Their check arcs carry no OCV derate and
every arc is one value, so against the flat timing they read input setup up to
0.42 ns better, output setup up to 0.19 ns worse, and hold within
0.12 ns. The bound on ``rst_n`` leaves out clock latency, which a model
cannot do, so it reads 2.2 ns better there. The chip's sign-off times
the block flat from the netlist and SPEF views, or keeps that margin on the
block's inputs.

Resets
------

``rst_n`` and ``hresetn`` are independent, and either may be asserted alone
while the other domain runs on (Azov-DECON interface, section Resets).

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - 
     - ``rst_n`` (``clk`` side)
     - ``hresetn`` (``hclk`` side)
   * - assertion
     - asynchronous, at any time
     - asynchronous, at any time
   * - release
     - at any time, and a two-stage synchronizer in ``clk`` releases the
       core. The path to it is bounded by 8.333 ns without clock latency and
       has no hold check.
     - in step with ``hclk``, as an AHB input with the 11 ns budget (recovery
       and removal timed)
   * - shortest pulse
     - 40 ns, so that ``hclk`` sees every core reset
     - two ``hclk`` cycles
   * - while asserted
     - ``s_axis`` takes nothing, tiles in flight are lost, ``s_axis_tready``
       and ``m_axis_tvalid`` are low. The AHB slave keeps answering, with
       ``STATUS.CORE_RESET`` at 1 and window accesses answered ERROR.
     - every register that the host reads is at reset, ``hreadyout`` is
       high and ``hresp`` OKAY. The datapath finishes the tiles it has
       taken, with their own settings, and its enable is cleared within three
       ``clk`` cycles.
   * - first access after release
     - the core is disabled and drained. The host waits for
       ``STATUS.CORE_RESET`` to fall, loads the spectrum, clears
       ``SPEC_STALE`` and sets ``ENABLE``. Only then does ``s_axis`` take a
       tile.
     - an access in the first ``hclk`` cycle after the release is taken. The
       core receives the reset snapshot (disabled, reset settings).


Test
----

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 34 24

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - SDC view
   * - functional
     - 0
     - 0
     - ``clk`` 120 MHz, ``hclk`` 50 MHz
     - ``azov_decon_func.sdc``
   * - shift
     - 1
     - 1
     - both 25 MHz (40 ns), every port 8 ns each way, ``rst_n`` high
     - ``azov_decon_shift.sdc``
   * - capture
     - 1
     - 0
     - not timed
     - 

``test_mode`` opens the units' root clock gates and holds every internal reset
inactive. ``rst_n`` still clears the two flip-flops of its synchronizer, so it
must be high during shift. ``scan_en`` opens every register clock gate and
selects the scan path. Both are static within a mode. Eight chains run from
``scan_in[i]`` to ``scan_out[i]``, seven on ``clk`` and one on ``hclk``, so no
chain crosses a domain and none has a lockup latch.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - chain
     - clock
     - flip-flops
     - run
   * - 0 to 6
     - ``clk``
     - 1,669 each
     - ``r14_eco1_own``
   * - 7
     - ``hclk``
     - 184
     - ``r14_eco1_own``

Every chain shifted through its full length in 1,717 cycles at 40 ns on
this final's netlist (``r14_eco1_own``). The chains hold the 92 spare
flip-flops too, 84 on the ``clk`` chains of their sectors and 8 on the ``hclk``
chain. The ``hclk`` chain also holds the 37 snapshot and 11 window-access
flip-flops of the register block, which have no reset but shift like every
other register. In the sign-off of the base final the shift mode keeps
7.009 ns of setup slack (``r14_record``).

Spare cells
-----------

From release 1.2 on the block carries clusters of spare gates, ties and scan
flip-flops. They serve no function until a late functional change connects
them in a metal-only ECO, which leaves the base layers as they are (Azov-DECON
specification, section Spare cells). Every cluster holds the cells below, and
the clusters that serve the AHB registers, two on this final, add four
flip-flops on ``hclk``:

==========  ====================  ====================================
kind        cell                  per cluster
==========  ====================  ====================================
``inv``     ``sg13g2_inv_2``      4
``nand2``   ``sg13g2_nand2_1``    4
``nor2``    ``sg13g2_nor2_1``     4
``aoi21``   ``sg13g2_a21oi_1``    2
``oai21``   ``sg13g2_o21ai_1``    2
``aoi22``   ``sg13g2_a22oi_1``    2
``mux2``    ``sg13g2_mux2_1``     2
``xor2``    ``sg13g2_xor2_1``     2
``xnor2``   ``sg13g2_xnor2_1``    2
``buf``     ``sg13g2_buf_4``      2
``tielo``   ``sg13g2_tielo``      8, on the gate inputs and D
``tiehi``   ``sg13g2_tiehi``      1, on RESET_B
``sdff``    ``sg13g2_sdfrbpq_1``  2, on ``clk``
``hsdff``   ``sg13g2_sdfrbpq_1``  4, on ``hclk``, in two clusters
==========  ====================  ====================================

The block has 42 clusters with 1,562 spare cells in 19,864.1 um2 from
the LEF sizes, read by ``make eco1-integration-figures`` (``r14_eco1_own``).
A centre is the middle of the box round a cluster's cells, at most 69.6 by
56.7 um, from the block's origin.

=============  ========  ========  =================  =============  ========  ========  =================
cluster        x (um)    y (um)    clocks             cluster        x (um)    y (um)    clocks
=============  ========  ========  =================  =============  ========  ========  =================
``spare_c00``  164.88    283.50    ``clk``            ``spare_c21``  1686.24   937.44    ``clk``
``spare_c01``  482.16    289.17    ``clk``            ``spare_c22``  1906.56   935.55    ``clk``
``spare_c02``  795.36    243.81    ``clk``            ``spare_c23``  2217.84   850.50    ``clk``
``spare_c03``  1062.72   190.89    ``clk``            ``spare_c24``  175.68    1168.02   ``clk``
``spare_c04``  1321.44   194.67    ``clk``            ``spare_c25``  439.92    1175.58   ``clk``
``spare_c05``  1626.00   274.05    ``clk``            ``spare_c26``  771.60    1190.70   ``clk``
``spare_c06``  1927.44   294.84    ``clk``            ``spare_c27``  1047.12   1179.36   ``clk``
``spare_c07``  2208.48   292.95    ``clk``            ``spare_c28``  1348.80   1226.61   ``clk``
``spare_c08``  173.76    504.63    ``clk``            ``spare_c29``  1616.16   1171.80   ``clk``
``spare_c09``  457.44    474.39    ``clk``            ``spare_c30``  1937.04   1071.63   ``clk``
``spare_c10``  745.92    510.30    ``clk``            ``spare_c31``  2224.80   1065.96   ``clk``
``spare_c11``  1081.68   506.52    ``clk``, ``hclk``  ``spare_c32``  180.48    1428.84   ``clk``
``spare_c12``  1339.44   519.75    ``clk``, ``hclk``  ``spare_c33``  462.72    1430.73   ``clk``
``spare_c13``  1643.52   497.07    ``clk``            ``spare_c34``  727.68    1455.30   ``clk``
``spare_c14``  1942.08   481.95    ``clk``            ``spare_c35``  1040.64   1436.40   ``clk``
``spare_c15``  2218.56   512.19    ``clk``            ``spare_c36``  1325.52   1443.96   ``clk``
``spare_c16``  173.52    825.93    ``clk``            ``spare_c37``  1691.76   1536.57   ``clk``
``spare_c17``  441.12    931.77    ``clk``            ``spare_c38``  1920.00   1551.69   ``clk``
``spare_c18``  745.68    916.65    ``clk``            ``spare_c39``  2231.52   1530.90   ``clk``
``spare_c19``  1099.44   867.51    ``clk``            ``spare_c40``  2038.56   1279.53   ``clk``
``spare_c20``  1317.84   914.76    ``clk``            ``spare_c41``  2334.96   1283.31   ``clk``
=============  ========  ========  =================  =============  ========  ========  =================

A run from a register to a cluster centre is L-shaped, horizontal then
vertical or the reverse, and passes over no SRAM, since no route crosses one.
The farthest register from any cluster, and the farthest ``hclk`` register
from a cluster with ``hsdff``, lie within the specified 400 um
(``r14_eco1_own``).

=================================  =========  ========  ==============================================  =============
registers                          counted    run (um)  farthest register                               cluster
=================================  =========  ========  ==============================================  =============
all, to any cluster                11,775     323.82    ``u_iwt/five_1892_b_q[20]_reg``                 ``spare_c04``
``hclk``, to an ``hsdff`` cluster  176        345.39    ``u_ahb/u_slave/transfer_index[0]_reg``         ``spare_c11``
=================================  =========  ========  ==============================================  =============

Release 1.4 uses ``spare_c15_mux2_0``, ``spare_c15_aoi21_0`` and
``spare_c15_inv_0``, which have lost ``dont_touch`` and drive the header bits
13:12 of the output word. A bit takes a ``mux2`` only while another stays free
in the cluster, so bit 13 is made of the ``aoi21`` and the ``inv`` and
``spare_c15_mux2_1`` stays free. Left for later changes are 167 ``inv``, 83
``aoi21`` and 83 ``mux2``, and every other kind as built. No spare is out of
the router's reach. Every register lies within 323.8 um of a cluster with a
free ``mux2``, ``aoi21`` or ``inv``, and the floorplan check passes on this
final (``r14_eco1_own``).

.. figure:: ../runs/eco1_change.png

   The spares and the 11 nets of the change on the release 1.4 final, the nets
   in green and the spares labelled (``r14_eco1_own``, drawn by ``make
   eco1-pictures``).

An ECO script finds the spares by query on their names, such as
``spare_c07_nand2_3`` (``spare_cNN_<kind>_<index>``). The ties drive the nets
``spare_cNN_tielo_net<i>`` and ``spare_cNN_tiehi_net<i>``. A fix takes all its
cells from the one cluster nearest to the registers it touches.

* Gates and ties are ``dont_touch``. Their open outputs and tied inputs are
  intended, also where the chip checks the netlist view.
* The flip-flops have D tied low and RESET_B tied high. Each ``sdff`` is on
  the ``clk`` scan chain of its sector and each ``hsdff`` on the ``hclk`` one.

SRAMs
-----

.. list-table::
   :header-rows: 1
   :widths: 28 36 22 14

   * - instance
     - macro
     - origin (um)
     - orientation
   * - ``u_ict/u_ict_ram0/u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - (22.56, 1498.32)
     - N
   * - ``u_ict/u_ict_ram1/u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - (847.04, 1498.32)
     - N
   * - ``u_specmul/u_fsb_ram/u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - (329.04, 641.05)
     - FS
   * - ``u_specmul/u_rsp_ram/u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - (1273.52, 641.05)
     - FS
   * - ``u_oct/u_oct_ram0/u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - (22.56, 15.12)
     - FS
   * - ``u_oct/u_oct_ram1/u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - (1580.00, 15.12)
     - FS
   * - ``u_engine/u_dl_ram/u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - (1661.65, 1106.87)
     - N


On every SRAM the BIST pins (``A_BIST_*``, and ``B_BIST_*`` on the two-port
macro) are driven by ``sg13g2_tielo`` and ``A_DLY`` (and ``B_DLY``) by
``sg13g2_tiehi``, as read from the final (``r14_eco1_own``). No BIST pin
reaches the block's boundary.

These views rest on the SRAMs' abstract or typical-only models and are
estimates for that part:

* GDS: the SRAMs are the kit's layout. LVS and DRC treat them as black
  boxes, so nothing inside them is checked. On the base final LVS matches
  441,504 instances, 86,620 nets and 185 ports (``r14_record``).
* Power and IR: the SRAMs' share comes from their Liberty at the typical
  corner only, and the IR analysis puts it on each instance through its LEF
  supply pins, so no drop inside an SRAM is known. Both figures are the base
  final's (section Supplies).
* Fast-corner timing, in the SPEF and SDC views and in ``azov_decon_fast.lib``:
  the SRAMs' fast Liberty is characterized at -55 C, the standard cells at
  -40 C.
* Netlist simulation: the kit's SRAM model ignores ``A_DLY`` and ``B_DLY``, so
  no simulation checks the tie-high.

Not signed off, and estimates
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - item
     - figure
     - run
   * - sign-off
     - the release run passed with the release bars on the base final with
       30 checks and on the change's final with 31; the record runs passed
       with 29 and 30 checks, the extra DRC decks included.
     - ``rel14_release``, ``rel14_eco1_release``, ``r14_record``,
       ``r14_eco1_record2``
   * - density
     - not checked, as the block draws no fill
     - 
   * - static IR drop
     - measured on the base final alone. The analysis holds every TopMetal1
       strap at the supply, so the straps, the chip's grid and its pads or
       bumps are not in the figure (section Supplies).
     - ``r14_record``
   * - capture mode
     - not timed, as the only modes are ``func`` and ``shift``
     - 
   * - Liberty views against flat timing
     - input setup up to 0.42 ns and hold up to 0.12 ns optimistic,
       ``rst_n`` 2.2 ns
     - ``r14_eco1_own``
   * - RTL against netlist
     - on the base final, 12,008 of 12,111 registers proved equal to the RTL,
       103 compare points checked on random cycles alone with 0 differences.
       Every register (11,790) and all 2,012 macro inputs proved equal to the
       synthesised netlist.
     - ``r14_record``
   * - spare cells
     - three used by release 1.4. Pin access of the others is known only
       where a route has tried them.
     - ``r14_eco1_own``
