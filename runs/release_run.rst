make signoff from a clean checkout
==================================

We ran ``make signoff`` in a fresh clone of commit b3db4e6, with its own
empty ``build/``, at the flow's thread counts (8; 12 for the route repair
and the top ECO), two steps at a time and 6 cores a sign-off run. It
started at 03:19 on 2026-12-25 and stopped at 08:06 with an error in the
top ECO. The top did not close: its route repair ended at -87.0 ps at SS
on one endpoint.

Order and times
---------------

=================================================  ======  ======  ========
step                                               start   end     minutes
=================================================  ======  ======  ========
four-state reset check                             03:19   03:19   under 1
lane to GDS (``make final-lane``)                  03:19   04:06   47
lane views, three corners                          04:06   04:07   1
top to GDS (``make final-top``)                    04:07   06:58   171
saturating-sum lane ECO and its views              04:07   04:38   31
lane sign-off run                                  04:38   04:52   14
ECO'd lane sign-off run                            04:52   05:08   16
lane checks, ECO'd lane checks                     05:08   05:11   3
top route repair, swaps, GDS (``repair_r12``)      06:58   08:04   66
top ECO (``eco_top_03``)                           08:04   08:06   stopped
=================================================  ======  ======  ========

The top's stages: synthesis 2 min, floorplan 3 min, placement 14 min,
clock tree 9 min, global route 41 min, detailed route 94 min (peak
23.5 GB), final 7 min.

The lane rebuilt byte for byte
------------------------------

* Lane (``lane_13``): synthesized netlist, placed, clock-tree, routed and
  final databases, final netlist, LEF and the three Liberty views are the
  same bytes as ``lane_12``'s. The GDS differs only in the date fields of
  its library and structure headers (1,408 bytes, same length).
* ECO'd lane (``eco_09``): synthesized netlist, final database and
  netlist, LEF and the three Liberty views are the same bytes as
  ``eco_08``'s.
* ``signoff run signoff/sfp_lane.toml``: SIGNOFF PASS, setup +23.3 ps at
  SS, hold +5.5 ps at FF, IR 0.67%, 46,550 synthesized cells, the same
  figures as ``lane_12``'s run. ``signoff/sfp_lane_eco.toml``: SIGNOFF
  PASS, setup +30.6 ps at SS, hold +9.7 ps at FF, as ``eco_08``'s.
* Both lane runs found no lock folder beside the clone (the ``lock`` check
  read N/A: nothing compared). ``signoff lock`` in the clone, with the lock
  in place from then on, gives LOCK PASS.

Own checks of the run: four-state reset PASS, lane targets met, lane scan
shift PASS, ECO'd lane targets met, ECO'd lane scan shift PASS. The two
sum-register margin checks failed as listed (design review R8)::

    registers matching *u_acc_rmw.row_sum*: worst slack 180.842224 ps at u_acc_rmw.row_sum[62]$_DFF_P_/D, memory read leg 304.300629 ps, margin 200 ps
    registers matching *u_acc_rmw.*: worst slack 30.623947 ps at u_acc_rmw.tile_overflow$_SDFFE_PP0P_/D, memory read leg 146.444855 ps, margin 200 ps

The top from the clock tree on is a new build
---------------------------------------------

The top's synthesized netlist, floorplan and placed database are the same
bytes as ``top_15``'s. The clock tree differs: the clock plan changed
after ``top_15`` (one delay buffer on the voxel head branch where
``top_15`` had three, one on the pass-control geometry branch, design
file ``flow/sfp_top/clock.tcl``). The route repair brought ``top_15``'s
tree to the same plan, so ``repair_r11`` and ``eco_top_02`` were built
from a different tree than a clean build gives. This build is
``top_16``::

    [INFO FLW-0919] u_vox_load.head_clk delayed by 1 buffers.
    [INFO FLW-0919] u_pass_ctrl.geom_clk delayed by 1 buffers.

