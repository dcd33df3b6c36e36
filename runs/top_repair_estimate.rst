Top: route repair with estimated new nets (repair_r9, repair_r10)
=================================================================

Cause
-----

``eco_top_01`` missed setup by 64.2 ps behind a ``BUFx2`` that its repair
had put on a long pass-through wire. The repair session reads only the
closed top's SPEF; a net that repair makes or changes loses its extraction,
and with no parasitics source set the resizer timed such nets with no wire.
``repair_r8``'s six slew pins have another cause: each is the first cell
behind a pass-through input (``pt_in_data[201]`` into ``wire19027``, and so
on), and ``repair_design`` leaves nets driven by an input port alone. Those
pins lie over lane 2 on the north edge, so the first cell sits in the
channel east of the lane, 30 to 80 um down from its head.

Fix (commit 845283f and the next)
---------------------------------

* ``est::set_parasitics_src placement`` after the SPEF: every net that
  repair touches is estimated from placement, every other net keeps its
  extraction. After repair the stage counts the untouched nets whose wire
  capacitance changed.
* A buffer (``BUFx6f``) at the pin of each input port whose loads read more
  than 300 ps at SS; legalization takes it to the head of the channel.
* The clock plan's buffers, the port buffers and the upsized clock buffer
  are legalized before repair (an upsized leaf buffer overlapped its
  neighbour, DPL-0033).
* Setup repair removes no buffer: a removed buffer merges two nets, and the
  incremental global router stopped on the merged route (GRT-0703).
* ``REPAIR_ESTIMATE_ONLY=1`` stops after the repaired estimate and writes
  the legalized database; the router's database is written before the
  stage fails on router violations. Top repair and ECO at 12 threads.

Runs
----

Every run starts from ``top_15``'s final database at 12 threads.

==============  ==========================================================
run             result
==============  ==========================================================
``repair_r9a``  stopped at the port step: ``get_nets -of_objects`` on a
                port (STA-0100); the step now walks the port's net in the
                database
``repair_r9b``  stopped in setup repair on GRT-0703 after a buffer removal;
                the ECO trial on ``repair_r8`` stopped the same way
``repair_r9c``  stopped in the new legalization before repair (DPL-0033):
                the upsized leaf buffer overlapped a register
``repair_r9``   32 port buffers at a 256 ps threshold; the router fell to
                12 violations by its 27th iteration and stayed between 9
                and 13 to the 51st; stopped, no report
``repair_r10``  11 port buffers at 300 ps; 0 router violations
==============  ==========================================================

``repair_r10`` (commit d5a6b22)::

    before: setup at slow -67.8 ps, at fast 42.8 ps, hold at fast -0.1 ps, at slow 14.0 ps
    clock plan: u_pass_ctrl_geom_clk_delay_0 added on u_pass_ctrl.geom_clk
    clock plan: 2768 port registers, mean arrival 569.3 ps at SS, earliest -45.7 ps, latest 41.2 ps
    clock plan: after 256 buffers, mean 569.6 ps, earliest -40.3 ps, latest 40.8 ps (estimate before routing)
    input ports: 11 buffers, limit 300.0 ps
    legalization: 269 clock plan and port buffers legalized before repair
    repair: 654 cells added, 68 resized, 1073 rewired, 2 removed
    parasitics: 90920 untouched nets keep their extraction, 1 changed _001411_
    parasitics: 3366 of 3366 touched nets estimated after legalization
    repaired: setup at slow 15.4 ps, at fast 145.2 ps, hold at fast 12.0 ps, at slow 27.9 ps
    routing: 93079 nets routed, 3366 of them on new guides, 0 router violations
    final: setup at slow -59.3 ps, at fast 53.6 ps, hold at fast 4.0 ps, at slow 27.6 ps
    runtime: 4891 s

repair_design buffered 131 nets (129 buffers), setup repair resized 62
cells and swapped one pin pair, hold repair inserted buffers to 12 ps. The
router took 72 min at 12 threads (25,053 violations after the first
iteration, 2,884, 1,778, 95, then 17 to 2 over 23 more, then 0; 27.0 GB at
its peak). The one untouched net whose wire changed (``_001411_``, a scan
and data net of ``u_vox_banks.read_select``) was not traced.

An ECO trial on ``repair_r8`` with the same stage up to the repaired
estimate (``REPAIR_ESTIMATE_ONLY=1``): 444 cells added, its long-wire and
load buffers ``BUFx4f`` to ``BUFx16f`` with no ``BUFx2`` among them, setup
+15.1 ps and hold +12.0 ps on the estimate (``eco_top_01``'s stage put
``wire30976``, a ``BUFx2``, on the same input wire). Not routed.

