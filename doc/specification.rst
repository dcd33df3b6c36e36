Speyeria-PRJ projector specification
====================================

Speyeria-PRJ is a separable-footprint forward projector for cone-beam CT. For
one view at a time it projects a brick of 16 x 16 x 16 voxels onto a detector
tile of 32 columns by 64 rows and returns the tile as 32-bit sums. The block is
built in ASAP7 at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C. It has a top level
``sfp_top`` and four placed copies of one hardened lane partition ``sfp_lane``
(instances ``u_lane0`` to ``u_lane3``). Each lane owns eight detector columns.

We take two facts from the structure tensor accelerator report (sections 4.3
and 3): signed 16-bit inputs with signed 32-bit accumulators, and interval sums
formed as differences of running sums. Here the running sum is the cumulative
integral of the transaxial trapezoid, and a column value is its difference
across the column's two edges.

The ports, registers and reset behaviour seen by a user are in the interface
note (Speyeria-PRJ interface). This note covers the arithmetic, the units, the
floorplan and the clocking.

Operation
---------

* The host streams a brick into one of two ping-pong voxel buffers over the
  256-bit voxel stream, 256 beats a brick.
* The host writes the view geometry and a pass command over APB. The pass
  names a buffer and whether to release it at the end.
* ``fp_gen`` walks the brick's 256 voxel columns. For each it computes the
  footprint descriptor: the sorted trapezoid corners ``tau0..tau3``, the two ramp
  reciprocals, the column span inside the tile and the axial row mapping.
* The scheduler (``col_engine`` x4, ``tok_route``, ``tok_slice`` x4) reads the
  column's 16 voxels from the banks, expands each voxel into the tile rows it
  covers and issues one token per (voxel, row, group of ``COLS`` columns).
  Each token goes to every lane whose columns it overlaps.
* Each lane adds the token's column values into its row of sums.
* After the last token, one end-of-tile token reaches every lane. The lanes
  drain in parallel and ``drain_collect`` forms the 256-bit tile stream. A
  tile leaves in 256 beats and the lane sums are zero again afterwards.

Passes overlap: the next pass may issue tokens while the previous tile drains,
and a brick may load while another is projected.

With the tile stream ready, a pass's tile has left at most 2,500 ``clk``
cycles after its buffer goes in use, plus one cycle for each of its tokens
and 16 for each of its voxel columns that reach the tile. The bound is taken
from the scheduler's cycle model over about 460 geometries, cases in which
the engines work one after another (``fp_gen`` waiting on a full engine)
among them; it is measured, not proven. A pass has at most 161,792
tokens, so none takes more than 168,400 cycles. A pass whose columns issue no
token still walks every column and takes about 2,400 cycles, or up to about
4,500 when all its columns reach the tile in one lane.

Number formats
--------------

=================  =======  ===================================================
quantity           format   meaning
=================  =======  ===================================================
voxel value        s16      signed integer
``t0``, ``tx``,    s32      transaxial position, Q24.8; scaled so that
``ty``                      ``t / d`` is in detector columns
``d0``, ``dx``,    s32      depth from the source, Q16.16
``dy``
``z0``             s32      axial position of the brick's z = 0 plane, Q24.8;
                            scaled so that ``z0 / d`` is in detector rows
``v0``             s32      row offset of the tile, Q24.8
``zp``             u24      axial voxel pitch, Q16.8, scaled like ``z0``
``amp``            u16      view amplitude, Q4.12
``tau0..tau3``     s16      column position, Q8.8, relative to column 0 of the
                            tile (tokens: of the receiving lane)
``rise_inv``,      u16      ramp reciprocal, Q6.10
``fall_inv``
``factor``         s32      value x axial weight x amplitude, 8 fraction bits
                            of row length
column sum         s32      two's complement, wraps on overflow (clamps
                            from the saturating-sum ECO on)
=================  =======  ===================================================

Geometry and rounding
---------------------

All arithmetic is on integers (the raw values of the formats above). ``>>>``
is an arithmetic shift (floor), ``>>`` a logical one, and every product is
exact before it is shifted. ``sat(x, lo, hi)`` clamps.

Reciprocal. One unit is shared by all divisions in ``fp_gen``:
``recip(x) = floor(2^32 / x)`` for ``1 <= x < 2^24``.

Grid points. The brick's transaxial corners are the grid points ``(a, b)``,
``a, b`` in 0 to 16 (``a`` along x, ``b`` along y). Rotation is stepped with
adders from the per-view increments::

    t(a, b) = t0 + a*tx + b*ty        (32-bit wrap)
    d(a, b) = d0 + a*dx + b*dy        (32-bit wrap)
    dq(d)   = sat(d, 2^16, 2^24 - 1)  (depth at least 1.0)

