Azov-DECON specification
========================

Azov-DECON deconvolves the signals of two 16-wire groups of a liquid-argon TPC
in two dimensions and keeps the regions of interest. It is one flat IHP SG13G2
block, ``azov_decon``, clocked by ``clk`` at 120 MHz (8.333 ns) with an
AHB-Lite register port in ``hclk`` at 50 MHz. A tile of 16 wires by 128 ticks
passes through a real wire transform, a 128-point time transform, a multiply by
the stored response spectrum, the inverse time transform and the inverse wire
transform. The region-of-interest stage then sends the kept samples out on a
32-bit AXI4-Stream.

The ports, registers, stream formats and reset behaviour are specified in the
interface document (Azov-DECON interface). This document fixes the arithmetic,
the units, the memories, the schedule and the physical plan. The reference model
in ``model/`` is the executable form of the arithmetic below, and its output is
the expected output of every testbench run.

Data flow
---------

Tiles arrive whole on ``s_axis``: 1,024 contiguous beats, one group, ``tlast``
on beat 1,023. Beat ``b`` carries wires ``2(b mod 8)`` and ``2(b mod 8)+1`` of
tile tick ``b div 8``. Consecutive tiles of a group overlap by 32 ticks, so a
tile advances its group by 96 ticks. The block keeps tile ticks 16 to 111 and
drops 16 ticks at each end.

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - function
     - rate
   * - stream input
     - ``u_axis_in``
     - framing, group and tile numbering, settings snapshot, backpressure
     - 1 beat per cycle
   * - wire transform
     - ``u_wt``
     - real 16-point DFT per tick, bins 0 to 7
     - one tick per 8 cycles
   * - input corner turn
     - ``u_ict``
     - two 512x64 buffers, ping-pong by tile
     - 1 complex per cycle in, 1 word per cycle out
   * - time-transform engine
     - ``u_engine``
     - 128-point radix-2 SDF, forward and inverse frames
     - 1 complex per cycle
   * - spectrum multiply
     - ``u_specmul``
     - forward output times the stored response, into the filtered-spectrum
       buffer
     - 1 complex per cycle
   * - output corner turn
     - ``u_oct``
     - two 512x64 buffers, ping-pong by tile
     - 1 complex per cycle in, 1 word per cycle out
   * - inverse wire transform
     - ``u_iwt``
     - real 16-point inverse per tick, ticks 16 - N to 111 + N for a widening of N
     - one tick per 4 cycles
   * - region of interest
     - ``u_roi``
     - threshold, widening, overlap drop, output stream
     - 1 beat per cycle
   * - registers
     - ``u_ahb``
     - AHB-Lite slave, register file, spectrum window, interrupt, crossings
     - a register access per ``hclk`` cycle, a window access per 13 or fewer

Arithmetic
----------

All data are two's complement integers. Spectra and samples inside the block
are 16 bits; every coefficient is 12 bits (Q1.11, value = integer / 2048).

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

Every rounding is a right shift of an exact integer with rounding to nearest,
ties to even, followed by saturation to 16 bits. For an integer ``v`` and shift
``s`` > 0:

* ``q = floor(v / 2^s)`` and ``r = v - q * 2^s``;
* the result is ``q + 1`` if ``r > 2^(s-1)``, ``q + (q mod 2)`` if
  ``r = 2^(s-1)``, and ``q`` otherwise;
* ``sat16`` then clamps to [-32768, 32767].

We write this ``rnd(v, s)``. Negation always saturates: ``neg(-32768)`` is
32767. Conjugation is ``conj(a) = (a.re, neg(a.im))``.

Coefficient tables
~~~~~~~~~~~~~~~~~~

The wire transforms use the angles ``2 pi j / 16``. With ``c(j) = cos(2 pi j /
16)`` and ``s(j) = sin(2 pi j / 16)``, the integer tables are
``C16(j) = round(2048 c(j))`` and ``S16(j) = round(2048 s(j))``. The values 1,
-1 and 0 are exact (2048, -2048, 0) and are applied as shifts, never as 12-bit
constants. The other magnitudes are 1892, 1448 and 784.

The engine uses ``W(e) = exp(-2 pi i e / 128)`` for ``e`` in 0 to 63. The
exponents 0 and 32 are exact (1 and -j) and need no multiplier. Every other
twiddle is ``TR(e) = round(2048 cos(2 pi e / 128))`` and ``TI(e) =
-round(2048 sin(2 pi e / 128))``, all within [-2047, 2047]. No table value is a
tie, so the rounding direction of the tables never matters.

Wire transform
~~~~~~~~~~~~~~

For tile tick ``t`` with samples ``x[w]`` (12-bit, wires 0 to 15), bin ``m``
(0 to 7) is

* ``X[t][m].re = rnd(sum_w x[w] C16(m w mod 16), 11)``
* ``X[t][m].im = rnd(-sum_w x[w] S16(m w mod 16), 11)``

Each sum is exact, so an implementation must carry full precision up to the one
rounding. Bin 8 is not computed, because the wire filter zeroes it.

Time transform
~~~~~~~~~~~~~~

The engine computes a 128-point decimation-in-frequency FFT in seven radix-2
stages, ``s`` = 0 to 6. In index terms (the cycle order is in
`Engine schedule`_), stage ``s`` takes the array ``A`` and, for every block of
``2 * span`` entries with ``span = 64 >> s`` and every ``j`` below ``span``,
forms from ``a = A[base + j]`` and ``b = A[base + j + span]``:

* stages 0, 2, 4 and 6 scale: ``p = rnd(a + b, 1)``, ``d = rnd(a - b, 1)``,
  applied to real and imaginary parts;
* stages 1, 3 and 5 do not: ``p = sat16(a + b)``, ``d = sat16(a - b)``;
* ``A[base + j] = p`` and ``A[base + j + span] = rot(d, e)`` with ``e = j *
  2^s``. Stage 6 has ``span`` 1, so ``e`` is always 0.

The rotation ``rot(d, e)`` is ``d`` for ``e = 0``, ``(d.im, neg(d.re))`` for
``e = 32``, and otherwise

* ``rot.re = rnd(d.re TR(e) - d.im TI(e), 11)``
* ``rot.im = rnd(d.re TI(e) + d.im TR(e), 11)``

After stage 6, entry ``i`` holds frequency ``k = bitrev7(i)``. The forward gain
is 8 relative to the unnormalised DFT divided by 128, that is ``DFT / 16``.

A forward frame of bin ``m`` takes ``X[t][m]`` for ``t`` = 0 to 127 and gives
``F[m][k]``. An inverse frame of bin ``m`` takes ``conj(G[m][k])`` in the place
of time index ``k``, runs the same seven stages, and conjugates the result:
``H[m][t] = conj(FFT(conj(G[m]))[t])``.

