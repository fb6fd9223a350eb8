Local clock trees
=================

The tree stage grows every tree below the four taps itself (Azov-DECON plan,
Clock tree). This record compares it with the 1.0 tree, built by the tree
builder and rebuilt from ``b3671cf`` into an empty folder (``rel10``). Every
figure is from ``scripts/report_clock_tree.tcl`` at the slow corner.

Two ways were judged at global route. The tree builder, kept and only
sized (``cp1_grt``), met the power target but not the insertion limit. Growing
the trees in eights (``cp2_grt``) met both and went on to detailed routing.

.. list-table:: At global route, slow corner
   :header-rows: 1

   * - figure
     - 1.0 (``rel10_grt``)
     - tree builder, sized (``cp1_grt``)
     - own trees (``cp2_grt``)
   * - ``clk`` sinks, earliest to latest
     - 2.117 to 2.591 ns
     - 2.301 to 2.790 ns
     - 2.120 to 2.577 ns
   * - ``clk`` skew
     - 0.475 ns
     - 0.488 ns
     - 0.457 ns
   * - ``hclk`` sinks
     - 0.644 to 1.072 ns
     - 0.751 to 1.195 ns
     - 0.549 to 0.990 ns
   * - ``clk`` tree buffers and inverters
     - 3,584
     - 3,554
     - 2,431
   * - dummy loads (``clk`` and ``hclk``)
     - 833 and 13
     - 0
     - 0
   * - clock pins on branch nets
     - 0
     - 0
     - 0
   * - ``clk`` network power, full load
     - 33.045 mW
     - 13.942 mW
     - 12.335 mW

The latest sink of the new tree sits twelve stages from the pin, against
fourteen on 1.0, because a gate drives one buffer and two levels of eight
below it rather than the tree builder's branches of two.

::

  clk stages to the latest sink, u_wt/bank2[86]_reg/CLK at 2.577 ns
    cell             arrival_ns      x_um      y_um  wire_um  instance
    port                      -    1198.4      24.4        0  clk
    sg13g2_buf_16         0.156    1192.0      24.6      732  clk_trunk_root
    sg13g2_buf_16         0.344    1192.0     750.3      338  clk_trunk_junction
    sg13g2_buf_16         0.526    1180.0    1083.0      567  clk_trunk_nw
    sg13g2_buf_16         0.723     606.4    1083.0      392  clk_tap_nw
    sg13g2_buf_1          0.987     343.7    1211.5        8  clock_pad25420
    sg13g2_buf_16         1.185     333.3    1207.7      271  clock_tap_nw_g_1_0
    sg13g2_slgcp_1        1.478     466.5    1347.6       17  clock_gate_copy5
    sg13g2_buf_16         1.679     469.6    1355.1      186  clock_gate195_root
    sg13g2_slgcp_1        1.938     319.2    1321.1       11  clock_gate_copy3
    sg13g2_buf_16         2.127     319.8    1317.3      219  clock_gate193_root
    sg13g2_buf_8          2.313     107.8    1321.1      119  clock_gate193_s_2_0
    sg13g2_buf_2          2.573     150.2    1397.1       61  clock_gate193_s_1_9

  clk stages to the latest sink, u_engine/g_twiddle[0].u_rotator/u_multiplier/re_0_q[0]_reg/CLK at 2.591 ns
    cell             arrival_ns      x_um      y_um  wire_um  instance
    port                      -    1198.4      24.4        0  clk
    sg13g2_buf_16         0.156    1192.0      24.6      732  clk_trunk_root
    sg13g2_buf_16         0.341    1192.0     750.3      347  clk_trunk_junction
    sg13g2_buf_16          0.53    1204.0    1079.2      580  clk_trunk_ne
    sg13g2_buf_16         0.688    1777.6    1079.2      253  clk_tap_ne
    sg13g2_buf_16         0.829    1620.2    1181.2      199  clkbuf_0_clk_tap_ne_net
    sg13g2_buf_16         1.005    1646.1    1014.9      500  clkbuf_1_1__f_clk_tap_ne_net
    sg13g2_slgcp_1        1.332    1826.4    1336.2        8  clock_gate_copy92
    sg13g2_buf_16         1.511    1824.6    1340.0      152  clkbuf_0_clock_gate_copy92_gclk
    sg13g2_buf_16         1.654    1948.0    1362.7      272  clkbuf_1_1__f_clock_gate_copy92_gclk
    sg13g2_slgcp_1        1.893    2131.2    1453.4       12  _96521_
    sg13g2_buf_16         2.083    2136.2    1453.4      241  clkbuf_0__47112_
    sg13g2_buf_16         2.282    1998.4    1563.0      122  clock_split25186
    sg13g2_buf_16         2.462    2026.7    1476.1       38  clkbuf_5_9__f__47112_
    sg13g2_buf_8          2.589    2044.6    1453.4       93  clock_leaf25450

