Azov-DECON verification
=======================

The reference model (``model/``) is the bit-exact definition of the arithmetic
in the Azov-DECON specification. It writes the test inputs and the expected
sample beats into ``tests/cases/``. The self-checking testbench (``tb/``) is
written from the specification and the interface document. It drives the
stream and AHB ports, checks every output beat against the model, and prints
the figures that sign-off reads.

Test cases
----------

The generator ``model/gen_cases.py`` writes every file below, and each file
says in its first comment line, or in this table, that it is generated. All
numbers are hexadecimal text, one 32-bit word a line, for ``$readmemh``.

.. list-table::
   :header-rows: 1

   * - file
     - lines
     - contents
   * - ``SPEC.hex``
     - 1,024
     - spectrum window words, line ``128 bin + k``: real part in bits 11:0,
       imaginary part in bits 27:16
   * - ``TILE.in.hex``
     - 1,024
     - ``s_axis_tdata`` of beats 0 to 1,023; the ignored bits 15:12 and 31:28
       hold arbitrary values
   * - ``TILE.SPEC.tTHR.wN.exp.hex``
     - 1 + n
     - line 0 the number ``n`` of sample beats; then each sample beat as
       ``{value[15:0], wire[3:0], tile tick[11:0]}``

``THR`` is the threshold in decimal, with ``m`` for a minus sign, and ``N`` the
widening. The testbench turns a tile tick into the tick number by adding the
group's tick base modulo 4,096, and builds the header and trailer itself.

Spectra: ``spec_a``, a regularised inverse of a bipolar and a unipolar field
response, ``spec_b``, a plain low-pass response used to check a reload, and
``spec_c``, an all-pass response with seeded random phases for the negation
tiles.

Tiles: ``noise`` (noise only), ``tracks`` (noise and several tracks),
``early`` (one pulse that puts tick 16 of wire 0 above threshold), ``late``
(one pulse near tick 100), ``empty`` (all samples zero), ``fullscale``
(full-scale samples that saturate the engine and the spectrum multiply),
``dense`` (large signals on every wire), ``random0`` to ``random2``, and
``negate0`` to ``negate12`` (see `Negation tiles`_).

Expected files:

.. list-table::
   :header-rows: 1

   * - tile
     - spectrum
     - threshold
     - widening
   * - ``tracks``
     - ``spec_a``
     - 30
     - 2, 0
   * - ``tracks``
     - ``spec_a``
     - 60
     - 1
   * - ``noise``, ``early``, ``late``, ``empty``
     - ``spec_a``
     - 30
     - 2
   * - ``fullscale``
     - ``spec_a``
     - 30
     - 3
   * - ``dense``
     - ``spec_a``
     - -32768
     - 0
   * - ``random0``, ``random1``, ``random2``
     - ``spec_a``
     - 30
     - 1, 2, 3
   * - ``random1``
     - ``spec_a``
     - 60
     - 1
   * - ``tracks``, ``random0``
     - ``spec_b``
     - 30
     - 2, 1
   * - ``negate0`` to ``negate12``
     - ``spec_c``
     - -32768
     - 0

Negation tiles
~~~~~~~~~~~~~~

Negation saturates, so -32768 needs handling of its own wherever the block
negates a value. The negation tiles put -32768, and separately -32640 (which
differs from it in bit 7 alone), into both parts of the input of the exact -j
rotation of stages 1 to 5 in forward and in inverse frames, and into the
imaginary part at both conjugations of the inverse frames. That makes 44 values.

.. list-table::
   :header-rows: 1

   * - tiles
     - values
     - how they are built
   * - ``negate0`` to ``negate3``
     - the 20 forward values
     - By construction. A wire pattern sets one part of one bin exactly (bin 0
       from the sum of the wires, bin 4 from alternate wires, the imaginary part
       of bin 2 from a square wave). At each stage the two classes of ticks
       that meet at the first -j rotation carry opposite amplitudes, and the
       classes of different stages do not overlap.
   * - ``negate4`` to ``negate12``
     - the 20 inverse values and the 4 conjugation values
     - By design in the generator. Each value gets a wire bin of its own, with
       a pattern along the gradient of that value in a floating-point image of
       the chain. The amplitude and a few single samples are then set with the
       exact model. ``spec_c`` lets one inverse value draw on every tick, which
       keeps the amplitudes moderate.

