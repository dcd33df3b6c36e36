Speyeria-PRJ integration notes
===============================

One projector is the top ``sfp_top`` with four placed copies of the hardened
lane ``sfp_lane``. A chip carries eight projectors, so it places eight copies
of ``sfp_top`` as hard blocks, each with its own streams, APB port, clocks,
resets and scan chains. This note gives what the chip sees at a projector's
boundary and what the top sees at each lane. The floorplans behind the
numbers are derived in the implementation notes (Speyeria-PRJ implementation
notes, sections Lane floorplan and Top floorplan), and the behaviour of every
port is in the interface note (Speyeria-PRJ interface).

Each figure names the run it comes from. The run table and its records hold
the runs, and ``signoff/pending`` holds every open miss. The memories have a
typical timing and power view only, so every figure on a path through them,
every power figure and every IR figure is an estimate.

Outlines
--------

=========  ===================  ==========================  ========  ========
level      die (um)             core (um)                   aspect    layers
=========  ===================  ==========================  ========  ========
lane       81.756 x 163.62      (0.216, 0.54) to            1 : 2.0   M1 to M5
                                (81.54, 163.08)
top        370.224 x 264.33     (0, 0.54) to                1.40 : 1  M1 to M7
                                (370.224, 263.79)
=========  ===================  ==========================  ========  ========

Eight projectors take 8 x 97,861 um2, or 0.78 mm2, before any chip-level
channel. The top leaves every layer above M7 to the chip. The lane blocks M1
to M5 over its whole outline in its abstract LEF and leaves M6 and M7 to the
top.

The lanes stand R0 in a row against the top's north core edge, with their
lower left corners at x = 5.376, 97.92, 190.464 and 283.008 um and
y = 100.17 um (``top_13``, as in ``top_11``). Each x lies on the 48 nm M5
pitch, so the lanes' M5 pins stand on the top's tracks, and the channels
between lanes are 10.788 um wide.

Top pins
--------

Spans are those placed in ``top_13``, from the pin regions of the top's pin
script. North and south pins are on M7, west and east pins on M4 only.

======================================  =====  =====  ==========================
pins                                    edge   layer  span (um)
======================================  =====  =====  ==========================
``s_axis_vox_*``                        west   M4     y = 8.0 to 53.9
``apb_*``, ``pclk``, ``presetn``,       west   M4     y = 62.8 to 98.1
``irq``
``m_axis_tile_*``                       east   M4     y = 72.9 to 98.1
``pt_in_*``                             north  M7     x = 166.9 to 272.2
``pt_out_*``                            south  M7     x = 237.8 to 368.2
``clk`` (x = 7.76), ``rst_n``           south  M7     x = 1.1 to 43.0
(x = 38.86), ``scan_*``
======================================  =====  =====  ==========================

The port budgets are those of the specification (Speyeria-PRJ projector
specification, targets) and stand in the top's sign-off limits. Every budget
is taken against the mean ``clk`` or ``pclk`` arrival at the top's own
registers, with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load:

==========================================  ============  ==========
ports                                       clock         delay (ps)
==========================================  ============  ==========
``s_axis_vox_*``, ``m_axis_tile_*``         ``clk``       472
``pt_in_*``, ``pt_out_*``                   ``clk``       377
``scan_in``, ``scan_out``, ``scan_en``      ``clk``       472
(chain 23 on ``pclk``)
``apb_*``                                   ``pclk``      4,500
``irq``                                     ``pclk``      472
``rst_n``, ``presetn``                      none          943, maximum
                                                          delay only
==========================================  ============  ==========

In shift mode every data port is held to half the 10 ns shift period.

Pass-through between projectors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bus enters on the north edge and leaves on the south edge two cycles
later. The ``pt_in`` and ``pt_out`` spans overlap only from x = 237.8 to
272.2 um, so two projectors stacked north to south need a chip-level jog
for most of the 513 wires.

