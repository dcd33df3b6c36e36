Speyeria-PRJ implementation notes
==================================

The projector is built in two levels. The lane ``sfp_lane`` is hardened once
and placed four times in the top ``sfp_top``, which reads it as a macro with an
abstract LEF and timing Liberty. Both levels run the OpenROAD flow scripts on
the ASAP7 platform where it is installed, with our own configuration, hook
scripts and constraints under ``flow/``. This note derives the floorplans and
records the flow settings. The boundary seen by the top is in the integration
notes (Speyeria-PRJ integration notes).

Flow
----

``make`` drives every stage and keeps each stage's database under
``build/LEVEL/results``. A stage reruns only when the content of its own
inputs changes: each stage has a key file holding a hash of its sources and of
its section of the configuration, and the key is rewritten only when the hash
differs.

=========================  ==================================================
target                     result
=========================  ==================================================
``make synth-lane``        ``1_synth.odb``, ``1_2_yosys.v``
``make floorplan-lane``    ``2_1`` to ``2_4``: scan flops, macros, taps, grid
``make place-lane``        ``3_1`` to ``3_5``: pins, chains, SLVT share, then
                           the flow checks in both modes
``make abstract-lane``     ``sfp_lane.lef``, ``sfp_lane_slow.lib``,
                           ``sfp_lane_fast.lib``
``make cts-lane``          ``4_cts``: clock tree and timing repair
``make route-lane``        ``5_1_grt`` and ``5_route``: global and detailed
                           route, with repair at global route
``make final-lane``        ``6_final.odb``, ``6_final.v``, ``6_final.gds``
``make abstract-lane``     ``sfp_lane.lef`` and one Liberty view a corner,
                           from the routed lane (``LANE_VIEW_STAGE=3_place``
                           takes the placed lane)
``make place-top``         the same stages for the top, after the lane views
``make final-top``         the top to GDS
``make targets-LEVEL``     the floorplan and scan targets below, on the placed
                           database (``final-targets-LEVEL`` on the final
                           one)
``make signoff``           both levels to GDS, the route repair, both ECOs,
                           the sign-off command on all four configurations,
                           the project's own checks and the hand-off
``make ci``                the checks run on every landing
=========================  ==================================================

``make signoff`` runs as one graph, two steps at a time (``SIGNOFF_JOBS``):

* the lane to GDS and its views first, then the top's build and route
  repair on one side, and the lane's sign-off, ECO, ECO views, the ECO'd
  lane's sign-off and the lane checks on the other;
* the top ECO after both; the two top sign-offs and the top's scan shift
  after the top ECO, whose router takes 27 GB at 12 threads;
* flat timing, the IR check with the lane load in place, and the hand-off
  after the sign-off runs they read.

Each sign-off run has 6 cores (``SIGNOFF_CORES``). A step that passes
leaves a stamp in ``build/release``, keyed on the sources, the built files
it reads and the keys of the steps it follows, so a run that stops
resumes at the step it was in, and a changed input runs its step again.
Every step runs (``-k``); the target fails if any step failed. From the
stage times of ``lane_12``, ``top_15``, ``repair_r11`` and ``eco_top_02``
we expect a critical path of about 9.5 hours at 8 threads (12 for the
route repair and the top ECO), against about 13.5 hours for the same
steps in a row.

The flow checks after placement read the signed-off SDC of each mode with
object queries that fail on an empty match. They fail on any finding of
``check_setup`` in functional mode, an illegal placement, a macro that is not
fixed, leaves the core or overlaps another, a supply pin without a net, and a
supply net that fails ``check_power_grid``.

Synthesis
---------

Synthesis maps at the slow corner with LVT, RVT and SLVT cells, without the
platform's adder map, and runs ABC with the flow's area script, which maps
with ABC's delay-oriented ``map``. The speed script folded the lane's prefix
adders into carry chains that ABC judged fast enough against a clock it sees
from ideal inputs. On the same netlist the zero-wire slack went from -217 ps to
+72 ps, for 7% more area.

* ``DFFHQx4`` is kept out of mapping, because it has no scan twin. Every flop
  maps to ``DFFHQN``, which the scan swap replaces.
* ``clk_gate`` is replaced by ``ICGx1_ASAP7_75t_R`` (``flow/common/clk_gate_icg.v``),
  with ``test_en`` on the cell's SE pin.
