Azov-DECON interface
====================

This document specifies what is seen at the ports and registers of
``azov_decon``, fully enough to verify the block from it. The arithmetic that
produces the sample values is in the Azov-DECON specification, section
Arithmetic.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 120 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``s_axis_tdata``
     - in
     - 32
     - ``clk``
     - two 12-bit samples in bits 11:0 and 27:16; other bits are ignored
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1, 1
     - ``clk``
     - input handshake
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk``
     - group
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a tile
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk``
     - header, sample or trailer
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1, 1
     - ``clk``
     - output handshake
   * - ``m_axis_tuser``
     - out
     - 2
     - ``clk``
     - bit 0 group, bit 1 set on header and trailer
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - set on the trailer only
   * - ``hclk``
     - in
     - 1
     - 
     - AHB clock, 50 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low, released in step with ``hclk``
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``
     - in
     - 1, 13, 2, 1, 3, 32, 1
     - ``hclk``
     - AHB-Lite request
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - out
     - 1, 1, 32
     - ``hclk``
     - AHB-Lite response
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - interrupt, active high, from a flip-flop
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test. It opens the units' root clock gates and holds every
       internal reset inactive. ``rst_n`` still clears the two flip-flops of
       its synchronizer, so it must be high during shift.
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, which also opens every register clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - 
     - chains 0 to 6 on ``clk``, chain 7 on ``hclk``

``test_mode`` and ``scan_en`` are low in functional operation. ``scan_out`` is
low until the chains are stitched in the layout.

Input stream
------------

A tile is 1,024 beats of one group. Beat ``b`` carries tile tick ``b div 8``,
wire ``2(b mod 8)`` in bits 11:0 and wire ``2(b mod 8)+1`` in bits 27:16, each a
signed 12-bit sample. ``s_axis_tuser`` is the group and must stay constant over
the tile, and ``s_axis_tlast`` must be set on beat 1,023 and on no other beat.
Consecutive tiles of a group overlap by 32 ticks.

``s_axis_tready`` is high when a beat can be taken. That needs the datapath to be
enabled (``CTRL.ENABLE`` as seen in ``clk``), or a tile to be part received,
and room in the input buffer. At saturation the block takes a tile about every
2,060 cycles (see `Latency and rate`_) and holds ``s_axis_tready`` low between
tiles.

Framing
~~~~~~~

Each accepted beat is checked in this order.

1. A beat whose group differs from that of the tile in progress ends that tile,
   which is dropped. The beat is beat 0 of a new tile of its own group, and the
   checks go on with it.
2. ``tlast`` on a beat before beat 1,023 drops the tile. The next beat is beat 0.
3. Beat 1,023 without ``tlast`` drops the tile. The block then discards beats up
   to and including the next beat with ``tlast``, and the beat after that is
   beat 0. Group changes are not checked while discarding.
4. Beat 1,023 with ``tlast`` completes the tile.

Each dropped tile sets ``STATUS.FRAME_ERR``. A dropped tile produces no output
and advances neither the tile count nor the tick numbering of its group.
Discarding goes on whatever the enable. While it discards, the block counts as
having a tile part received: ``s_axis_tready`` is low in the one cycle after
beat 1,023 and then high, and the datapath is not drained.

Tile numbering and settings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each group has a tile count (16 bits) and a tick base (12 bits). A completed tile
takes the current values, and they then advance by 1 and by 96, modulo 65,536
and 4,096. Both return to zero on ``rst_n`` and whenever ``CTRL.ENABLE`` rises in
``clk``. The tick number of tile tick ``t`` is ``(tick base + t) mod 4096``.

The threshold and widening of a tile are those of its group in ``clk`` when its
beat 0 is accepted. A later register write, or an ``hresetn`` pulse, never
changes the settings of a tile that has been accepted.

Output stream
-------------

