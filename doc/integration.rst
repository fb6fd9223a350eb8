Azov-DECON integration notes
============================

``azov_decon`` is one flat hard block in IHP SG13G2, 2387.04 by 1704.78 um,
with seven SRAM macros inside, its supply pins on TopMetal1 and its signal
pins on three edges. These notes give the chip what it needs to place, supply,
clock, time and test the block.

The notes describe the release 1.3 final, a metal-only change on the release
1.2 final that puts each tile's widening in the header beat (section Release
1.3). The 1.2 final, built by the flow of ``8f68163`` on the RTL of release 1.0
(run ``r12d_final``), is its start. A fresh clone built that final again from an
empty build folder into the same databases, byte for byte (run
``rel12_final``), and its release commit ``ba361a0`` passed with the release
bars (``rel12_release``). The 1.3 final comes from it by the change's scripted
stages (``eco1_final``), and its sign-off's record run passed (``eco1_record``).
Its pins, outline, straps, SRAM places and every cell are those of the 1.2
final. Each figure names the run it came from in the run table. Figures that
the change could move were read again on the 1.3 final by ``make
integration-figures``, the clock tree and worst-path reports, the scan shift
and floorplan checks and the views' check, with the record run's extraction
(run ``eco1_own``). The others are the 1.2 final's, read by the same scripts
(``r12d_own``) or in a sign-off run of some groups (``r12d_signoff``), and are
unchanged, since the change adds no cell and moves no wire outside its 12 nets.

Release 1.3
-----------

* The header beat carries the tile's widening in ``tdata[13:12]``, the value
  taken with its beat 0, and ``tdata[15:14]`` stay 0 (Azov-DECON interface,
  section Output stream). Sample and trailer beats are unchanged. ``ID`` reads
  0xDEC00128 as before, so software must know the release from the chip.
* Three spare cells of cluster ``spare_c15`` make the change: ``mux2_1`` for
  bit 12, ``aoi21_0`` and ``inv_0`` for bit 13. Eight nets are routed again and
  four gain a branch, all on Metal1 to Metal4. Metal5, TopMetal1 and the vias
  between them are as in 1.2, and so are the base layers.
* Views: the LEF and both SDC views equal 1.2's. In the Liberty views
  ``m_axis_tvalid``'s clock to output is 13.2 ps later at slow (2.919 ns at 1
  fF) and 3.9 ps at fast (1.232 ns), and every other value moves by under 1 ps.
  The netlist and SPEF views carry the new nets.
* Spares: 1,563 of the 1,566 cells stay unused. One of them,
  ``spare_c15_mux2_0``, is out of the router's reach, so ``spare_c15`` has no
  usable ``mux2``, and every other cluster still holds each kind (section
  Spare cells).

Release 1.0's notes stay in the history at its release commit ``118b3fb``,
and their last form, with that release run's figures, at ``b3671cf``. Release
1.1's stay at its release commit ``2a302fe``, and their last form at
``ba639fb``.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the final
database and GDS. Each Liberty view is written by an OpenROAD session that has
only its own corner loaded, because with both loaded the fast view takes the
slow clock-to-output and hides hold misses at the chip. ``make check-views``
loads the abstract and both Liberty views together, puts the block in a
wrapper and reports the port timing of the section Port timing. On this final
it times all 329 port checks on 183 pins (``eco1_own``). Each view is written
in an OpenROAD session of its own: the fast Liberty view gives
``m_axis_tvalid`` 1.232 ns from the clock pin to a rising output at 1 fF, the
slow one 2.919 ns (1.2: 1.228 ns and 2.906 ns).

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
(``r9_eco``). On this final the sign-off's slack check gives 0.238 ns of setup
slack at slow and 0.050 ns of hold slack at fast, and passes in both modes at
every corner (``r12d_signoff``). Release 1.1 had 0.086 ns and 0.050 ns
(``rc2_final_subset``) and release 1.0 0.218 ns and 0.032 ns (``rel1_record``).
The views themselves have not been timed flat on this final. The SDC views name
registers inside the block, so they serve a flat analysis of the block, not
the chip's SDC.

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
     - ``r12d_own``, ``fp_fixed``
   * - origin
     - lower left corner of the outline (LEF ``FOREIGN azov_decon 0 0``), and
       the GDS top cell spans (0, 0) to (2387.04, 1704.78) um
     - ``r12d_own``
   * - core
     - 2341.92 x 1674.54 um with its origin at (22.56, 15.12) um
     - ``r12d_own``
   * - pin edges
     - input stream on the west, AHB, clocks, resets and test on the south,
       output stream on the east, none on the north
     - ``r12d_own``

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
positions are read from the final DEF (``r12d_own``) and are
those of release 1.0.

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
* The block draws no metal fill, and the sign-off's DRC run leaves out the
  density rules. On this final the kit's decks, the extra decks among them,
  gave 0 markers (``rel12_record``), as on the release 1.0 and 1.1 finals
  (``rel1_record``, ``rc2_record``). Fill over the block is the chip's, on the
  merged GDS.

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
     - ``r12d_own``
   * - ``VSS``
     - 47
     - 34.56 to 2352.96
     - 4.0
     - 50.4
     - ``r12d_own``