The earliest sinks are those behind a gate copy with few registers, padded
with ``sg13g2_buf_1`` cells above their gate::

  clk stages to the earliest sink, u_oct/u_oct_ram0/read_pending_reg/CLK at 2.120 ns
    cell             arrival_ns      x_um      y_um  wire_um  instance
    port                      -    1198.4      24.4        0  clk
    sg13g2_buf_16         0.156    1192.0      24.6      732  clk_trunk_root
    sg13g2_buf_16         0.344    1192.0     750.3      331  clk_trunk_junction
    sg13g2_buf_16         0.526    1180.0     425.2      571  clk_trunk_sw
    sg13g2_buf_16         0.714     606.4     429.0      285  clk_tap_sw
    sg13g2_buf_1          0.955     409.9     515.9        5  clock_pad25159
    sg13g2_buf_16          1.16     401.9     512.2      302  clock_tap_sw_g_1_0
    sg13g2_buf_1          1.344     428.6     236.2       12  clock_pad25343
    sg13g2_buf_1          1.447     437.3     232.5        8  clock_pad25164
    sg13g2_buf_1          1.552     433.9     236.2        3  clock_pad25165
    sg13g2_buf_1          1.674     432.0     236.2       19  clock_pad25166
    sg13g2_buf_1            1.8     417.6     232.5       10  clock_pad25167
    sg13g2_slgcp_1        1.953     426.2     236.3        9  clock_gate_copy21
    sg13g2_buf_1           2.12     426.2     243.8        5  clock_gate211_root

  clk stages to the earliest sink, u_iwt/tag_2_address_q[4]_reg/CLK at 2.117 ns
    cell             arrival_ns      x_um      y_um  wire_um  instance
    port                      -    1198.4      24.4        0  clk
    sg13g2_buf_16         0.156    1192.0      24.6      732  clk_trunk_root
    sg13g2_buf_16         0.341    1192.0     750.3      344  clk_trunk_junction
    sg13g2_buf_16          0.53    1204.0     425.2      580  clk_trunk_se
    sg13g2_buf_16         0.682    1777.6     425.2       93  clk_tap_se
    sg13g2_buf_16         0.821    1693.6     410.1      422  clkbuf_0_clk_tap_se_net
    sg13g2_buf_16         1.055    1423.8     568.9      209  clkbuf_3_3_0_clk_tap_se_net
    sg13g2_slgcp_1         1.28    1442.4     376.1        7  clock_gate_copy31
    sg13g2_buf_16          1.45    1439.2     372.3      120  clkbuf_0_clock_gate_copy31_gclk
    sg13g2_buf_16         1.591    1518.4     406.4       98  clkbuf_1_1__f_clock_gate_copy31_gclk
    sg13g2_slgcp_1        1.828    1549.9     474.4        6  _96546_
    sg13g2_buf_16         1.998    1541.4     478.2       51  clkbuf_0__47137_
    sg13g2_buf_16         2.115    1578.4     470.6       43  clkbuf_1_1__f__47137_

The worst setup path at global route is the one that bound 1.0, into
``im_part_q[29]_reg`` at the slow corner, +0.058 ns (``cp2_grt``), and the
worst hold is +0.047 ns at the fast corner, between two registers of the same
multiplier::

  Startpoint: u_engine/g_twiddle[0].u_rotator/u_multiplier/im_1_q[2]_reg
  Endpoint: u_engine/g_twiddle[0].u_rotator/u_multiplier/im_part_q[29]_reg
       1    0.045    0.296    0.300    8.997 ^ _54015_/Y (sg13g2_nand2_1)
       1    0.216    0.690    0.663    9.660 ^ place21119/X (sg13g2_buf_2)
                     0.716    0.112    9.772 ^ .../im_part_q[29]_reg/D (sg13g2_sdfrbpq_1)
                              -0.496    9.830   library setup time
                                        0.058   slack (MET)

  Startpoint: u_engine/g_twiddle[0].u_rotator/u_multiplier/bypass_3_q[8]_reg
  Endpoint: u_engine/g_twiddle[0].u_rotator/u_multiplier/bypass_4_q[8]_reg
                                        0.047   slack (MET)

Straddled registers
-------------------