Voxel column ``(i, j)`` has the corners ``(i, j)``, ``(i+1, j)``, ``(i, j+1)``
and ``(i+1, j+1)``. For each corner::

    u = (t * recip(dq(d))) >>> 16
    tau = sat(u, -24576, 32767)       (-96.0 to 127.996 columns)

The four ``tau`` are sorted into ``tau0 <= tau1 <= tau2 <= tau3``. Then::

    wr = tau1 - tau0,  wf = tau3 - tau2
    rise_inv = 0 if wr = 0, else min(floor(2^18 / wr), 65535)
    fall_inv likewise from wf

``floor(2^18 / w)`` is ``recip(w * 256) >> 6``. A ``tau`` whose ``u`` lies
outside -24576 to 32767 sets the sticky status bit ``TAU_SAT``, for any
column of the brick, inside the tile or not.

Column span. Columns are clipped to the tile in wide signed arithmetic; the
``tau`` values are not clipped further::

    c_first = tau0 >>> 8
    c_last  = ((tau3 + 255) >>> 8) - 1
    col_lo  = max(c_first, 0),  col_hi = min(c_last, 31)

A column with ``col_lo > col_hi`` has no part in the tile and issues no token.
A footprint that starts left of the tile (``c_first < 0``) is dealt by
``col_lo``, its first column inside the tile.

Axial mapping. With the centre depth
``dc = (2*d0 + (2i+1)*dx + (2j+1)*dy) >>> 1`` and ``rc = recip(dq(dc))``::

    vbase = sat(((z0 * rc) >>> 16) + v0, -2^25, 2^25 - 1)   (rows, Q.8)
    vstep = min((zp * rc) >> 16, 2^16)                      (rows, Q.8)

Voxel ``z`` (0 to 15) covers ``vlo = vbase + z*vstep`` to ``vhi = vlo + vstep``.
It is expanded into the rows ``r`` from ``max(vlo >>> 8, 0)`` to
``min(((vhi + 255) >>> 8) - 1, 63)``, clipped in wide signed arithmetic before
any token is formed, with the axial weight (1 to 256)::

    w = min(vhi, 256*(r+1)) - max(vlo, 256*r)

A voxel with ``vstep = 0`` or no row inside 0 to 63 issues no token. Then::

    factor = (value * w * amp + 2048) >>> 12           (round half up)

Tokens. For each column descriptor the engine issues, for ``z`` ascending, for
``r`` ascending, for ``first_col = col_lo, col_lo + COLS, ...`` up to
``col_hi``, one accumulate token. Tokens are issued for every voxel, zero
values included, so the token count of a pass depends on the geometry alone.

Lane arithmetic. A lane sees ``first_col`` and ``tau0..tau3`` rebased to its
own column 0 (less 8 and 2048 per lane index). For edge ``E = c * 256`` of
lane column ``c``::

    a    = sat(E, tau0, tau1) - tau0
    f    = sat(E, tau1, tau2) - tau1
    b    = tau3 - sat(E, tau2, tau3)
    C(E) = ((a*a*rise_inv) >> 11) + (f << 8) + ((wf << 7) - ((b*b*fall_inv) >> 11))

``C`` is the trapezoid's cumulative integral in columns with 16 fraction bits,
for a trapezoid of height 1. It never decreases, and ``a * rise_inv`` and
``b * fall_inv`` are at most ``2^18``. For ``m`` = 0 to ``COLS-1`` and
``c = first_col + m``::

    v(c) = C(256*(c+1)) - C(256*c)                    (0 to below 2^17)
    p(c) = (factor * v(c) + 2^15) >>> 16              (round half up)
    sum[row][c] = (sum[row][c] + p(c)) mod 2^32       for 0 <= c <= 7

The result is exact and independent of the lane and of how a footprint is cut
into tokens, so the reference model sums ``p`` over every tile column of every
footprint without modelling the dealing.

Sizing
------

``COLS`` (columns per token) sets the lane's size and the token count of a
pass. We counted the lane at its first synthesis for each allowed value
(Yosys alone, ASAP7 RVT SS library, ``abc -D 943``, flattened), before and
after the ramp products were shared across the column edges:

=====  ==========================  =========================  ====================
COLS   cells, one evaluator each   cells, shared ramp terms   lowest view, workload
=====  ==========================  =========================  ====================
3      35,118                      28,623                     2.37, 2,591
4      43,569                      33,135                     2.67, 2,948
5      51,041                      37,556                     not modelled
=====  ==========================  =========================  ====================