* At the top, ``sfp_lane`` and every source that only the lane uses are left
  out, and the lane is read from its slow Liberty view.

Synthesis leaves about a third of the cells in SLVT. After the placement
repair, the SLVT cells with the most slack move to their LVT twins in batches
until at most 30% of the cells are SLVT, keeping 5 points of the 35% limit for
the repairs that follow. No cell with under 40 ps of slack is moved.

Scan
----

``scan_replace`` crashes on this platform, so the flops are swapped in the
database before the floorplan: each ``DFFHQN`` flop becomes the ``SDFH`` flop
of the same drive and threshold, SE joins ``scan_en`` and SI waits on the
chain's input. After global placement the flops of each clock domain are
grouped by clock branch (the net on their clock pin, one per clock gate),
the branches are ordered along a serpentine of 5.4 um row bands by their
centres, the flops of each branch along the same serpentine, and the list is
cut into equal chains. Neighbours in a chain then share a branch of the tree
at all but about one step in a hundred, which keeps the shift paths' hold
repair small. A
chain never ends on the first stage of a synchronizer. ``SDFH`` has only QN, so
the chains invert at every stage.

=======  ===========  ======================  ==============================
level    chains       domain                  ports
=======  ===========  ======================  ==============================
lane     4            ``clk``                 ``scan_in[3:0]``, ``scan_out[3:0]``
top      7            ``clk``                 ``scan_in[22:16]``, ``scan_out[22:16]``
top      1            ``pclk``                ``scan_in[23]``, ``scan_out[23]``
=======  ===========  ======================  ==============================

The flow leaves ``scan_en`` free (``SCAN_EN_FREE``) so that the shift paths
get hold repair at the functional period. The signed-off modes hold it by case
analysis.

Lane floorplan
--------------

The token enters on the south edge in the west, the arithmetic flows north
and east, and the accumulate logic meets the memories on the east edge. The
drain leaves on the south edge in the east, under the memory column.

The outline is set from 52% starting utilization, counting the synthesized
cells with their scan flops and the four memories over the core:

==========================================  ===========
item                                        um2
==========================================  ===========
cells after synthesis (47,624 at the time)  5,650.4
scan swap, 3,928 flops at 0.073             286.3
four ``fakeregfile_64x64`` (8.36 x 28)      936.3
total                                       6,873.0
core at 52%                                 13,217
==========================================  ===========

At 1:2 this gives a core of 81.32 x 162.54 um (1,506 sites by 602 rows,
13,218 um2). The die is 0.216 um wider on each side and 0.54 um taller at the
south and north, so that the followpin rails end inside the die and only the
M5 straps become supply pins. The die is 81.756 x 163.62 um. The RTL has moved
since the outline was set, and the netlist of the last run (46,550 cells,
5,553 um2, 3,880 flops) starts at 51.2%. The outline is derived again and
fixed at RTL freeze.

* The four memories stand in one column against the east and north core
  edges, R0, so their pins face west. Each memory's bottom edge lies on a
  multiple of 48 nm, the M4 pitch, because its pins stand two M4 tracks apart
  and only then lie on tracks. This leaves gaps of up to 47 nm in the column. Memory 0 (columns 0 and 1) is the
  northmost. The column is 112 um tall and leaves 51 um of logic rows below
  it, in front of the drain pins.
* Rows keep 2 um from every memory. The 2 um strip in front of the pins
  stays free of cells and carries their wires.
* Pins are on M5 on the south edge with at least four tracks between them:
  the token link in the west 2% to 58% of the width, clock, reset and scan
  from 60% to 70%, and the drain link from 72% to 98%. The flow's pin step
  places them inside those regions after a first placement without pins,
  and keeps them off the M5 straps.

The chains are stitched after global placement, so the stitch also puts a
buffer at each chain's ``scan_in`` and ``scan_out`` port and removes the
buffer tree that placement had built on the shared ``SI`` net.

The grid has M1 and M2 followpin rails and M5 straps of 0.12 um at a 4.32 um
pitch, joined to the memories' M4 rails where they cross them. The straps are
the lane's supply pins, which the top joins from M6. Signals route on M2 to
M5 and the clock on M4 and M5.

Top floorplan
-------------

The lanes stand R0 in a row against the north core edge, lane 0 in the west,
5.4 um from the east and west core edges and 10.8 um apart. The band south of
them holds the top's own logic and the voxel banks.