The budgets alone do not close a direct link from one projector's ``pt_out``
to the next one's ``pt_in``. Each side leaves the other 377 ps, and the two
budgets together ask 161 ps more than the 915 ps that remain of the cycle
after the 28 ps setup uncertainty. A direct link therefore closes only if the
chip wire and the clock skew between the two projectors fit in the
``pt_out`` setup slack plus the ``pt_in`` setup slack, less 161 ps. In
``top_11`` at SS these slacks were 295.1 ps and -6.7 ps (sign-off timing
table of ``top_11``), which leaves 127 ps. Where that is too little, the chip
puts a register stage between the projectors, which adds one cycle to the
chain. Hold needs nothing at chip level, because both sides close hold
against an outside delay of 0 (96.5 ps and 21.9 ps in ``top_11`` at SS).

Supplies and the chip grid
--------------------------

The top's supply pins are its M7 straps, 0.288 um wide at a 10.8 um pitch,
VSS centred at x = 5.4 + 10.8k um and VDD at x = 5.816 + 10.8k um. Over each
lane's memory column (lane x = 73.2 to 81.5 um) 0.544 um M7 pairs fill the
gaps between the regular pairs. In the grid of the current configuration
there are 55 M7 straps of each net, 34 regular and 21 over the memory
columns. ``top_11`` had the 34 regular straps only.

The chip grid must provide straps of both nets across the top's M7 straps, on
M8 (the first horizontal layer above M7), at a 30 um pitch for each net, with
a via at every crossing with an M7 strap of the same net. The top's IR
analysis takes exactly these crossings as its feed points:

=====  ==============================  =========================================
net    chip straps, top coordinates    feed points
=====  ==============================  =========================================
VDD    y = 7.5 + 30k um, k = 0 to 8    495 (55 straps x 9), 306 in ``top_11``
VSS    y = 22.5 + 30k um, k = 0 to 8   495 (55 straps x 9), 306 in ``top_11``
=====  ==============================  =========================================

A projector placed at another phase of the chip grid has other feed points,
and its IR analysis must then be run again with them (``make power-sources``
prints the list for the sign-off configuration). The analysis treats the feed
points as ideal sources, so the chip grid's own drop adds to the figures
below and is not part of the 2.5%.

Inside the top, the lanes' supply pins are their M5 straps, 0.12 um wide at a
4.32 um pitch (19 pin shapes a net). The top joins them from two sets of M6
straps, 0.288 um wide, which cross each lane every 2.7 um.

Static IR drop
~~~~~~~~~~~~~~

The specification allows 2.5% of 0.7 V per rail for both levels together,
since their drops add. We give the lane 1.0% and the top 1.5%.

====================================  =======  =============  ================
figure                                share    VDD, VSS       run
====================================  =======  =============  ================
lane, sign-off                        1.0%     0.67%, 0.63%   ``lane_13``
top, sign-off (lane load on one row)  1.5%     3.00%, 4.49%   ``repair_r17``
ECO'd top, sign-off (same)            1.5%     3.02%, 4.52%   ``eco_top_10``
top, lane load in place               1.5%     0.97%, 0.99%   ``repair_r17``
ECO'd top, lane load in place         1.5%     0.97%, 1.01%   ``eco_top_10``
====================================  =======  =============  ================

The top's sign-off analysis ties each lane's supply to one row across the
lane's middle, which is a fault of its load model (Speyeria-PRJ
implementation notes, section Static IR drop). The own check
``make ir-spread`` places each lane's power where the lane's own power table
puts it. Both top runs are from ``make signoff`` at c52ae5e; the memories
have a typical view only, so the figures are estimates. With the lane's own
drop they add to 1.64% on VDD and 1.62% on VSS.

Clocks
------

==========  ============  ===============================  ==================
clock       period        mean arrival at the top's        top pin
                          registers, SS / TT / FF (ps)
==========  ============  ===============================  ==================
``clk``     943 ps, 10    543.4 / 405.9 / 329.9            south, M7
            ns in shift
``pclk``    10 ns         135.3 / 97.5 / 76.4              west, M4
==========  ============  ===============================  ==================