The last column is the scheduler model's (tokens per cycle at the worst view
angle, and the workload figure per 1,000 cycles; see the scheduler note).

We set ``COLS`` = 4. ``COLS`` = 3 is nearest the estimate of 27,000 cells a
lane, but six view angles then fall below 2.5 tokens per cycle, the workload
keeps only 3.6% over its target, and a pass needs 77% more tokens at 45
degrees, so the projector itself would run slower. With 4 the lane is 23%
over the estimate at this count and every view keeps at least 2.67 tokens
per cycle. The top's own logic (lanes as black boxes) counts 51,204 cells in
the same synthesis: the footprint generator is 12,980 (its reciprocal unit
alone 6,461) and the four engines 23,384. The planned estimate of 16,000 for
the top's own logic did not count these two units at their size; we take
51,000, the count of this first synthesis, as the top's estimate, and its
cell limit is twice that, 102,000. No function was padded or cut to approach
either estimate.

Token and drain formats
-----------------------

Token (``tok_data[143:0]``), LSB first:

=======  =============  =====================================================
bits     field          contents
=======  =============  =====================================================
1:0      ``kind``       0 accumulate, 1 end of tile; 2 and 3 unused
7:2      ``row``        tile row 0 to 63
14:8     ``first_col``  signed, lane-relative first column
30:15    ``tau0``       s16 Q8.8, lane-relative
46:31    ``tau1``
62:47    ``tau2``
78:63    ``tau3``
94:79    ``rise_inv``   u16 Q6.10
110:95   ``fall_inv``   u16 Q6.10
142:111  ``factor``     s32
143      reserved       0
=======  =============  =====================================================

An end-of-tile token carries zero in every other field. A lane ignores tokens
of kind 2 and 3.