Sign-off of repair_r10
----------------------

``signoff run signoff/sfp_top.toml --record -j 8``::

    OPEN  slack      setup/func/SS: -0.06086 ns, pt_in_valid to u_pt_station1.out_data[100]$_DFFE_PP_/D; 54 of 26862 endpoints miss, by 1.674 ns in all
    OPEN  electrical slew/func/SS: 55 pins over; worst _118716_/B 0.3825 ns; TT 68 pins 0.3966 ns; FF 91 pins 0.4256 ns
    FAIL  clocks     nothing fails under the pending row sfp_top:clocks: remove the row
    PASS  drc, routing, lvs, hold, goals and 20 more
    SIGNOFF FAIL sfp_top (not signed off): 25 passed; failed: clocks; open: ir, slack, electrical
    OPEN  ir         drop/VDD: 3.002 %, drop/VSS: 4.4887 % (the tool row)

Port skew is met (40.9 ps against 47.15 ps), so the first run failed only
on the pending row that still listed it. With the row removed, a second
complete run (``--record -j 8``, its own folder, 40 min) gave::

    SIGNOFF OPEN sfp_top (not signed off): 26 passed; open: ir, slack, electrical

with the same figures: power 226.39 mW, cell area 12,582 um2, utilization
73.9%, hold +4.0 ps at FF, port skew 40.9 ps, clock slew 55.5 ps.

=========================  ======================  ======================
item                       repair_r8               repair_r10
=========================  ======================  ======================
setup, SS                  +6.3 ps                 -60.9 ps, 54 endpoints
hold, FF                   -4.5 ps, 2 endpoints    met
slew pins, SS / TT / FF    6 / 1 / 1               55 / 68 / 91
port skew                  53.2 ps (2 regs)        met
router violations          0                       0
=========================  ======================  ======================

* Hold and port skew are met: the 12 ps hold margin outlasted the reroute
  (+4.0 ps at FF after routing), and the geometry branch's buffer with the
  per-register buffers brought every port register inside the band.
* The six port-driven slew pins of ``repair_r8`` are gone.
* Every slew pin at SS (55 of 55) and the setup miss sit on one net,
  ``net16815``: ``place16816`` (``BUFx24``) drives the pass-through
  enable ``pt_in_valid`` into 118 gates of station 1. Its routed input slew
  is 0.38 ns at SS, and the ``NOR2x1`` behind it takes 188 ps::

     77.94 1260.38 ^ place16816/Y (BUFx24_ASAP7_75t_SL)
    187.93 1448.31 v _118716_/Y (NOR2x1_ASAP7_75t_R)
     51.61 1499.92 v _118717_/Y (AO21x1_ASAP7_75t_R)
    -59.33   slack (VIOLATED)

  The same net read 0.450 ns on ``top_15``'s route (the repair's opening
  report) and under 0.32 ns on ``repair_r8``'s route; it is not split in
  either repair. Repair touched it here (it is in the stage's list of
  rerouted nets), so the session timed it on the placement estimate, which
  showed no slew violation; in ``repair_r8`` it was timed with no wire.
  Neither estimate sees what the router makes of a 118-load net across
  the station, and the routes differ by 0.07 to 0.13 ns of slew from run to
  run.

Next fix (not run)
------------------

* Split the two pass-through enable nets (``net16815``, 118 loads, and
  ``net16685``, 106 loads, both over the limit on ``top_15``) in the repair
  stage by a fanout limit for the session, so that no net of that size is
  left to the estimate.
* Then the top ECO from the new closed top, its sign-off and release run.

Own checks on repair_r10
------------------------

* Targets check (``make final-targets-sfp_top``'s recipe run by hand on
  the repair's database): TARGETS MET, SLVT 16.1% of 93,863 cells.
* Scan shift simulation: SCAN-SHIFT PASS, 24 chains.
* IR with the lane load in place (``make ir-spread``): 0.97% VDD and 0.99%
  VSS against 1.5% (estimate, typical-only memories), IR SPREAD PASS.
* Flat timing with ``lane_12`` (``make flat-timing``): func SS setup
  -60.2 ps on the same net, FAIL; shift SS +721.6 ps, func FF +51.2 ps,
  shift FF +831.9 ps; hold +21.4 ps at SS and +4.0 ps at FF in both modes
  (``runs/flat_timing.txt``).

Not checked
-----------

* ``repair_r9``'s router violations were never reported, so whether the
  port buffers at the channel head caused them is not known.
* The top ECO was not run on ``repair_r10``; the ECO'd top in the records
  is still ``eco_top_01``, built on ``repair_r8``.