Spectrum multiply
~~~~~~~~~~~~~~~~~

The response spectrum ``R[m][k]`` has 12-bit real and imaginary parts, loaded by
the host. The host folds the Wiener regularisation into it, so the block never
divides.

* ``G[m][k].re = rnd(F.re R.re - F.im R.im, 11)``
* ``G[m][k].im = rnd(F.re R.im + F.im R.re, 11)``

Inverse wire transform
~~~~~~~~~~~~~~~~~~~~~~

For tile tick ``t`` and wire ``w``, from ``H[0..7][t]``:

``y[t][w] = rnd(1024 H[0][t].re + sum_{m=1..7} (H[m][t].re C16(m w mod 16) -
H[m][t].im S16(m w mod 16)), 13)``

The imaginary part of bin 0 is not used. Only ticks 16 - N to 111 + N are
computed for a widening of N (13 to 114 at the largest, 3), because no other
tick can reach the kept range.

Gain through the chain
~~~~~~~~~~~~~~~~~~~~~~

The wire transform has the gain of the unnormalised DFT, the forward engine
1/16 of it, the inverse engine 8 times the normalised inverse, and the inverse
wire transform 2 times the normalised inverse. A response of exactly 1 (2048)
therefore returns the input samples, apart from rounding and the dropped bin 8.
The wire transform cannot saturate, because its worst case (bin 0 with every
sample at -2048) is exactly -32768. Full-scale inputs saturate in the
unscaled engine stages, the rotations and the spectrum multiply.

Region of interest
~~~~~~~~~~~~~~~~~~

A sample is above threshold when ``y[t][w] > THRESH`` as signed 16-bit values,
with the threshold of the tile's group. With widening ``N`` (0 to 3), tile tick
``t`` of wire ``w`` is kept when ``t`` lies in 16 to 111 and some tick ``u`` of
the same wire with ``|u - t| <= N`` is above threshold. The widening looks
across the dropped ticks, so a sample at tick 15 can keep ticks 16 to 18.

Kept samples leave in tick order and, within a tick, in wire order. The output
formats are in the interface document.

Units
-----

Stream input
~~~~~~~~~~~~

``u_axis_in`` counts beats, checks framing and numbers the tiles of each group.
At beat 0 of a tile it takes a snapshot of the group's threshold and widening,
and the snapshot travels with the tile to ``u_roi``. A tile that completes
correctly takes the group's tile count and tick base and advances them by 1 and
by 96 (modulo 65,536 and 4,096). A dropped tile advances neither. The framing
rules are in the interface document.

``s_axis_tready`` comes from a flip-flop. It is high when the block is enabled,
or a tile is part received, and the input corner-turn buffer being written has
room.

Wire transform
~~~~~~~~~~~~~~

``u_wt`` receives two samples a cycle, accumulates the 16 bins of a tick in full
precision, and writes one complex bin a cycle into the input corner turn, eight
cycles a tick. Its products with constants are shift-and-add networks, and its
operand registers load only on valid beats.

Corner turns
~~~~~~~~~~~~

Both corner turns hold one tile a buffer at address ``{tick[6:0], bin[2:1]}``
with ``bin[0]`` selecting the half: bits 31:0 for even bins and 63:32 for odd
bins. A complex value is ``{im[15:0], re[15:0]}``. Writes use the bit mask.
Each pair of buffers is used ping-pong by tile, with a full flag and the tile's
settings snapshot held beside each buffer.

Engine schedule
~~~~~~~~~~~~~~~

The engine is a radix-2 single-path delay feedback pipeline that runs whole
frames of 128 cycles. For each tile it runs the eight forward frames, bins 0 to
7, reading the input corner turn, then the eight inverse frames, bins 0 to 7,
reading the filtered-spectrum buffer: 2,048 cycles of input.

The input order puts time index bit 3 in the least significant position. Cycle
``c`` of a frame (bits ``c6`` to ``c0``) carries input index ``n`` with

``n = {c6, c5, c4, c0, c3, c2, c1}``

so cycle bit 0 carries ``n3``, cycle bits 3 to 1 carry ``n2`` to ``n0``, and
cycle bits 6 to 4 carry ``n6`` to ``n4``. Stage ``s`` combines the two entries
that differ in index bit ``6 - s``, and its delay is two to the power of the
cycle position that carries that bit:

.. list-table::
   :header-rows: 1

   * - stage
     - index bit
     - delay (cycles)
     - twiddle
   * - 0
     - n6
     - 64, in ``u_dl_ram``
     - general
   * - 1
     - n5
     - 32
     - general
   * - 2
     - n4
     - 16
     - general
   * - 3
     - n3
     - 1
     - general
   * - 4
     - n2
     - 8
     - 1448 constant (e = 16, 48) or -j
   * - 5
     - n1
     - 4
     - -j only
   * - 6
     - n0
     - 2
     - none

The position that carries input bit ``j`` carries output bit ``6 - j``, so
output cycle ``c`` of a frame carries frequency

``k = {c1, c2, c3, c0, c4, c5, c6}``

and frequencies ``k`` and ``k + 8`` leave in consecutive cycles. The inverse
frames read the filtered spectrum in the input order, with ``k`` in the place of
``n``, and their output carries tick ``t`` in the output order.

The delay lines hold 64 + 32 + 16 + 8 + 4 + 2 + 1 = 127 values. The 64-value
line is a ring in the two-port ``u_dl_ram`` (64 of its 256 words), and the other
63 values are 2,016 flip-flops. The four general twiddle multipliers and the
spectrum multiplier are pipelined over two or more stages, with their operand
registers loaded only on valid data.

Frames start back to back. A tile's forward frames start at a frame boundary
once its input buffer is full and the output buffer that its inverse frames will
write has been read out by the output side. When no tile can start after an
inverse frame, the engine feeds one frame of zeros to push the last frame out of
its delay lines, keeps its clock on until that frame's outputs have left, and
then stops with its clock gated. A stopped engine starts a new tile at once.

Filtered-spectrum buffer
~~~~~~~~~~~~~~~~~~~~~~~~

``u_fsb_ram`` and ``u_rsp_ram`` share one layout: address ``{bin[2:0], k6, k5,
k4, k2, k1, k0}``, with frequency ``k`` (``k3`` = 0) in the low half and ``k +
8`` in the high half. In the filtered spectrum a value is ``{im[15:0],
re[15:0]}``. In the response spectrum a coefficient is ``{im[11:0], re[11:0]}``
in bits 23:0 and 55:32, with the other bits zero.

