Hand-off views
==============

``make views`` writes nine files from the final database and GDS, one rule
each, kept by the content of their inputs. Each Liberty view comes from an
OpenROAD session with only its own corner loaded, since with both loaded the
fast view takes the slow clock-to-output and hides hold misses at the chip.
``make check-views`` then loads the tech LEF, the abstract and both Liberty
views together, instantiates the block in a wrapper of its own, reads the
``func`` constraints at the top and times every port, setup at slow and hold
at fast.

The views were first written and checked on the ninth pass's final after its
ECO (run ``r9_eco_views``, flow of ``c8dc1ef``), which predates the clock
trunk, and then by the clean-checkout ``make signoff`` on its final (run
``rel1_views``, flow of ``ef5d806``). The table gives the sizes of both.

.. list-table::
   :header-rows: 1

   * - file
     - bytes, ``r9_eco_views``
     - bytes, ``rel1_views``
   * - ``azov_decon.gds``
     - 106,912,376
     - 107,479,414
   * - ``azov_decon.lef``
     - 40,817
     - 40,817
   * - ``azov_decon.v``
     - 11,277,247
     - 11,369,288
   * - ``azov_decon_slow.spef``
     - 83,189,248
     - 83,624,949
   * - ``azov_decon_fast.spef``
     - 83,234,976
     - 83,670,801
   * - ``azov_decon_func.sdc``
     - 83,085
     - 86,391
   * - ``azov_decon_shift.sdc``
     - 82,997
     - 86,303
   * - ``azov_decon_slow.lib``
     - 135,624
     - 135,624
   * - ``azov_decon_fast.lib``
     - 135,628
     - 135,628

From the check on ``r9_eco_views`` (times in ns, worst of each bus)::

  port             dir     bits clock       setup_ns    hold_ns
  haddr            input     13 hclk           5.376      0.284
  hwdata           input     28 hclk           6.923      0.050
  m_axis_tdata     output    32 clk            2.974      0.110
  m_axis_tready    input      1 clk            1.522      0.312
  s_axis_tdata     input     24 clk            3.741      0.156
  s_axis_tvalid    input      1 clk            1.783      0.641
  scan_out         output     8 clk/hclk       2.590      0.117
  clk mean register arrival at slow: 2.172 ns
  clk mean register arrival at fast: 0.981 ns
  VIEWS CHECK PASS: 329 of 329 port checks timed, 183 pins

On ``rel1_views`` the check also passes all 329 port checks on 183 pins, with
the mean ``clk`` register arrival at 2.164 ns (slow) and 0.967 ns (fast).

The check fails, as it must, on a truncated fast Liberty view (``STA-0164``,
the library does not load), on a missing slow view, on a fast view with the
``hsel`` arcs removed (OpenSTA only warns there and times the pin all the
same, so each library's arcs are checked on their own), and on Liberty views
written before the mean clock arrival was recorded in their header.

The Liberty views are models: input setup reads up to 0.52 ns better and
output setup up to 0.29 ns worse than flat timing of the netlist with its
SPEF, because ``write_timing_model`` gives single-value arcs with no OCV on
the checks, and ``rst_n`` reads 1.9 ns better since a model cannot keep its
``-ignore_clock_latency``. Flat timing of the views (netlist, SPEF and
``func`` SDC) gave the sign-off's own slack on that final, +0.081 ns setup at
slow and +0.035 ns hold at fast.

The rebuild from an empty build folder (run ``rel2_final``) wrote the nine
views again from its own final, which is byte-identical to ``rel1_final``:
the LEF, both Liberty views, the netlist and both SDC views are
byte-identical to those of ``rel1_views`` and have the sizes above, and the
GDS and both SPEF files have the same sizes and differ only in their time
stamps. Its views check passes all 329 port checks on 183 pins.