==============================  ==========================================
dimension                       derivation
==============================  ==========================================
width 370.224 um                2 x 5.4 + 4 x 81.756 + 3 x 10.8
height 264.33 um                width / 1.4, rounded to 975 rows plus 1.08
band                            0.54 to 98.2 um, below the lanes' 2 um keep-out
bank pair                       2 x 16.72 + 11.0 = 44.44 um
bank row                        4 x 44.44 + 3 x 4.32 = 190.7 um, from x = 45
==============================  ==========================================

* The lanes' west edges lie on multiples of 48 nm, so that the lanes' M5
  pins stand on the top's M5 tracks, and the banks' bottom edges on the first
  multiple of 48 nm above the core edge, for the same reason on M4.
* The banks stand on the south core edge in four mirrored pairs: bank k is
  MY with its pins east and bank k+4 is R0 with its pins west, across an
  11 um channel. Each bank has 139 signal pins on M4 along its 42 um edge, so
  a channel carries 278 pins. After the 2 um keep-outs, 7 um of rows remain
  for the hold buffers (74 inputs a bank at about five buffers each, 65 um2 a
  channel, 22% of the rows), and the channel's M3 and M5 tracks (about 340)
  take the 278 wires north and south.
* The pairs are 4.32 um apart, back to back, and the west 45 um of the band is
  left to the stream loader and the APB registers.
* The channels between the lanes and the 5.4 um strips beside lanes 0 and 3
  are soft placement blockages, so they stay plain: global placement puts no
  logic there, and only the repeaters of wires that cross the lanes (the
  pass-through inputs above all) legalize into their rows.