Tiles leave in the order in which they completed at the input. Each tile gives a
header, its kept samples in tick order and, within a tick, in wire order, and a
trailer. A tile with no kept sample gives the header and the trailer.

.. list-table::
   :header-rows: 1

   * - beat
     - ``tuser``
     - ``tlast``
     - ``tdata[31:16]``
     - ``tdata[15:12]``
     - ``tdata[11:0]``
   * - header
     - ``{1, group}``
     - 0
     - tile count
     - ``{00, widening}``
     - tick number of tile tick 16
   * - sample
     - ``{0, group}``
     - 0
     - value, signed
     - wire
     - tick number
   * - trailer
     - ``{1, group}``
     - 1
     - number of sample beats in the tile
     - 1
     - tick number of tile tick 111

A header's widening is the tile's own, 0 to 3, taken with its beat 0 as above.
It lets a downstream formatter rebuild each region's core from its widened edges
without following the ``GROUPn`` writes. Releases before 1.3 give 0 in
``tdata[15:12]`` of the header, and ``ID`` reads the same on both, so the
formatter must know the block's release from the chip.

``m_axis_tvalid`` stays high and the beat stays unchanged until
``m_axis_tready`` takes it. The header leaves as soon as the output side starts
the tile, whatever the samples are. With ``m_axis_tready`` held high, a tile
whose ticks 16 to 111 are all kept leaves in at most 1,577 cycles, counted from
the handshake of its header to that of its trailer.

Under output backpressure the block stops taking tiles once both output buffers
and both input buffers hold tiles. Nothing is lost, and ``s_axis_tready`` falls.

Latency and rate
~~~~~~~~~~~~~~~~

From the last beat of a tile to its header, with no other tile in the block and
``m_axis_tready`` high, the latency is at most 2,400 ``clk`` cycles (about 2,252
by design, 2,234 measured in runs ``r8_verdict`` and ``rel1_record``). With tiles offered back to
back, a tile is taken every 2,200 cycles or fewer (about 2,060 by design, 2,048
measured in runs ``r8_verdict`` and ``rel1_record``). The design figures are derived in the
Azov-DECON specification, section Cycle budgets.

Registers
---------

The registers live in ``hclk``. Accesses must be 32-bit words (``hsize`` = 2)
on word addresses. Any other size or an unaligned address gets an ERROR
response and changes nothing. Unlisted addresses below 0x1000 read as zero,
ignore writes and answer OKAY. Bits outside the listed fields read as zero and
ignore writes. A write to ``ID`` or to a read-only bit is ignored and answers
OKAY.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - read only
     - 0xDEC00128
     - block identifier
   * - 0x004
     - ``CTRL``
     - read, write
     - 0
     - bit 0 ``ENABLE``
   * - 0x008
     - ``STATUS``
     - read, write 1 to clear
     - 0x4 in bits 2:0
     - bit 0 ``TILE_DONE``, bit 1 ``FRAME_ERR``, bit 2 ``SPEC_STALE`` (write 1
       to clear); bit 8 ``ENABLED``, bit 9 ``DRAINED``, bit 10 ``CORE_RESET``,
       bit 11 ``CONFIG_BUSY`` (read only)
   * - 0x00C
     - ``IRQ_EN``
     - read, write
     - 0
     - bits 2:0 enable ``STATUS`` bits 2:0 onto ``irq``
   * - 0x010
     - ``GROUP0``
     - read, write
     - 0x00007FFF
     - bits 15:0 threshold (signed), bits 17:16 widening
   * - 0x014
     - ``GROUP1``
     - read, write
     - 0x00007FFF
     - as ``GROUP0``, for group 1
   * - 0x1000 to 0x1FFC
     - spectrum window
     - read, write
     - 
     - coefficient ``R[bin][k]`` at ``0x1000 + 4 (128 bin + k)``: real part
       in bits 11:0, imaginary part in bits 27:16, other bits read as zero

Status bits
~~~~~~~~~~~

