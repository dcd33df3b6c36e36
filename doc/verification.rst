Verification
============

The projector is verified at the top level by one self-checking testbench,
``sfp_tb``, which drives ``sfp_top`` only through its ports. Every tile beat is
compared bit for bit with a reference model written from the specification
(Speyeria-PRJ projector specification) and the interface note (Speyeria-PRJ
interface). The lanes are tested where they stand, so every run exercises all
four copies.

Reference model and cases
-------------------------

``model/sfp_model.py`` implements the footprint generator, the voxel expansion,
the lane arithmetic and the tile stream format exactly as the specification
states them. The tile is the sum of ``p(c)`` over every tile column of every
footprint. The model never deals columns into tokens, so a fault in the dealing
or the rebasing cannot be matched by the same fault in the model. The one figure
that does follow the tokens is the count of lane acceptances per pass, which
depends on ``COLS`` and is read from ``rtl/sfp_pkg.sv``. A token is counted
once for every lane that its columns (from ``first_col`` up to the smaller of
``first_col + COLS - 1`` and the footprint's last tile column) overlap.

``model/make_cases.py`` writes three files per case set into ``tests/cases``,
each starting with a comment line that names the generator. The files are read
with ``$readmemh`` and take about 1.3 MB in all. Regenerating them gives the
same bytes, because the bricks come from seeded generators.

================  =======  ==================================================
file              width    contents
================  =======  ==================================================
``NAME_bricks``   256      256 stream beats per brick, in stream order
``NAME_passes``   32       16 words per pass: ``T0`` to ``AMP``, brick index,
                           flags (bit 0 ``TAU_SAT`` from tile columns, bit 1
                           from any column), lane acceptances, tokens
``NAME_tiles``    256      256 tile beats per pass, in stream order
================  =======  ==================================================

The geometry of each pass comes from the host computation in
``model/geometry.py``. Besides the workload views, the cases move the brick
across row 0, row 63, column 0 and column 31, widen the footprints beyond
eight columns, saturate ``tau`` inside the tile, clamp the depth, and put the
source inside the brick, which is the only way we found to carry a column sum
past the signed 32-bit range in both directions (a brick of 32767 or -32768 at
the largest ``AMP``). Running ``make_cases.py`` prints per pass the tokens, the
lane loads, the sum range and the clamps reached.

Testbench
---------

``clk`` runs at ``+period_ns`` and ``pclk`` at 10 ns, starting 3.1 ns late so
that its edges drift against the core clock. Inputs change shortly after a
clock edge and outputs are sampled on the falling edge. Each run is chosen by
``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog
(400 us by default, ``+watchdog_ns``) ends a run that hangs with
``BENCH FAIL``.

These checks run in every test, from the fifth cycle of the power-up reset:

* every tile beat against the expected tile of the oldest outstanding pass,
  with ``tlast`` on beat 255 only and ``tuser`` zero; a beat with no pass
  outstanding is an error;
* a stalled tile beat holds its data and ``tlast`` until it is taken;
* ``pt_out_valid`` equals ``pt_in_valid`` of two cycles before, and
  ``pt_out_data`` equals that cycle's ``pt_in_data`` after a valid cycle and
  holds after a gap, under random traffic with gaps and through every reset;
* ``s_axis_vox_tready``, ``m_axis_tile_tvalid`` and ``m_axis_tile_tlast`` are
  low from the fifth cycle of a core reset, and ``s_axis_vox_tready`` stays
  low for 64 cycles after ``rst_n`` rises;
* ``m_axis_tile_tuser`` is zero in every cycle, not only on beats;
* from the fifth cycle after a core reset, a cycle with ``m_axis_tile_tvalid``
  low shows the same ``tdata``, ``tlast`` and ``tuser`` as the cycle before,
  as the interface note states;
* ``apb_pready`` is low from the fifth ``pclk`` cycle of an APB reset and high
  from the fifth cycle after it.

Passes are issued as a host would: the bench waits for ``PENDING`` to clear,
writes the geometry and then ``CMD``. Consecutive passes on one brick share a
buffer, bricks go to the buffers in turn, and the last pass on a brick
releases it. Each reset lasts its minimum length (48 ``clk`` cycles, which
always span 4 ``pclk`` cycles) unless stated otherwise.

Runs
----

Times are the Verilator run times of the sign-off build against the present
RTL, 7.0 s in all.

================  ======  ===================================================
run               time    what it checks
================  ======  ===================================================
``workload``      1.1 s   two bricks, eight views each (brick 1 offset by
                          11.25 degrees), brick 1 loaded during brick 0's
                          passes, all 16 tiles exact; prints
                          ``FIGURE lane_tokens_per_kcycle``; status and
                          events at the end
``edges``         0.9 s   14 passes: footprints across every lane boundary at
                          every quarter of their width, bricks across row 0,
                          row 63 and both, footprints across column 0 and
                          column 31, footprints of 12 to 13 columns and of
                          about 100 (``tau`` saturated), engines that finish
                          far apart (45 and 135 degrees off centre), ``tau``
                          saturated in the tile with ``TAU_SAT``, clamped
                          depth, sums past the 32-bit range
``rows``          0.3 s   rows repeated on consecutive tokens of a lane: the
                          brick covers one to two rows, so a row comes back
                          after 1 to 8 tokens of other rows; one pass with the
                          brick inside lane 1 alone; random voxel gaps
``backpressure``  0.3 s   five tiles drained under a 700-cycle stop, 1-on
                          1-off, 2-on 5-off with a stop on beat 255, and
                          random 50% and 10% ``tready``, with the next pass
                          waiting behind each
``framing``       0.7 s   ``tlast`` early on beat 99 and on beat 0, missing on
                          beat 255 (the 20 discarded beats must see ``tready``
                          high), early on beat 254; ``FRAME_ERR`` each time;
                          two passes commanded before their bricks, the first
                          without ``RELEASE`` and the second, with it, written
                          while the first waits (buffer A must stay full, B
                          empty, then a third pass releases A); three bricks
                          back to back, the third waiting for the release of
                          the buffer it goes to; after a core reset, a pass
                          waiting for the empty buffer B while A, next in
                          turn, is full (brick 3 must go to B and both
                          waiting passes give their exact tiles, ``STATUS``
                          0x480 at the end)
``apb``           0.4 s   ``ID``, byte address bits, read-only and unmapped
                          offsets, every RW register; ``CMD`` and geometry
                          writes while ``PENDING``; a geometry write during a
                          pass; ``irq`` with ``IRQ_EN``; reads without side
                          effect, W1C; two status changes three core cycles
                          apart in four combinations (tile end with a full
                          brick or a frame error, each before and after)
``rst_core``      0.6 s   core reset at voxel beat 100 with the source going
                          on with the brick (loader recovers by ``tlast``,
                          ``FRAME_ERR``, next brick and pass exact); in
                          mid-pass with a command pending (``CMD_DROP``, a
                          ``CMD`` write in the first ``pclk`` cycle after
                          release); at tile beat 100 with ``tready`` high into
                          the first cycle after release; at tile beat 180 with
                          a beat stalled through the reset; a 300-cycle reset
                          with ``CORE_RESET``, a refused ``CMD`` and a kept
                          geometry write; each followed by the pass again
``rst_apb``       0.5 s   APB reset in mid-pass with a command pending: the
                          pass completes exactly, the command is dropped
                          without ``CMD_DROP``, registers return to reset
                          values, a write in the first ``pclk`` cycle after
                          release; APB reset during a stalled drain
``rst_cmd``       1.6 s   APB, core and both resets starting in each core
                          cycle from 9 before to 48 after the ``CMD`` write's
                          completing edge; no pass may appear from a reset,
                          a copied pass must give the exact tile, one
                          dropped by the APB reset must leave ``CMD_DROP``
                          clear; then eight minimum-length resets (both
                          together, both staggered by 1 to 40 cycles, each
                          alone) from a random state: a pass running or
                          draining under random back-pressure, a brick
                          partly loaded; after a core reset, ``rst_n``
                          falling 0 to 4 ``pclk`` cycles before a ``CMD``
                          write completes, in tenths of a cycle: each write
                          gets ``pslverr`` or sets ``CMD_DROP``
``rst_status``    0.6 s   APB, core and both resets starting in each of the
                          48 core cycles after a status change (a completed
                          brick for the APB reset, a frame error for the
                          others); the status after an APB reset alone must
                          show the full buffer, and no pass may appear;
                          after a core reset, five passes of end-of-tile
                          tokens alone queued behind a stopped tile stream:
                          ``BUSY`` must read 1 until the fifth tile has left
================  ======  ===================================================

The plusargs for the design file are ``+test=`` with each run name above.

In ``rst_cmd`` the copied passes near the edge between dropped and copied
commands, and every eighth offset, run to the end and are checked. The other
copied passes are ended by a core reset to keep the run short.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic, for
the top and for the lane. The lane's mutants are caught by this testbench
through ``u_lane0``, so both levels run the same ten runs. Results against
the present RTL:

=====  =======  ========  ======
level  draw     caught    needed
=====  =======  ========  ======
top    all      26 of 30  26
top    control  18 of 20  14
lane   all      28 of 30  26
lane   control  19 of 20  14
=====  =======  ========  ======

The top's figures come from a sign-off run of the mutants after the tile
port and pass-through registers moved from clock gates to enables, the
lane's from the lane's full sign-off run on the same RTL.

We found no test at the ports for the survivors below.

=================  ========================  ==================================
unit               change                    why the ports never show it
=================  ========================  ==================================
``ramp_terms``     bit 2 of ``tau0``         Column edges are multiples of 256,
                   inverted in the rise      and the inverted bit never moves
                   ramp's zero flag          ``tau0`` across a multiple of 8,
                                             so the comparison never changes.
``apb_regs``       core-side first stage of  Either reset clears the APB-side
                   the status acknowledge    ``status_ack`` by the third
                   synchronizer keeps no     ``pclk`` edge (30 ns), and the
                   reset                     core side stays in reset for at
                                             least 45 ns, so the stage holds 0
                                             at release. Only a reset shorter
                                             than its minimum shows it.
``recip_unit``     one valid stage resets    The false request leaves the
                   to 1                      divider within 8 cycles of release,
                                             opening only stage clock gates. No
                                             pass can start that soon, because
                                             both buffers are empty.
``fp_gen``         the centre-depth request  That slot carries the fall-width
                   is decoded in slot 7 as   request of the column ahead, which
                   well as slot 6            wins. With no such column the
                                             extra reciprocal leaves the
                                             divider in a cycle where no step
                                             reads it.
``lane_clear``     zero writes also while    Row 0 is written with zero during
                   in reset                  reset, and the clear after reset
                                             writes every row with zero again.
``tok_route``      the round-robin pointer   The lane order is free and the
                   never moves (fixed        sums are exact. Every pass ran
                   priority to the lower     faster (workload 3017 against
                   engine)                   2972 per kcycle), so no bound on
                                             cycles catches it.
``drain``          ``arrive`` keeps no       A read issued on the first reset
                   reset (lane draw)         edge still arrives, and ``active``
                                             clears ``arrive`` on the second.
                                             Row 0 is then written with zero,
                                             which the clear repeats, and
                                             ``drn_data`` takes the memory word
                                             for one cycle of the reset, with
                                             ``drn_valid`` low. Only a reset
                                             shorter than three cycles changes
                                             what follows it.
``acc_rmw``        memory read enable        The extra reads are never used,
                   always high (lane draw)   because every use of the read
                                             data follows a read of its row.
``tok_in``         the pin register's gate   The register is read on the edge
                   opens in every cycle out  after a take, where both hold the
                   of reset, and in reset    taken token, and on reset edges.
                   only with ``tok_valid``   Every stage replaces what reset
                   (lane draw)               loaded before a token uses it, so
                                             only the memory read address
                                             differs, while the read enable is
                                             low.
=================  ========================  ==================================

Four-state reset check
----------------------

``tb/reset_x.sh`` runs two small benches under Icarus Verilog 13, where every
flop and every memory word starts unknown. ``reset_x_tb`` drives ``sfp_top``
with the lanes as RTL and the macro models, and ``reset_x_lane_tb`` drives
``sfp_lane`` alone. Every input is driven to a known value with ``scan_en``
low, ``clk`` runs at 943 ps and ``pclk`` at 10 ns, and each reset is held for
exactly its minimum length of 48 ``clk`` cycles (45.264 ns). From the first
falling edge of ``clk`` after the last reset ends, the outputs are sampled on
every falling edge. A control output that is not 0 or 1 ends the run with
``RESET-X FAIL``, the port and the time.

=====  ==============================================  ==========================
level  control outputs, every cycle                    data, under its valid
=====  ==============================================  ==========================
top    ``s_axis_vox_tready``, ``m_axis_tile_tvalid``,  ``m_axis_tile_tdata``,
       ``m_axis_tile_tlast``, ``m_axis_tile_tuser``,   ``pt_out_data``,
       ``apb_pready``, ``apb_pslverr``, ``irq``,       ``apb_prdata`` in the read
       ``pt_out_valid``
lane   ``tok_ready``, ``drn_valid``, ``drn_spare``     ``drn_data``, which must
                                                       also be zero
=====  ==============================================  ==========================

``scan_out`` is tied off in the RTL and is left to the scan shift simulation
on the netlist.

After 400 cycles the top bench reads ``ID`` and sends one voxel beat, then
checks 200 more cycles. The read must return 0x5350_0100 with ``pslverr``
low. After 300 cycles the lane bench sends one accumulate token with a zero
factor and one end-of-tile token. All 256 drain beats must be zero, because
the clear after reset wrote every row. This is where an uncleared row of the
lane memories would show. Results against the present RTL:

=========  =========================================  ==============
run        resets low (ns)                            cycles checked
=========  =========================================  ==============
top        both from 0 to 45.264                      630
top        ``presetn`` from 22.632 to 67.896,         627
           ``rst_n`` from 0
top        ``rst_n`` from 22.632 to 67.896,           627
           ``presetn`` from 0
lane       ``rst_n`` from 0 to 45.264                 773
=========  =========================================  ==============

Notes on the check:

* The script fails on a missing tool, a compiler line other than the Icarus
  note that an ``always_comb`` becomes sensitive to a whole vector, a run
  that prints no result line, and a run longer than 10 minutes.
* ``--swap rtl/FILE.sv=COPY`` compiles a copy in place of one source, to run
  the check on a bad input. With the reset of ``hold`` removed from
  ``tok_in``, the lane run ends with ``RESET-X FAIL sfp_lane tok_ready unknown
  at 107.031 ns, cycle 65 after reset``, in the cycle the clear ends. With the
  reset of ``lanes_cleared`` removed from ``vox_load``, the first top run
  ends with ``RESET-X FAIL sfp_top s_axis_vox_tready unknown at 48.565 ns,
  cycle 3 after reset``.
* RTL simulation is optimistic about unknowns. An ``if`` on an unknown
  condition takes its ``else`` branch, so a flop without reset behind such a
  condition shows at the ports as a wrong value, not as an unknown. The
  ``tok_in`` copy above is an example at the top. The loader's
  ``if (&lane_ready)`` keeps ``s_axis_vox_tready`` low rather than unknown,
  and those runs fail only because the voxel beat is never taken.
* Icarus 13 aborts on a field select of an element of an unpacked array of
  structures, so ``col_engine`` reads its slot whole before it takes ``amp``.
  Yosys proved the module equal to its earlier form (``equiv_simple`` and
  ``equiv_induct``, with the clock-gate latches made synchronous in both),
  and the testbench passes all ten runs with it.
* Icarus 13 also reports a concatenation of nets as unknown when every bit
  is known, so the benches give ``$isunknown`` single signals.

Scan shift simulation
---------------------

``flow/common/scan_shift.py`` checks every scan chain of a level on its
netlist (``make scan-shift``, on the final netlists of both levels). It
traces each chain from ``scan_in[k]`` through ``SI`` and ``QN`` to
``scan_out[k]``, into and out of the lane instances at the top, and counts its
length and inversions. Every scan flop must lie on exactly one chain. A
testbench (``tb/scan_shift_tb.sv``) then runs the netlist under Icarus with
``scan_en``, ``rst_n`` and ``presetn`` held high and both clocks at 10 ns. A
pseudo-random sequence 256 bits longer than the longest chain goes into every
chain at once, and each ``scan_out`` must give it back after exactly the
traced length, inverted where the traced inversion count is odd.

The logic cells are the kit's Verilog models, read at run time. The scan
flop and the clock gate are modelled in the script, because the kit's models
use timing-check nets, and the flop output moves 10 ps after the edge so
that the zero-delay clock tree does not race it. The check therefore covers
connectivity, clocking and the clock gates' test enable in shift, not shift
timing.

====================  =====  ======  =======
chains                clock  length  inverts
====================  =====  ======  =======
lane 0 to 3           clk    970     no
top 0 to 15 (lanes)   clk    970     no
top 16 to 22          clk    1,774   no
top 23                pclk   373     yes
====================  =====  ======  =======

These lengths come from netlists written from both levels' placed
databases. The check was seen to fail on two swapped ``SI`` connections, a
cut chain, one flop's and one clock gate's ``SE`` tied low, and a wrong
length.

Flat timing
-----------

``flow/common/flat_timing.tcl`` times both levels flat in OpenSTA
(``make flat-timing``), one session for each of the modes ``func`` and
``shift`` at SS and FF. It reads the final netlists of both levels as their
sign-off runs write them, links ``sfp_top`` with the lane module from the
lane netlist, reads the top's SPEF and the lane's SPEF once per lane instance
(``-path``), and sources the top's SDC of the mode. The lane memories get the
same 10% derate as in the lane's own SDC. A session fails on any error or
missing file, on negative setup or hold slack, on any loaded net without
parasitics, and on an unconstrained endpoint that is not a reset
synchronizer's first stage. The reports list the worst paths into, out of and
inside each lane. In functional mode a session also times the lanes' scan
inputs without their exception and reports that slack. The run record in the run table names the figures of the
last run.

Review findings
---------------

=====  ==================================================================
id     covered by
=====  ==================================================================
R1     ``edges`` pass 1 (every lane boundary inside each quarter of a
       footprint), every other pass that spans lanes
R2     ``rst_core``: reset in mid-pass and at tile beat 100, then the same
       pass exact; memories that power up unknown are seen only in the
       netlist simulations
R3     ``edges`` passes 6 and 7 (lane loads 709 to 5039), ``workload``; the
       bench cannot see the lane's token order, so the check is the exact
       tile and not an assertion on the token stream
R4     ``rst_cmd`` and ``rst_status`` (each reset in each cycle of a command
       and a status transfer), ``rst_core`` and ``rst_apb`` (first access
       after release)
R5     ``apb``: two status changes three core cycles apart, four orders
R6     ``rst_core``: reset at voxel beat 100, at tile beat 100 and in a
       stalled drain
R7     ``edges`` passes 2, 3 and 8
R8     ``rows`` checks the function of the forwarding; the timing margin is
       a placement check, not a bench item
R9     ``workload`` figure
R10    ``backpressure``; ``workload`` figure
R11    not a bench item
S1     ``rst_cmd`` (both resets together and staggered, random state)
S2     ``edges`` pass 4 (footprints starting at columns -3 to -1), pass 9
       (ending past column 31)
S3     ``rst_core`` (source going on through a core reset), ``framing``
S4     ``apb`` (geometry and ``CMD`` writes while ``PENDING``)
=====  ==================================================================

Not covered
-----------

* An ``EVENTS`` write of 1 in the same ``pclk`` cycle as an event of that bit
  arrives. The bench cannot place the arrival, so the outcome in the interface
  note is not tested.
* ``TAU_SAT`` is checked only where the model agrees with itself: pass 10 of
  ``edges`` saturates ``tau`` inside the tile, passes 0 to 9 saturate nothing.
  In passes 11 to 13 only columns outside the tile saturate, and the
  specification does not say whether those set the bit.
* Token distances inside a lane are not visible. The distances quoted for
  ``rows`` come from the model (``make_cases.py`` prints them per pass) and
  assume that consecutive columns of one engine start on the same row.
* ``PASS_COUNT`` wrapping at 256 and kinds 2 and 3 of the token. Scan shift
  and the clock gates' test enable are covered on the netlist only, by the
  scan shift simulation.
* Four-state behaviour in this testbench. Verilator starts every flop at
  zero, so the random start states of these runs are built from traffic.
  Power-up from unknown is covered only by the four-state reset check above
  and by the netlist simulations with random and all-ones starts that
  sign-off runs.
* The figure is counted from the first ``CMD`` write, not from the first
  token, because the bench cannot see tokens. The difference is the latency
  from a command to its first token.
