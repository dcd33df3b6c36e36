Speyeria-PRJ interface
======================

This note gives what is seen at every port and register of ``sfp_top`` and of
the lane partition ``sfp_lane``. Formats and arithmetic are in the
specification (Speyeria-PRJ projector specification).

Top-level ports
---------------

Every port is registered next to its pins.

=================================  ====  ======  =====  ===============================
port                               dir   width   clock  use
=================================  ====  ======  =====  ===============================
``clk``                            in    1              core clock
``rst_n``                          in    1              core reset, active low,
                                                        synchronized to each clock
``pclk``                           in    1              APB clock
``presetn``                        in    1              APB reset, active low,
                                                        synchronized to each clock
``s_axis_vox_tdata``               in    256     clk    16 voxels, one word per bank
``s_axis_vox_tvalid``              in    1       clk
``s_axis_vox_tlast``               in    1       clk    beat 255 of a brick
``s_axis_vox_tready``              out   1       clk
``m_axis_tile_tdata``              out   256     clk    eight column sums
``m_axis_tile_tvalid``             out   1       clk
``m_axis_tile_tlast``              out   1       clk    beat 255 of a tile
``m_axis_tile_tuser``              out   4       clk    lane spare bits
``m_axis_tile_tready``             in    1       clk
``apb_psel``, ``apb_penable``,     in    1       pclk   APB3
``apb_pwrite``
``apb_paddr``                      in    12      pclk   byte address, bits 1:0 ignored
``apb_pwdata``                     in    32      pclk
``apb_prdata``                     out   32      pclk
``apb_pready``                     out   1       pclk
``apb_pslverr``                    out   1       pclk
``irq``                            out   1       pclk   level
``pt_in_data``, ``pt_in_valid``    in    512+1   clk    neighbour bus
``pt_out_data``, ``pt_out_valid``  out   512+1   clk    neighbour bus, two cycles later
``scan_en``                        in    1              scan shift enable
``scan_in``, ``scan_out``          in,   24             chains 0 to 15: lane k has 4k to
                                   out                  4k+3; 16 to 22 top ``clk``; 23
                                                        top ``pclk``
=================================  ====  ======  =====  ===============================

Streams follow AXI4-Stream: a beat is transferred in a cycle where ``tvalid``
and ``tready`` are both high, and a source holds its beat until then.

Voxel stream
~~~~~~~~~~~~

* A brick is 256 beats, the last with ``tlast``. Beat ``n`` is written to word
  ``n`` of the four banks of the buffer being filled.
* Buffers are filled in turn, A first after a core reset. When a copied pass
  waits for an empty buffer while the next buffer in turn is full, the loader
  fills the waiting pass's buffer next.
* Outside a core reset and the lanes' clear after it (section Resets),
  ``tready`` is high while the next buffer in turn is empty or filling, and
  low while it is full or in use. Up to two beats after a brick's last beat
  may still be taken, and they wait in the loader until the next buffer in
  turn is empty.
* Framing: a ``tlast`` before beat 255, or a beat 255 without ``tlast``, is an
  error. The loader then discards beats up to and including the next beat
  with ``tlast`` (an early ``tlast`` beat is itself that beat), keeps
  ``tready`` high while it does, sets ``FRAME_ERR`` and starts the same
  buffer again at word 0 with the following beat. The buffer is not marked
  full.

Tile stream
~~~~~~~~~~~

