Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, each working concrete cases through it. Every
finding below was shown with a failing case and the plan was changed. A second
reading of the plan against the requirements gave the cases S1 to S4, which
were also held against the plan and fixed in the specification.

The last column names the bench run (``+test=NAME``, see the verification
note) or the implementation run that covers the row, and says so where that
run is still to come.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 30 23

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - One netlist for all lanes with tile-relative tokens: a token on columns
       6 to 9 is masked away in lane 1 or wraps into lane 0's columns 0 and 1.
     - ``tok_route`` rebases each token to the receiving lane (columns less
       8k, ``tau`` less 2048k).
     - ``edges``: footprints across every lane boundary against the model
   * - R2
     - high
     - The lane memories have no reset, so the first tile after power-up,
       a reset in mid-tile or scan shift adds onto unknown rows.
     - ``lane_clear`` writes zero to all 64 rows after every reset with
       ``tok_ready`` low. A reset is required after scan.
     - ``rst_core``: core reset in mid-pass and mid-drain, then the pass
       again; a four-state reset simulation is still to be run
   * - R3
     - high
     - Engines finish apart, so an end-of-tile token from one engine drains a
       lane early, and a culled end-of-tile token never reaches some lanes.
     - ``tok_route`` alone makes one end-of-tile token after every engine is
       done and every lane has taken their last token, through in-order paths.
     - ``workload`` and ``edges`` at oblique views and with engines that
       finish far apart, exact tiles
   * - R4
     - high
     - A toggle handshake with resettable ends replays or invents a pass when
       one side is reset alone.
     - Superseded by S1: both ends of each handshake are cleared by either
       reset. A pending command dropped by a core reset sets ``CMD_DROP``;
       a ``CMD`` write during core reset gets ``pslverr``.
     - ``rst_cmd``: resets in each cycle of a command transfer; ``apb``
   * - R5
     - medium
     - Status toggles into the 10 ns domain lose one of two changes 2.8 ns
       apart in about 72% of cases.
     - Status crosses by request and acknowledge; the core holds the word
       until acknowledged and then sends the newest; events accumulate.
     - ``apb``: two status changes three core cycles apart
   * - R6
     - high
     - Synchronous resets behind closed clock gates leave gated counters at
       their old values.
     - Every gate's enable is ORed with its domain's reset; the minimum
       reset length covers a gated edge.
     - ``rst_core``: core reset in mid-brick and mid-drain
   * - R7
     - high
     - Rows 62 to 65 in a 6-bit field wrap to rows 0 and 1.
     - Row span computed wide and clipped to 0 to 63 before tokens are formed.
     - ``edges``: bricks across rows 0 and 63; ``rows``
   * - R8
     - high
     - The accumulate loop kept 80 ps for the saturating-sum change, which
       needs about 170 ps with OCV.
     - Every path into the sum registers, memory read leg included, keeps
       200 ps of SS setup slack at freeze; a trial of the change is timed.
     - lane placement timing of the sum-register paths (implementation
       note); the trial of the change at freeze is still to be run
   * - R9
     - high
     - Engines tied to banks crowd the middle lanes: 2.26 tokens per cycle at
       45 degrees.
     - Engines tied to lanes, per-bank arbiters; the scheduler modelled over
       0 to 180 degrees before its RTL.
     - the scheduler model's sweep (scheduler note); ``workload`` figure
   * - R10
     - medium
     - Draining lane by lane gives 1,024 cycles a tile.
     - ``drain_collect`` takes the four drain links together: 256 beats.
     - ``workload`` figure; ``backpressure`` on the tile stream during drain
   * - R11
     - medium
     - Eight 42 um banks in a 75 um band leave about 2 um pin channels.
     - One row of four mirrored pairs with 10 to 12 um channels along the
       south edge.
     - the top floorplan and placement run record

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 30 23

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - In reset each side loads the other side's synchronized toggle. With
       both resets held, request 1 and both acknowledge synchronizer flops 0
       form a three-bit ring that rotates on every ``pclk`` edge. Released
       together, the core may see a request that was never written and start
       a pass on reset geometry.
     - Each reset is synchronized into the other domain and clears both ends
       of both handshakes to 0. Requests are refused until both ends are
       clear, and the minimum reset lengths cover the crossing.
     - ``rst_cmd`` and ``rst_status``: both resets from a random state, and
       each reset in each cycle of a command and a status transfer; no tile
       may appear
   * - S2
     - high
     - A footprint on columns -2 to 1 has its first column in no lane, so
       columns 0 and 1 lose it. A model using the same dealing rule agrees.
     - Columns are clipped to 0 to 31 in wide arithmetic with the ``tau``
       values kept; a footprint is dealt by its first column inside the tile.
       The model sums columns directly, without the dealing rule.
     - ``edges``: footprints starting left of the tile
   * - S3
     - high
     - A core reset at beat 100 of a brick, with the source not reset, shifts
       every later brick by 100 words without any error.
     - ``tlast`` frames a brick. An early or missing ``tlast`` discards beats
       through the next ``tlast``, restarts the buffer at word 0 and sets
       ``FRAME_ERR``.
     - ``rst_core``: core reset in mid-brick with the source continuing;
       ``framing``
   * - S4
     - high
     - Geometry for a later view written while a command waits mixes two
       views in the core's copy, and a write during the copy breaks the
       qualified crossing.
     - From a ``CMD`` write until the core's copy, geometry and ``CMD``
       writes get ``pslverr`` and change nothing; ``PENDING`` shows it.
     - ``apb``: geometry write while pending
   * - S5
     - high
     - The top's static IR analysis gives each lane one node per supply net,
       tied to the middle of each of its full-height M5 pins, so a lane's
       39.1 mW enters the grid on one row across the lane. The drop it reads
       (4.19% VDD, 6.00% VSS on ``top_11``) is not the drop of the lanes'
       real load.
     - The sign-off row stays open as a fault of the analysis, and our own
       check (``make ir-spread``) reruns the top's analysis with each lane's
       power where the lane's own power table puts it. That check found the
       real fault: the lane's memory column draws 28.2 of its 39.1 mW under
       one M7 pair, and the top's share read 3.51%. The top grid gets M7
       straps over each lane's memory column.
     - ``make ir-spread`` on the routed top (implementation notes, Power
       grid)
   * - S6
     - medium
     - Token order between engines is free, so two tokens of one row from
       different engines reach a lane in either order. With saturating sums
       the clamped result and the flag depend on that order, and a model that
       replays tokens in engine order can disagree with a correct lane.
     - The specification states that the clamped sums and the flag follow
       the order in which each lane's token port accepts its tokens. The
       model adds in a given order. The lane's own bench drives its token
       port in chosen orders, two of which give different sums, and the
       top's bench, which sees only ports, holds an order-dependent lane
       to the bounds over all legal orders.
     - lane bench ``order`` and ``sat_tiles`` on the patched benches