=======================================  ============  ============
figure (flow's own reports)              ``top_15``    ``top_16``
=======================================  ============  ============
global route overflow                    0             0
setup after repair at global route       -3.3 ps       -1.0 ps
detailed route violations                0             0
final setup WNS (flow estimate, SS)      -83.8 ps      -21.9 ps
final setup TNS                          -3,131 ps     -21.9 ps
final hold WNS (flow estimate)           +4.2 ps       -1.1 ps
final instances                          252,394       252,225
=======================================  ============  ============

The route repair misses setup on one pass-through input
--------------------------------------------------------

``repair_r12`` (12 threads) on ``top_16``::

    REPAIR: before: setup at slow -46.3 ps, at fast 81.6 ps, hold at fast 3.1 ps, at slow 22.6 ps
    REPAIR: clock plan: 2768 port registers, mean arrival 563.1 ps at SS, earliest -42.2 ps, latest 46.0 ps
    REPAIR: clock plan: after 131 buffers, mean 563.3 ps, earliest -40.9 ps, latest 45.8 ps (estimate before routing)
    REPAIR: input ports: 10 buffers, limit 300.0 ps
    REPAIR: high fanout: 3 nets split, 10 buffers, over 32 loads and 300.0 ps
    REPAIR: repaired: setup at slow -34.0 ps, at fast 99.5 ps, hold at fast 12.0 ps, at slow 23.1 ps
    REPAIR: routing: 93003 nets routed, 2111 of them on new guides, 0 router violations
    REPAIR: final: setup at slow -86.7 ps, at fast 49.1 ps, hold at fast 10.0 ps, at slow 23.5 ps
    after: 3 cells swapped, setup at slow -87.0 ps, at fast 48.6 ps, hold at fast 10.0 ps, at slow 23.5 ps

One endpoint fails, ``u_pt_station1.out_data[403]`` at -87.0 ps; the next
is +6.3 ps (an OpenSTA session on the final database and SPEF, functional
SDC). Its path runs from ``pt_in_data[403]`` through four wire buffers
and the input buffer to station 1, over 460 um of wire (DEF). The stages
behind the two longest nets, 168 and 122 um, take 155 and 118 ps; the
168 um net reads 5.0 kohm on the SPEF, 30 ohm a micron, about what the
placement estimate prices it at::

    377.0  974.3 v input external delay
     93.4 1067.7 v pt_in_data[403] (in)
     51.2 1118.9 v wire28816/Y (BUFx16f_ASAP7_75t_SL)
     30.2 1149.1 v wire30490/Y (BUFx16f_ASAP7_75t_SL)
    155.1 1304.3 v wire28815/Y (BUFx16f_ASAP7_75t_SL)
    118.2 1422.4 v wire18942/Y (BUFx16f_ASAP7_75t_SL)
     68.0 1490.4 v input405/Y (BUFx2_ASAP7_75t_SL)
     26.9 1517.3 v _118043_/Y (AO21x1_ASAP7_75t_SL)
          1518.0   data arrival time         1430.9 data required time         -87.0 slack

Setup repair on the estimate could not take it (11 resizes, -34.0 ps
left), and the reroute made it worse. ``repair_r11`` passed with this
placement (the pass-through inputs were its closest paths, +8.7 ps at
sign-off). The path net by net, from each run's DEF (wire length by
layer, um):

=====================  ===============================  ===================================
net, driver to load    ``repair_r11``                   ``repair_r12``
=====================  ===============================  ===================================
port to first buffer   ``wire18942``: M7 132, M6 42,    ``wire28816``: M7 138, M6 41,
                       M5 31, M3 29                     M5 34, M3 6
then                   ``input405``: M7 97, M6 38,      ``wire30490``: M3 31
                       M5 4
then                   ``_118043_``: M3 2, M2 1         ``wire28815``: M3 111, M4 49, M2 8
then                                                    ``wire18942``: M3 94, M2 28
then                                                    ``input405``: M7 94, M2 24, M4 14,
                                                        M3 9
then                                                    ``_118043_``: M3 2, M2 1
=====================  ===============================  ===================================

On ``repair_r12`` the port reaches ``wire18942`` through three more wire
buffers, whose nets add about 320 um on M2 to M4: a detour on the
slowest layers that ``repair_r11``'s path does not have. ``wire28816``
and ``wire28815`` come from the repair at global route of ``top_16``
(present in its global-route database, absent from its clock-tree one and
from every database of ``top_15``); ``wire30490`` from the route repair.
Where those buffers stand is traced in the next section; why the repair
at global route buffered this net on ``top_16`` and not on ``top_15`` was
not traced.

Cause: buffers legalized off the path over lane 2
-------------------------------------------------

The pass-through pins sit on the top edge over lane 2 (x 190.5 to
272.2 um), where no cell may stand, and station 1 lies below the lane.
Cell by cell, centre of each cell (um, an OpenROAD session on the
databases)::

    top_16, clock tree       port (230.2, 264.3) -> wire18942 (274.4, 191.4) -> input405 (236.6, 89.9) -> _118043_ (237.7, 87.8)
    top_16, global route     port (230.2, 264.3) -> wire28816 (187.2, 235.4) -> wire28815 (245.2, 97.7)
                             -> wire18942 (274.4, 191.4) -> input405 (236.6, 89.9) -> _118043_ (237.7, 87.8)
    repair_r12               as global route, with wire30490 (187.2, 204.7) after wire28816

Repair at global route put ``wire28816`` on the port's net and the
detailed placer took it to the nearest free row, the channel west of lane
2; ``wire28815`` went below the lane. The chain then climbs the east
channel to ``wire18942`` and comes down again to the input buffer: 533 um
of Manhattan wire between pin and gate, which lie 184 um apart. No repair
after that moves a placed buffer, and setup repair on the estimate left
-34.0 ps. The same scan of every port chain (single-load buffers from an
input pin to its first gate, or from the last gate to an output pin)
finds 474 of 582 chains with a run of buffers whose bypass saves more than
20 um on ``top_16``, and 464 on ``top_15``: the detours are common, and
only the worst of them fail.

Fix
---