* One tile of 256 beats per pass, in pass order. ``tuser`` carries the lanes'
  spare status bits, which are 0 (see Saturating sums for the ECO'd design).
* Back-pressure holds the tile in the lanes. Tokens of the next pass then wait
  too; nothing is lost.
* While ``tvalid`` is low, ``tdata``, ``tlast`` and ``tuser`` hold their last
  values. A core reset clears ``tlast`` and ``tuser`` and may change
  ``tdata``. ``tuser`` is 0 in every cycle.

Pass-through
~~~~~~~~~~~~

``pt_out_valid`` in cycle ``n+2`` equals ``pt_in_valid`` in cycle ``n``, and
``pt_out_data`` in cycle ``n+2`` equals ``pt_in_data`` in cycle ``n`` whenever
that valid was high. When valid was low the data holds its previous value. The
stations have no reset, so the bus passes while the block is in reset; after
power-up the outputs are unknown until two valid beats have passed.

APB registers
-------------

``apb_pready`` is high in every cycle except while the APB side is in reset.
Reads have no side effect. Bits that no field names read 0 and ignore writes.

======  ============  ======  ================================================
offset  name          access  fields
======  ============  ======  ================================================
0x000   ``ID``        RO      0x5350_0100
0x004   ``CMD``       RW      bit 0 ``BUF`` (0 = A, 1 = B), bit 1 ``RELEASE``;
                              a write issues a pass command
0x008   ``STATUS``    RO      bit 0 ``BUSY``, bit 1 ``PENDING``, bit 2
                              ``CORE_RESET``, bits 5:4 buffer A state, bits
                              7:6 buffer B state, bits 15:8 ``PASS_COUNT``
0x00C   ``EVENTS``    W1C     bit 0 ``PASS_DONE``, bit 1 ``FRAME_ERR``, bit 2
                              ``CMD_DROP``, bit 3 ``TAU_SAT``, bits 7:4
                              ``LANE_STATUS``
0x010   ``IRQ_EN``    RW      bits 7:0, as ``EVENTS``
0x020   ``T0``        RW      s32 Q24.8
0x024   ``TX``        RW      s32 Q24.8
0x028   ``TY``        RW      s32 Q24.8
0x02C   ``D0``        RW      s32 Q16.16
0x030   ``DX``        RW      s32 Q16.16
0x034   ``DY``        RW      s32 Q16.16
0x038   ``Z0``        RW      s32 Q24.8
0x03C   ``V0``        RW      s32 Q24.8
0x040   ``ZP``        RW      bits 23:0, u24 Q16.8
0x044   ``AMP``       RW      bits 15:0, u16 Q4.12
======  ============  ======  ================================================

Buffer states: 0 empty, 1 filling, 2 full, 3 in use by a pass. A buffer is
filling from the first beat written to it until the last beat of its brick,
and stays filling through a framing error. It is in use from its pass's start
until the pass's end-of-tile token has been sent to the lanes, before its
tile drains, and is then full again, or empty if the pass has ``RELEASE``.

* ``BUSY`` is 1 while the tile of any pass that the core has copied has not
  left, however many passes are queued. ``PASS_COUNT`` counts tiles that have
  left, modulo 256, and ``PASS_DONE`` is set with each.
* ``PENDING`` is 1 from a ``CMD`` write until the core has copied the command
  and the geometry. The core copies when no pass is waiting for its buffer or
  generating tokens.
* ``CORE_RESET`` is 1 while the core reset, synchronized to ``pclk``, is
  active.
* ``irq`` is high while any ``EVENTS`` bit with its ``IRQ_EN`` bit is set.
* ``STATUS`` and the event bits reach ``pclk`` through a handshake that
  carries one status word at a time. Every ``STATUS`` field and ``EVENTS``
  bit shows a change in the core, such as a tile's last beat leaving, to any
  read that starts 10 ``pclk`` cycles or more after it. This status bound
  covers two status words and the acknowledge between them, because a word
  may still wait for its acknowledge when the change comes and only the next
  word carries it. A read shows the newest state once it settles, and no
  event is lost, however close two come.
* After ``presetn``, ``BUSY``, the buffer states and ``PASS_COUNT`` read 0
  until the core's first status word arrives, within the status bound after
  ``presetn`` rises.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=============================================  ==================================
case                                           outcome
=============================================  ==================================
``CMD`` write while ``PENDING``                ``pslverr``, nothing changes
``CMD`` write started while ``CORE_RESET``     ``pslverr``, nothing changes
is 1
``CMD`` write in progress or pending when      the command is dropped and
``CORE_RESET`` rises                           ``CMD_DROP`` is set
geometry write while ``PENDING``               ``pslverr``, the register keeps
                                               its value
geometry write while a pass runs and no        accepted; the running pass uses
command is pending                             its own copy
write to ``ID`` or ``STATUS``, any access to   ``pslverr``; a read returns 0
an unmapped offset
``EVENTS`` write of 1 in the cycle an event    the event stays set
of that bit arrives
pass command naming a buffer being filled,     the pass waits until the buffer
or not yet filled                              is full. If the buffer is empty
                                               and the next buffer in turn is
                                               full, the loader fills the
                                               pass's buffer next.
pass command naming the buffer that the        allowed; a later brick for that
loader will fill next, with ``RELEASE``        buffer waits for the release
a row repeated on consecutive tokens,          every token's values are added;
any distance                                   the order is free, the result is
                                               exact
two tokens of one lane from different          order is free; sums are exact
engines in one cycle                           (the lane takes one per cycle)
=============================================  ==================================

Resets
------

==================  =========================================================
reset               what it clears
==================  =========================================================
``rst_n`` alone     all core logic: loader (next buffer A, word 0), buffer
                    states (empty), ``fp_gen``, engines, routing, slices,
                    lanes (the lane memories are then written to zero),
                    drain collector, core shadow geometry and status sender,
                    and both ends of both handshakes. A pending command is
                    dropped and sets ``CMD_DROP``. APB registers are kept.
                    An event raised less than the status bound (section APB
                    registers) before ``rst_n`` falls, or later, may be
                    lost.
``presetn`` alone   all APB registers to their reset values (geometry 0,
                    ``CMD`` 0, ``IRQ_EN`` 0, ``EVENTS`` 0) and both ends of
                    both handshakes. A running pass continues. A command
                    that the core copies by the second ``clk`` edge after
                    ``presetn`` falls runs, and one not copied by then is
                    dropped, without ``CMD_DROP``. A ``CMD`` write completed
                    in the two ``clk`` cycles before ``presetn`` falls may
                    therefore run or be dropped, and ``STATUS`` shows which
                    once it settles.
both                all of the above
neither             the pass-through stations are never reset
==================  =========================================================

Minimum lengths. ``rst_n`` must be low for at least 48 ``clk`` cycles and at
least 4 ``pclk`` cycles. ``presetn`` must be low for at least 4 ``pclk`` cycles
and at least 48 ``clk`` cycles. Both clocks must run during a reset. These
lengths cover the two-flop synchronizers into both domains, the registered
reset copies, one edge of every gated clock, and the clearing of both
handshake ends from the other domain.

A reset takes hold a few edges after its pin falls. ``s_axis_vox_tready``,
``m_axis_tile_tvalid``, ``tlast`` and ``tuser`` go low on the fourth ``clk``
edge after ``rst_n`` falls, so no beat is transferred on either stream from
the fifth edge on. ``apb_pready`` goes low on the third ``pclk`` edge after
``presetn`` falls, so no APB transfer completes from the fourth. A voxel beat
taken, or an APB write completed, on those first edges is discarded with the
reset.

No port accepts a transfer while the logic behind it is in reset:

* ``s_axis_vox_tready`` stays low for at least the lanes' clear time after a
  core reset (up to 80 ``clk`` cycles after ``rst_n`` rises).
* ``m_axis_tile_tvalid`` stays low in reset.
* ``apb_pready`` stays low while the APB side is in reset. A ``CMD`` write
  around a core reset either gets ``pslverr`` or is dropped with
  ``CMD_DROP`` (section Where requests meet).
* A lane's ``tok_ready`` is low in reset and for the 64 cycles of its clear.

Lane ports
----------

All lane ports are on the south edge. ``rst_n`` is synchronous to ``clk``.

==============  ====  =====  ==================================================
port            dir   width  use
==============  ====  =====  ==================================================
``clk``         in    1
``rst_n``       in    1      synchronous, registered at the pins
``tok_valid``   in    1
``tok_ready``   out   1      registered
``tok_data``    in    144    token, lane-relative
``drn_valid``   out   1
``drn_ready``   in    1
``drn_data``    out   64     two column sums
``drn_spare``   out   1      0; the tile's overflow flag from the ECO on
``scan_en``     in    1
``scan_in``     in    4
``scan_out``    out   4
==============  ====  =====  ==================================================

The lane takes a token in a cycle where ``tok_valid`` and ``tok_ready`` are
high. It lowers ``tok_ready`` on an end-of-tile token and raises it when the
drain has written every row back to zero. It starts the drain once every
earlier token has reached its memories, and offers its 256 drain beats on
``drn_valid`` and ``drn_ready``.

Saturating sums
---------------

From the saturating-sum ECO on, each lane clamps its sums at the signed
32-bit limits and keeps one overflow flag (specification, Saturating sums).
The lane's ports and the top's ports and registers then behave as below.
Everything not named here is unchanged, and the top's RTL is the same.

Lane flag and ``drn_spare``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane's tile runs from the first token it takes after its last drain (or
after reset) to its end-of-tile token.