The arrivals are from the ``top_11`` sign-off. ``pclk`` is asynchronous to
``clk``. The port budgets are taken against these mean arrivals, so the chip
must see each projector's ``clk`` pin as a sink with that insertion delay,
and the skew between the projectors' ``clk`` pins adds to the link between
them. Sign-off holds every port register's clock within 47.2 ps of the mean
(5% of the cycle), which four registers missed in ``top_11`` (54.8 ps).

Inside the top, each lane has one clock pin. The lane's views carry its own
clock tree as the clock tree path, and the top's tree builder clocks each
lane pin that much earlier. The lane's mean arrival at its own registers is
277.6 ps at SS, 201.8 ps at TT and 159.1 ps at FF (``lane_11`` sign-off):

=======  =====================  ====================
corner   shortest path (ps)     longest path (ps)
=======  =====================  ====================
slow     159.1                  277.2
typical  112.4                  205.4
fast     85.6                   163.6
=======  =====================  ====================

These are the rising-edge clock tree paths of the ``lane_11`` views.

Resets
------

Both top resets are active low and asynchronous to both clocks, and reach
only the reset synchronizers of both clocks, which assert and release them.
Their paths are bounded to 943 ps without a hold check. The minimum lengths
are those of the interface note (Speyeria-PRJ interface, section Resets):

=============  ==================================  ==========================
reset          minimum length                      both clocks
=============  ==================================  ==========================
``rst_n``      48 ``clk`` cycles and 4 ``pclk``    must run during the reset
               cycles
``presetn``    4 ``pclk`` cycles and 48 ``clk``    must run during the reset
               cycles
=============  ==================================  ==========================

The voxel stream's ``tready`` stays low for up to 80 ``clk`` cycles after
``rst_n`` rises, while the lanes clear their memories. The pass-through
stations have no reset, so the bus passes while a projector is in reset. A
reset is required after scan shift, because shift writes the lane memories at
random.

Inside the top, each lane's ``rst_n`` is synchronous. The top drives it from
one register per lane (``lane_rst_n``), and the lane registers it again at
its pins.

Lane boundary
-------------

Every lane pin is on the south edge on M5, at least four tracks apart:

=======================================  ==================  =================
pins                                     share of the edge   x (um)
=======================================  ==================  =================
``tok_valid``, ``tok_ready``,            2% to 58%           1.6 to 47.4
``tok_data[143:0]``
``clk``, ``rst_n``, ``scan_en``,         60% to 70%          49.1 to 57.2
``scan_in[3:0]``, ``scan_out[3:0]``
``drn_valid``, ``drn_ready``,            72% to 98%          58.9 to 80.1
``drn_spare``, ``drn_data[63:0]``
=======================================  ==================  =================

Every lane port is registered next to its pins on both sides. Lane k's token
comes from ``tok_slice`` k, whose registers stand under lane k's token pins,
and the drain goes to the input registers of ``drain_collect``.

Port budgets
~~~~~~~~~~~~

The lane was closed to the budgets below (``lane_12`` and the ECO'd ``eco_08``,
both SIGNOFF PASS). Every
port has a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load, and every delay is
taken against the mean ``clk`` arrival at the lane's own registers. In
functional mode the budget is 0 to 472 ps, which gives each side half the
cycle less the uncertainty, and in shift mode 0 to 5,000 ps.

The slacks were measured in the flat timing of the ECO'd design
(``eco_top_05`` with ``eco_09``, in ``make signoff`` at c52ae5e: both
levels' netlists and SPEF, the ECO's top SDC), read through each lane's
pins, setup at SS and hold at FF in functional mode. The worst lane is
named.

========================================  ===  ======================  =====================
pins                                      dir  setup, SS (ps)          hold, FF (ps)
========================================  ===  ======================  =====================
``tok_valid``, ``tok_data[143:0]``        in   269.9 (``u_lane2``)     46.0 (``u_lane2``)
``tok_ready``                             out  167.7 (``u_lane2``)     71.4 (``u_lane3``)
``drn_ready``                             in   231.9 (``u_lane0``)     69.1 (``u_lane1``)
``drn_valid``, ``drn_data[63:0]``,        out  227.1 (``u_lane1``)     65.8 (``u_lane0``)
``drn_spare``
``rst_n``                                 in   528.1 (``u_lane3``)     41.5 (``u_lane2``)
``scan_in[3:0]``                          in   false path in func      89.8 (``u_lane0``)
``scan_out[3:0]``                         out  false path in func      118.4 (``u_lane0``)
========================================  ===  ======================  =====================