The route repair (implementation notes, section Top route repair) now bypasses, on a
path from an input port that misses its 15 ps setup margin, the run of
single-load buffers that shortens the chain most, while a run saves more
than 20 um; hold buffers stay. The port then drives across the lane on
M6 or M7, the only free layers there, and repair sizes or buffers the new
net. Estimate-only trial ``trial_r13`` on ``top_16`` (``REPAIR_ESTIMATE_ONLY=1``,
12 threads, scratch folder)::

    REPAIR: port chains: pt_in_data[250] at 14.4 ps, wire19005 wire19004 input235 place17956 bypassed, 111.5 um shorter
    REPAIR: port chains: pt_in_data[317] at 6.4 ps, input309 wire18664 wire18663 place17889 bypassed, 192.0 um shorter
    REPAIR: port chains: pt_in_data[353] at 14.0 ps, wire28820 wire18960 wire18959 input349 place17850 bypassed, 435.8 um shorter
    REPAIR: port chains: pt_in_data[403] at -46.3 ps, wire28816 wire28815 wire18942 bypassed, 348.7 um shorter
    REPAIR: port chains: pt_in_data[420] at 6.5 ps, wire28814 wire28813 wire18935 wire18934 input424 place17783 bypassed, 407.5 um shorter
    REPAIR: port chains: 5 runs bypassed, 22 buffers removed, setup under 15.0 ps and detour over 20.0 um
    REPAIR: repaired: setup at slow 16.0 ps, at fast 152.9 ps, hold at fast 12.0 ps, at slow 23.1 ps

==================================  ==============  ==============
repaired estimate on ``top_16``     ``repair_r12``  ``trial_r13``
==================================  ==============  ==============
setup WNS at SS                     -34.0 ps        +16.0 ps
hold WNS at FF                      +12.0 ps        +12.0 ps
slew, capacitance, fanout pins      0               0
cells added / resized / removed     349 / 14 / 0    353 / 9 / 22
==================================  ==============  ==============

Not checked in the trial: routing and extraction (the trial stops before
them), and the hold of the five bypassed paths after routing.

Weakness found on the way: an estimate of a changed net before repair
(``est::estimate_parasitic_net``) crashed the session (signal 11 in
``computeAverageCutResistance``); the estimator sets itself up at its
first estimate. From the tool's source, nets that the clock plan, the
port buffers, the splits and the bypasses change before repair are timed
by repair on their old extraction or on none until that first estimate;
the estimate after legalization reads them all. Not tested further.

The fix at the cause, buffering at global route that knows where cells
may stand, changes the top from its global route on (about 2 h before the
route repair) and was not tried.

The top ECO stops on a name the route repair already used
---------------------------------------------------------

The top ECO runs the route repair stage again on ``repair_r12``. Its clock
plan found a port register 39.2 ps before the mean, beyond the 38 ps band,
and tried to add ``clock_port_delay_0``, which the first run had already
made::

    REPAIR: before: setup at slow -87.0 ps, at fast 48.6 ps, hold at fast -24.1 ps, at slow -28.3 ps
    REPAIR: clock plan: 2768 port registers, mean arrival 563.6 ps at SS, earliest -39.2 ps, latest 45.8 ps
    Error: eco.tcl, 24 invalid command name "NULL"

On ``repair_r11`` no register stood beyond the band in the ECO, and no
port or net needed a buffer, so ``eco_top_02`` never reached the clash.
The route repair now takes the first free name for its clock port, port
and split buffers. The ECO stage on ``repair_r12`` with the ECO'd lane's
views and the clock plan alone (``REPAIR_PLAN_ONLY=1``, scratch folder)
then passed the clash::

    REPAIR: clock plan: clock_port_delay_131 in front of u_pass_ctrl.geom\[226\]$_SDFF_PP0_, -39.2 ps from the mean
    REPAIR: clock plan: after 43 buffers, mean 563.6 ps, earliest -38.8 ps, latest 45.7 ps (estimate before routing)
    REPAIR: input ports: port_buffer_10 at pt_in_data[135], 1 loads, worst load slew 300.1 ps at SS
    REPAIR: clock plan only: stopped before repair

The repair, routing and swaps of the ECO after that point did not run.

Resumed at 7842ce0
------------------

The port-chain fix was committed (7842ce0) and pulled into the same
clone, and ``make signoff`` was started again there at 08:59. Its stage
keys kept the lane, the lane views and the top through GDS, whose inputs
had not changed; the release stamps hold the sources' hash, so every
sign-off step and check ran again.

=================================================  ======  ======  ========
step                                               start   end     minutes
=================================================  ======  ======  ========
four-state reset check                             08:59   08:59   under 1
lane sign-off run                                  08:59   09:13   14
ECO'd lane sign-off run                            09:13   09:30   17
lane checks, ECO'd lane checks                     09:30   09:33   3
top route repair, swaps, GDS (``repair_r13``)      08:59   10:07   68
top ECO, swaps, GDS (``eco_top_04``)               10:07   11:15   68
top and ECO'd top sign-off runs, side by side      11:15   12:18   63
top checks, ECO'd top checks                       12:16   12:31   15
=================================================  ======  ======  ========

``make signoff`` ended at 12:31 with exit 2. Flat timing, the IR checks
with the lane load in place and the hand-off wait for sign-off steps that
failed, so they did not run; we ran the first four by hand in the same
clone afterwards (``make flat-timing``, ``ir-spread``,
``eco-flat-timing``, ``eco-ir-spread``). The hand-off did not run.