* ``TILE_DONE`` is set when a trailer is accepted at ``m_axis``.
* ``FRAME_ERR`` is set when a tile is dropped by the framing rules.
* ``SPEC_STALE`` is set by ``hresetn`` and when ``rst_n`` is seen asserted. It
  is 1 from the ``hclk`` cycle after ``CORE_RESET`` rises for as long as
  ``CORE_RESET`` is 1. It tells the host that the response spectrum must be
  loaded before the datapath is enabled. While it is set, a write to ``CTRL``
  leaves ``ENABLE`` at 0.
* ``ENABLED`` and ``DRAINED`` are the ``clk`` side's enable and drained state,
  through synchronizers. The datapath is drained when no tile is part received
  or in flight, the engine has stopped, and the output side is idle. After
  ``hresetn`` they read 0 until their synchronizers have run two ``hclk``
  cycles.
* ``CORE_RESET`` is ``rst_n`` as seen in ``hclk``. It rises within three
  ``hclk`` cycles of ``rst_n`` falling and falls within three cycles of its
  rising.
* ``CONFIG_BUSY`` is high from a write of ``CTRL`` or ``GROUPn`` until its
  transfer has ended. It is also high from the ``hclk`` cycle after
  ``CORE_RESET`` rises for as long as ``CORE_RESET`` is 1, and after
  ``hresetn``, until the transfer of the snapshot sent again or of the reset
  snapshot has ended.

Each ``STATUS`` bit follows its event within five ``hclk`` cycles, or within 16
if the event comes less than 23 ``hclk`` cycles after the one before it of the
same bit. ``ENABLED`` and ``DRAINED`` follow the ``clk`` side's state within
five ``hclk`` cycles. An event in the same cycle as a write of 1 to its bit
leaves the bit set. ``irq`` is the OR of ``STATUS[2:0] & IRQ_EN[2:0]``, from a
flip-flop, so it follows a change one ``hclk`` cycle later.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

``CTRL``, ``GROUP0`` and ``GROUP1`` form one snapshot that is copied to ``clk``
by a four-phase handshake after each write to any of them. A write to one of
them while a transfer is in flight waits, with ``hreadyout`` low, until that
transfer has been acknowledged. Two such writes back to back therefore both take
effect, in order, and the ``clk`` side never sees a mixture of two snapshots.
With ``CORE_RESET`` at 0, ``CONFIG_BUSY`` falls at most 10 ``hclk`` cycles
after the end of a write made while it read 0, and at most 14 after one made
while it read 1. The ``clk`` side applies a snapshot as it arrives: a new
enable at once, and new settings at the next beat 0 of the group. A tile whose
beat 0 is accepted once ``CONFIG_BUSY`` reads 0 after the write has the new
settings. One accepted while the transfer is in flight has either the old or
the new settings, never a mixture. This holds when either reset strikes during
the transfer, because the snapshot is held in registers without reset from
the start of its transfer to the start of the next.

While ``CORE_RESET`` is 1, a transfer in flight is abandoned and these writes
complete at once in the ``hclk`` registers. When ``CORE_RESET`` falls, the
whole snapshot is sent again.

Spectrum window
~~~~~~~~~~~~~~~

A window access waits for any configuration transfer in flight, then crosses to
``clk`` with ``hreadyout`` low. The ``clk`` side decides it:

* while ``CTRL.ENABLE`` in ``clk`` is 0 and the datapath is drained, the access
  is made in ``u_rsp_ram`` and answers OKAY, with the coefficient for a read;
* otherwise it answers ERROR and changes nothing.

While ``CORE_RESET`` is 1, a window access answers ERROR at once from ``hclk``,
with the two ERROR cycles and no wait before them. Otherwise an access ends at
most 10 ``hclk`` cycles after its address phase. One that directly follows
another window access can take 3 cycles more, because the acknowledge of that
access must clear first, and one that meets a configuration transfer waits up
to 9 cycles more for it. A load of 1,024 coefficients by back-to-back writes
therefore takes at most 0.25 ms. Because enable is cleared in ``clk`` before a
later window access is decided there, a window write that follows a write of
``ENABLE`` = 0 is decided on the new enable and the drained state at that time.