* ``drn_spare`` carries the overflow flag in the ECO'd design and is timed
  with the drain data; the collector's path for it is met.
* Measured against the lane's budgets, the ECO'd top's side of every
  group keeps its budget: ``tok_ready`` is the closest, +3.8 ps at SS
  (setup) and +4.8 ps at FF (hold). The closed top without the ECO
  (``repair_r17``, same run) keeps -4.6 ps of hold at FF behind
  ``tok_ready`` and -4.8 ps behind the drain outputs: its flat paths meet
  with the lane's own margin, but a lane with no hold margin at those pins
  would not. On the earlier ECO'd top (``eco_top_02``) ``tok_ready`` kept
  -12.5 ps at SS and -2.5 ps at FF.
* Shift mode times ``scan_en`` at ``clk`` against the 5 ns shift budget.
  The lane alone keeps +4,379 ps of setup at SS and +16.6 ps of hold at FF
  from it (``lane_15``). At the top the SE pins of the ``pclk`` chain are
  held at 1 instead, because behind a 5 ns input budget at ``clk`` the
  crossing into ``pclk`` cannot meet its 943 ps bound, so that chain's
  enable is not timed. Functional mode holds ``scan_en`` at 0. The lanes' ``scan_in`` and ``scan_out`` are setup false paths in
  functional mode (about 300 um from the south edge to the lanes and back,
  with no function in that mode), and hold stays timed.

The whole flat run of the ECO'd design, by mode and corner:

=====  ======  ==========  =========  ======
mode   corner  setup (ps)  hold (ps)  result
=====  ======  ==========  =========  ======
func   SS      13.8        21.9       PASS
shift  SS      714.5       21.9       PASS
func   FF      160.2       5.4        PASS
shift  FF      832.7       5.4        PASS
=====  ======  ==========  =========  ======

Every session passes. The worst setup path is a pass-through input
(``pt_in_data[255]``) into station 1; paths inside the lanes keep 30.6 ps
of setup at SS and 5.4 ps of hold at FF.

Scan
----

A projector has 24 chains, each from ``scan_in[i]`` to ``scan_out[i]``. Lane
k's chains are top chains 4k to 4k+3, wired port to pin with no logic
between, so a lane's chains never mix with the top's clock trees and no
lockup latch is needed. Every chain has a buffer at its ``scan_in`` and
``scan_out`` pin.

=========  ========  ======  =======  ========
chains     clock     flops   inverts  run
=========  ========  ======  =======  ========
0 to 15    ``clk``   970     no       ``top_11`` with ``lane_09``
16         ``clk``   1,773   yes      ``top_11``
17 to 22   ``clk``   1,774   no       ``top_11``
23         ``pclk``  373     yes      ``top_11``
=========  ========  ======  =======  ========

The lane alone traces four chains of 970 flops in ``lane_11`` as well. The
flops of each clock domain are ordered by clock branch along a serpentine of
5.4 um row bands and cut into equal chains, so the order inside a chain is
that of the netlist.

In shift the tester holds ``scan_en`` at 1, runs every clock at 10 ns, and
every clock gate is open. Both resets are held inactive during shift. ``make scan-shift``
traces every chain of both netlists through buffers, inverters and the
lanes' hierarchy, and writes the chain table (index, length, inversion,
clock) to ``build/scan_shift/LEVEL/chains.txt``. It then shifts a
pseudo-random pattern through every chain in Icarus, with ``pclk`` 3 ns
behind ``clk``, and compares each output with the pattern delayed by the
chain's length. ``SCAN_LANE_NETLIST`` and ``SCAN_TOP_NETLIST`` select the
netlists. Only shift is checked, and no capture pattern has been run.

Power in the workload
---------------------