The chip's TopMetal2 runs east to west across the straps and joins each strap
of both nets with TopVia2 where it crosses it, anywhere between y = 14.90 and
1689.88 um.

The IR figures below come from the sign-off's static IR analysis of this final
(``r12d_signoff``). The sign-off configuration names no supply sources, so the
analysis feeds each net over its block pins on their highest layer: it held
each whole TopMetal1 strap at the supply (the 46 ``VDD`` and 47 ``VSS`` pin
shapes were its sources), and the figure is therefore the drop below
TopMetal1 alone. It was taken at the typical corner (1.2 V) at 75.45 mW, of
which the SRAMs drew 16.43 mW and the clock network 13.51 mW, during the
full-load window of the workload run (release 1.1: 73.83 mW, ``rc2_record``).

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
     - 0.302% (3.63 mV)
     - (23.04, 1477.98), Metal1 rail at the west end of row 386
     - 3%
     - 2.70% (32.4 mV)
     - ``r12d_signoff``
   * - ``VSS``
     - 0.057% (0.68 mV)
     - (23.04, 226.80), Metal1 rail at the west end of row 56
     - 3%
     - 2.94% (35.3 mV)
     - ``r12d_signoff``

What is left covers TopMetal1 along the straps, the chip's grid and its pads
or bumps. The straps take little of it when they are joined at both ends or
more often. A 4 um TopMetal1 strap has 5.25 mohm/um at the kit's 0.021 ohm
per square, and at the 1.0 IR run's 94.44 mW each ``VDD`` strap carried about
1.7 mA over its 1675 um; at 1.2's 75.45 mW it carries about 1.4 mA. Joined at
both ends it drops about 1.5 mV (0.13%) at its middle, and joined at one end
about 6.0 mV (0.50%), scaled from the 1.0 figures of 1.9 mV and 7.5 mV.
TopMetal2 across the block every 100 um makes it negligible.

Clocks
------

``clk`` and ``hclk`` are asynchronous to each other. Every crossing inside is
synchronized, so the chip may take both from one source but must not rely on
their phase.

The ``clk`` tree starts at a trunk of four ``sg13g2_buf_16`` stages from the
``clk`` pin to one tap in each quarter of the core, and its trees are built
only below the taps (Azov-DECON specification, section Clock tree). The trunk
is release 1.0's. Below the taps, release 1.2's tree stage balances every
branch to one window and pads the register leaves whose inputs lack setup
slack that their outputs have. On this final the insertion delay and skew at
slow, 2.545 ns and 0.391 ns, are within the limits of 2.7 ns and 0.6 ns, and
the clock tree check passes (``r12d_own``). The skew is 0.177 ns smaller than
on the release 1.1 final (0.568 ns, ``rc2_final_clock_tree``), and the
earliest sink is 0.161 ns later.

Latencies are the late rising edge at every register and SRAM clock pin,
counted from the clock edge at the port with the driver of the sign-off
(``sg13g2_buf_8``) and 5% OCV. The mean is that of the registers' early and
late arrivals, and the port budgets count from it. The table is read by
``make integration-figures`` on the final with the sign-off's extraction,
and its slow earliest and latest figures agree with the clock tree report.
The Liberty views give their own mean in their comment without the driver,
because the chip's driver replaces it, and ``make check-views`` reads the same
means. All are in run ``r12d_own``.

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
     - 2.154
     - 2.545
     - 0.391
     - 2.214
     - 2.162
     - ``r12d_own``
   * - ``clk``
     - fast
     - 0.937
     - 1.110
     - 0.173
     - 0.961
     - 0.943
     - ``r12d_own``
   * - ``hclk``
     - slow
     - 0.732
     - 0.938
     - 0.206
     - 0.807
     - 0.757
     - ``r12d_own``
   * - ``hclk``
     - fast
     - 0.313
     - 0.392
     - 0.079
     - 0.341
     - 0.324
     - ``r12d_own``