* The registers that the plan puts at a boundary are fixed there before
  global placement, and the rest of their unit follows its wires. Each token
  slice register that drives a lane's token pin stands below that pin, in the
  four rows under the lanes' 2 um keep-out strip, so that the lane's input
  budget is spent on the short wire it was priced for. Station 1's registers
  stand below the pass-through input pins in the next eight rows, so that the
  input's cycle holds only the wire over the lanes. Placed from their
  connections alone in ``top_11``, slices 0 and 3 sat 81 and 37 um inward
  (298 ps of wire at slice 0's pins, most of the slew misses), and station 1
  sat beside station 2 at the south edge and missed setup from ``pt_in`` by
  6 ps. Inclusive regions for these units made the global placement diverge
  (GPL-0305). The targets check holds each slice's registers under its lane's
  token pins, station 1 below lanes 1 and 2 and station 2 in the band.
* West and east pins stand on M4 only. On M6 they touched the M6 straps,
  which reach the die edge. The targets check fails any signal pin that
  touches or stands within a layer's spacing of a supply shape on its layer.

The grid has M1 and M2 followpin rails, M5 straps of 0.12 um at 5.4 um over
the band and the banks' M4 rails, two sets of M6 straps of 0.288 um at
5.4 um (one every 2.7 um) that cross the lanes' M5 supply pins, and M7 straps
of 0.288 um at 10.8 um, which are the top's supply pins. Over each lane's
memory column (lane x 73.2 to 81.5 um) 0.544 um M7 pairs fill the gaps
between the regular pairs. The M7 straps take 15 to 18% of the M7 tracks
over a lane, and 2,273 of the 2,712 tracks over lanes 1 and 2 stay free for
the 513 wires of the pass-through bus. The M6 to M7 vias are set to a
0.08 um cut pitch, because the default arrays break the cut spacing. Signals
route on M2 to M7.

Static IR drop
~~~~~~~~~~~~~~

The specification allows 2.5% of 0.7 V per rail for both levels together,
since their drops add. We give the lane 1.0% and the top 1.5%. The chip grid
feeds the top where its straps, 30 um apart for each net, cross the top's M7
straps of the same net (``make power-sources``).

The top's sign-off analysis gives each lane one node per net, tied to the
middle of each of its full-height M5 pins, so a lane's whole 39.1 mW enters
the grid on one row across the lane (``u_lane2,VDD,M1,230.8320,181.9800`` is
the worst node in its voltage file). Its figure describes that load model
more than the grid. Our own check (``make ir-spread``) reruns the top's
analysis with each lane replaced, in the session only, by 64 x 16 tiles that
carry the lane's M5 pins cut to the tile and the part of the lane's power
that the lane's own power table places there. With one tile a lane it gives
sign-off's figures exactly.

That check showed the real fault. A lane's four 64x64 memories stand in one
column at its east edge and draw 28.2 of its 39.1 mW, which enters only two
M5 pins of each net. The top had one M7 pair over that column, and the
current ran up to 15 um along it to the nearest feed row. The south band
with the banks read 1.44% on VSS even with the lane load spread evenly. The
second M6 set and the M7 pairs over the memory columns answer both.

=============================  ===========  ===========  ===========================
grid, lane load                VDD          VSS          worst node
=============================  ===========  ===========  ===========================
old, one node a lane           4.19%        6.00%        ``u_lane2`` middle
old, lane load in place        3.51%        3.50%        ``u_lane3`` memory column
new, one node a lane           3.00%        4.50%        lane middle
new, lane load in place        0.98%        1.09%        ``u_lane3``, south band
=============================  ===========  ===========  ===========================

These figures come from the routed ``top_11`` with the grid rebuilt on it and
the feed points regenerated (495 a net). The memories' power comes from
their abstract Liberty views and the specification's 1.2 and 2.0 mW, so the
figures are estimates. The lane's own drop (0.67% in its sign-off) adds to
them. The check was seen to fail with the feed points cut to the top and
bottom rows (31.9% VDD).

Timing at placement
-------------------

Timing is read at placement at the slow corner with ideal clocks, the 28 ps
setup uncertainty and the 5% and 10% derates of the SDC. Runs and their
figures are kept in the run table (``runs/runs.csv``).

Clock trees
-----------

Both levels build their trees with the flow's tree builder from LVT
buffers (``BUFx4``, ``BUFx8``, ``BUFx12``), with clock wires estimated on
M5, since the tree routes on M4 and up.

* Memory clock pins leave the clock net before the tree is built, because
  the builder would put them on a macro tree of their own, clocked well ahead
  of the registers around them. After the tree, each memory gets a ``BUFx4``
  of its own beside its clock pins, fed from the leaf net of the nearest
  register that shared its clock net.
* The lanes stay on the top's tree as macros. The builder reads each lane's
  insertion delay from its timing view and clocks the lane pin that much
  earlier.
* Timing repair runs after the tree with the SDC read again, so that the
  port budgets follow the tree (the SDC takes the mean clock arrival at the
  port registers as the reference of each port delay).
* In the lane the flow adds 200 ps of setup uncertainty at the sum
  registers' clock pins, so that repair keeps the margin that the
  saturating-sum change needs (R8). Sign-off reads the plain SDC.
* The builder clocked the sum registers, behind their clock gate, 33 ps
  ahead of the select registers that feed them (343 ps against 310 ps at the
  slow corner). Two ``BUFx4`` between that gate and its branch delay the sum
  registers' clock. Only short paths start at the sum registers (the written
  register and the memory write data), so the delay costs nothing there.
* In the flow ``scan_en`` is timed and free until the tree is built, so that
  the shift paths through ``SI`` get hold repair. After the tree it is a
  false path in the flow. The clock gates' early clock pins would otherwise
  fail its functional-mode setup checks, which sign-off does not make,
  because it holds ``scan_en`` low in functional mode and times it at 10 ns
  in shift mode.
* The lane's timing views are written one corner a session from the routed
  lane, without a driving cell and with ``scan_en`` timed, so that its arcs
  exist. The views the closed top is built against (``make abstract-lane``)
  are timed without the lane's wires: their session extracts the lane but
  never reads the extraction into the timer. The ECO'd lane's views, which
  the top ECO, its sign-off and the hand-off read, are timed on the lane's
  routed extraction (``make eco-lane-views``); on ``eco_11`` that moves
  the slow clock-to-output of ``drn_valid`` from 394 ps to 461 ps.

Top route repair
----------------

The routed top is repaired as a stage of its own (``make repair-top``,
``flow/sfp_top/route_repair.tcl``), on its own extraction; the nets that
the stage changes are estimated from placement, every other net keeps its
extraction. In order:

* ``scan_en`` keeps its hold checks, with the 0 ps minimum input delay
  that shift mode gives it; its setup counts in shift mode only;