Power is that of the bench's sustained workload (2,972 lane tokens per 1,000
cycles over 76.6 us), at the typical corner with ``clk`` at 943 ps.

=========================  ===========  ===========================
figure                     power (mW)   run
=========================  ===========  ===========================
lane                       39.00        ``lane_13``
of which lane memories     28.2         ``lane_11``
ECO'd lane                 39.25        ``eco_09``
projector, with four       226.32       ``repair_r17``
lanes
ECO'd projector            226.51       ``eco_top_10``
eight ECO'd projectors     1,812        8 x ``eco_top_10``
=========================  ===========  ===========================

At 0.7 V an ECO'd projector draws 324 mA and eight draw 2.59 A, which the
chip grid delivers through 495 feed points a net for each projector. The workload's
activity comes from a run without cell delays, so glitch power is left out.

Saturating-sum ECO at the ports
-------------------------------

The ECO changes the lane only. Outline, pins, pin order and macro placement
stay, the top's RTL is the same, and the top's floorplan stands. At the ports
(Speyeria-PRJ interface, section Saturating sums):

* A lane's ``drn_spare`` carries the tile's sticky overflow flag on every
  beat of a clamped tile, where it was tied low. ``tuser[k]`` of the tile
  stream is lane k's flag, and ``LANE_STATUS`` bit k in ``EVENTS`` is set by
  it and can raise ``irq``.
* The lane's timing views gain an arc to ``drn_spare``. The top's ECO
  constraints drop the case analysis on ``u_lane*/drn_spare``, so the
  collector's path from that pin is timed with the drain's 472 ps budget,
  like ``drn_data``.
* The flag and spare flops are scan flops, so the lane's chains hold two more
  flops in all (3,882 instead of 3,880).

Hand-off
--------

``make handoff`` copies the ECO'd design's views of both levels into one
folder (``HANDOFF_DIR``, by default ``build/handoff``). It builds nothing
itself and fails, copying nothing, if any file or the record of its run is
missing or empty. ``make signoff`` runs every step below before it.

.. list-table::
   :header-rows: 1
   :widths: 36 38 26

   * - file
     - content
     - written by
   * - ``sfp_top.gds``
     - the top's layout, with the lanes' layout merged
     - ``make eco-top``
   * - ``sfp_top.odb``
     - the top's ECO database
     - ``make eco-top``
   * - ``sfp_top.v``
     - the top's final netlist
     - ``make eco-top``
   * - ``sfp_top.lef``
     - the top's abstract
     - ``make eco-top-views``
   * - ``sfp_top_slow.lib``, ``sfp_top_typical.lib``, ``sfp_top_fast.lib``
     - the top's timing views, one a corner
     - ``make eco-top-views``
   * - ``sfp_top_func.sdc``, ``sfp_top_shift.sdc``
     - the top's stand-alone constraints, one a mode
     - ``make eco-sdc``
   * - ``sfp_top_SS.spef``, ``sfp_top_TT.spef``, ``sfp_top_FF.spef``
     - the top's parasitics at each corner
     - ``signoff run signoff/sfp_top_eco.toml``
   * - ``sfp_top_signoff.json``
     - the top's sign-off report
     - ``signoff run signoff/sfp_top_eco.toml``
   * - ``sfp_lane.gds``
     - the lane's layout
     - ``make eco-lane``
   * - ``sfp_lane.odb``
     - the lane's ECO database
     - ``make eco-lane``
   * - ``sfp_lane.v``
     - the lane's final netlist
     - ``make eco-lane``
   * - ``sfp_lane.lef``
     - the lane's abstract
     - ``make eco-lane-views``
   * - ``sfp_lane_slow.lib``, ``sfp_lane_typical.lib``, ``sfp_lane_fast.lib``
     - the lane's timing views, one a corner
     - ``make eco-lane-views``
   * - ``sfp_lane_func.sdc``, ``sfp_lane_shift.sdc``
     - the lane's stand-alone constraints, one a mode
     - ``make eco-sdc``
   * - ``sfp_lane_SS.spef``, ``sfp_lane_TT.spef``, ``sfp_lane_FF.spef``
     - the lane's parasitics at each corner
     - ``signoff run signoff/sfp_lane_eco.toml``
   * - ``sfp_lane_signoff.json``
     - the lane's sign-off report
     - ``signoff run signoff/sfp_lane_eco.toml``
   * - ``MANIFEST.tsv``
     - size, SHA-256, source and run of every file
     - ``make handoff``