Against the release 1.1 final the ``clk`` means are 0.039 ns later at slow
(2.214 against 2.175 ns) and 0.018 ns later at fast, and the ``hclk`` means
0.019 ns and 0.005 ns later; the Liberty means moved by 0.040, 0.018, 0.022
and 0.006 ns. A chip that balanced its clocks against the release 1.1 figures
must balance them again against these.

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
     - 49.5 / 46.4
     - 31.7 / 29.0
     - 21.2 / 19.5
   * - ``hclk``
     - 48.3 / 45.5
     - 31.1 / 28.5
     - 20.9 / 19.2

All from ``r12d_own``, within 3 ps of the release 1.1 final's. A slower edge
lengthens the insertion delay and the skew, and raises the slew at the
registers' clock pins. On this final the sign-off's clocks group, which holds
every clock pin inside the block to 150 ps at typical, passes with 109.15 ps
at worst (``r12d_signoff``), against 116.99 ps on the release 1.1 final
(``rc2_final_subset``).

The spare flip-flops hang on leaves of their clock's tree like any register:
the 84 on ``clk`` see 2.205 to 2.383 ns and the 12 on ``hclk`` 0.732 to
0.813 ns at slow, inside both ranges above (``r12d_own``).

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers
(Azov-DECON specification, section Timing budgets). An input arrives at most
its budget after that mean, and an output leaves the block at least its budget
before the next one. With the Liberty views the budgets hold when the chip's
registers on these interfaces are clocked at the block's clock pin arrival
plus the Liberty mean above, and ``make check-views`` times them so.

The slack columns are the worst port of each row against its budget, setup at
slow and hold at fast. They come from a flat timing of the final with the
sign-off's extraction by ``make integration-figures``, with the Liberty views'
figures from ``make check-views`` beside them (both ``r12d_own``). On the 1.3
final the ``m_axis`` outputs' setup slack is 3.077 ns and ``m_axis_tready``'s
1.489 ns, and every other row is unchanged (``eco1_own``). Against the
release 1.1 final two setup slacks fell by about 1 ns and 1.7 ns: the
``s_axis`` inputs (worst ``s_axis_tvalid``, 0.823 ns against 1.785 ns) and the
AHB outputs (worst ``hrdata[1]``, 1.778 ns against 3.439 ns). Both worst
paths hold one slow stage that the flow leaves alone, since it repairs long
stages only on paths within 0.3 ns of their limit: from ``s_axis_tvalid`` a
``buf_2`` drives 13 loads and 423 fF (0.85 ns, 1.33 ns slew) on the way to
``s_axis_tready_reg``, whose clock comes at 2.156 ns among the earliest, and
towards ``hrdata[1]`` the read mux's last ``o21ai_1`` drives 134 fF to the
pin's output buffer (1.63 ns, 2.0 ns slew). The timing of these two paths
was read with the flow's constraints on the final and the sign-off's slow
extraction (``r12d_port_paths``). The other setup
slacks moved by up to 0.63 ns and the hold slacks by up to 0.15 ns; the
smallest hold slack, 0.059 ns on ``s_axis_tdata[10]``, is 0.036 ns below
1.1's. Every port keeps a positive slack at both corners.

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
     - 0.823
     - 0.059
     - 1.260 / 0.133
   * - ``s_axis_tready`` (out)
     - ``clk``
     - 3.3
     - 
     - 10
     - 3.289
     - 0.372
     - 3.126 / 0.345
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tuser``,
       ``m_axis_tlast`` (out)
     - ``clk``
     - 4.2
     - 
     - 30
     - 3.077
     - 0.132
     - 2.901 / 0.113
   * - ``m_axis_tready`` (in)
     - ``clk``
     - 4.2
     - ``buf_4``
     - 30
     - 1.489
     - 0.114
     - 1.845 / 0.198
   * - ``hsel``, ``haddr``, ``htrans[1]``, ``hwrite``, ``hsize``,
       ``hwdata[27:0]``, ``hready``, ``hresetn`` (in)
     - ``hclk``
     - 11
     - ``buf_4``
     - 20
     - 5.680
     - 0.063
     - 5.905 / 0.083
   * - ``hreadyout``, ``hresp``, ``hrdata``, ``irq`` (out)
     - ``hclk``
     - 11
     - 
     - 20
     - 1.778
     - 0.305
     - 1.664 / 0.315
   * - ``scan_in[6:0]``, ``scan_in[7]`` (in)
     - ``clk``, ``hclk``
     - 3.333, 8.0
     - ``buf_4``
     - 20
     - 3.340
     - 0.064
     - 3.636 / 0.083
   * - ``scan_out[6:0]``, ``scan_out[7]`` (out)
     - ``clk``, ``hclk``
     - 3.333, 8.0
     - 
     - 20
     - 2.584
     - 0.248
     - 2.399 / 0.225
   * - ``rst_n`` (in)
     - 
     - 8.333 to the synchronizer, no hold
     - ``buf_4``
     - 20
     - 7.935
     - 
     - 10.073 / 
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
0.44 ns better, output setup up to 0.19 ns worse, and hold within 0.09 ns.
The bound on ``rst_n`` leaves out clock latency, which a model cannot do, so
it reads 2.1 ns better there. The chip's sign-off times the block flat from
the netlist and SPEF views, or keeps that margin on the block's inputs.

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
     - every register is at reset, ``hreadyout`` is high and ``hresp``
       OKAY. The datapath finishes the tiles it has taken, with their own
       settings, and its enable is cleared within three ``clk`` cycles.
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
     - ``r12d_own``
   * - 7
     - ``hclk``
     - 140
     - ``r12d_own``

