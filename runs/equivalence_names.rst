Register names for equivalence
==============================

Both record runs of the earlier releases failed the sign-off's ``equiv`` check
on the ``A_CLK`` pins of ``u_rsp_ram`` and ``u_oct_ram0``, behind
``clock_gate_copy21`` and ``clock_gate_copy9``, and ``rc2_record`` failed
``rtl`` with 70 registers of the RTL and 90 of the final without a partner
(``u_engine.ring_address_q[4]`` among the first). The same files passed both
checks alone and in both release runs. The folders of those record runs are
gone, so their ``points.txt`` could not be read again. What the notes show is
that the failures sat on registers without a partner: the gate copies, which
the tree stage named ``clock_gate_copyN`` after nothing in the synthesized
netlist, and registers that synthesis had merged or recoded, which the checks
pair by other means than the name.

Names to pair by
----------------

* The tree stage names each gate copy after its gate (``_96508__copy1``,
  ``u_engine/u_root_gate/u_cell_copy16``).
* The tree stage moves straddled registers by place only; their names stay.
* Synthesis keeps a flip-flop for each RTL register. A ``keep`` on every
  flip-flop through the generic synthesis stops ``opt_merge`` from joining
  identical registers (``ring_address_q`` with its twin), ``-nofsm`` keeps the
  AHB state register in its RTL coding, and ``-nordff`` keeps the twiddle ROM
  reads behind their address registers instead of new flip-flops at the ROM
  outputs (``twiddle_im[0]_reg``).

First result
------------

On the 1.2 build's global-route database (``eq_r12grt``) ``equiv`` proved every
register and macro input, and ``structure`` passed, but ``rtl`` failed::

  FAIL  rtl          5 of 6 items passed, 498 s
          fail registers: 32 of 12062 registers' next states differ from the RTL: u_specmul.product[0], ...
          note: 1 registers of the RTL have no partner: u_specmul.u_multiplier.multiply_4_q

In ``u_specmul`` the complex multiplier's ``in_multiply`` is tied high, so its
bypass registers are never loaded and synthesis takes them for undefined
constants. The output select ``multiply_4_q ? product : bypass`` then reduces
to the product, and ``multiply_4_q``, now unused, was purged. In 1.1 it had
been merged into ``valid_4_q``, which the check paired by its own means.

Listing it under ``[[retimed]]`` does not serve: the random cycles never move
``u_specmul.product``, and the check stops (``rtl_r12grt``)::

  ERROR rtl          0 of 1 items passed, 742 s
          error run: nothing behind [[retimed]] changed in the random cycles (u_specmul.product[0], ...)

Keeping the ``keep`` to the end of synthesis keeps ``multiply_4_q``, which then
pairs, but the 32 product registers still differ, since the netlist's select
is gone (``rtl_synfix``, on a floorplan database of that synthesis)::

  PASS  equiv        6 of 6 items passed, 40 s
  FAIL  rtl          5 of 6 items passed, 553 s
          fail registers: 32 of 12061 registers' next states differ from the RTL: u_specmul.product[0], ...

Undefined bits as zero
----------------------

The fine pass of synthesis removes a select whose other input is undefined.
Synthesis now sets undefined bits to zero after the coarse pass, one of the
values the RTL's X may take, so the select stays as a gate on the product and
the next states match. On a floorplan database of that synthesis
(``rtl_synfix2``) both checks pass, with no register of either side without a
partner::

  PASS  equiv        6 of 6 items passed, 37 s
  PASS  rtl          7 of 7 items passed, 324 s
          note: not a full proof: 103 of 37589 compare points rest on 20000 random cycles
          (ict_tile_info_in[17], ict_tile_info_in[18], ict_tile_info_in[19] and 100 more)

That synthesis has 59,076 cells and 11,727 flip-flops, against 61,122 and
11,694 in 1.1. The ``keep`` now stays to the end, so the eight unread bits of
``u_rsp_ram``'s read register (``rdata_q[24..31]``) keep their flip-flops.
The 1.2 trial final below was built from the synthesis before this change,
and so still fails ``rtl`` on ``u_specmul.product``.