The forward output delivers ``k`` and ``k + 8`` in consecutive cycles, and the
inverse input wants them in consecutive cycles, so both sides move one full
word every two cycles. Writes take the odd cycles of the frame counter and reads
the even ones. An inverse frame reads a bin whose forward frame left the
spectrum multiply several hundred cycles before, so a read never meets a word
that is still to be written.

``u_rsp_ram`` is read one word every two cycles by the spectrum multiply. The
host loads and reads it through the spectrum window only while the datapath is
disabled and drained.

Output side
~~~~~~~~~~~

The output side starts a tile when the engine has written its last inverse
frame to an output buffer. ``u_roi`` sends the header beat at once. ``u_iwt``
reads four words a tick for ticks 16 - N to 111 + N and hands 16 samples a tick to
``u_roi``, which keeps a window of seven ticks for the widening, sends the kept
samples of each tick, then the trailer beat with ``tlast``. The output buffer is
released when ``u_iwt`` has read its last tick. ``u_iwt`` stalls while ``u_roi``
has samples to send, so a tile with every sample kept takes 1,538 beats and,
for a widening of N, 1,553 + 8 N cycles from the header to the trailer.

Memories
--------

All memories are IHP SG13G2 SRAM macros behind the wrappers
``decon_sram_sp512x64`` and ``decon_sram_2p256x32``. Each wrapper registers its
read data (``rdata_q``), so a read takes two cycles. ``A_BIST_EN`` is tied low
and ``A_DLY`` high. An idle memory has ``A_MEN`` low.

.. list-table::
   :header-rows: 1

   * - macro
     - instances
     - contents
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ``u_ict_ram0``, ``u_ict_ram1``
     - input corner turn, one tile each
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ``u_fsb_ram``
     - filtered spectrum of one tile
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ``u_rsp_ram``
     - response spectrum, 8 bins by 128 frequencies
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ``u_oct_ram0``, ``u_oct_ram1``
     - output corner turn, one tile each
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - ``u_dl_ram``
     - engine delay line of 64 values, one write and one read a cycle

Tile length
-----------

``TILE_TICKS`` is a parameter of the RTL and the model, and only 128 is
accepted. A tile of 64 ticks does not fit this engine. With six stages no index
bit maps to itself, so the filtered-spectrum buffer would need 96 accesses in 64
cycles, and the 127 cycles of latency that do not scale with the tile would
exceed the proportional latency limit (1,214 cycles against 1,200).

Cycle budgets
-------------

The requirements ask for a tile every 2,200 cycles at most and a latency of at
most 2,400 cycles from a tile's last input beat to its first output beat.

.. list-table::
   :header-rows: 1

   * - item
     - cycles
   * - last input beat to tick 127 written in the input buffer
     - 24
   * - engine start and corner-turn read
     - 3
   * - forward and inverse input
     - 2,048
   * - engine lag after the last inverse input (127 delay, at most 40 stages)
     - 167
   * - output side start and header beat
     - 10
   * - latency to the header beat
     - about 2,252
   * - tile period at saturation
     - about 2,060

At full load (two groups) a tile arrives every 2,880 cycles on average, so the
engine is busy about 71% of the time. The output side needs at most 1,577
cycles for a tile and has about 1,870 before the engine wants its buffer again,
so the rule that holds the engine for its output buffer costs nothing without
backpressure.

Clocks and resets
-----------------

``clk`` drives the datapath and the ``clk`` side of the crossings. ``hclk``
drives the AHB slave. ``rst_n`` is asynchronous and is released through a
reset synchronizer in ``clk``. ``hresetn`` is released in step with ``hclk`` by
the fabric and drives the AHB flip-flops directly. It is timed as a synchronous
input with the AHB budget, so an access in the first ``hclk`` cycle after
``hresetn`` rises is taken.

Crossings use two-flip-flop synchronizers behind the ``decon_sync`` wrapper.

* Configuration crosses as a snapshot with a four-phase request and acknowledge.
* Status events are sticky in ``clk`` and cross as levels that the ``hclk``
  side acknowledges.
* Spectrum window accesses cross as a request with address and data, are
  decided in ``clk``, and return their response and read data by acknowledge.
* Each domain's reset state is synchronized into the other.

The data of a crossing must stay still for as long as the other domain can
take it, whatever either reset does. The snapshot that ``clk`` captures, and
the window access's address, write flag and data, are therefore registers
without reset in ``hclk`` that load only when a transfer or access starts. The
registers that the host reads keep their ``hresetn`` reset. The window
response and read data are registers without reset in ``clk`` that change only
when ``clk`` answers an access. After ``hresetn`` falls, ``clk`` takes a
request in flight within three of its cycles or never, while ``hclk`` starts
the next one no sooner than four ``hclk`` cycles later (two of reset at the
least, then two for its synchronizers). This holds for any ``hclk`` period
above three quarters of the ``clk`` period.

Clock gating has two levels. Each unit has one root gate
(``decon_clock_gate``, cell ``sg13g2_slgcp_1``) whose enable comes straight
from a flip-flop that is computed one cycle early, so the enable settles well
ahead of ordinary flip-flops. The layout copies each gate by region and by
place (Clock tree, below), and every copy takes the same enable. Below the root gates, synthesis
gates registers by their enables. At least 90% of flip-flops sit behind a gate.
An idle unit holds its operand registers, and its memories have ``A_MEN`` low.

Every flip-flop is a scan flip-flop. ``test_mode`` forces the units' root clock
gates on and holds every internal reset inactive. ``rst_n`` still clears the
two flip-flops of its synchronizer, so it must be high during shift. The
register clock gates that synthesis adds take ``scan_en`` as their test
enable, so in ``shift`` every flip-flop is clocked,
while in capture and in functional operation under ``test_mode`` each register
keeps its enable. There are eight chains, seven on
``clk`` and one on ``hclk``, so no chain crosses a domain and no lockup latch
is needed. No chain ends on the first stage of a synchronizer.

Clock tree
~~~~~~~~~~