Enable, disable and drain
-------------------------

Setting ``ENABLE`` lets ``s_axis`` take tiles. Clearing it lets a part received
tile finish, then holds ``s_axis_tready`` low. Tiles already taken are
processed and sent. A tile begun by a group change after ``ENABLE`` is cleared
is taken and sent as well. ``STATUS.DRAINED`` then rises, at most four ``hclk``
cycles after the last trailer is accepted, and the spectrum can be loaded.

Resets
------

``rst_n`` and ``hresetn`` are independent. A reset of one domain alone leaves the
other domain running.

.. list-table::
   :header-rows: 1

   * - event
     - ``clk`` side
     - ``hclk`` side
   * - ``rst_n`` asserted
     - every tile in flight is lost; ``s_axis_tready`` and ``m_axis_tvalid``
       are low; counters return to zero; the response spectrum must be treated
       as lost
     - ``CORE_RESET`` rises; ``ENABLE`` is cleared and ``SPEC_STALE`` set; a
       configuration transfer in flight is abandoned; window accesses answer
       ERROR; other registers keep their values and accept writes; an event
       that has not yet reached ``STATUS`` can be lost
   * - ``rst_n`` released
     - comes up disabled and drained
     - ``CORE_RESET`` falls and the whole snapshot is sent again, still with
       ``ENABLE`` = 0
   * - ``hresetn`` asserted
     - the enable is cleared within three ``clk`` cycles; a part received tile is finished and
       every accepted tile is processed and sent with its own settings; events
       raised before the ``clk`` side has seen the release, up to one ``hclk``
       and three ``clk`` cycles after it, are lost
     - every register returns to its reset value; ``hreadyout`` is high and
       ``hresp`` OKAY; ``irq`` is low
   * - ``hresetn`` released
     - receives the reset snapshot (disabled, reset settings)
     - takes an access in the first ``hclk`` cycle

No port takes a transfer while the logic behind it is in reset: ``s_axis`` takes
nothing while ``rst_n`` is asserted, and the AHB slave takes nothing while
``hresetn`` is asserted. ``hresetn`` must be held for at least two ``hclk``
cycles, and ``rst_n`` for at least 40 ns, so that ``hclk`` sees every core reset.

After ``rst_n`` the host waits for ``CORE_RESET`` to fall, loads the spectrum,
clears ``SPEC_STALE`` and sets ``ENABLE``. An asynchronous reset can strike an
SRAM access in progress and alter stored words, which is why the spectrum is
loaded again.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two configuration writes back to back
     - the second waits; both apply in order
   * - configuration write while ``CORE_RESET`` is 1
     - completes at once; sent when ``CORE_RESET`` falls
   * - window access after a configuration write
     - waits for the transfer, then decided in ``clk``
   * - window access while enabled or not drained
     - ERROR, no change
   * - event and write of 1 to the same ``STATUS`` bit
     - bit stays set
   * - two framing errors one beat apart
     - ``FRAME_ERR`` set; both tiles dropped
   * - group change on a beat with ``tlast``
     - the tile in progress and the new one-beat tile are both dropped
   * - ``ENABLE`` cleared during a tile
     - the tile is finished, processed and sent
   * - write of ``ENABLE`` = 1 while ``SPEC_STALE`` is 1
     - ``ENABLE`` stays 0; the write answers OKAY
   * - trailer accepted and ``FRAME_ERR`` in one cycle
     - both bits set
   * - ``GROUPn`` write that reaches ``clk`` near a beat 0 of group n
     - the tile takes the old or the new threshold and widening, and its header
       carries the widening that it was cut with