* The first add of the tile that clamps sets the flag, and it stays set for
  the rest of the tile.
* All 256 drain beats of that tile carry the flag on ``drn_spare``. The lane
  takes no token from the end-of-tile token until its drain ends, so every
  beat carries the same value, the flag as it stood when the drain started.
  A tile without a clamp drains with ``drn_spare`` 0 on every beat.
* ``drn_spare`` is registered with ``drn_data`` and belongs to the beat under
  ``drn_valid``. It changes only when a beat is loaded, so a last beat that
  waits on ``drn_ready`` after the drain has ended keeps its flag, and the
  pin holds its value while ``drn_valid`` is low.
* The flag clears when the drain has written the tile's last row back to
  zero, so the next tile starts with a clear flag as it starts with zero sums.
* The lane's reset clears the flag, and ``drn_spare`` is 0 from the second
  ``clk`` edge with ``rst_n`` low.

Tile stream and ``LANE_STATUS``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``tuser[k]`` of a tile beat is lane ``k``'s ``drn_spare`` of the beat in
  ``tdata[64k+63 : 64k]``. It is therefore 1 on all 256 beats of a tile in
  which lane ``k`` clamped, and 0 on all beats of a tile in which it did not.
  The four bits are independent.
* ``LANE_STATUS`` bit ``k`` (``EVENTS`` bit ``4+k``) is set when the collector
  joins a beat with lane ``k``'s spare bit into the tile stream. The collector
  holds at most two joined beats, so beat ``n`` is joined after beat ``n-2``
  and before beat ``n`` is taken at the port. The bit reaches ``EVENTS``
  through the status handshake with the other events, so a tile sets it no
  later than that tile's ``PASS_DONE``.