The path into ``im_part_q[29]_reg`` is long because placement put the
register above the delay-line SRAM and the 22 levels of logic that feed it
below, at y 840 um against 1,297 um with the SRAM from 1,107 to 1,244 um in
between, so the router takes its data net round the SRAM's west end. The
paths out of the register had 6.5 ns of slack before the tree, against 1.3 ns
into it. The tree stage now moves each register that stands across an SRAM
from the logic driving it beside that logic, with the placement buffers that
fed it alone, where its output paths have at least 1 ns more slack than its
input path. It moved 30 registers, all of them in the first twiddle
multiplier (``cp3_grt``)::

  Register moved beside its source: .../im_part_q[29]_reg (1.31 ns in, 6.49 ns out)
  Register moved beside its source: .../im_part_q[28]_reg (1.44 ns in, 6.50 ns out)

.. list-table:: At global route, slow corner, with ``scan_en`` held at 0 as in ``func``
   :header-rows: 1

   * - figure
     - ``cp2_grt``
     - ``cp3_grt``
   * - into ``im_part_q[29]_reg``
     - +0.06 ns
     - +1.04 ns
   * - worst setup
     - +0.06 ns (``im_part_q[29]_reg``)
     - +0.13 ns (the enable of the register gate ``_96616_``)
   * - worst setup before the stage's repair (flow constraints)
     - -0.90 ns
     - -0.30 ns
   * - ``clk`` sinks
     - 2.120 to 2.577 ns
     - 2.057 to 2.511 ns

In the flow's own constraints, which leave ``scan_en`` free so that shift
paths get hold repair, the worst path of ``cp3_grt`` is a ``scan_en`` path at
-0.047 ns. The sign-off holds ``scan_en`` at 0 in ``func`` and times it at
40 ns in ``shift``, so that path does not count there. The routed run of this
session (``cp2``) was started before the move was judged, so it does not carry
it.

On the routed final
-------------------

The grown trees (``cp2``, without the register move) went through detailed
routing, the two ECO passes and the finish with the flow of ``209612d``
(``cp2_final``), and were read with the sign-off's extraction of that final
(``signoff run --only parasitics,clocks,slack,electrical,routing,antenna,placement``,
``cp2_final_subset``): all seven groups pass, 39 of 39 slack items among
them.

.. list-table:: Final, sign-off extraction, slow corner
   :header-rows: 1

   * - figure
     - 1.0 (``rel1_final_clock_tree``)
     - grown trees (``cp2_final``)
   * - ``clk`` sinks, earliest to latest
     - 2.021 to 2.575 ns
     - 1.980 to 2.466 ns
   * - ``clk`` skew
     - 0.555 ns
     - 0.485 ns
   * - ``hclk`` sinks
     - 0.696 to 1.116 ns
     - 0.555 to 0.994 ns
   * - SRAM clock pins
     - 2.12 to 2.48 ns at global route
     - 2.014 to 2.209 ns
   * - ``clk`` tree
     - 3,584 buffers and inverters, 833 dummy loads
     - 2,431 buffers and inverters, no dummy load
   * - clock pins on branch nets
     - 0
     - 0
   * - worst setup, every mode and corner
     - +0.218 ns
     - +0.137 ns
   * - worst hold
     - +0.032 ns
     - +0.024 ns
   * - cell area
     - 1,563,184 um2
     - 1,442,300 um2

Routing moved the latest sink 0.11 ns earlier than at global route and the
skew up by 0.03 ns. The clock pins' slew at the typical corner is within the
sign-off's 150 ps (the ``clocks`` group passes).