The manifest names the commit of the checkout (and whether it had
uncommitted changes), each level's sign-off verdict, and for every file the
make target or sign-off command that made it, with its stage log or sign-off
report and date. For the constraints that log is the read-back check below.
A file that a sign-off run read is compared with the hash that run recorded,
so a view rebuilt after sign-off is marked there. The ``HANDOFF_`` variables
point the target at another build of the same files.

* The three SPEF files of a level are the same extraction, because the kit
  has one set of RC rules for every corner.
* The lane's views are those that the top ECO repairs against and its
  sign-off reads. Each corner's session reads the ECO'd lane's routed SPEF, so
  the views carry the lane's wires: the slow clock-to-output of
  ``drn_valid`` reads 461 ps, against 394 ps in the views written without
  them (``eco_11``).

Timing views of the top
~~~~~~~~~~~~~~~~~~~~~~~

The chip places ``sfp_top`` from ``sfp_top.lef`` and times it from the three
Liberty views. We write them from the ECO'd top's routed database and the
extraction that its ECO wrote, in one openroad session a corner, because a
session with several corners gives the fast view the slow delays. The lanes
are read from the ECO'd lane's view of the same corner and the voxel banks
from their typical view, with the ECO's functional constraints.

* The views carry no driving cell. The top's constraints set one on every
  input, and ``write_timing_model`` would add its delay to every arc, so it
  is left out while they are read.
* ``scan_en`` keeps its arcs, so that the chip can time it.
* Each clock pin carries the top's own tree as its clock tree path, as the
  lane's views do inside the top.
* The abstract blocks M1 to M7 over the whole outline. The signal pins are
  on M4 (west and east) and M7 (north and south), and the supply pins
  include the M7 straps that the chip grid joins.

Every arc through a voxel bank rests on its typical view and is an estimate.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

The committed constraints take every port budget from the sign-off
command's SDC library, which another timer cannot read. ``make eco-sdc``
therefore reads them on each level's ECO database, with the route's
parasitics, the tree built and the slow, typical and fast corners loaded,
and writes what the timer then holds with OpenSTA's ``write_sdc``, one file
a mode. Each budget becomes a plain delay against the clock pin of the
register whose arrival is nearest the mean at all three corners
(``set_input_delay 472 -clock clk -reference_pin [get_pins ...]``), so a
file goes with its level's netlist. The values are in ps and fF, and the
file says so with ``set_units``. The written files carry no comments, and
the reason for every exception stands in the committed constraints.

Sign-off reads the committed files in one session a corner and can take
each budget from another register at each corner. On the routed frozen lane
the two readings differ by at most 0.9 ps at any port at SS and 0.3 ps at
FF.

Each file is checked in a fresh sta session that reads only the flow's
Liberty lists, the netlist and parasitics of the writing session, and the
written file. The step fails if the file sources anything or names the
sign-off command, or if the rise or fall arrival, early or late, at any
port or the setup or hold slack at any port differs from the writing
session by more than 0.01 ps. A port that no timed path passes (held by
case analysis, or unloaded) has no slack in openroad and minus its arrival
in sta, and counts as the same. The check's log is
``logs/sdc_read_back_MODE.log`` in each level's ECO folder.

Both steps have run on a placed top with estimated parasitics, on the
routed frozen lane, on the ECO'd lane ``eco_11`` (the same figures at all
224 ports in both modes) and on the ECO'd top ``eco_top_10`` (the same
figures at all 1,683 ports in both modes). The hand-off folder of
``eco_11`` and ``eco_top_10`` was built at 6afe8f4 (26 files); it warns
that the top is not signed off (SIGNOFF OPEN, the IR tool row).

Open items
----------

