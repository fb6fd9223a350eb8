Rotator skew
============

The worst setup path of the 1.1 final ran inside one pipeline of the first
twiddle rotator, with the launch clock 0.32 ns later than the capture clock
(``rel11_release``, ``func`` at slow)::

  startpoint u_engine/g_twiddle[0].u_rotator/in_data[3]_reg      clock at 2.520 ns
  endpoint   u_engine/g_twiddle[0].u_rotator/u_multiplier/common_operand[16]_reg  clock at 2.197 ns
  slack      +0.086 ns

Cause
-----

The two registers hang on different register gates below different copies of
the engine's root gate. The clock path of each, from the tree stage of
``spares_8x5`` (the 1.1 tree stage with the spares in) timed on global-route
parasitics at slow::

  launch   clk_tap_ne  clock_pad25232  clock_tap_ne_g_1_0  clock_pad25392
           u_engine/u_root_gate/u_cell_copy16  clock_gate279_root  _96508_
           clock_gate43_root  clock_gate43_s_2_0  clock_gate43_s_1_2        2.493 ns
  capture  clk_tap_ne  clock_tap_ne_g_1_1  clock_pad25395  clock_pad25221  clock_pad25222
           u_engine/u_root_gate/u_cell_copy21  clock_gate284_root  _96510_
           clock_gate45_root  clock_gate45_s_1_7                            2.241 ns

The launch register's gate has more than 64 registers, so its tree has two
levels under the root buffer, while the capture register's gate has one. The
balancing then pads each early branch at its input until every sink lies in a
window under the latest. It counted the pads by rounding down, so a branch
could stop up to one pad (0.15 ns) under the floor of the 0.3 ns window. At
global route the ``clk`` sinks spread over 0.493 ns, 2.136 to 2.629 ns, and the
capture branch stayed near the bottom while the launch branch was near the
top.

Variants
--------

Four variants of the tree stage were built on the placement with spares of
``spares_bands`` and judged at global route: the clock tree report, the
rotator pair on the same timing script, and the pads. The probe's pair figures
include the 5% derates of the constraints, so only their differences count.

.. list-table::
   :header-rows: 1

   * - run
     - balancing
     - pads
     - ``clk`` sinks (ns)
     - skew (ns)
     - rotator pair, launch minus capture (ns)
   * - ``spares_8x5``
     - 1.1: rounded down, window 0.3 ns
     - 334
     - 2.136 to 2.629
     - 0.493
     - 0.252
   * - ``skew_a``
     - rounded up, window 0.3 ns
     - 581
     - 2.350 to 2.662
     - 0.312
     - 0.137
   * - ``skew_b``
     - rounded up, window 0.2 ns
     - 1,088
     - 2.434 to 2.655
     - 0.221
     - 0.252
   * - ``skew_c``
     - rounded up, window 0.3 ns, two levels under every gate
     - 389
     - 2.316 to 2.619
     - 0.303
     - 0.296
   * - ``skew_d``
     - rounded down, window 0.3 ns, two levels under every gate
     - 231
     - 2.086 to 2.622
     - 0.536
     - 0.398

Rounding up is what narrows the spread. Equal depth under the gates does not
help on its own (``skew_d``), because the pads, not the levels, set where a
branch ends. A window narrows the spread of all sinks, but no window puts a
given pair at the same latency: in ``skew_b`` the rotator pair still lies
0.25 ns apart, at the two ends of a 0.22 ns spread with the derates. The tree
stage now rounds up with a 0.2 ns window (``skew_b``), which halves the
spread that every path inside one clock can see.

Rounding up lifts the latest sink, since a pad can overshoot its estimate:
2.629 ns in ``spares_8x5`` against 2.655 ns in ``skew_b``, under the 2.7 ns
limit. The pads cost clock power. The power report at global route, typical
corner, full load:

.. list-table::
   :header-rows: 1

   * - run
     - pads
     - pads (mW)
     - ``clk`` network (mW)
     - idle of full load
     - one group of full load
   * - ``spares_8x5_power``
     - 334
     - 0.552
     - 13.158
     - 6.6%
     - 55.6%
   * - ``skew_b_power``
     - 1,071
     - 1.430
     - 14.045
     - 6.3%
     - 55.4%

The ``clk`` network stays far under its 24.0 mW target. The idle ratio falls
although the pads draw more, because ``skew_b`` carries two ``clk`` spare
flip-flops a cluster against four.