::

  clk stages to the latest sink, u_engine/g_stage[2].u_delay/line_q[13]_reg/CLK at 2.466 ns
    cell             arrival_ns      x_um      y_um  wire_um  instance
    port                      -    1198.4      24.4        0  clk
    sg13g2_buf_16         0.158    1192.0      24.6      732  clk_trunk_root
    sg13g2_buf_16         0.353    1192.0     750.3      347  clk_trunk_junction
    sg13g2_buf_16         0.517    1204.0    1079.2      580  clk_trunk_ne
    sg13g2_buf_16         0.687    1777.6    1079.2      185  clk_tap_ne
    sg13g2_buf_1          0.915    1688.2     984.7        5  clock_pad25356
    sg13g2_buf_16         1.097    1683.5     980.9      140  clock_tap_ne_g_1_0
    sg13g2_slgcp_1        1.353    1601.7    1037.6       13  clock_gate_copy86
    sg13g2_buf_16         1.561    1604.8    1041.4      347  clock_gate276_root
    sg13g2_slgcp_1        1.862    1915.6    1003.6       12  clock_gate_copy39
    sg13g2_buf_16         2.038    1920.6    1003.6      253  clock_gate229_root
    sg13g2_buf_8           2.21    1719.6    1052.7       70  clock_gate229_s_2_0
    sg13g2_buf_2          2.463    1671.4    1075.0       39  clock_gate229_s_1_2

  clk stages to the earliest sink, u_wt/a_valid_q_reg/CLK at 1.980 ns
    cell             arrival_ns      x_um      y_um  wire_um  instance
    port                      -    1198.4      24.4        0  clk
    sg13g2_buf_16         0.158    1192.0      24.6      732  clk_trunk_root
    sg13g2_buf_16         0.353    1192.0     750.3      338  clk_trunk_junction
    sg13g2_buf_16         0.518    1180.0    1083.0      567  clk_trunk_nw
    sg13g2_buf_16         0.698     606.4    1083.0      456  clk_tap_nw
    sg13g2_buf_1          0.892     931.2    1215.3       13  clock_pad25415
    sg13g2_buf_1          0.995     930.2    1203.9        3  clock_pad25364
    sg13g2_buf_1          1.092     928.3    1203.9        8  clock_pad25365
    sg13g2_buf_1          1.191     929.8    1196.3        8  clock_pad25286
    sg13g2_buf_1          1.294     931.2    1188.8       12  clock_pad25287
    sg13g2_buf_1          1.396     927.9    1196.3        3  clock_pad25288
    sg13g2_buf_1          1.497     931.7    1196.3        7  clock_pad25289
    sg13g2_buf_1            1.6     925.9    1196.3       13  clock_pad25290
    sg13g2_buf_1           1.71     928.8    1185.1       17  clock_pad25291
    sg13g2_buf_1          1.825     924.0    1196.3       12  clock_pad25292
    sg13g2_buf_1           1.98     929.3    1188.8       31  clock_tap_nw_s_1_3

The earliest sink is an ungated register on the tap's own tree, padded by ten
``sg13g2_buf_1`` cells, each about 0.1 ns at the slow corner rather than the
0.15 ns the pad count assumes, since a pad drives only the next pad.

The worst setup check of the final is no longer the path into
``im_part_q[29]_reg`` but the enable of the register gate ``_96616_``, whose
gate stands at its registers and whose enable logic ends on an
``sg13g2_nor3_1`` driving 83 fF (slow corner, ``func``,
``scripts/report_paths.tcl``)::

  Startpoint: u_roi/pending_q[1]_reg
  Endpoint: _96616_ (rising clock gating-check end-point clocked by clk)
       1    0.083    1.621    1.445    8.846 ^ _96107_/Y (sg13g2_nor3_1)
                     1.621    0.015    8.861 ^ _96616_/GATE (sg13g2_slgcp_1)
                              1.310    9.643   clock network delay (propagated)
                                       0.137   slack (MET)

The worst hold is an SRAM address at the fast corner::

  Startpoint: u_specmul/product_tag[0]_reg
  Endpoint: u_specmul/u_fsb_ram/u_macro
       1    0.068    0.094    0.093    1.244 ^ place21491/X (sg13g2_buf_2)
                     0.131    0.014    1.259 ^ u_specmul/u_fsb_ram/u_macro/A_ADDR[0]
                              0.263    1.235   library hold time
                                       0.024   slack (MET)

The core reset's tree gives +5.107 ns of recovery at the slow corner (worst
at ``u_wt/a_valid_q_reg``) and +0.620 ns of removal at the fast corner (worst
at ``u_iwt/operand_tick_q[0]_reg``), where the rebuilt 1.0 final has +2.382 ns
and +0.658 ns (``rel10_final_paths``). The
enable of a gate that stands far from its logic is now buffered as well: the
tree stage rebuilds such a net with a buffer beside its driver.

Enable buffer beside a far driver
---------------------------------

Main's flow, with the register move and the enable buffer (``cp4_grt``, flow
of ``802e75b``), was judged at global route only. Held to ``func``
(``scan_en`` at 0), the worst setup is +0.21 ns into
``u_engine/g_stage[1].u_delay/line_q[9]_reg``, the path into
``im_part_q[29]_reg`` has +0.92 ns, and no gate's enable is among the three
worst. The ``clk`` sinks arrive from 2.120 to 2.578 ns (skew 0.458 ns), with
2,434 buffers, no dummy load and no clock pin on a branch net. Its clock power
was not measured, and it has not been routed.