The design is not signed off. Each item below stands in ``signoff/pending``
or comes from the run named.

* The lane and the ECO'd lane pass sign-off (``lane_15``, ``eco_11``).
* The closed top of the present RTL (``repair_r19``) gives SIGNOFF FAIL
  with 24 checks passed. It keeps +0.1 ps of setup at SS and +2.2 ps of
  hold at FF in functional mode, its crossings pass once the entries hold
  in shift mode, and it misses four items: ``scan_en`` into ``u_vox_load.wr_data[187]`` misses hold by
  11.5 ps at FF in shift, since that repair never saw ``scan_en``;
  one pass-through port net reads 390.1 ps of slew; port skew reads
  55.1 ps against 47.15 ps at the head of chain 19, which that repair's
  port-register set left out; and the IR tool row. Flat timing with
  ``lane_15`` reads -0.2 ps of functional setup at SS and the same
  ``scan_en`` hold miss in shift (-11.3 ps at FF). The route repair now
  takes both causes (3163500), and the ECO'd top built with it reads
  +8.0 ps of shift hold and 44.9 ps of port skew (``eco_top_10``); the closed
  top has not been rebuilt with it (``repair_r20`` ended in routing,
  ``repair_r21`` was stopped).
* The ECO'd top of the present RTL (``eco_top_10``, on ``repair_r19``
  with the changed repair) is routed clean and passes every sign-off check
  but the IR tool row: setup +5.6 ps at SS, hold +8.0 ps at FF in both
  modes (``scan_en`` included), no slew pin, port skew 44.9 ps against
  47.15 ps, routing, LVS and
  DRC; flat timing with ``eco_11`` passes (+4.1 ps setup at SS, +7.3 ps
  hold at FF). Its router ended on one short at lane 2's north-east corner, which the mend
  routed away with every other net held; two slew pins on nets that the
  router had laid anew were routed again the same way. ``make`` from an
  empty ``build/`` repairs the closed top again first and does not give
  this database.
* ``make signoff`` from an empty ``build/`` at c1b01b5 stopped in the top
  ECO (hold -67.2 ps after routing), because the closed top's slew stage
  had left every held net without guides and the ECO's router left those
  nets unrouted. With the fix (a1e7bd4), ``make signoff`` at 74b6195
  repaired the closed top with every net guided before and routed after
  its router, and all 91,305 held nets kept their guides through the slew
  stage. A second run at c26d86a repeated it; the closed top's sign-off
  (``repair_r23``) fails on 6 M4 spacing violations between the slew
  stage's rerouted nets and held nets, a clock pin at 61.1 ps against
  60 ps at TT and port skew of 47.4 ps against 47.15 ps, listed in
  ``signoff/pending``. The top ECO and its sign-off have not ended.
* Top IR drop: sign-off's analysis puts each lane's power on one row and
  reads 3.00% VDD and 4.49% VSS on the closed top and 3.02% and 4.52% on
  the ECO'd top, a fault of the analysis listed in ``signoff/pending``;
  the own check with the lane load in place reads 0.97% VDD and 1.01% VSS
  on ``repair_r19`` and on ``eco_top_10`` (estimate, typical-only
  memories).
* The lane's sum-register margin at freeze, 180.8 ps against the 200 ps
  kept for the ECO (``lane_15``); the ECO'd lane keeps +30.6 ps into the
  accumulators after routing (``eco_11``).
* The lane's views that the closed top is built against carry no wire
  parasitics. Their session extracts the lane but never reads the
  extraction into the timer (49,209 unannotated drivers on ``lane_15``).
  Flat timing, with both levels' extracted parasitics, covers the
  boundary. The ECO'd lane's views, which the top ECO, its sign-off and
  the hand-off read, are timed on the lane's routed extraction.
* ``scan_en`` into the top's ``pclk`` chain is not timed (section Port
  budgets).
* The pass-through link between two projectors has not been timed at chip
  level.
* Only the scan shift is simulated. No capture pattern and no chain order
  file for a tester is produced.
* The memories have typical views only, so paths through them, power and IR
  drop are estimates.