Route repair (``repair_r13``, 12 threads)::

    REPAIR: port chains: 5 runs bypassed, 22 buffers removed, setup under 15.0 ps and detour over 20.0 um
    REPAIR: repaired: setup at slow 16.0 ps, at fast 152.9 ps, hold at fast 12.0 ps, at slow 23.1 ps
    REPAIR: routing: 92993 nets routed, 2118 of them on new guides, 0 router violations
    REPAIR: final: setup at slow 19.8 ps, at fast 160.7 ps, hold at fast 11.5 ps, at slow 24.0 ps
    VT SWAP: after: 0 cells swapped, setup at slow 17.1 ps, at fast 159.7 ps, hold at fast 11.5 ps, at slow 24.0 ps

Top ECO (``eco_top_04``, on ``repair_r13`` with ``eco_09``'s views)::

    REPAIR: clock plan: after 37 buffers, mean 563.6 ps, earliest -39.4 ps, latest 46.4 ps (estimate before routing)
    REPAIR: input ports: port_buffer_12 at pt_in_data[420], 1 loads, worst load slew 344.6 ps at SS
    REPAIR: repair: 79 cells added, 0 resized, 188 rewired, 0 removed
    REPAIR: routing: 93527 nets routed, 561 of them on new guides, 0 router violations
    REPAIR: final: setup at slow 12.0 ps, at fast 161.5 ps, hold at fast 10.1 ps, at slow 24.0 ps
    VT SWAP: after: 0 cells swapped, setup at slow 15.4 ps, at fast 163.0 ps, hold at fast 10.1 ps, at slow 24.0 ps

Sign-off runs (``signoff run signoff/LEVEL.toml -j 6``, no ``--record``)::

    SIGNOFF PASS sfp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sfp_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL sfp_top (not signed off): 28 passed; failed: electrical; open: ir; not applicable: frozen, antenna, rebuilt, faults
            fail slew/func/SS: 1 pins over; worst hold30525/A 0.3446 ns (at most 0.32)
    SIGNOFF FAIL sfp_top_eco (not signed off): 29 passed; failed: clocks; open: ir; not applicable: antenna, rebuilt, faults
            fail port_skew/func/SS/clk: 0.047543 ns (at most 0.04715), u_vox_load.wr_data[24]$_DFF_P_/CLK at 0.6112, mean 0.5637; 1 of 2079 port registers over

============================  ==============  ==============  ==============  ==============
sign-off figure               ``repair_r11``  ``repair_r13``  ``eco_top_02``  ``eco_top_04``
============================  ==============  ==============  ==============  ==============
setup func SS / TT / FF (ps)  +8.7 / +115.2   +17.7 / +113.3  +11.5 / n/r     +15.4 / +117.1
                              / +165.8        / +159.0                        / +162.3
hold func FF / SS (ps)        +3.5 / +26.4    +11.5 / +24.0   +11.1 / n/r     +10.1 / +24.0
setup shift SS (ps)           +721.6          +715.2          n/r             +721.4
slew pins at SS               0               1               0               0
port skew (ps, limit 47.15)   41.6            46.4            41.2            47.5
clock pin slew (ps)           56.2            52.2            n/r             53.1
IR VDD / VSS, tool row        3.00% / 4.49%   3.00% / 4.49%   3.02% / 4.52%   3.02% / 4.52%
DRC, LVS, router violations   0, clean, 0     0, clean, 0     0, clean, 0     0, clean, 0
placed cells                  93,873          93,146          93,939          93,225
cell area (um2)               12,583          12,530          12,592          12,540
utilization                   73.9%           73.8%           73.9%           73.8%
power (mW)                    226.38          226.29          227.41          227.33
verdict                       OPEN (ir)       FAIL            OPEN (ir)       FAIL
============================  ==============  ==============  ==============  ==============

n/r: not read for this record. Own checks: top targets met (SLVT 16.3%
of 93,146 cells) and ECO'd top targets met; top scan shift PASS, 24
chains, and the same on the ECO'd top; flat timing of ``repair_r13`` with
``lane_13`` PASS in all four sessions (func SS setup +17.5 ps, hold at FF
+4.8 ps); IR with the lane load in place 0.97% VDD, 0.99% VSS, PASS;
flat timing of ``eco_top_04`` with ``eco_09`` PASS in all four sessions
(func SS setup +13.1 ps, hold at FF +5.2 ps); IR of the ECO'd top with
the lane load in place 0.97% VDD, 0.99% VSS, PASS. The lane checks as in
the first part (sum-paths 180.8 ps and eco-sum-paths
+30.6 ps against 200 ps, listed misses).

.. image:: eco_top_04.png
   :width: 360

The ECO'd top of this run (``eco_top_04``), cells coloured by unit as in
the README's picture.

The two new misses
------------------

* ``repair_r13``, one slew pin: the bypass left ``pt_in_data[420]``
  driving its 180 um crossing itself, and hold repair then put a ``BUFx2``
  (``hold30525``) at the far end; its input reads 344.6 ps at SS. This
  session times a net changed before repair on its old extraction (the
  bypassed loads read 74.7 to 171.0 ps in ``trial_r15``), so the port
  buffer step did not see it. The top ECO's own pass, reading the new
  extraction, put ``port_buffer_12`` on this port, and the ECO'd top has
  no slew pin. Fix (232c673): a port whose chain is bypassed from the pin
  always gets the port buffer. ``trial_r15`` (estimate only): 5 buffers,
  repaired estimate unchanged at +16.0 / +12.0 ps.
* ``eco_top_04``, port skew 0.4 ps over: ``u_vox_load.wr_data[24]`` at
  47.5 ps after the mean, which the repair's estimate read as 46.4 ps;
  the clock plan acts only on the early side. Fix (52b11e6): a port
  register more than 42 ps after the mean gets the SLVT twin of its leaf
  buffer. A plan-only run of the top ECO on ``repair_r13`` moved four
  leaves of ``u_vox_load.head_clk`` to ``BUFx8_ASAP7_75t_SL``; latest
  46.4 to 40.9 ps (estimate before routing).

Neither fix has been routed in this run.

A routed check of the first fix (``repair_r14``)
------------------------------------------------

Outside ``make signoff``, in a scratch clone of 232c673 with copies of
``lane_13``'s files and ``top_16``'s final database, the route repair ran
at 8 threads (the other runs were beside it), then the swaps, the GDS and
``signoff run signoff/sfp_top.toml -j 8``::

    REPAIR: input ports: port_buffer_14 at pt_in_data[420], 1 loads, worst load slew 74.7 ps at SS, chain bypassed
    REPAIR: repaired: setup at slow 16.0 ps, at fast 152.9 ps, hold at fast 12.0 ps, at slow 23.1 ps
    REPAIR: routing: 92993 nets routed, 2122 of them on new guides, 0 router violations
    REPAIR: final: setup at slow 1.6 ps, at fast 145.4 ps, hold at fast 10.5 ps, at slow 23.4 ps
    VT SWAP: after: 2 cells swapped, setup at slow 9.5 ps, at fast 150.0 ps, hold at fast 10.5 ps, at slow 23.4 ps
    FAIL  electrical   11 of 13 items passed, 299 s
            fail slew/func/SS: 1 pins over; worst input107/A 0.3225 ns (at most 0.32)

The bypassed port ``pt_in_data[420]`` now has its buffer and no slew pin,
but another pass-through input, ``pt_in_data[135]`` into its input buffer
``input107``, reads 322.5 ps at SS. On the same database before repair
that port sat at the input-port step's 300 ps threshold (300.1 ps in the
plan-only run on ``repair_r12``); the full reroute moved it past 320 ps
here and not on ``repair_r13`` (12 threads). The threshold's 20 ps margin
does not cover the reroute of a port net; not fixed. Worst load slew of
each input port's net on ``top_16``'s extraction (OpenSTA session on its
final database, SS)::

    over 300 ps     10 ports (buffered by the step)
    280 to 300 ps   12 ports, pt_in_data[135] at 283.1 ps among them
    260 to 280 ps    8 ports
    250 to 260 ps    5 ports

