Three RTL mends laid out
========================

Three faults of the top's RTL were mended at ad2aa16, each with a bench test
that fails before the mend and passes after it, and shift mode now times
``scan_en`` (aec2004). Both levels were laid out again from synthesis with
the committed flow, at its thread counts (8; 12 for the route repair and the
top ECO), in one ``build/`` that started empty.

Cause and fix
-------------

* A pass copied for an empty buffer while the loader's next buffer in turn
  was full waited for good, because only a later pass could free the full
  buffer. The loader now fills the waiting pass's buffer next (test
  ``buf_turn`` in the ``framing`` run).
* A ``CMD`` write completed on the ``pclk`` edge where the synchronized core
  reset rises was cleared by the handshake reset without ``CMD_DROP``. The
  drop term now takes the present ``PENDING`` as well as its delayed copy
  (test ``rst_cmd_edge`` in the ``rst_cmd`` run).
* The count of copied passes whose tile had not left was two bits wide, so
  ``BUSY`` read 0 with four end-of-tile tokens queued behind back-pressure.
  It is three bits (test ``busy_depth`` in the ``rst_status`` run).
* The shift constraints held ``scan_en`` at 1, so no path from it was
  timed. It is now a clocked input at ``clk`` with the 5 ns shift budget;
  the SE pins of the top's ``pclk`` chain are held at 1 instead, because a
  5 ns input budget at ``clk`` cannot meet the 943 ps crossing bound into
  ``pclk``.

The bench before and after the mends (Verilator, one run each)::

    buf_turn (RTL before)      ERROR 2 tiles still expected 40000 cycles after the command on A, 512 voxel beats taken, STATUS 00000223
    rst_cmd_edge (RTL before)  41 steps checked: 11 refused, 20 dropped with CMD_DROP, 0 run   (10 steps lost the command)
    busy_depth (RTL before)    ERROR BUSY 0 in 64 reads after the first copy with the stream stopped, first STATUS 00000032
    after the mends            framing, rst_cmd, rst_status: BENCH PASS

Lane
----

The lane's RTL and flow inputs are unchanged, and the lane rebuilt to the
figures of ``lane_14`` and ``eco_10``:

* ``lane_15``: SIGNOFF PASS, 28 passed (run with ``--record``): setup
  +23.3 ps at SS, hold +5.5 ps at FF, 46,550 synthesized cells. Timed
  endpoints rose from 16,332 to 20,236 and exceptions fell from 2 to 1 with
  ``scan_en`` timed in shift. From ``scan_en``: +4,379 ps setup at SS,
  +16.6 ps hold at FF.
* ``eco_11``: SIGNOFF PASS, 29 passed (``--record``): setup +30.6 ps, hold
  +9.7 ps, 46,832 cells.
* Own checks: targets met on both, scan shift PASS on both (four chains),
  four-state reset PASS (4 runs); the sum-register margins read 180.8 ps
  and 30.6 ps against 200 ps, the listed misses. The lane's stand-alone
  constraints read back with the same figures at all 224 ports.

Top
---

The top was built against ``lane_15``'s views (``top_18``, 14:32 to
18:40 with the route repair): synthesis 73,813 cells, placement 18 min,
clock tree 9 min, global route 42 min (repair at global route -7.8 ps),
detailed route 0 violations at its 16th iteration in 82 min (22.8 GB). The
flow's final estimate read -11.0 ps of setup, -6.4 ps of hold and 40 slew
pins. The route repair (``repair_r19``) reached a repaired estimate of
+15.7 ps setup and +12.0 ps hold, and its router reached 0 violations at
its 28th iteration (26,542, 3,242, 2,160, 150, ...). The final extraction
then read -9.2 ps at SS, and 11 threshold-voltage swaps brought it to
-1.9 ps (hold +2.0 ps at FF)::

    REPAIR: final: setup at slow -9.2 ps, at fast 76.7 ps, hold at fast 2.7 ps, at slow 22.2 ps
    VT SWAP: after: 11 cells swapped, setup at slow -1.9 ps, at fast 77.3 ps, hold at fast 2.0 ps, at slow 20.1 ps