For each value the generator runs the model once more with the negation at
that place broken, and it fails unless the expected beats change. A broken
real part wraps -32768 and saturates -32640. An imaginary part is only moved by
the rotation, so there the check swaps the two values. The negation tiles are
compared at threshold -32768 with widening 0, so every sample counts.

Testbench runs
--------------

The testbench ``azov_decon_tb`` is built by Verilator with ``--binary
--timing`` from ``tb/azov_decon_tb.sv``, ``tb/ahb_master.sv`` and
``tb/decon_scoreboard.sv``. It reads its case files from ``tests/cases``
(``+cases=`` names another folder) and takes the ``clk`` period from
``+period_ns=``, 8.333 ns by default. ``hclk`` runs at 20 ns and starts 3.1 ns
late, at no fixed phase to ``clk``. The bench drives every input
1 ns after the edge of its clock and samples every output at the falling edge,
which keeps it free of races with the design and with gate-level netlists.
``scan_en`` and ``scan_in`` are held at 0, and so is ``test_mode`` outside the
test_mode run.

The scoreboard holds its own model of the input framing. It sees every beat
that ``s_axis`` takes, applies the framing rules of the interface document,
and for each completed tile records the group, the settings that the bench
had last written for that group when beat 0 was taken, the tile count and the
tick base. Those records form the queue of expected tiles. Each output beat is
compared with the next expected one: the header and trailer are built from the
record, and each sample is the model's word with the tick base added modulo
4,096. A tile with no expected file for its tile, spectrum and settings is a
failure of the run.

These checks run in every run:

* every output beat against the expected beat, with no beat missing, extra or
  out of order;
* ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` stay unchanged while
  ``m_axis_tvalid`` is high and ``m_axis_tready`` low, and ``m_axis_tvalid``
  never falls before the handshake;
* ``m_axis_tvalid`` is never high with no tile to send;
* ``s_axis_tready`` and ``m_axis_tvalid`` are low while ``rst_n`` is asserted;
* AHB-Lite responses: OKAY with ``hreadyout`` high outside a data phase and
  while ``hresetn`` is asserted, and every ERROR in exactly two cycles;
* ``irq`` is low whenever ``IRQ_EN`` has been zero for two ``hclk`` cycles, and
  equals the OR of the enabled ``STATUS`` bits at each explicit irq check;
* at the end, the block has drained, ``STATUS.DRAINED`` is 1, and the number
  of tiles dropped by framing equals the number the run drops on purpose.

A run prints ``BENCH FAIL`` with the time and the expected and received beat
for each failure and ends with ``BENCH PASS`` only when nothing failed. A
watchdog ends a run after 3 ms of simulated time, and a beat that is not taken
within 200,000 cycles ends it at once. Each run starts from both resets,
checks the reset values of ``ID``, ``CTRL``, ``IRQ_EN``, ``GROUP0``,
``GROUP1`` and ``STATUS`` (0x204 once ``rst_n`` is released), and loads the
spectrum with all 1,024 window writes before it enables the datapath.

Unless a run says otherwise, ``GROUP0`` is threshold 30 with widening 2 and
``GROUP1`` threshold 30 with widening 3, and ``m_axis_tready`` is high.
``GROUP1`` has widening 1 in the spectrum, framing and numbering runs and
widening 2 in the regs run.

.. list-table::
   :header-rows: 1
   :widths: 10 10 44 20 16

   * - run
     - plusargs
     - what it checks
     - rules and findings
     - figures
   * - workload
     - ``+test=workload``
     - Six tiles offered back to back with alternating groups. Then ``early``,
       ``late`` and ``empty``, each into a drained block. Then eight tiles at
       full load with alternating groups, one every 2,880 cycles. Each tile
       owns a slot of 2,880 cycles, and its tick ``t`` is offered as 8 beats
       back to back from ``22.5 t`` cycles into the slot, as the ADC
       delivers it.
     - Latency and rate, tile numbering, DR-7, DR-12, DR-15
     - ``tile_cycles`` is the largest gap between the beats 0 of tiles 2 to
       5, and ``latency_cycles`` the largest of the three isolated tiles.
       ``full_load_start_ns`` and ``full_load_end_ns`` bracket slots 2 to 5.
   * - idle
     - ``+test=idle``
     - One tile, during which ``DRAINED`` must read 0, then 20 us enabled
       with no traffic, in which ``s_axis_tready`` must stay high and nothing
       may leave. ``ENABLED`` and ``DRAINED`` are then read, and one more tile
       must pass.
     - Enable, disable and drain, DR-12, idle clock gates and SRAM enables
       (idle build)
     - ``idle_start_ns``, ``idle_end_ns``
   * - one_group
     - ``+test=one_group``
     - Five tiles of group 0 only, one every 5,760 cycles, paced by tick as
       in workload.
     - DR-12
     - ``one_group_start_ns`` and ``one_group_end_ns`` bracket slots 1 to
       3.
   * - backpressure
     - ``+test=backpressure``
     - Both groups at threshold -32768 and widening 0. Six ``dense`` tiles
       offered back to back with ``m_axis_tready`` low for 9,000 cycles. A
       header must be waiting after 4,000 cycles, and exactly four tiles
       (4,096 beats) are taken before ``s_axis_tready`` stays low. The tiles
       then drain with ``m_axis_tready`` high every other cycle. Last, four
       tiles, three of them on group 1 at threshold 30 and widening 2, under a
       random ``m_axis_tready``.
     - Output stream, DR-1, DR-15
     - 
   * - reset_core
     - ``+test=reset_core``
     - ``rst_n`` is asserted 200 cycles after the header of tile 1, with tile 2
       in the engine and tile 3 part received. During the reset ``CORE_RESET``
       and ``SPEC_STALE`` read 1 and ``CTRL`` 0, a window write and a window
       read answer ERROR after one wait cycle, and writes of ``GROUP0`` and
       ``CTRL`` answer OKAY with no wait, ``ENABLE`` staying 0. ``rst_n`` is
       released 0.5 ns after an ``hclk`` edge, with a ``GROUP1`` write and
       read-back from the first ``hclk`` cycle. The first ``STATUS`` read shows
       ``CORE_RESET`` low, then ``SPEC_STALE`` and ``DRAINED`` are checked. A
       beat held on ``s_axis`` across the release is not taken in 200 cycles.
       After a reload, three tiles must be numbered from 0 again with the
       settings written during and after the reset. A second reset strikes
       1,500 cycles after the last beat of a tile, with the engine in its
       inverse frames and the output side idle, and two more tiles follow the
       next reload.
     - Resets, requests that meet, DR-3, DR-17, DR-18
     - 
   * - reset_ahb
     - ``+test=reset_ahb``
     - ``hresetn`` is pulsed for three cycles with ``m_axis_tready`` low, first
       after three configuration writes while a tile taken with threshold 60 is
       part received, then after four writes, the last one during a group 1
       tile. After each pulse, a register is written and read back from the
       first ``hclk`` cycle, ``CTRL``, ``IRQ_EN`` and the other ``GROUP`` read
       their reset values, ``ENABLED`` falls, and the part received tile is
       finished while the next one is refused. With ``IRQ_EN`` at 3, neither
       ``TILE_DONE`` nor ``FRAME_ERR`` nor ``irq`` may rise until the held tiles
       leave with their own settings. ``SPEC_STALE`` is cleared without a
       reload. A third pulse with no tile in progress must stop ``s_axis`` at
       once.
     - Resets, tile settings, DR-2, DR-3, DR-16
     - 
   * - regs
     - ``+test=regs``
     - ``CTRL`` written 1 while ``SPEC_STALE`` is set stays 0 and ``s_axis``
       takes nothing. Reserved addresses read 0 before and after a write.
       Unaligned, byte, halfword and doubleword accesses to registers answer
       ERROR at once and change nothing. Wrong window accesses answer ERROR
       and change no coefficient, and a write with ``hsel`` low is ignored. ``STATUS`` write 1 to clear, the
       read-only bits, ``IRQ_EN`` masking and ``irq``. In mid-tile, ``GROUP0``
       and ``GROUP1`` written back to back: the second waits, ``CONFIG_BUSY``
       reads 1 right after, both apply to the next tile of each group and not
       to the tile in progress. Two framing errors one beat apart set
       ``FRAME_ERR`` and ``irq``.
     - Registers, status bits, configuration transfer, DR-4
     - 
   * - spectrum
     - ``+test=spectrum``
     - A window write and read while enabled answer ERROR. A window write right
       behind the write of ``ENABLE`` = 0 answers ERROR with a tile in flight,
       while ``ENABLED`` and ``DRAINED`` read 0, and OKAY on an idle datapath. After the drain the refused writes show no
       effect. ``spec_b`` is loaded and read back in part, and two tiles must
       match their ``spec_b`` files.
     - Spectrum window, DR-5, DR-19
     - 
   * - framing
     - ``+test=framing``
     - Good tiles around an early ``tlast``, a missing ``tlast`` followed by
       discarded beats that change group, a group change in mid-tile, and a
       group change on a beat with ``tlast``. Five tiles are dropped, and the
       good tiles keep their count and tick base. A second missing ``tlast`` is
       discarded after ``ENABLE`` is cleared, and nothing more is taken.
     - Framing, DR-10
     - 
   * - numbering
     - ``+test=numbering``
     - 44 tiles of group 0 with one group 1 tile among them. Tile 42 has tick
       base 4,032 and tick numbers that pass 4,095, and tile 43 starts again
       from base 32.
     - Tile numbering
     - 
   * - fullscale
     - ``+test=fullscale``
     - Both groups at threshold 30 and widening 3. ``fullscale`` tiles on both
       groups and a ``random2`` tile, back to back, under a random
       ``m_axis_tready``. Then ``spec_c`` is loaded, both groups go to
       threshold -32768 and widening 0, and the 13 negation tiles follow
       under the same random ``m_axis_tready``, alternating the groups.
     - Arithmetic, saturating negation, DR-11
     - 
   * - test_mode
     - ``+test=test_mode``
     - After a normal start, ``test_mode`` is raised and ``hresetn`` held low
       for a few cycles. A ``GROUP1`` write and reads of ``GROUP0``,
       ``GROUP1``, ``IRQ_EN`` and ``ID`` must answer OKAY with the written
       values, which the registers keep after the release. With
       ``test_mode`` low, ``hresetn`` then resets them. Last, with
       ``test_mode`` high, ``rst_n`` is pulsed for 20 cycles in mid-tile, and
       that tile and the next must leave as usual with their numbering.
     - Ports (``test_mode``), resets
     - 

The test_mode run reads the port table as saying that ``test_mode`` changes
nothing else, so the datapath must work as usual with every clock gate open.

Some rules cannot be reached from the ports in a controlled way, and no run
checks them: an event in the same ``hclk`` cycle as a write of 1 to its
``STATUS`` bit, a trailer and a framing error in the same cycle, and the exact
cycle in which ``CORE_RESET`` rises. ``scan_out`` is not checked.

Idle checks
~~~~~~~~~~~

Two idle rules of the Azov-DECON specification cannot be seen at the ports.
Section Memories asks for ``A_MEN`` low in an idle memory. Section Clocks and
resets gives each unit a root clock gate (``decon_clock_gate``, cell
``sg13g2_slgcp_1``), section Engine schedule has the engine stop with its clock
gated, and we read this as every root gate being closed while the block is
idle. The sign-off bench rules keep the testbench at the ports (no reference
into ``dut`` and no ``bind``), and gate-level simulation runs the same
testbench, so these rules are checked in a second build of the testbench. The idle build adds
``tb/decon_idle_checks.sv`` after ``tb/azov_decon_tb.sv`` and is otherwise
built and run like the testbench.

The checks are bound into kit cells, which have the same names in the RTL and
in the flattened netlist that the mutation check simulates.

.. list-table::
   :header-rows: 1

   * - bound into
     - instances
     - signal that must be 0 in every idle cycle
   * - ``sg13g2_slgcp_1``
     - the eight root gates
     - ``GATE``
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - ``u_ict_ram0``, ``u_ict_ram1``, ``u_fsb_ram``, ``u_rsp_ram``,
       ``u_oct_ram0``, ``u_oct_ram1``
     - ``A_MEN``
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``u_dl_ram``
     - ``A_MEN`` and ``B_MEN``

A monitor bound into the testbench decides from the ports alone when the
block is idle. A ``clk`` cycle is idle when, for this cycle and the 512 before
it:

* the scoreboard holds no tile, whether waiting for output, being sent or part
  received;
* ``rst_n`` and ``hresetn`` are high and ``test_mode`` is low;
* ``s_axis_tvalid``, ``m_axis_tvalid`` and ``htrans[1]`` are low and
  ``hreadyout`` is high.

The 512 cycles are longer than the engine's zero frame and lag after its last
inverse input (128 + 167 cycles) and than a configuration transfer, so a block
that meets the specification has drained by then whatever its schedule. Any
port activity ends an idle stretch in the cycle it appears, before the design
can answer it. ``GATE`` and the enables are sampled at the falling edge of
``clk``, like the outputs. A violation is reported through the testbench's
``BENCH FAIL`` path once per cell and idle stretch, so the run ends with
``BENCH FAIL``. The idle build also fails any run in which fewer than eight
root gates or other than eight SRAM enables are bound, and an idle run that
checks fewer than 1,000 idle cycles.

Only the idle run has such a stretch. Its 20 us without traffic span 2,400
``clk`` cycles, of which at least 1,000 must be checked. The number checked is
printed by the monitor but is not recorded in the run table. The other runs
poll ``STATUS`` or send the next tile within 512 cycles of a drain, so in the
idle build they check no cycle, and the sign-off configuration runs only the
idle run there. A unit that is idle while others work, such as the output side
between two tiles, is not checked, because the ports do not bound how early a
unit may start before its first visible beat.

Known misses
------------

The bench, coverage and mutation checks of the sign-off give these figures on
the frozen RTL, the same in the record run and in the release run. The
coverage and mutation figures are those of the main testbench alone, which is
what binds at a release.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run
   * - bench
     - every run passes (16 of 16 items)
     - ``rel2_release``, ``rel1_record``
   * - gate-level simulation
     - every run passes on the synthesised and final netlists (24 of 24)
     - ``rel2_release``, ``rel1_record``
   * - line and branch coverage
     - 99.6% of lines (1,543 of 1,549) and 99.4% of branches (674 of 678)
     - ``rel2_release``, ``rel1_record``
   * - mutants, all modules
     - 26 of 30 caught
     - ``rel2_release``, ``rel1_record``, ``mutants_check``
   * - mutants, control logic
     - 15 of 20 caught
     - ``rel2_release``, ``rel1_record``, ``mutants_check``

Nine mutants survive (3, 8, 10, 23, 95, 100, 104, 105 and 110). For eight of
them the reasons below show that no output port can differ from the clean RTL
for any input, and the ninth only moves a tile by one cycle. A cycle-by-cycle
comparison of the output ports with the clean RTL in the twelve runs was made
as well, but it is not kept as a run.

* ``u_oct.u_oct_ram0.rdata_q[40]`` stuck at 0 on its hold path (mutant 3).
  ``u_iwt`` takes each read word into its landing register on the edge after
  the wrapper loads it, and the hold path acts only from that edge on. No word
  that the wrapper holds for longer is ever used.
* The lost reset of ``u_oct.clock_on_q`` (mutant 8). Every term of its input
  comes from a flip-flop with its own reset, so the gate of ``u_oct`` closes
  after one ``clk`` edge of a core reset instead of staying open. The edges
  that go missing change nothing, because in reset every flip-flop of
  ``u_oct`` is either reset or already at rest. A wrapper's ``read_pending``
  that starts at 1 after power-up reloads ``rdata_q`` once, and a true read
  overwrites it before ``u_iwt`` takes it.
* The lost reset of ``u_engine.u_rotator4.valid_2_q`` (mutant 10). The engine's
  gate is held open in reset, and the input of the flip-flop, ``valid_1_q``, is
  held at 0 by its own reset. The reset synchronizer releases the core reset on
  the second ``clk`` edge after ``rst_n`` rises, so the flip-flop is 0 at every
  release.
* ``u_specmul.busy`` stuck at 0 in the drained state (mutant 23), and the settle
  count of ``u_specmul`` loaded with 13 instead of 12 (mutant 95). The count
  restarts with each forward output of the engine. The engine stays busy for
  the eight inverse frames after the last forward output, 1,024 cycles, so
  ``engine_busy`` covers the count in the drained state and in the clock enable
  of ``u_specmul``, which are its only uses.
* The read terms of ``u_iwt.pipe_busy`` stuck at 0 (mutant 104), and
  ``~tile_open_q`` stuck at 1 in the start condition of ``u_iwt`` (mutant
  105). The reader starts with the tile, and each read it issues passes through
  the issue, tag and landing flags until the last word of the last tick closes
  the tile. While ``tile_open_q`` is 1 the pipeline is therefore busy, and while
  it is 0 the reader, hold, issue and tag flags are all 0. Both mutants remove
  terms that are redundant under these two rules, which held in every run,
  re-read ticks included.
* ``u_iwt.tile_open_q`` inverted in the clock enable of ``u_iwt`` (mutant 100).
  While a tile is open the other terms keep the gate open, so the mutant only
  opens it while the output side is idle. A tile that finds the output side
  idle then starts one cycle earlier, and its header and every later beat leave
  one cycle sooner. The Azov-DECON interface, section Latency and rate, bounds
  the latency and fixes no cycle, so no testbench run checks it. The idle
  build catches it (see `Idle checks`_).
* ``u_oct.write_0`` stuck at 1 in the enable of ``u_oct_ram0`` (mutant 110).
  Every cycle without a write becomes a read at the address of ``u_iwt``. These
  reads change only the macro pins and the wrapper's read register, which still
  holds the word of the true read on the edge where ``u_iwt`` takes it. The
  Azov-DECON specification, section Memories, asks for ``A_MEN`` low in an
  idle memory, and that is not visible at the ports. The idle build catches it.

The sign-off configuration lists the idle build as an extra bench with the
idle run. With it the mutation check catches mutants 100 and 110 in the idle
run, and control logic rises to 17 of 20 caught with all modules still at 26
of 30 (runs ``mutants_check_extra`` and ``rel1_record``). An extra bench does not count at a
release, so a release reads the figures of the main testbench above. The idle
build reports each violation as a ``BENCH FAIL`` line that names the cell: the
root gate of ``u_iwt`` with ``GATE`` at 1 for mutant 100, and ``A_MEN`` of the
macro in ``u_oct_ram0`` for mutant 110.

No run was added for the other seven survivors. Each would need a check of an
internal signal or of an exact cycle count.

Project checks
--------------

The sign-off command judges the function, timing, layout and decks. The
project's own scripts cover what it does not measure. Each fails on a missed
target or a missing input, and each was tried on the bad inputs in the last
column. Only the failures that name a run are recorded in the run table.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - seen to fail on
   * - ``make scan-shift``
     - a pattern shifted through each of the eight chains of the stitched
       netlist (Icarus, kit cell models) arrives after exactly the chain's
       traced length, and the lengths of the chains of each clock domain add up
       to that domain's scan flip-flops
     - a netlist with one chain's last scan enable tied low
   * - ``make unit-ahb``
     - the register block's unit bench (Icarus). Besides its register, window
       and event cases, it asserts ``hresetn`` at 100 times in 0.5 ns steps
       from the rise of a configuration request, for 40 ns and for 1 us, and
       checks at every ``clk`` edge until the reset snapshot arrives that
       ``clk`` holds the old or the new settings of both groups. It asserts
       ``rst_n`` at 100 times in 0.5 ns steps after ``clk`` refuses a window
       access, for 60 ns and for 300 ns, reads and writes alike, and checks
       that the access answers ERROR
     - the register block of release 1.3, whose settings and answer took
       their reset values (67 of 200 ``hresetn`` strikes and 127 of 200
       ``rst_n`` strikes failed, run ``unit_ahb_pre_mend``)
   * - ``make reset-xcheck``
     - four-state RTL simulation: no control output is X or Z from reset on
     - the RTL before the output stream's ``tlast`` and ``tuser`` registers
       had a reset, and a copy of the register block without the reset of
       ``IRQ_EN``
   * - ``make clock-tree``, ``make clock-tree-final``
     - ``clk`` insertion delay at most 2.7 ns and skew within 0.6 ns over every
       register and macro clock pin at the slow corner, and no such pin on a
       branch net of the tree
     - the limits set tighter; the ninth pass's final with 58 clock pins on
       branch nets (run ``r9_eco_branch``)
   * - ``make power-report``
     - standard-cell power of the ``idle``, ``one_group`` and ``workload``
       windows from gate-level activity: idle at most 15% and one group at
       most 60% of full load, at least 90% of flip-flops behind clock gates
     - a missing database; every clock gate forced open
   * - ``make power-grt``, the clock split of the power report
     - the ``clk`` and ``hclk`` networks split by class on the workload run;
       the classes must add up to OpenSTA's clock group within 1%, and the
       split must finish and every line of it be read
     - a copy of the report with the leaf buffers' internal power raised by
       5% (1.97% off), the end line removed, and a malformed line
   * - ``scripts/clock_tree_sizing.py``
     - the size table of the tree stage equals the one derived from the
       kit's Liberty and the fitted wire values; every table it needs is read
     - a settings copy with one entry changed (``sg13g2_buf_4`` at 95 fF), a
       missing Liberty file, a Liberty without ``sg13g2_buf_1``, a wire file
       without Metal5
   * - the trunk wire check of the ECO (``flow/trunk_wires.tcl``)
     - every net with the trunk's non-default rule is one joined set of wire
       shapes, via layers and pin boxes in the database that an ECO pass
       writes; a net still open after a second route stops the stage
     - the first-pass database of ``ndr_eco``, written with a trunk arm cut
       short (``clk_trunk_sw_net`` and ``clk_trunk_junction_net`` open, run
       ``ndr_eco2``)
   * - ``make enable-nets-routed``
     - on the routed block before the ECO, no pin over its slew or
       capacitance limit in the sign-off's reports lies on a net that
       reaches a clock gate's enable or test enable through buffers
     - release 1.0's routed block, whose test enable nets break the slew
       limit on 153 pins (run ``rel10_routed_enable``)
   * - ``make paths-final``
     - the worst setup, hold, recovery and removal paths of the final at the
       slow and the fast corner, one corner a session; fails when no
       flip-flop's reset traces back to ``core_rst_n`` or a file is missing
     - a path to an extraction file that does not exist (exit 1)
   * - ``make gating``
     - share of flip-flops behind a gate that synthesis added
     - a netlist synthesized without clock gating
   * - ``make flow-ci``
     - the floorplan and scan targets, unconstrained endpoints, constraints
       that match nothing, illegal macros and unconnected supplies
     - a database with rotated macros, an SDC with a misspelled port and one
       without the output delays; a copy of the floorplan with the die widened
       to 2400 um (run ``fp_fixed``)
   * - ``make check-views``
     - the abstract and both Liberty views load together in a wrapper, every
       port of the ``func`` constraints is timed against its budget with each
       library's own arcs, and each library gives the mean register clock
       arrival
     - a truncated fast Liberty view, a missing slow view, a fast view with
       the ``hsel`` arcs removed, views without the recorded clock arrival
       (record Hand-off views)
   * - ``make integration-figures``
     - reads the pins, straps, SRAM ties, clock arrivals, pin slews and port
       slacks of the integration notes from the final and the sign-off's
       extraction; every pin in one group, every input read
     - a missing or truncated SPEF, and the extraction of another final (run
       ``r9_eco_integration``)
   * - ``make eco1-floorplan``
     - the floorplan check on the change's final, with the change's list of
       spares: each listed spare drives a net and has lost ``dont_touch``, no
       other spare gate drives one, the count of spares used, out of reach and
       left by kind, and the reach of each kind used
     - the 1.2 final with the change's list, 0 of 3 in use (run
       ``eco1_floorplan_base``)
   * - ``make eco1-connect``, its held-layer check
     - a net that the change routes again has no wire on Metal5 or above
     - ``net24151`` of the 1.2 final, which has Metal5 (run
       ``eco1_held_check``)
   * - ``make eco1-route``, the splice's list
     - every changed net has a route in the scratch design
     - a change list with a net that the DEF lacks (``def_wires: no routing
       for no_such_net``)
   * - ``make antenna-gds``, ``make eco1-antenna-gds``
       (``scripts/antenna_gds.py``)
     - the kit's antenna rules on each final's GDS with the metal and gates
       inside the SRAMs, which the sign-off's antenna check does not read, by
       a copy of the kit's deck written at run time in which a diffusion
       protects a layer only where that layer and those below it join it: no
       gate's cumulative metal ratio above 220 (ratios above the limit of 200
       and up to 220 are listed and stand, since the copy sums every layer up
       to the marked one), and no marker of another antenna rule; a missing
       deck, a substitution that does not apply, a crash, a time-out or a
       marker whose ratio is not read fails
     - an inverter with a 100 um2 Metal1 plate on its input and nothing else
       on that net (ratio 417.1 on Metal1), beside the inverter alone, which
       passes (``tests/antenna/run_test.sh``, in CI)

The ratio limits of the power check have not been seen to trip. On the
release final, idle is 4.8% and one group 54.1% of full load (runs
``rel1_final_power`` and ``rel1_record_own``).

Header widening change
----------------------

The header widening change (Azov-DECON plan, Header widening change) is tested by the
same runs on a copy of the tree with the change's patch applied, whose bench
part changes only what the header's new bits need:

* The scoreboard expects the widening that each tile was cut with in the
  header's bits 13:12 and 0 in bits 15:14. A wrong pair of bits fails the run
  with ``header widening bits 13:12 expected 2 got 0`` and the tile named.
* Each run prints how many headers it checked at each widening. Over the twelve
  runs the counts are 20, 17, 76 and 14 at widenings 0 to 3, so every value is
  checked and no case is added (run ``eco1_function``).
* A ``GROUPn`` write reaches ``clk`` through the configuration handshake, so a
  tile whose beat 0 is accepted before ``CONFIG_BUSY`` falls may take the old
  or the new pair. For such a tile, at most 30 cycles after the write, the
  scoreboard accepts either, takes the one that the header names, and checks
  the samples and the trailer against its expected file. The run ``regs`` ends
  with two writes that meet a beat 0, one tile taking the old pair and one the
  new, and fails unless both race (``header widening raced: 2 tiles, old 1 new
  1``, run ``eco1_function2``).
* The unit vectors of the output side expect the new header word.

The patched bench fails on the base RTL and on the 1.2 final, and the main
bench fails on the change's final (record Release 1.3, section Benches both
ways). The change's sign-off runs its own coverage and mutants on the patched
design at the locked bars.