``pt_in_data[135]`` went from 283.1 ps to 300.1 ps (``repair_r12``) and
322.5 ps (``repair_r14``) through reroutes alone. A threshold near 260 ps
would buffer 30 ports, close to the 32 with which ``repair_r9``'s router
stalled. The worst setup
endpoint also moved (``pt_in_data[312]``, +1.6 ps before the swaps): a
route at 8 threads is not the route at 12.

The sign-off run::

    SIGNOFF FAIL sfp_top (not signed off): 26 passed; failed: clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults
            fail port_skew/func/SS/clk: 0.047653 ns (at most 0.04715), u_vox_load.wr_data[24]$_DFF_P_/CLK at 0.6112, mean 0.5635; 1 of 2079 port registers over
            fail sfp_lane: no run of its own has judged this GDS; see 'signoff help levels'
            fail power_mw: 70.305, recorded as 226.38 (within 4.53)

Setup +8.6 ps at SS, hold +10.5 ps at FF, 93,150 placed cells, DRC 0,
LVS clean. The port skew miss is the late register of ``eco_top_04``
again, now on the closed top (47.7 ps); 52b11e6 is aimed at it and was
not in this run. The scratch clone held no sign-off run of the lane, so
``levels`` failed and the top's power and IR analysis left the lanes
out: 70.3 mW, and the IR check passed under its pending row. Those two
figures of this run are not valid and are not used anywhere.

A port net's slew moves with the reroute
----------------------------------------

Worst load slew of each input port's net, OpenSTA sessions on the final
databases with their own extraction at SS, for the ports whose loads are
the same cells at the same places in all three (130 ports reading over
150 ps on ``top_16``)::

    repair_r13 against top_16   mean ratio 0.987, sd 0.079, largest rise +48.0 ps (pt_in_data[436], 165.9 to 213.9 ps)
    repair_r14 against top_16   mean ratio 0.982, sd 0.081, largest rise +43.5 ps (pt_in_data[229], 261.7 to 305.2 ps)
    ports over 200 ps           largest ratio 1.174 (pt_in_data[229], repair_r13)