Every chain shifted through its full length in 1,717 cycles at 40 ns on this
final's netlist (``r12d_own``). The chains hold the 96 spare flip-flops too,
84 on the ``clk`` chains of their sectors and 12 on the ``hclk`` chain.
Against release 1.1 (1,651 or 1,652 on each ``clk`` chain, 131 on ``hclk``)
the block has 129 more flip-flops: the 96 spares and 33 registers from the
synthesis that now keeps a flip-flop for each RTL register (record Register
names for equivalence). In the sign-off's slack
check on this final, shift
mode has 6.478 ns of setup slack at slow and 0.050 ns of hold slack at fast
(``r12d_signoff``).

Spare cells
-----------

From release 1.2 on the block carries clusters of spare gates, ties and scan
flip-flops. They serve no function until a late functional change connects
them in a metal-only ECO, which leaves the base layers as they are (Azov-DECON
specification, section Spare cells). Every cluster holds the cells below, and
the clusters that serve the AHB registers, three on the 1.2 final, add four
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
``hsdff``   ``sg13g2_sdfrbpq_1``  4, on ``hclk``, in three clusters
==========  ====================  ====================================

The block has 42 clusters with 1,566 spare cells in 20,118.1 um2 from the LEF
sizes, read by ``make integration-figures`` (``r12d_final``). A centre is the
middle of the box round a cluster's cells, at most 78.2 by 68.0 um, from the
block's origin.

=============  ========  ========  =================  =============  ========  ========  =================
cluster        x (um)    y (um)    clocks             cluster        x (um)    y (um)    clocks
=============  ========  ========  =================  =============  ========  ========  =================
``spare_c00``  189.84    292.95    ``clk``            ``spare_c21``  1620.00   916.65    ``clk``
``spare_c01``  498.72    285.39    ``clk``            ``spare_c22``  1940.16   933.66    ``clk``
``spare_c02``  760.80    249.48    ``clk``            ``spare_c23``  2244.00   816.48    ``clk``
``spare_c03``  1039.44   170.10    ``clk``, ``hclk``  ``spare_c24``  187.20    1220.94   ``clk``
``spare_c04``  1333.92   189.00    ``clk``            ``spare_c25``  462.24    1222.83   ``clk``
``spare_c05``  1634.40   275.94    ``clk``            ``spare_c26``  749.28    1183.14   ``clk``
``spare_c06``  1928.40   302.40    ``clk``            ``spare_c27``  1026.48   1185.03   ``clk``
``spare_c07``  2184.24   302.40    ``clk``            ``spare_c28``  1337.52   1175.58   ``clk``
``spare_c08``  211.20    491.40    ``clk``            ``spare_c29``  1626.72   1209.60   ``clk``
``spare_c09``  471.36    497.07    ``clk``            ``spare_c30``  1927.92   1067.85   ``clk``
``spare_c10``  728.88    521.64    ``clk``            ``spare_c31``  2219.76   1065.96   ``clk``
``spare_c11``  1080.72   485.73    ``clk``, ``hclk``  ``spare_c32``  167.04    1428.84   ``clk``
``spare_c12``  1341.60   512.19    ``clk``, ``hclk``  ``spare_c33``  441.12    1421.28   ``clk``
``spare_c13``  1654.56   506.52    ``clk``            ``spare_c34``  751.92    1409.94   ``clk``
``spare_c14``  1925.76   491.40    ``clk``            ``spare_c35``  1047.84   1425.06   ``clk``
``spare_c15``  2202.72   512.19    ``clk``            ``spare_c36``  1377.12   1428.84   ``clk``
``spare_c16``  187.68    841.05    ``clk``            ``spare_c37``  1671.84   1504.44   ``clk``
``spare_c17``  459.60    941.22    ``clk``            ``spare_c38``  1908.24   1564.92   ``clk``
``spare_c18``  758.40    941.22    ``clk``            ``spare_c39``  2218.80   1513.89   ``clk``
``spare_c19``  1082.40   899.64    ``clk``            ``spare_c40``  2035.20   1288.98   ``clk``
``spare_c20``  1300.08   884.52    ``clk``            ``spare_c41``  2346.00   1281.42   ``clk``
=============  ========  ========  =================  =============  ========  ========  =================