Saturating-sum ECO
------------------

The ECO plan (ECO note) was read by a reviewer who had only the
requirements and the plan, and who worked the cases below through it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 30 23

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - The patched and frozen netlists come from separate flat syntheses, so
       no combinational cell shares a name and a plain netlist difference
       covers every gate of the accumulator, not the few hundred the change
       adds.
     - The ECO script replaces only the fan-in cones of the endpoints that
       the change touches (sum registers, memory write data, flag, spare
       bit), counts the cells it adds and removes, and the ECO's sign-off
       proves the result equal to the patched RTL.
     - lane ECO run and its sign-off (``equiv``, ``rtl``); still to come
   * - E2
     - medium
     - If the flag clears before the last drain beat has loaded its spare
       bit, beats 253 to 255 leave with the bit low, and a stall of the last
       beat on ``drn_ready`` shows the live flag.
     - The flag clears on the edge after beat 255 is loaded, and
       ``drn_spare`` comes from a spare register loaded with each beat.
       Note that in this collector the last beat waits after the drain ends
       only with beat 251 at the port, so the bench requires that stop.
     - ``sat_tiles``; lane bench ``spare``
   * - E3
     - medium
     - A flag on a gated branch that is off at the end of the drain never
       clears, and a spare register on a leaf other than ``drn_data``'s
       fails the port-register skew.
     - The flag is on the ungated clock, the spare register on the beat
       registers' gated branch. The ECO script hangs each new flop on the
       leaf of its counterpart.
     - ``sat_tiles``; lane ECO sign-off (``clocks``), still to come
   * - E4
     - medium
     - The plan has a fallback only for the flag's path. A clamp path that
       misses after the ECO's repair has no next step.
     - The ECO note lists the attempts in order: upsize and clone the
       select driver, a lookahead carry into bit 31 for the overflow, and a
       fresh placement of the accumulator's cells beside the memories.
     - routed setup into ``u_acc_rmw`` at SS; still to come
   * - E5
     - medium
     - A core reset that comes before the first clamp passes even with a
       flag that ignores the reset.
     - The flag has a synchronous reset, and the test resets after the lane
       has taken its first clamping token.
     - ``sat_resets``; lane bench ``spare``
   * - E6
     - medium
     - The APB reset alone during a flagged drain, the bound after which a
       status bit stays clear, and both resets together have no test.
     - Tests added for each.
     - ``sat_resets``
   * - E7
     - medium
     - No test puts a clamp and the next add of the other sign on a row
       that repeats 1, 2 or 3 tokens later, so a wrong forwarded copy can
       hide.
     - The lane bench reorders one row so that sums leave a limit 1, 2
       and 3 tokens after the clamp (5, 1 and 1 such moves), and fails if
       any distance is missed.
     - lane bench ``order``
   * - E8
     - low
     - No test puts the only clamp on the last token before end of tile.
     - The lane bench ends a tile right after lane 0's first clamping
       token.
     - lane bench ``spare``
   * - E9
     - low
     - The single-lane case named a column that belongs to another lane,
       and the bench would not notice.
     - The case names its tile column and the bench asserts exactly one
       ``tuser`` bit.
     - ``sat_tiles``
   * - E10
     - low
     - Leaving -2^31 through a positive add depends on how engines
       interleave in the z-split brick.
     - A mirrored brick is added.
     - ``sat_tiles``; lane bench ``order``
   * - E11
     - low
     - ``drn_spare`` was a tie cell at freeze and has no stated port budget,
       and the new flops get no hold repair in shift mode.
     - ``drn_spare`` leaves a flop on ``drn_data``'s clock and has the same
       output budget in both modes. The ECO's repair runs in both modes.
     - lane ECO sign-off; still to come
   * - E12
     - low
     - The plan does not say that the top's GDS merge and LVS read the ECO'd
       lane, and the top's ECO configuration has no frozen table.
     - The top's ECO configuration names the ECO'd lane's views and GDS and
       freezes the outline, pins and lane placement.
     - top ECO sign-off; still to come
   * - E13
     - low
     - The top's spare-bit logic never ran with a live input, so a top
       mutant on it could not be killed.
     - A hand-made top mutant (lane status bits swapped) is killed by the
       patched bench. The draw of the sign-off's mutants on the top under
       the patched bench is still to come.
     - ``sat_tiles``