The route repair lays every net again from no wires, so a port net it
leaves alone still changes. ``pt_in_data[135]`` (pin at 264.1, 264.3 um,
one ``BUFx2`` at 279.2, 233.6 um, 46 um apart) carries 40.1 fF on
``top_16``, 43.4 fF on ``repair_r13`` and 45.6 fF on ``repair_r14`` in
the extracted files, the wire of a route several times its span; its
slew went 283.1, 291.0, 322.5 ps. A threshold 20 ps under the limit does
not hold that.

Fix (fc211f1): the input-port and high-fanout threshold goes from 300 to
270 ps, 50 ps (a factor of 1.185) under the library's 320 ps, above the
largest rise and ratio seen. At 270 ps the estimate-only ``trial_r16``
put 31 port buffers, and legalization took 29 of them to within 3 um of
(276, 262) um, the head of the channel east of lane 2, since the pins lie
over the lane: the crowding near which ``repair_r9``'s router stalled
with 32 buffers (before the port chains were bypassed).

A second step (2150bb0) set each port buffer halfway between its pin and
its loads, so that they spread down the channel by their loads' height
(y 175.2 to 248.9 um in ``trial_r17``). ``make signoff`` ran the route
repair with it (``repair_r15``, 12 threads, 15:03 to 16:05): 0 router
violations, final -17.5 ps at SS and +12.1 ps after 10 swaps, hold
+11.4 ps at FF. The port's own wire to the buffer then read far more
than the estimate gave. Worst load slew of the buffered port nets on
``repair_r15``'s extraction against the Manhattan distance from pin to
buffer (OpenSTA session, SS)::

    repair_r14, at the pin     10 to 46 um     21 to 46 ps, two at 116 and 165 ps (15 nets)
    repair_r15, halfway        26 to 60 um     34 to 286 ps, 5 of 16 over 150 ps
    repair_r15, halfway        61 to 133 um    65 to 434 ps, 12 of 15 over 150 ps, 6 over 320 ps

These wires take long routes through the channel head (``pt_in_data[135]``
above), so the buffer belongs next to the pin. The run was stopped in the
top ECO and the step reverted (4605d74): buffers at the pin, threshold
270 ps.

Buffers at the pins: the router ends on one short
-------------------------------------------------

``make signoff`` ran again at 4605d74 from 16:29 (the lanes SIGNOFF PASS
once more, 29 and 30 checks). Its route repair (``repair_r16``, 12
threads) reached the same repaired estimate as ``trial_r16``; the
detailed router then went 25490, 2722, 1528, 102, 13 violations in its
first five iterations and stayed between 1 and 7 for the remaining 59
(``repair_r14``, 15 buffers: 0 by its 12th)::

    REPAIR: routing: 92977 nets routed, 2201 of them on new guides, 1 router violations
    [ERROR FLW-0963] Detailed routing left 1 violations.

    violation type: Short
            srcs: net:pt_in_data[232] net:pt_in_data[18]
            bbox = (271.8670, 264.2760) - (272.0750, 264.2940) on Layer M2

The short lies at the head of the channel east of lane 2, beside the 29
buffers standing within 3 um of (276, 262) um. ``make signoff`` stopped
at 18:25; the top ECO and the top sign-off runs did not run.

Fix (c52ae5e): each port buffer is set below its pin by one of ten steps
of four rows (1.08 um), in turn, before legalization. In the
estimate-only ``trial_r18`` the 29 buffers of that channel stand over
y 254.1 to 263.5 um and x 274.4 to 276.3 um, about twice the area, at
most about 45 um from their pins; the repaired estimate is unchanged.

==================================  ==============  ==============  ==============  ==============
repaired estimate on ``top_16``     ``trial_r15``   ``trial_r16``   ``trial_r17``   ``trial_r18``
==================================  ==============  ==============  ==============  ==============
threshold, port buffers set at      300 ps, pin     270 ps, pin     270 ps,         270 ps, pin
                                                                    halfway         less steps
port buffers (bypassed ports)       15 (5)          31 (5)          31 (5)          31 (5)
nets split by fanout                3               4               4               4
setup SS / hold FF (ps)             +16.0 / +12.0   +16.0 / +12.0   +16.0 / +12.0   +16.0 / +12.0
routed as                           ``repair_r14``  ``repair_r16``  ``repair_r15``  ``repair_r17``
router violations left              0               1               0               0
port nets over 320 ps after route   1               not read        6               0
==================================  ==============  ==============  ==============  ==============

Resumed at c52ae5e
------------------

``make signoff`` started again in the same clone at 18:48 with
``trial_r18``'s step (``repair_r17``, 12 threads, 18:48 to 19:58)::

    REPAIR: repaired: setup at slow 16.0 ps, at fast 152.9 ps, hold at fast 12.0 ps, at slow 23.1 ps
    REPAIR: routing: 92977 nets routed, 2201 of them on new guides, 0 router violations
    REPAIR: final: setup at slow -0.4 ps, at fast 160.0 ps, hold at fast 7.0 ps, at slow 23.0 ps
    VT SWAP: after: 4 cells swapped, setup at slow 17.4 ps, at fast 160.0 ps, hold at fast 7.0 ps, at slow 23.0 ps