Drain link. Row ``r`` leaves as four beats ``q`` = 0 to 3, rows in order.
Beat ``q`` carries lane column ``2q`` in bits 31:0 and ``2q+1`` in bits 63:32.
``drn_spare`` is 0 (the lane's overflow flag from the saturating-sum ECO on).

Tile stream. Beat ``n`` (0 to 255) carries row ``n >> 2`` and, for lane ``k``
and half ``h``, column ``8k + 2*(n & 3) + h`` in ``tdata[64k+32h+31 : 64k+32h]``.
``tlast`` marks beat 255 and ``tuser[k]`` is lane ``k``'s ``drn_spare``.

Saturating sums
---------------

From the saturating-sum ECO on, the lanes clamp their sums instead of
wrapping them. The change is made in the lane, in all four instances, and it
replaces the last line of the lane arithmetic above. The rest of this note
holds for both designs. Every add of an accumulate token into a lane column
becomes::

    s = sum[row][c] + p(c)
    sum[row][c] = sat(s, -2^31, 2^31 - 1)               for 0 <= c <= 7

An add clamps when ``s`` lies outside that range. The stored limit is then an
ordinary sum, and a later token of the other sign moves it back inside the
range from the limit: ``2^31 - 1`` plus ``-20`` gives ``2^31 - 21``, whatever
the sum would have been without the clamp.

Each lane keeps one overflow flag. Any add of a tile that clamps, in any row
and column of the lane, sets it, and it is returned with that tile on
``drn_spare`` and ``tuser``. Which beats carry it, when it clears and how the
top keeps it are given in the interface note (Speyeria-PRJ interface,
Saturating sums).

Order of adds. A wrapped sum does not depend on the order of its adds, but a
clamped one does. A lane receives tokens from its own engine and from lower
engines whose footprints reach into it. Tokens of one engine arrive in issue
order (Tokens, above), and the interleaving of engines at a lane is free. The
lane adds in the order in which its token port accepts the tokens, and the
clamped sums and the flag are those of that order. They do not depend on the
order when a lane takes tokens from one engine only, or when each sum of the
lane either has addends of one sign (it then ends at the exact sum clamped
once, and the flag shows whether that sum left the range) or has positive
addends that together stay below ``2^31`` and negative ones that together
stay at or above ``-2^31`` (no order clamps).

Voxel memory
------------

Each buffer is four 256x64 banks (buffer A banks 0 to 3, buffer B banks 4 to
7). Bank ``k`` of a buffer holds x-stripe ``k`` (x = 4k to 4k+3). A word holds
four z-adjacent voxels, voxel ``z = 4*zw + m`` in bits ``16m+15 : 16m``. The
word address is ``{x[1:0], y[3:0], zw[1:0]}``. Stream beat ``n`` of a brick
writes word ``n`` of all four banks of the buffer: ``tdata[64k+63 : 64k]`` goes
to bank ``k``.

Buffers are filled in turn, A first after reset, except when a waiting pass
needs the other buffer (Speyeria-PRJ interface, Voxel stream). A buffer is
empty, filling, full or in use. A pass on a buffer that is not yet full waits
until it is full. A pass with the release bit set empties its buffer once its
end-of-tile token has been sent to the lanes.

Sustained workload
------------------

The bench's workload run projects two bricks, each over eight views spread
over 180 degrees (0, 22.5 to 157.5 degrees, the second brick offset by 11.25
degrees), with the second brick loaded during the first brick's passes and
every tile drained. The geometry is that of the model's workload generator.
The source is 160 voxels from the brick's centre and 320 from the detector,
and the brick's centre lies on the central ray, which meets column 16 and
row 32. A voxel there covers two columns and two rows. At angle ``b`` a
point ``(x, y)`` from the brick's centre has lateral position
``x cos b + y sin b`` and depth ``160 + x sin b - y cos b``, and ``AMP`` is
``4096 / max(|cos b|, |sin b|)``, rounded. The bench prints
``FIGURE lane_tokens_per_kcycle N``: tokens accepted by the four lanes
(a token taken by two lanes counts twice) per 1,000 cycles, from the first
token accepted to the last tile-stream beat. The target is 2,500. The bench
sees only the ports, so it takes the token count from the model and counts
cycles from the first ``CMD`` write. Its figure therefore also carries the
command crossing and the pipeline fill, and is slightly low.

Units
-----

Top level:

==================  ==========================================================
unit                function
==================  ==========================================================
``vox_load``        stream framing by ``tlast``, bank writes, buffer fill order
``vox_banks``       eight ``sram_256x64``, buffer states, per-bank read arbiter
``apb_regs``        APB registers, pass-command and status handshakes
``pass_ctrl``       pass sequencing, shadow geometry, status word
``fp_gen``          footprint generator with shared reciprocal
``col_engine`` x4   voxel expansion into tokens for one lane's columns
``tok_route``       cull, rebase, fair grant per lane, end-of-tile token
``tok_slice`` x4    register slice at each lane's token pins
``drain_collect``   four drain links into the tile stream
``pt_station`` x2   pass-through flop stations
``rst_sync``        reset synchronizer, one per clock and per crossing
``cdc_sync``        two-flop synchronizer
``clk_gate``        clock gate wrapper
``sram_256x64``     voxel bank wrapper
==================  ==========================================================

Lane:

==================  ==========================================================
unit                function
==================  ==========================================================
``tok_in``          token registers at the pins and decode
``ramp_terms``      per-token ramp products shared by all column edges
``cum_int``         cumulative integral at one column edge (select and add),
                    ``COLS``\+1 copies
``col_scale``       differences, factor product, rounding
``acc_rmw``         row read, add with forwarding, write
``lane_clear``      zero fill of all rows after reset
``drain``           row read-out on end of tile, write back of zero
``sram_64x64``      lane memory wrapper, four per lane
==================  ==========================================================

Lane memories. Memory ``q`` holds lane columns ``2q`` and ``2q+1`` of every row
(address = row). Reads are synchronous, one cycle. A read of a row written in
the same cycle returns an undefined value, so ``acc_rmw`` forwards every sum
that is not yet readable.

Clocks and resets
-----------------

===========  =================================================================
name         use
===========  =================================================================
``clk``      core clock, 943 ps; 10 ns in scan shift
``pclk``     APB clock, 10 ns, asynchronous to ``clk``
``rst_n``    core reset, asserted and released through the synchronizers of
             each domain
``presetn``  APB reset, asserted and released the same way
===========  =================================================================

Each reset is synchronized into both clock domains. Every flop of the two
handshakes between ``pclk`` and ``clk`` is cleared to 0 by either reset, so
both ends of each handshake are 0 together after any reset and no request can
appear from reset alone. All resets inside a domain are synchronous, and every
clock gate's enable is ORed with the domain's synchronized reset. The core
reset reaches each lane through a registered copy at the lane's pins.

Reset lengths and what each reset clears are stated in the interface note.

Modes
-----

======  ===========================================================
mode    settings
======  ===========================================================
func    ``scan_en`` = 0, ``clk`` 943 ps, ``pclk`` 10 ns
shift   ``scan_en`` = 1, every clock 10 ns
======  ===========================================================

A reset is required after scan, because the lane memories are written at
random during shift.