The setup margin of the final is set by the repairs rather than by the tree:
each stops at its margin, and the ECO stopped at 0.0 ns on the sign-off's
extraction. The ECO now sizes up every path under +0.2 ns.

On the 1.2 placement
--------------------

A first 1.2 final (``r12_final``, tree stage of ``skew_b``, ECO sizing up to
+0.2 ns) reached +0.054 ns of setup at slow in a partial sign-off run
(``r12_trial_signoff``), again into the first rotator's ``common_operand``.
The ECO could not size that path any further. Three changes followed, each
judged at global route on the placement with spares ``r12c_spares``, with the
worst path timed on a new global route at the slow corner.

Balancing that settles. Measured again each round, the latest ``clk`` sink
crept up by 0.03 to 0.05 ns a round, because a branch padded to just under
the ceiling landed above it when a pad took more than the 0.15 ns it was
counted at. The floor followed the latest sink, and six rounds took it from
2.577 to 2.794 ns, over the 2.7 ns limit (``r12c_cts``). The window is now set
once, from the latest sink before any pad, and each pad counts at 0.2 ns
against the ceiling. The rounds then settle: 1,029, 524, 136, 41, 33 and 6
pads, ``clk`` 2.345 to 2.566 ns at global route (``r12c_base_grt``).

Setup pads. After balancing, a leaf of registers whose inputs' worst setup
slack at global route lies under 0.3 ns, while every path that they launch has
at least 0.4 ns more, gets a pad at its input, as long as its latest sink stays
within 0.1 ns above the window. This moves slack from a register's outputs to
its inputs where the window left the two ends of a path apart. On the same
placement 65 leaves took a pad, the latest sink rose from 2.566 to 2.590 ns,
and the worst setup path went from -0.177 to -0.038 ns (``r12c_grt`` against
``r12c_base_grt``). The launch and capture clocks of that path now lie
0.053 ns apart::

  startpoint u_engine/g_twiddle[0].u_rotator/exponent[4]_reg            clock 2.395 ns
  endpoint   u_engine/g_twiddle[0].u_rotator/u_multiplier/common_operand[16]_reg  clock 2.342 ns
  slack      -0.038 ns (r12c_grt, before the stage's own repair)

The path round the delay-line SRAM. With the skew gone, the path itself is
what remains. Of its 7.76 ns, 1.75 ns lie in two stages that cross the
delay-line SRAM, which spans the core from x 1661.7 um to its east edge::

    1.224    7.879 ^ _57076_/Y (sg13g2_o21ai_1)     at x 2078.4, y 1073.5 um
    0.526    8.404 ^ wire27612/X (sg13g2_buf_8)     at x 1635.4, y 1115.1 um
    0.274    8.679 ^ _57078_/X (sg13g2_a21o_1)      at x 2072.2, y 1270.1 um

Placement put the rotator's logic on both sides of the SRAM, so the wire runs
round its west end, and the repeater that repair set there is driven 440 um
from an ``o21ai_1``. The global-route stage now gives every stage over 0.8 ns
on a path under its margin a ``buf_8`` beside the driver: the net's one
buffer load moved there, or a new buffer. Its repair also aims at +0.3 ns
instead of +0.05 ns, since the routed block of ``r12_final`` read -0.207 ns
before its ECO.

On ``r12c_grt``'s tree, 27 stages took such a buffer. The worst slack before
the stage's repair went from -3.34 to -1.02 ns, and after the repair the worst
setup path on a new global route had +0.155 ns (``r12c_long``, into the third
rotator's ``im_1_q[18]``). Its clock tree check failed, though: 12 register
clock pins on branch nets. Where counting pads at 0.2 ns kept a leaf under
the floor, the balancing went on to pad single clock pins of that leaf, which
left the leaf's other registers sharing a net with a pad. A clock pin now gets
a pad only where it is its net's one load. With that, ``r12d_grt``: 1,506 pads
in six rounds, 65 setup pads, 25 long stages, ``clk`` 2.348 to 2.665 ns at
global route (skew 0.317 ns), no clock pin on a branch net, and the worst
setup path on a new global route -0.018 ns into ``u_specmul``'s
``coef_difference_q[12]``, with the rotator's ``common_operand[16]`` at
+0.14 ns. The ECO takes every path under +0.2 ns from there.