* The bit is sticky over tiles and passes. Software clears it by writing 1
  to it (W1C), and reads have no side effect. Later beats of a flagged tile
  set it again after such a write.
* ``irq`` is high while the bit and its ``IRQ_EN`` bit are both set.

Resets with a flag set
~~~~~~~~~~~~~~~~~~~~~~

==================  =========================================================
reset               effect on the flag and its status
==================  =========================================================
``rst_n`` alone     Every lane's flag is cleared with its sums, and the tile
                    in the lanes is lost with its remaining beats. ``tuser``
                    is cleared with ``tvalid`` and ``tlast``. ``LANE_STATUS``
                    bits are kept or lost as the other events (section
                    Resets), and a bit counts as raised when a beat that
                    sets it is taken on the tile stream. A pass run again
                    after the reset flags only its own clamps.
``presetn`` alone   The lanes keep their flags and sums, and tiles leave
                    with ``tuser`` as above. ``EVENTS`` is cleared with
                    ``LANE_STATUS``. Bit ``k`` is set again if at least three
                    beats with ``tuser[k]`` set are taken on the tile stream
                    after ``presetn`` rises. It stays clear if every such
                    beat was taken at least the status bound (section APB
                    registers) before ``presetn`` fell, and may be either in
                    between.
both                Flags, sums and ``EVENTS`` are cleared.
==================  =========================================================

Where requests meet on a sum
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================  ==================================
case                                           outcome
=============================================  ==================================
tokens from different engines on one row and   the lane adds in the order its
column whose sums reach a limit                token port accepts them; the order
                                               is free, and the clamped sums and
                                               the flag are those of that order
a token of the other sign meets a clamped sum  the sum continues from the limit
``EVENTS`` write of 1 to ``LANE_STATUS[k]``    the bit clears, then is set again
while beats of a tile flagged in lane ``k``    by the beats still to be joined
are still being joined
=============================================  ==================================