.. figure:: ../runs/spares.png

   The spare clusters on the 1.2 final, each cluster's cells in yellow
   (``r12d_final``, drawn by ``make pictures-spares``).

A run from a register to a cluster centre is L-shaped, horizontal then
vertical or the reverse, and passes over no SRAM, since no route crosses one.
The farthest registers lie within the specified 400 um (``r12d_final``).

Release 1.3 uses ``spare_c15_mux2_1``, ``spare_c15_aoi21_0`` and
``spare_c15_inv_0``, which have lost ``dont_touch`` and drive the header bits
13:12 of the output word. The router found no access to the X pin of
``spare_c15_mux2_0`` with the other wires held, so that cell counts as out of
reach. Left for later changes are 167 ``inv``, 83 ``aoi21`` and 82 ``mux2``,
and every other kind as built. Every register lies within 332.9 um of a
cluster with a free ``inv`` or ``aoi21``, and within 391.7 um of one with a
usable ``mux2`` (floorplan check, ``eco1_own``).

.. figure:: ../runs/eco1_change.png

   The spares and the 12 nets of release 1.3 on its final, the nets in green
   and the spares labelled (``eco1_final``, drawn by ``make eco1-pictures``).

=================================  =========  ========  ==============================================  =============
registers                          counted    run (um)  farthest register                               cluster
=================================  =========  ========  ==============================================  =============
all, to any cluster                11,727     332.85    ``u_engine/u_rotator4/operand_re_q[16]_reg``    ``spare_c08``
``hclk``, to an ``hsdff`` cluster  128        258.93    ``u_ahb/access_write_reg``                      ``spare_c03``
=================================  =========  ========  ==============================================  =============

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
``sg13g2_tiehi``, as read from the final (``r12d_own``). No
BIST pin reaches the block's boundary.

These views rest on the SRAMs' abstract or typical-only models and are
estimates for that part:

* GDS: the SRAMs are the kit's layout. LVS and DRC treat them as black
  boxes, so nothing inside them is checked. On this final LVS is clean and
  the kit's DRC decks gave 0 markers outside them (``rel12_record``).
* Power and IR: the SRAMs' share (16.43 mW of 75.45 mW) comes from their
  Liberty at the typical corner only, and the IR analysis puts it on each
  instance through its LEF supply pins, so no drop inside an SRAM is known
  (``r12d_signoff``).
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
     - 1.3: SIGNOFF PASS in the record run of the change's configuration,
       30 checks passed, the kit's extra DRC decks among them
       (``eco1_record``); its release run from a clean checkout is still
       to come. 1.2:
       SIGNOFF PASS with the release bars, 30 checks passed and none open
       (``rel12_release``). In every run ``equiv`` and ``rtl`` pair every
       register.
     - ``eco1_record``, ``rel12_release``
   * - density
     - not checked, as the block draws no fill
     - ``rel12_record``, ``rel12_release``
   * - static IR drop
     - 0.30% on ``VDD``, below TopMetal1 alone. The analysis held every
       TopMetal1 strap at the supply, so the straps, the chip's grid and its
       pads or bumps are not in the figure (section Supplies).
     - ``r12d_signoff``
   * - capture mode
     - not timed, as the only modes are ``func`` and ``shift``
     - 
   * - Liberty views against flat timing
     - input setup up to 0.44 ns and hold up to 0.09 ns optimistic, ``rst_n``
       2.1 ns
     - ``r12d_own``
   * - RTL against netlist
     - 103 of 37,595 compare points rest on 20,000 random cycles, not a
       proof.
     - ``r12d_signoff``, ``rel12_record``, ``rel12_release``
   * - spare cells
     - three used by release 1.3; pin access of the others is known only
       where a route has tried them
     - ``eco1_own``