The router went 25477, 3004, 1825, 132, 9 violations, then 3 and 2, and
0 at its 14th iteration. The stage's final electrical report is empty.
Worst load slew of the input ports' nets on its extraction (OpenSTA
session, SS): none over 320 ps, one over 300 ps, ``pt_in_data[229]`` at
307.0 ps (unbuffered: 261.7 ps on ``top_16``, under the threshold); the
buffered ports' own nets read at most 250.5 ps (``pt_in_data[420]``).
Sign-off extracts again, and on ``repair_r8`` read 9.8 ps more than this
session, so ``pt_in_data[229]`` is near the limit.

The session stopped in the top ECO's router (``eco_top_05``, started
19:50). ``make signoff`` was started again in the same clone at 20:24,
still at c52ae5e; the stamps kept every finished step and the ECO began
again from ``repair_r17``'s database.

Top ECO (``eco_top_05``, 12 threads, 20:24 to 21:21)::

    REPAIR: clock plan: after 50 buffers and 1 faster leaves, mean 563.4 ps, earliest -39.8 ps, latest 41.6 ps (estimate before routing)
    REPAIR: input ports: 2 buffers, limit 270.0 ps
    REPAIR: repair: 100 cells added, 1 resized, 93 rewired, 0 removed
    REPAIR: repaired: setup at slow 17.4 ps, at fast 160.0 ps, hold at fast 12.0 ps, at slow 24.6 ps
    REPAIR: routing: 93530 nets routed, 356 of them on new guides, 0 router violations
    REPAIR: final: setup at slow 2.9 ps, at fast 161.3 ps, hold at fast 11.2 ps, at slow 25.5 ps
    VT SWAP: after: 6 cells swapped, setup at slow 12.6 ps, at fast 160.6 ps, hold at fast 11.2 ps, at slow 25.5 ps

The late port-register step (52b11e6) made one leaf of
``u_vox_load.head_clk`` SLVT (``u_vox_load.wr_data[226]`` 42.9 ps after
the mean). The ECO's own input-port step buffered the two ports that
``repair_r17`` left near the limit, ``pt_in_data[229]`` (307.0 ps) and
``pt_in_data[199]`` (283.3 ps). The router went 25457, 2988, 1781, 79,
17, then 16 to 3, and 0 at its 14th iteration.

Both top sign-off runs followed side by side (``-j 6`` each, 21:22 to
22:08)::

    SIGNOFF OPEN sfp_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN sfp_top_eco (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults

Every check but the IR tool row passes on both. ``make signoff`` then ran
the top's own checks, flat timing, the IR checks with the lane load in
place and the hand-off (22:29, ``HANDOFF DONE 22 files``); it ended with
exit 2 on the two sum-register margin steps, the listed misses.

==================================  ===============  =================
figure (sign-off run)               ``repair_r17``   ``eco_top_05``
==================================  ===============  =================
verdict                             OPEN, 29 passed  OPEN, 30 passed
setup func SS / FF                  +16.5 / +159.8   +12.1 / +159.1 ps
hold func FF / SS                   +7.0 / +23.0     +11.2 / +25.5 ps
setup shift SS                      +715.7 ps        +714.5 ps
worst slew at SS (limit 320 ps)     307.0 ps         271.5 ps
port skew at SS (limit 47.15 ps)    42.9 ps          42.2 ps
clock slew at TT (limit 60 ps)      52.2 ps          54.4 ps
DRC markers, router violations      0, 0             0, 0
LVS                                 clean            clean
frozen against ``repair_r17``       (not a check)    pass
placed cells                        93,163           93,263
cell area                           12,532 um2       12,542 um2
utilization                         73.8%            73.8%
SLVT share (targets check)          16.3%            16.3%
power, workload at TT               226.32 mW        227.35 mW
IR tool row, VDD / VSS              3.00% / 4.49%    3.02% / 4.52%
IR with lane load in place          0.97% / 0.99%    0.97% / 0.99%
scan shift                          PASS, 24 chains  PASS, 24 chains
flat timing, func SS setup          +16.0 ps         +13.8 ps
flat timing, hold FF                +4.8 ps          +5.4 ps
==================================  ===============  =================

The worst slew of ``repair_r17`` is ``wire19018/A``, the one load of
``pt_in_data[229]`` (a wire buffer): 307.0 ps on sign-off's extraction,
the same figure as the flow's session read (on ``repair_r8`` sign-off had
read 9.8 ps more). The lane and the ECO'd lane sign-off runs at c52ae5e (in the
resumption started at 18:48) gave SIGNOFF PASS with ``lane_13``'s and
``eco_09``'s figures.

