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