* the clock plan: delay buffers per branch as ``clock.tcl`` gives them,
  the next larger leaf buffer where register pins read too much slew, and
  a ``BUFx2`` in front of each port register more than 38 ps before the
  mean clock arrival, and the SLVT twin of the leaf buffer of each port
  register more than 42 ps after it. The port registers include each
  chain's head, which sign-off counts in functional mode;
* port chains: on a path from an input port under 15 ps of setup slack,
  the run of single-load buffers whose bypass shortens the chain most is
  bypassed while it saves more than 20 um (hold buffers stay). Repair at
  global route buffers a pass-through net along its tree over lane 2, and
  the placer takes the buffers to the nearest free rows, on either side
  of the lane and below it;
* a ``BUFx6f`` near the pin of each input port whose loads read more
  than 270 ps at SS, and of each port whose chain was bypassed from the
  pin, each set below its pin by one of ten steps of four rows in turn.
  Legalization takes them to the head of the channel east of lane 2; set
  at the pins, 29 of 31 stood within 3 um (``trial_r16``) and the router
  ended on one short between two port nets there (``repair_r16``); with
  the steps they spread over the top 10 um of the channel
  (``trial_r18``). Set halfway to the loads, the port's wire to them read
  up to 434 ps after routing (``repair_r15``).
  The router lays every net again, and a port net that the stage leaves
  alone read up to 48 ps or 17% more after it (top_16 against
  ``repair_r13`` and ``repair_r14``), so the threshold sits 50 ps under
  the library's 320 ps;
* each net of more than 32 loads whose loads read more than 270 ps split
  by load position, 32 loads a buffer;
* the first cell behind each pass-through pin, where it stands in the top
  40.5 um of a channel, moved down its channel by one of ten steps of 15
  rows in pin order, but no lower than its highest load. The pins stand
  over the lanes, where no row lies, so these cells gathered at the
  channel heads (152 in the top 14 um of the channel east of lane 2 on
  ``eco_top_09``), and their port nets all turned into the channel at
  lane 2's north-east corner, where the routers of ``repair_r16``,
  ``repair_r20``, ``eco_top_08`` and ``eco_top_09`` ended on shorts;
* repair of slew and capacitance, setup repair to 15 ps and hold repair to
  12 ps past zero, without buffer removal;
* legalization of the new and resized cells only, with no new cell in
  the top four rows of the channel head east of lane 2 (8 um wide), where
  the pass-through nets from the pins over lane 2's east end drop to M2
  and M4; global route of the changed nets, detailed route of every net
  from no wires, fill, extraction and the final timing;
* ``vt_swap.tcl`` then moves the cells of paths under 5 ps at SS one
  threshold step faster, with a hold guard;
* ``route_slew.tcl`` routes the nets of pins over the library's slew limit
  again, by the held routing of the mend below. On ``eco_top_10`` a port
  net had taken 233.6 um of wire for 48 um between its pin and its buffer
  (323.6 ps at SS) and a 158.9 um buffer net read 349.8 ps; routed again
  they read 102.3 ps and 265.3 ps.

A router that ends with violations leaves its database, and
``route_mend.tcl`` routes again, in a session of its own, only the nets
that the router's report names and those of the cells within 1 um of each
violation. Every other net is held as special wiring of its own shapes,
which the router avoids and never changes, and gets its wires back
afterwards. The router's count does not cover every rule against those
shapes: on ``repair_r23`` sign-off read 6 M4 end-of-line and corner
spacing violations between the slew stage's two rerouted nets and held
nets, with 0 reported by the router. The cleared nets are routed globally while the held nets still
carry their wires, and the router keeps the cells' pin access as the
database has it. A held net gets its global-route guides back with its
wires, because the next route repair, the top ECO's on the closed top,
routes every net it does not touch on its old guides. A mend that stops on
a pin without an access point (DRT-1231) runs again with that pin's net
cleared too, at most three times.

Two checks guard the routing. Before the route repair's detailed router,
every signal and clock net of two or more pins must have guides (FLW-0976),
since the router leaves a net without guides unrouted and reports no
violation. After each routing stage, every such net must have wires
(FLW-0977).

The top ECO runs the same stage on its ECO'd database. In ``make signoff``
at c52ae5e both route to 0 violations and pass every sign-off check but
the IR tool row (``repair_r17``: setup +16.5 ps at SS, hold +7.0 ps at FF;
``eco_top_05``: +12.1 ps, +11.2 ps; release run record).