``signoff run --release`` on ``eco_top_05`` was run by hand after
``make signoff``, in the same clone with its own output folder (``-j 4``,
22:33 to 23:38)::

    SIGNOFF FAIL sfp_top_eco (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

The IR row fails under the release bars with the same figures; every other
check passes.

A clean clone of 4b7474b
------------------------

4b7474b differs from c52ae5e in records only. ``make signoff`` started in
a fresh clone of it with an empty ``build/`` at 22:32 on 2026-12-25 (same
thread counts). The session stopped it at 01:30 in the route repair; it
was started again in the same clone at 01:45 on 2026-12-26, and the route
repair began again from its start. At 03:52 the kernel's out-of-memory
killer ended the top's sign-off run (13.7 GB), ten minutes in: a third
top sign-off run, the ``--record`` run below, stood beside the two of
``make signoff``. Everything else went on; ``make signoff`` was started
again at 04:42 and ran the top's sign-off and the steps behind it alone.
Every step thus ran once to its end in one clone at one commit:

==============================================  ======  ======  ========
step                                            start   end     minutes
==============================================  ======  ======  ========
lane to GDS and views                           22:32   23:04   32
top to GDS (``top_17``)                         23:04   01:17   133
lane ECO and views                              23:04   23:28   24
lane and ECO'd lane sign-off runs               23:28   23:51   23
lane checks, ECO'd lane checks                  23:51   23:53   2
top route repair, swaps, GDS (``repair_r18``)   01:45   02:43   58
top ECO, swaps, GDS (``eco_top_06``)            02:43   03:42   59
ECO'd top sign-off run                          03:42   04:30   48
top checks, ECO'd top checks                    03:52   04:13   21
ECO'd flat timing and IR, hand-off              04:30   04:39   9
top sign-off run, alone                         04:42   05:26   44
top flat timing and IR                          05:26   05:36   10
==============================================  ======  ======  ========

Every product is the same bytes as the release clone's, date fields
aside (SHA-256 of each file; GDS headers, SPEF ``*DATE`` lines and
report dates differ):

==========================================  =======================
this clone                                  release clone
==========================================  =======================
lane, lane views (``lane_14``)              ``lane_13``
ECO'd lane, its views (``eco_10``)          ``eco_09``
top through GDS (``top_17``)                ``top_16``
route repair (``repair_r18``): final        ``repair_r17``
database, DEF, netlist, SDC
top ECO (``eco_top_06``): final database,   ``eco_top_05``
DEF, netlist, SDC
hand-off: 22 files; all but GDS, SPEF and   the hand-off at c52ae5e
the sign-off reports equal
==========================================  =======================

The flow's own lines read as before::

    REPAIR: repaired: setup at slow 16.0 ps, at fast 152.9 ps, hold at fast 12.0 ps, at slow 23.1 ps
    REPAIR: routing: 92977 nets routed, 2201 of them on new guides, 0 router violations
    REPAIR: final: setup at slow -0.4 ps, at fast 160.0 ps, hold at fast 7.0 ps, at slow 23.0 ps
    VT SWAP: after: 4 cells swapped, setup at slow 17.4 ps, at fast 160.0 ps, hold at fast 7.0 ps, at slow 23.0 ps
    REPAIR: routing: 93530 nets routed, 356 of them on new guides, 0 router violations
    REPAIR: final: setup at slow 2.9 ps, at fast 161.3 ps, hold at fast 11.2 ps, at slow 25.5 ps
    VT SWAP: after: 6 cells swapped, setup at slow 12.6 ps, at fast 160.6 ps, hold at fast 11.2 ps, at slow 25.5 ps

The four sign-off runs of the clone::

    SIGNOFF PASS sfp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sfp_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN sfp_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN sfp_top_eco (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults

Their figures equal those of the table in the previous section, digit
for digit as the report files give them (setup, hold, slew, port skew,
clock slew, power, area, utilization, cell counts, IR). The own checks:
four-state reset PASS; targets met on all four; scan shift PASS (lane 4
chains, both tops 24); flat timing PASS in all four sessions on both
designs with the same summary (ECO'd: func SS +13.8 ps, hold FF
+5.4 ps; closed: func SS +16.0 ps, hold FF +4.8 ps); IR with the lane load in place 0.97% VDD,
0.99% VSS on both, PASS; hand-off built (``HANDOFF DONE 22 files``).
``make signoff`` ended with exit 2 on the two sum-register margin steps,
the listed misses, as before.

Figures recorded
----------------

``signoff run --record`` on each configuration, in a second clone of
4b7474b whose ``build/`` points at this clone's products (its own output
folders, ``-j 3``, beside the run above), renewed ``runs/signoff.csv``
with these products' figures:

====================  ========================================  ===========
configuration         verdict                                   record
====================  ========================================  ===========
``sfp_lane``          SIGNOFF PASS, 28 passed                   13 figures
``sfp_lane_eco``      SIGNOFF PASS, 29 passed                   13 figures
``sfp_top``           SIGNOFF OPEN, 28 passed, open: ir         14 figures
``sfp_top_eco``       SIGNOFF OPEN, 29 passed, open: ir         14 figures
====================  ========================================  ===========

A recording run counts its ``record`` check as not applicable, so each
passes one check fewer than its run in ``make signoff``. The lane rows
move from an earlier lane run's figures to ``lane_14``'s (setup 35.7 to
23.3 ps, hold 4.0 to 5.5 ps); the ECO'd lane's are unchanged; the top
rows move from ``repair_r11``'s and ``eco_top_02``'s to these.

Not run
-------

* ``make signoff`` in one uninterrupted piece: the clone above was
  resumed twice at the same commit, once after the session stop and once
  after the out-of-memory kill; the stamps kept only finished steps.