``signoff run signoff/sfp_top.toml -j 4 --record`` on ``repair_r19``
(started 18:42, beside the top ECO)::

    FAIL  crossings    7 of 9 items passed
          fail unlisted/shift: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_core_reset_sync.meta (clk)
          fail synchroniser/u_apb_regs.cmd_req: in mode shift, ... takes u_apb_reset_clk_sync.rst (a clear or an enable goes under gated_by)
    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 1 pins over; worst _117766_/A1 0.3901 ns (at most 0.32)
    FAIL  slack        33 of 36 items passed
          fail hold/shift/FF: -0.011495 ns (at least 0), scan_en to u_vox_load.wr_data[187]$_DFF_P_/SE; 1 of 39419 endpoints miss
    FAIL  clocks       15 of 16 items passed
          fail port_skew/func/SS/clk: 0.055095 ns (at most 0.04715), g_engine[2].u_engine.g_slot[0].stored[95]$_DFF_P_/CLK at 0.491, mean 0.5461; 2 of 2079 port registers over

The run ended at 20:24 with SIGNOFF FAIL, 24 passed::

    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 2.9987 % (at most 1.5), 21 mV at u_lane2 (230.832, 181.98) [open: tool: ...]
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL sfp_top (not signed off): 24 passed; failed: crossings, slack, clocks, electrical; open: ir

Functional setup keeps +0.1 ps at SS and hold +2.2 ps at FF; bench,
equivalence, RTL comparison, gate simulation, mutants, DRC, LVS, routing
and power (225.56 mW) pass. The IR tool row reads 3.00% VDD and 4.49% VSS,
as on every earlier top. The own checks: targets met (SLVT 15.8% of
90,920 cells), scan shift PASS on 24 chains, IR with the lane load in
place 0.97% VDD and 1.01% VSS (PASS).

Flat timing of ``repair_r19`` with ``lane_15`` (``make flat-timing``)::

    func   SS  setup -0.2   hold 22.1   FAIL
    shift  SS  setup 727.7  hold -6.0   FAIL
    func   FF  setup 77.0   hold 2.4    PASS
    shift  FF  setup 835.5  hold -11.3  FAIL

The functional setup miss is 0.3 ps worse than the top's sign-off reads
against the lane's views, which carry no wire parasitics (below).

* Crossings. With ``scan_en`` free in shift, the functional paths of that
  mode are searched too. The reset entry named the functional mode alone,
  and the APB reset, synchronized to ``clk``, clears the core's ends of the
  handshake synchronizers. The entry now holds in every mode and the
  synchronizers list that reset under ``gated_by`` (48a326c);
  ``signoff run --only crossings`` on ``repair_r19`` then passes 9 of 9.
  The whole run was not repeated.
* ``scan_en`` hold. The shift budget's minimum input delay is 0 from the
  mean clock arrival. ``u_vox_load.wr_data[187]`` is clocked 58 ps after
  the path's reference register, behind the loader's head-clock delay
  buffer, and ``scan_en`` reaches its SE pin through two buffers in 57 ps
  at FF. The flow cuts ``scan_en`` once the tree is built, so no repair
  saw it. The fix is a hold repair of the shift paths from ``scan_en`` in
  the route repair; it needs another layout of the top.
* Slew. ``pt_in_data[68]``'s input-port buffer drives a long net to
  ``_117766_``, 390.1 ps at SS. The route repair's port-net slews move
  with each reroute, as recorded for ``repair_r13`` to ``repair_r17``.
* Port skew. Two engine registers on port paths are clocked 55 ps before
  the mean. The route repair's clock plan acts on late port registers only.

The top ECO (``eco_top_07``, 12 threads from 18:41) reached a repaired
estimate of +16.0 ps setup and +12.0 ps hold before its router. The router
stood at 6 violations at its 48th iteration (26,339, 3,346, 2,361, 233,
86, 79, ... 11 at the 16th, 7 at the 28th) when this record was written;
where it ended, and any sign-off of the ECO'd top, are not recorded.

Before and after
----------------

=========================  =================  ==================
item                       repair_r17         repair_r19
=========================  =================  ==================
setup, func SS             +16.5 ps           +0.1 ps
hold, func FF              +7.0 ps            +2.2 ps
hold, shift FF             +7.0 ps            -11.5 ps (scan_en)
worst slew                 307.0 ps           390.1 ps
port skew                  42.9 ps            55.1 ps
flat timing, func SS       +16.0 ps           -0.2 ps
flat timing, shift FF      +4.8 ps (hold)     -11.3 ps (hold)
timed in shift             no ``scan_en``     ``scan_en`` at clk
=========================  =================  ==================

Not checked
-----------

* The lane's timing views carry no wire parasitics: ``abstract.tcl``
  extracts the lane but never reads the extraction into the timer
  (``report_parasitic_annotation`` after ``extract_parasitics`` on
  ``lane_15``: 49,209 unannotated drivers). The top was closed against
  these views; flat timing, with both levels' extracted parasitics, is the
  check that covers the boundary.
* ``scan_en`` into the top's ``pclk`` chain is not timed (above).