The ``clk`` tree is built in three parts: a trunk that the flow lays out from
the macros, the clock gates, and local trees below four taps. The trunk starts
at the ``clk`` pin in the middle of the south edge and runs north on the centre
line of the 160 um channel between the two spectrum SRAMs to a junction halfway
between the lines of the north and south taps. From there it runs up and down
the same line, through the channel and the rows beyond it, and then west and
east to one tap in each quarter of the core, at the middle of the quarter's
width. The south taps stand on the south band's centre line. The north-east
tap would fall on the delay-line SRAM (from y 1106.9 um, with a 20 um halo), so
both north taps stand two rows below its halo, 192 um below the north band's
centre line. No vertical run crosses an SRAM. Each tap lies the same wire length and the
same number of buffers from the pin, so the trunk is balanced by construction,
and its nets have double width and spacing on Metal4 and Metal5 through the
final. Each ECO pass takes their wires off and routes them whole with the
rule, and checks them in the database it writes, because an incremental pass
that rerouted a trunk arm in part wrote it back open (DRT-0206 in the next
pass; record Trunk rule in the ECO). The tree stage prints the
figures below (run ``r16_grt``).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - junction
     - x 1193.5 um (the channel's centre line), y 751.6 um
   * - taps
     - x 608.0 and 1779.0 um, y 423.8 um (south) and 1079.3 um (north)
   * - wire from the pin to each tap
     - 1665 um: 752 up the channel from the die edge, 328 up or down, 585 along the band
   * - buffers from the pin to each tap
     - four ``sg13g2_buf_16``: at the pin, at the junction, at the turn and at the tap
   * - longest nets
     - 729 um from the buffer at the pin to the junction, and 655 um from the
       junction to the four turn buffers, two at each turn; each turn buffer
       drives one 585 um arm
   * - delay of a trunk stage at the slow corner
     - 0.15 to 0.19 ns, 0.68 to 0.69 ns from the pin to a tap (run ``r16_grt``)

Every register, SRAM clock pin and clock gate that the ``clk`` port drove hangs
on the tap of its quarter. Each clock gate's registers are shared out by quarter
and then by place into groups of at most 256, and each group gets a copy of its
gate with the same enable and test enable, so every copy opens and closes with
the original. A unit's root gate is copied in the same way for its own
registers, and once for every eight copies of the register gates below it. A
root gate then drives at most eight gates and no gate drives a deep tree of its
own. The flow checks that no register gate drives another gate. The clock gate
cell (``sg13g2_slgcp_1``) drives weakly, so each copy stands at the centre of its
loads, and the taps hold only the roots of the local trees.

Below the taps the flow grows every tree itself. On release 1.0 the tree
builder's binary branching gave 3,584 buffers and inverters, almost all
``sg13g2_buf_16``, and 833 dummy loads for 11,571 sinks, so that the ``clk``
network drew 31.93 mW of the 77.87 mW of the standard cells at full load (run
``rel1_record``). Split by class on the same final rebuilt, 16.5 mW of it went
to 2,551 leaf buffers and 5.3 mW to the 665 buffers above them (run
``rel10_final_power``, in the record Clock power).

A tree is grown from its sinks up. The sinks of a net are shared out by place
into groups of at most eight, the kit's fanout limit, whose half-perimeter is
at most 300 um. Each group gets a leaf buffer at its centre, and the leaf
buffers are grouped by place in eights in the same way until at most eight are
left. A clock gate drives its tree through one buffer beside it, since
``sg13g2_slgcp_1`` keeps its edge within 150 ps only up to about 35 fF. A root
gate's copy drives at most eight register gates, so that buffer drives them
directly. Where gates and registers share a tap net, or ``hclk``, each kind
gets a tree of its own and the tap drives the tops of both, so no register
hangs on a branch net. No dummy load is left anywhere.

Each buffer then takes the smallest size whose output edge at the typical
corner stays within a bound for its load, pins and estimated wire. The bound
is 100 ps for a leaf, which leaves room for the router's detours and the
sign-off's extraction under the 150 ps limit on a clock pin. Above the leaves
it is 60 ps, since a stage's delay at the slow corner grows with its input
edge: a level of ``sg13g2_buf_4`` held to 100 ps costs 0.26 ns a stage, and
held to 60 ps about 0.19 ns, as fast as the ``sg13g2_buf_16`` stages of 1.0.
Where a load exceeds what ``sg13g2_buf_16`` drives within the bound, the
largest size is taken and the edge is slower. ``scripts/clock_tree_sizing.py``
derives the bounds from the kit's Liberty and the fitted wire values, and
fails if the tree stage's table differs from it. A leaf whose routed wire
comes out longer than that room allows is caught by the ECO passes: a leaf
buffer loaded, on the extraction, beyond 90% of the load at which its edge
reaches 150 ps at the typical corner takes the smallest size whose 100 ps load
covers the net.

.. list-table:: Largest load for each bound, typical corner, 100 ps input edge
   :header-rows: 1

   * - cell
     - input pin
     - 60 ps
     - 100 ps
     - 150 ps
   * - ``sg13g2_buf_1``
     - 2.3 fF
     - 12 fF
     - 22 fF
     - 35 fF
   * - ``sg13g2_buf_2``
     - 2.7 fF
     - 23 fF
     - 44 fF
     - 69 fF
   * - ``sg13g2_buf_4``
     - 3.9 fF
     - 42 fF
     - 85 fF
     - 136 fF
   * - ``sg13g2_buf_8``
     - 8.7 fF
     - 90 fF
     - 176 fF
     - 277 fF
   * - ``sg13g2_buf_16``
     - 17.3 fF
     - 178 fF
     - 349 fF
     - 549 fF

Eight scan flip-flops present 24 fF. Spread at the density of the whole
design they take about 60 um, with about 120 um of wire, 43 fF in all, which a
``sg13g2_buf_2`` drives within 100 ps. The registers of one gate copy lie
further apart, up to the 300 um span, which needs up to 120 fF and a
``sg13g2_buf_8``. A level above drives eight leaf buffers over about three
times the span, 75 to 190 fF, and takes a ``sg13g2_buf_8`` or
``sg13g2_buf_16`` at 60 ps. A group of 256 registers under one gate copy thus
has three levels below the gate: the buffer beside it, four buffers and 32
leaves. The derivation gives about 1.6 uW a register below the gate at full
activity, against 2.8 to 4.4 uW with the leaves of 1.0, so about 19 mW for the
whole block at full activity, and less at the workload, whose gates are often
closed.

Pads are ``sg13g2_buf_1``, which drive one pin in 0.15 to 0.18 ns at the slow
corner. Registers that arrive early, mostly those behind one gate or none,
are padded from the top of their branch down until every sink lies within
0.3 ns of the latest. The pads are judged on global-route parasitics, because
on placement estimates some padded branches came out later once globally
routed (run ``r14_grt``).

The deepest path has 12 stages: four trunk buffers, a pad and one level of
the tap's tree, the root gate and the buffer beside it, the register gate and
the buffer beside it, and two levels below that. At global route the sinks
arrive from 2.120 to 2.577 ns at the slow corner, a skew of 0.457 ns, against
2.117 to 2.591 ns for the tree of 1.0 rebuilt the same way (runs ``cp2_grt``
and ``rel10_grt``). The ``clk`` tree has 2,431 buffers and no dummy load, and
the power script puts the ``clk`` network at 12.3 mW at full load, against
33.0 mW for 1.0 at the same stage. Keeping the tree builder and only sizing its
buffers gave 13.9 mW but 2.79 ns, since its binary branches cost stages (run
``cp1_grt``). The record Clock power gives the split by class. On the final
of release 1.1, with the sign-off's extraction, the sinks arrive from 1.993
to 2.561 ns at the slow corner (skew 0.568 ns), the power script puts the
``clk`` network at 11.3 mW at full load, and the sign-off's power check gives
11.35 mW of clock power (runs ``rc2_final_clock_tree``, ``rc2_final_power``
and ``rc2_record``; record Release 1.1).

A root gate now takes its clock at the end of the tap's tree, about 1.0 ns
after the pin edge at the slow corner (run ``r16_grt``), where it took it about 0.3 ns after the
pin edge before. Its enable still comes from a register at the end of the tree
(2.1 to 2.6 ns, run ``r16_grt``), so the enable has about 8.333 + 1.0 - 2.6 - 0.25 = 6.5 ns
less the register's clock-to-output, the enable net and the gate's setup,
where it had about 5.8 ns. A register gate takes its clock about 1.6 to 1.9 ns
after the pin edge (run ``r16_grt``), so its enable has 0.7 to 1.0 ns less than a path between
registers. The sign-off's gating checks read both at the slow corner.

Every copy shares its gate's enable and test enable, so those nets reach
across the region with more loads than a cell may drive. On 1.0 they went
unbuffered into routing, which left 179 slew and 4 capacitance misses on them
that the ECO mended (run ``rel1_routed_subset``). The tree stage now rebuilds
each such net, and the synchronized core reset, as a tree of the same kind as
the clock's: loads in groups of at most eight within the span, a buffer at
each group's centre, levels of eight above, and a buffer beside a driver that
cannot be sized when the top of the tree lies far from it. Each buffer is
sized for its load to 150 ps at the typical corner. Only nets that reach a
gate copy are rebuilt: the scan enable keeps the tree that the scan stitch
builds, except for the leaf nets that a register gate's copy joins.
``test_mode`` reaches the reset through the reset synchronizer's OR gate,
ahead of the tree. A gate whose enable logic lies far from it, further than
the span, gets the same buffer beside the driver, since the gate stands at its
registers: on the first routed final of these trees the worst setup check was
such an enable, an ``sg13g2_nor3_1`` driving 83 fF (run ``cp2_final_paths``).

Before the trunk, the tree stage moves each register that placement put
across an SRAM from the logic that drives it beside that logic, with the
placement buffers that fed it alone, where the paths from its output have at
least 1 ns more slack than the path into it. On 1.0 the worst path ran
through 22 levels into ``im_part_q[29]_reg`` above the delay-line SRAM and
then round the SRAM's west end, 278 fF from one ``sg13g2_buf_2``. The move
takes 30 registers of the first twiddle multiplier and raises that path from
+0.06 to +1.04 ns at global route (run ``cp3_grt``). The core reset
(``core_rst_n``) reaches 429 flip-flops, which the placement's repair had
strung through 73 buffers of size 1 and 2 behind an ``sg13g2_inv_1`` with
edges up to 1.35 ns at the slow corner. Those buffers are removed, the tree
has three levels, and the inverter is sized like the buffers.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - ``clk`` period, setup and hold uncertainty
     - 8.333 ns, 0.25 ns, 0.05 ns
   * - ``hclk`` period, setup and hold uncertainty
     - 20 ns, 0.6 ns, 0.05 ns
   * - ``shift`` period on both clock ports
     - 40 ns, every port 8 ns each way
   * - input stream (west edge), both directions
     - 3.3 ns
   * - output stream (east edge), both directions
     - 4.2 ns
   * - AHB, ``hresetn`` and ``irq`` (south edge)
     - 11 ns
   * - other ports
     - 40% of their clock period
   * - crossings and ``rst_n``
     - ``set_max_delay`` of 8.333 ns without clock latency
   * - corners
     - slow (1.08 V, 125 C) for setup and hold, fast for hold, with 5% OCV
   * - ``clk`` insertion delay and skew
     - at most 2.7 ns, within 0.6 ns

Port delays count from the mean clock arrival at the registers. Drivers are
``sg13g2_buf_4`` on data ports and ``sg13g2_buf_8`` on clock ports. Loads are
10 fF on the west edge, 30 fF on the east edge and 20 fF elsewhere.

A macro's read data leaves its pin 6.4 to 6.6 ns after the clock at the slow
corner. With the 5% derate and 0.25 ns of uncertainty that leaves about 0.9 ns
into a register at the pin, so every ``rdata_q`` is placed at its macro, and a
bus that crosses the block gets a register stage of its own. Macro clock pins
are balanced with the registers, because clocking them early would spend the
0.6 ns skew limit.

Floorplan
---------

The macros cover 0.997 mm2 (six of 784.48 x 191.34 um and one of 702.83 x
136.97 um). The plan estimated 0.7 to 0.8 mm2 of standard cells. The full
synthesis of run ``place_rtl4`` gave 61,400 cells and 1.024 mm2, with 10,182
flip-flops, so the cell count is near twice the planned
32,000 and is corrected here rather than cut. The wire transforms and the
engine's four complex multipliers take most of the logic.

The outline is fixed for the frozen RTL and written as numbers in the floorplan
script, so that a later change in synthesis or in the flow cannot move it. The
freeze synthesis has 1.080 mm2 of standard cells after its buffers are removed
(run ``fp_fixed``). With the macros' 0.997 mm2 at 53% the core is 3.918 mm2,
which at 1.4:1 and in whole sites (0.48 um) and rows (3.78 um) is 2341.92 x
1674.54 um (3.922 mm2) with its origin at (22.56, 15.12) um. The die adds four rows above
and below (15.12 um) and side margins of 22.56 um that keep 1.4:1, so it is
2387.04 x 1704.78 um, or 4.069 mm2 against the goal of at most 4.07 mm2. The
floorplan check holds these numbers apart from the script.

The stream flows west to east
along the long side.

Macros are never rotated, because their Metal2 pins on the bottom edge need
vertical access. They sit in three rows with their pins facing the logic and
channels of at least 40 um:

* north row, pins facing south: ``u_ict_ram0`` and ``u_ict_ram1`` from the west
  corner;
* middle row, pins facing north: ``u_fsb_ram`` and ``u_rsp_ram``, centred and
  below the centre line, 160 um apart;
* south row, pins facing north: ``u_oct_ram0`` in the south-west corner and
  ``u_oct_ram1`` in the south-east corner;
* ``u_dl_ram`` in the north band beside the engine, pins facing the engine.

The north band holds the stream input, the wire transform, the engine and the
spectrum multiply, and the south band the inverse wire transform, the
region-of-interest stage and the AHB slave. Input pins are on the west edge in
the north band and output pins on the east edge in the south band. The AHB,
clock, reset and test pins sit in the middle of the south edge, so the clock
root is at the centre of the long side. The clock trunk reaches the four taps
with 1665 um of wire each, and each local tree covers one quarter of the core,
about 1171 x 837 um (Clock tree, under Clocks and resets).

The middle row would otherwise be a wall across the core, since no route
crosses an SRAM upright. With the two spectrum SRAMs 40 um apart, the clock
trunk to the north band and the nets between the bands ran round the row's
ends. The 160 um gap leaves 120 um of rows between the halos, so the trunk and
the crossing logic take the middle. At global routing this took the clk tree
from 2.939 to 2.728 ns of insertion and from 0.929 to 0.717 ns of skew, and
setup before repair from -0.25 to -0.15 ns (runs ``r5_grt`` and ``r6_grt``).

The grid is Metal5 horizontal and TopMetal1 vertical, with Metal5 straps across
the macros' Metal4 supply pins and block supply pins on TopMetal1. TopMetal2 is
left to the chip. Signals route on Metal1 to Metal5. Static drop stays within 3%
per rail.

Each SRAM input on a net has an antenna diode of its own, an
``sg13g2_antennanp`` in the first row past the halo in front of its pin: 2,012
diodes on the seven SRAMs, clock inputs and tied inputs among them. The SRAM
abstracts give each input's gate area but not the macro's own wire, which
takes up to 41% of the technology's antenna ratio of 200 before any wire of
the block joins it, so the router's antenna check and repair read these nets
as if that wire were not there. The short wire from the pin reaches the diode
below the layers that a route climbs to, which protects the net whatever way
it is routed. The global route stage places the diodes before its first route
and moves each with its pin when a repair puts a buffer before the pin, as
the ECO passes do, and the change's stages stop if an SRAM input has lost its
diode. The GDS antenna check (Verification) reads the metal inside the SRAMs
on both finals.

Spare cells
-----------

The core carries clusters of spare gates and scan flip-flops in every region, so
that a late functional change can be made in the metal layers alone. The spares
are not logic added to reach a size and serve no function until an ECO connects
them. The block carries them from release 1.2 on, so that later functional
changes leave the base layers of 1.2 as they are. The changes that this design
is likely to need lie in the control logic of its units:

.. list-table::
   :header-rows: 1

   * - fix, with an example
     - gates
     - registers
   * - ``u_roi`` keep or widening: a term in ``keep[15:0]`` for one wire, or an
       enable decoded from ``widen_q[1:0]``
     - 2 inverters, 2 NAND2 or NOR2, 1 AOI21
     - none
   * - ``u_roi`` output word: a flag of up to 4 bits in ``push_data[15:12]``
     - 3 inverters, 2 AOI22, 2 MUX2
     - none
   * - ``u_axis_in`` framing: one more cause of ``drop`` and ``next_discard``
     - 3 inverters, 2 NAND2, 1 AOI21, 1 OAI21, 1 MUX2
     - 1 on ``clk``
   * - AHB register bit: CTRL bit 1 on ``hrdata[1]``, into ``clk`` on
       ``config_capture``
     - 1 inverter, 2 NAND2 or NOR2, 1 AOI21, 2 MUX2
     - 1 on ``hclk``, 1 on ``clk``
   * - AHB register field: 4 bits of IRQ_EN and their ``register_value`` terms
     - 7 inverters, 6 NAND2 or NOR2, 2 AOI21, 2 AOI22, 2 MUX2
     - 4 on ``hclk``
   * - clock gate enable: ``u_engine``'s ``clock_on_q`` held a cycle longer
     - 1 inverter, 1 NOR2
     - 1 on ``clk``
   * - engine control: a term in ``tile_start``, ``ict_release`` a cycle later
     - 1 inverter, 2 NAND2 or NOR2, 1 AOI21, 1 OAI21, 1 XNOR2, 1 MUX2
     - 1 on ``clk``

The counts include the MUX2 that holds or loads each spare flip-flop, which runs
on the ungated clock. For a register of a gated unit the select is that
register's clock gate enable, the net on the gate's GATE pin. ``test_mode``
enters the gate cell at its test enable pin (SCE) and never reaches that net.
The spare therefore loads exactly when the unit's clock runs in functional
operation and differs only in capture under ``test_mode``. The clock gate
enable fix ORs the spare flip-flop's output into the D input of ``clock_on_q``,
which keeps a root gate's enable coming straight from a flip-flop. A term across all 16 bits of
``keep`` is not a metal fix. Because synthesis folds constants such as
``DRAIN_CYCLES`` into the logic, a fix that needs a constant takes a free tie
load. No fix needs more than one ``clk`` register, and two allow a state bit and
one more register, or two fixes in one region. One cluster covers all fixes but
the 4-bit AHB field, whose seven inverters take both ``hclk`` clusters.

.. list-table::
   :header-rows: 1

   * - kind and cell
     - cluster
     - with ``hclk`` flip-flops
   * - ``inv``, ``nand2``, ``nor2`` (``sg13g2_inv_2``, ``sg13g2_nand2_1``,
       ``sg13g2_nor2_1``)
     - 4 each
     - 4 each
   * - ``aoi21``, ``oai21``, ``aoi22``, ``mux2``, ``xor2``, ``xnor2``, ``buf``
       (``sg13g2_a21oi_1``, ``o21ai_1``, ``a22oi_1``, ``mux2_1``, ``xor2_1``,
       ``xnor2_1``, ``buf_4``)
     - 2 each
     - 2 each
   * - ``sdff`` on ``clk``, ``hsdff`` on ``hclk`` (``sg13g2_sdfrbpq_1``)
     - 2, none
     - 2, 4
   * - ``tielo`` on gate inputs and D, ``tiehi`` on RESET_B, 8 loads each
     - 8 on 58, 1 on 2, 6 and 6 free
     - 8 on 62, 1 on 6, 2 and 2 free
   * - cells, area from the cell widths
     - 37, 460.9 um2
     - 41, 714.9 um2

Gate outputs are left open. The scan stitch joins each ``sdff`` to the ``clk``
chain of its sector and each ``hsdff`` to the ``hclk`` chain, and its log gives
the chain lengths of each build. The spare stage builds the clusters after
placement. Every register, port registers included, must lie within 400 um of an
unused cluster's centre. Because no route crosses an SRAM upright, the distance
is the length of an L-shaped run, horizontal then vertical or the reverse, that
passes over no SRAM. A cluster that no such run reaches does not serve the
register. In a first pass, each cell of an 8 by 5 grid (292.7 x 334.9 um) with
at least 20 registers gets a cluster at the register nearest the centroid of
its registers, or at the next nearest outside the keep-outs. Registers that no
cluster then reaches within 400 um form a second pass, a grid cell's worth at a
time and however few, and each such group gets a cluster. The keep-outs are the
SRAMs with their 20 um halo, 60 um round each signal pin and the trunk channel
between the spectrum SRAMs, 160 um wide, from the core's south edge to the
middle row's halo. Registers in the channel are served from its sides. The grid
was chosen on trials that measured the straight distance with 4 ``sdff`` a
cluster, all on the rebuilt 1.1 placement:

.. list-table::
   :header-rows: 1

   * - run
     - clusters, cells, area (um2)
     - farthest register (um)
   * - ``spares_6x5``, straight
     - 30, 1,178, 18,144
     - 419
   * - ``spares_7x5``, straight
     - 35, 1,373, 21,083
     - 395
   * - ``spares_8x5``, straight
     - 40, 1,568, 24,023
     - 355
   * - ``spares_bands``, round the SRAMs
     - 40 then 41, 1,525, 19,403.2
     - 345.4 (``u_iwt`` ``even_im_b[28]``)

The 7 x 5 grid met the bound with 5 um to spare, which registers moved by the
tree stage and the ECO could use up, so 8 x 5 is taken. Round the SRAMs its
first pass leaves one register beyond the bound, which the second pass serves.
Legalization moved cells by at most 43.0 um (run ``spares_8x5``). The stage's
log gives that displacement, and the setup slack of the next stage against the
placement's shows its cost. The ``hsdff`` go to the two clusters nearest the
centroid of the 131 ``hclk`` registers (x 1100 to 1450 um, y 450 to 680 um), and
to the cluster nearest any ``hclk`` register that neither reaches within the
360 um target, so that there are at least two such clusters. In run
``spares_bands`` the two are ``c11`` and ``c12`` in the south band, centred at
x 1078.6 and 1334.4 um and y 516.0 and 521.6 um on either side of the channel,
and every ``hclk`` register lies within 252.4 um of one of them. On a placement
from the synthesis that keeps every register's name (run ``r12c_spares``), a
third, ``c03``, serves ``hclk`` registers that placement put south of the
others: with two such clusters the farthest lay 537 um away, and with three
260.0 um.

With the flow's fitted layer values, a run of 400 um of Metal2 or Metal3 is
about 176 ohm and 64 fF. Into 64 fF at the slow corner with a 100 ps input edge,
``sg13g2_buf_4`` takes 0.237 ns and ``sg13g2_nand2_1`` 0.523 ns. A fix at the
farthest cluster pays for an existing driver on the outbound run, one or two
levels in the cluster and a spare on the return run. The edge after 64 fF is
0.4 to 0.6 ns rather than 100 ps, and with a driver of size 1 and a NAND2 on
the return such a fix costs about 1.3 to 1.6 ns at the slow corner, computed
from the slow Liberty. Where the slack is short, the fix drives the long run
from the cluster's ``buf_4``. Control paths carry this in a ``clk`` or ``hclk``
period. The release record gives the worst slack at the control endpoints named
in the fix table, and that slack on the final is read before an ECO is planned.
The engine's datapath cannot take a fix, because its multiplier paths fill the
period.

The spares take 19,403 um2, about 1.42% of the 1.37 mm2 of standard cells on the
rebuilt 1.1 placement. The SRAM rows split the core into bands that a cluster
cannot serve across, and the 400 um bound, not the cell area, therefore sets the
count. They raise the 62.3% utilization of the 1.1 final (run ``rc2_final``) to
about 62.8%, which the fixed outline allows.

The tree stage hangs each ``sdff`` on the ungated register tree of its
quarter's tap and each ``hsdff`` on the ``hclk`` register tree. The clusters lie
290 to 335 um apart, beyond one leaf's 300 um span, and each cluster's
flip-flops get a separate leaf buffer. The balancing pads the spares' branches
into the window like the other branches, and the skew is judged on the built
tree, in the clock tree report at global route and on the final. With 90
ungated spares, 11,620 of 11,784 flip-flops are gated (98.6%).

From the typical Liberty at 1.2 V, the 82 ``clk`` spare flip-flops draw
0.280 mW at 120 MHz (3.41 uW each) and the 8 ``hclk`` ones 0.011 mW at 50 MHz
(1.42 uW each). This counts each flip-flop's CLK edges, its 2.94 fF pin and an
eighth of a leaf net's 120 um of wire, but not the leaf buffers, upper levels
and pads that reach the spares. The measured figures are taken from the 1.2
builds rather than estimated here. They are the spares' class and the clock
tree's classes in the power split, and the idle and one-group ratios. All of
the spares' clock power is drawn at idle. The idle ratio of release 1.1 was
3.8% against the 15% limit (run ``rel11_release_own``), and a few tenths of a
mW more keeps it far under.

A spare flip-flop's RESET_B is tied high. One that stands in for a register
with reset takes RESET_B off the tie and onto a leaf of the core reset tree, or
onto the AHB registers' reset (``hresetn``) on ``hclk``. That ECO's sign-off
must check recovery and removal and the leaf's slew and fanout. The metal-only
ECO of a later release also follows these rules:

* a long new net is protected from antenna violations by layer jumpers,
  because a diode would need the base layers
* the ECO runs without any repair that adds or changes cells
* its sign-off checks antennas, DRC and that the base layers are unchanged

A spare is named ``spare_cNN_<kind>_<index>`` (``spare_c07_nand2_3``), with
clusters numbered from the south-west corner, west to east and row by row, and
the second pass after the first. Tie cells ``spare_cNN_tielo_<i>`` and
``spare_cNN_tiehi_<i>`` drive the nets ``spare_cNN_tielo_net<i>`` and
``spare_cNN_tiehi_net<i>``, since a net may not share an instance's name in the
netlist. An ECO script finds the
spares by query. A fix takes all its cells from the one cluster nearest, along a
run round no SRAM, to the centroid of the registers it touches. Only the AHB
field uses two clusters, ``c11`` and ``c12``.

Gates and ties are ``dont_touch`` through every repair. Flip-flops are left
free, because the tree builder stops with ODB-0370 on a ``dont_touch``
flip-flop whose clock pin it must rewire, and no stage removes flip-flops.
Equivalence allows the spare flip-flops, and only them, no partner in the
synthesized netlist. The floorplan check runs on the database after the spare
stage in CI and on the final, where a lost spare fails it. It holds 40 to 44
clusters, all unused, 2 with ``hclk`` flip-flops, and the count by kind. It
checks ``dont_touch`` on gates and ties, at most 8 loads a tie, every spare
input connected, gate outputs unused, flip-flops on their clocks, their scan
pins on the chains once stitched, the farthest register and ``hclk`` register
within 400 um along runs round no SRAM, and no cluster in the trunk channel. On
a database with one ``nand2`` removed from ``c05`` and ``dont_touch`` taken off
one ``xor2``, two items fail (run ``spares_check_bad``).

Header widening change
----------------------

From release 1.3 the header beat carries the tile's widening in ``tdata[13:12]``,
the value captured with the tile's beat 0, and ``tdata[15:14]`` stay 0. The event
formatter downstream rebuilds each region's core from its widened edges, so it
needs the widening that each tile was cut with. Following the WIDEN writes over
AHB cannot give it, because a write near a tile's beat 0 races the capture in
``clk``. Sample and trailer beats are unchanged.

The change is made in the metal layers alone, on the base final, with no cell
added, removed, resized or moved. The base tree stays without it, because the
locked main bench checks headers without the widening. The RTL and test change
is a patch in ``eco/eco1/`` that make applies to a copy of the tree, and the
change has a sign-off configuration of its own under the same locked limits,
with a frozen check against the base final. Release 1.3 put it on the 1.2
final; release 1.4 puts it on its own base final, whose register block has the
mended crossings.

Function and gates
~~~~~~~~~~~~~~~~~~

In ``u_roi`` the header term of ``push_data`` takes ``sample_info[46:45]`` in
bits 13:12, which is what ``widen_q`` loads on ``start_accept``. On a header the
old bits are 0, so each bit becomes ``push_data[b] | start_accept &
sample_info[b + 33]`` for b = 12 and 13. In the base netlist ``push_data[12]`` and
``push_data[13]`` are single nets, each with two loads: the ``a22oi`` that
selects the output register's next value and the D input of
``spare_data_q[b]``. The old driver stays, and the new gates take its loads:

.. list-table::
   :header-rows: 1

   * - bit
     - gates
     - inputs
   * - 12
     - ``mux2``
     - S ``start_accept``, A0 old ``push_data[12]``, A1 ``sample_info[45]``
   * - 13
     - ``a21oi`` then ``inv``
     - A1 ``start_accept``, A2 ``sample_info[46]``, B1 old ``push_data[13]``

``start_accept`` is the B1 input of the ``a21oi`` that drives ``push_data[12]``.
Each bit takes the first copy back along its buffer chain with a load to spare
under the Liberty fanout limit of 8 (on the 1.4 base ``net13181`` for both bits,
4 loads before the change and 6 after). The widening comes from the D nets of
``widen_q`` (``sample_info[45]`` and ``sample_info[46]`` on the 1.4 base). The connect stage finds every net by
name and query and checks each assumption, such as the ``a21oi``, before it
changes anything.

Spares
~~~~~~

The fix takes its cells from the one cluster nearest the centroid of the four
header registers, ``c15``, 144.8 um away on the 1.4 base. A bit takes a
``mux2`` only while another stays free in the cluster, because with both
``mux2`` of ``c15`` used a register would lie 412.6 um from a free ``mux2``,
over the 400 um bound. Bit 12 takes ``spare_c15_mux2_0``. Bit 13 takes the
inverter that the output word fix in section Spare cells allows for, and an
``a21oi`` from the allowance of the keep or widening fix, since the output word
fix has no ``a21oi``. The three spares lose ``dont_touch``, and the seven tie
loads that they held are freed. Pin access is known only for the spares that a
route has tried, so a later change reads its router's report before it settles
on a cell.

Layers held
~~~~~~~~~~~

Metal5, Via4, TopVia1 and TopMetal1 stay unchanged, and so do TopVia2 and
TopMetal2, which the block leaves to the chip. The change therefore touches at
most Metal1 to Metal4 and Via1 to Via3. The router cannot be told to leave other
nets alone, so the change is routed in a scratch design read from the DEF, in
which every net outside the change is special and its wires are fixed shapes.
The router works on Metal1 to Metal4 only. Nets that lose pins (the old
``push_data`` bits and three tie nets) are routed again, and the new nets are
routed. The connect stage stops if a net that it routes again has a wire on a
held layer. A net that only gains pins keeps every wire, Metal5 included, and
gets one branch from its new pins to a via of its wire on Metal2 to Metal4
nearest its driver's pin. The branch then meets the driver's diffusion below
the layers it uses, which the antenna rule needs, since a net's far wires may
reach their driver only over Metal5. It also ends on a point of the held wire,
where the extraction joins it. Only those wires go back into the database, so
11 nets change (8 routed again and 3 branched, ``net13181`` with two new pins)
and no other wire moves. The clock trunk keeps its wires too: the rule in section Clock tree that
an ECO pass routes the trunk nets again whole applies to the base flow's repair
passes, not to a metal-only change.

Tests
~~~~~

* The patched bench passes on the patched RTL, on its synthesis and on the
  change's final netlist. It fails on the base final's netlist with a message
  that names header bits 13:12, and the main bench fails on the change's final.
* Each run prints how many headers it checked at each widening. The runs reach
  all four values, so no case is added.
* Coverage and mutants run on the patched design at the locked bars.
* ``equiv`` proves the change's final against the synthesis of the patched RTL,
  and ``rtl`` against the patched RTL.
* The frozen check holds the base layers, pins, pin order, outline and the held
  layers against the base final, with no cell added, removed, resized or moved,
  and at most 11 nets rerouted. The change's record names the 11 nets,
  and the database differs from the base final in those nets' wires alone.
* The routing check finds every net routed with no open, and the antenna check,
  DRC and LVS run on the change's final GDS, the extended nets included.
* The floorplan check counts the spares used and left by kind, matches them
  against the change's list and gives the reach of each kind used.
* The changed paths' worst setup and hold at the slow and fast corners are
  reported before and after the change, each on its own sign-off extraction.

Verification
------------

The testbench is written from this document and the interface document. It
checks every output beat against the model, and its workload run measures the
tile period at saturation and the latency to a tile's first output beat. The
runs and the figures they print are listed in the verification plan
(Azov-DECON verification).
