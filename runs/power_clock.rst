Power and clock figures
=======================

All figures come from the final of the clean-checkout run (``rel1_final``)
with the sign-off's own extraction of it. Power is the standard cells' at the
typical corner over a window of each testbench run, from
``scripts/power_report``: the idle run, the one-group run, and the workload
run, which carries both groups at full load. The macros are not included.

.. list-table::
   :header-rows: 1

   * - run
     - total (mW)
     - sequential (mW)
     - combinational (mW)
     - clock (mW)
   * - idle (``+test=idle``)
     - 3.761
     - 0.293
     - 0.008
     - 3.460
   * - one group (``+test=one_group``)
     - 42.096
     - 18.499
     - 6.046
     - 17.551
   * - two groups at full load (``+test=workload``)
     - 77.865
     - 34.273
     - 11.660
     - 31.931

Idle power is 4.8% of full load against a limit of 15%, and one group 54.1%
against 60%. 11,620 of 11,694 flip-flops (99.4%) sit behind a clock gate,
copies included, against at least 90% (run ``rel1_final_power``). Almost all
of the idle power is the clock network ahead of the unit gates: the trunk,
the taps' trees, the clock pins of the gate copies and the tree builder's
dummy loads. On the ninth pass, whose unit gates stood beside the ``clk``
pin, idle was 2.4% (``r9_eco_power``).

.. list-table::
   :header-rows: 1

   * - tree
     - ``clk``
     - ``hclk``
   * - insertion delay at slow, earliest to latest
     - 2.021 to 2.575 ns
     - 0.696 to 1.116 ns
   * - skew at slow
     - 0.555 ns
     - 0.420 ns
   * - insertion delay at fast, earliest to latest
     - 0.896 to 1.158 ns (skew 0.262 ns)
     - 0.301 to 0.484 ns (skew 0.183 ns)
   * - buffers and inverters
     - 3,584
     - 56
   * - clock gates (synthesis and copies)
     - 290
     - 6
   * - dummy loads of the tree builder
     - 833
     - 13
   * - clock power, full load and idle
     - 31.931 and 3.460 mW
     - included with ``clk``

The slow-corner figures come from the clock tree report with the constraints'
5% late derate (``rel1_final_clock_tree``), the fast ones from the
integration figures (``rel1_final_integration``). The power report gives the
clock network's power as one figure for both clocks.

The full sign-off run on this final (``rel1_record``), with its own extraction,
gave the same figures again from the same scripts (``rel1_record_own``). Its
own power check, which counts the SRAMs too, reads 94.44 mW over the
workload run's full-load window at the typical corner: 16.43 mW in the SRAMs,
31.93 mW in the clock network, 34.42 mW sequential, 11.66 mW combinational
and 0.024 mW of leakage. Its clocks check reads the mean register arrival of
``clk`` at 2.216 ns (slow), 1.433 ns (typical) and 0.985 ns (fast), and the
worst register clock pin slew at 84.46 ps at typical against 150 ps.
