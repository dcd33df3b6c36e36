Top ECO with the pass-through first cells spread
===============================================

``eco_top_09`` ended its router on three shorts at lane 2's north-east
corner, as ``repair_r16``, ``repair_r20`` and ``eco_top_08`` had. We read
the corner, tried blockages there at global route, moved the cells that
crowd it (``eco_top_10``), and routed the one short left by a mend that
holds every other net (``eco_top_10`` mend).

Cause
-----

* The corner on ``eco_top_09``. Between lane 2's obstruction (263.273 um)
  and the die edge (264.33 um) lies a band 1.06 um high. At x = 271.8 um
  every M2, M4 and M6 track of that band carried a pass-through port net
  running east (27 M2, 20 M4 and 15 M6 wires), and the pins at x = 271.0
  to 272.2 um dropped their via stacks through them.
* The sinks. Each pass-through pin stands over a lane, where no row lies,
  so the first cell behind it (the input buffer of the port, a port buffer
  of the route repair or a repeater) stands at the head of a channel. In
  the channel east of lane 2, 152 of them stood in the top 14 um (95 in
  the top 4 um), while their own loads stand further down (``input440`` at
  259.6 um drives its load at 217.5 um). So about 150 port nets turned
  into that channel at its head, across the corner.

Global route trials
-------------------

A scratch session on ``repair_r19``'s database with every wire cleared,
the flow's layer adjustments, 30 congestion iterations and routing
obstructions over the band (from the lanes' obstruction to the die edge)
gave:

==========================================  ========  ==================
obstruction (lane top band)                 layers    overflow
==========================================  ========  ==================
none                                        --        0 (77 s)
every lane, whole width                     M2-M6     194
every lane, whole width, 100 iterations     M2-M6     167
every lane, whole width                     M2-M5     93
east 8 um of each lane                      M2-M6     153
east 4 um                                   M2-M6     60
east 2 um                                   M2-M6     56
east 1.2 um                                 M2-M6     45
east 1.2 um                                 M2-M5     101
==========================================  ========  ==================

The overflow lay on M5 to M7 over lane 2's east end (x = 259 to 272 um,
y = 217 and 254 to 264 um). The corner is at its capacity, and no
obstruction there routes. The incremental global router of the route
repair reroutes only nets whose pins move, so an obstruction could not be
tried there without a full global route in any case.

Fix
---

* First cells (1e012cc). The route repair moves each first cell that
  stands in the top 40.5 um of a channel down by one of ten steps of 15
  rows, in pin order, no lower than its highest load. On the ECO's
  estimate this moved 222 of 513 first cells; in the channel east of lane
  2 the top 4 um then held 16 instead of 95. At global route the band
  still carried about as many nets as before (99 nets with guides over
  lane 2's last 17 um against 94), and obstructions still overflowed (34
  to 178), so the change eases the via stacks at the corner, not the
  band's load.
* Mend (e32d6aa). The mend now routes only the nets that the router's
  report names while every other net is held as special wiring of its own
  shapes, and restores the held nets' wires afterwards. Trials on the
  failed databases:

  ===============================  ========================  ==========================
  trial                            released nets             router, by iteration
  ===============================  ========================  ==========================
  ``eco_top_09``, guides kept      the 6 of the shorts       21, 6, ... 3, then DRT-0300
  ``eco_top_09``, own route        74 in a 3 x 1.8 um box    421, 55, ... 3 (28 iterations)
  ``eco_top_10``, own route        47 in a 1 x 0.7 um box    124, 14, ... 1, stopped
  ``eco_top_10``, own route        the 2 of the short        0
  ``eco_top_10``, wires set aside  the 2 of the short        1 after 30 iterations
  ``eco_top_10``, committed mend   the 2 of the short        0
  ===============================  ========================  ==========================

  The router stopped with a segmentation fault in
  ``io::Writer::updateDbAccessPoints`` whether the cells' pin access was
  kept or computed afresh; with ``-no_pin_access`` it writes back cleanly.
  Held nets that keep their wires lose them when the router writes back,
  so the wires are detached before the router and attached again after
  it. With the wires set aside already during the global route, the
  global router led the two nets back through the corner; with the wires
  present it took them round on M5 to M7 (178 um of guide), and the router
  routed them in one iteration.

eco_top_10
----------

The top ECO on ``repair_r19`` at 1e012cc (12 threads, 13:38 to 15:57),
against ``eco_11``'s views::

    REPAIR: pass-through first cells: 222 of 513 moved down their channels, 40.5 um at most
    REPAIR: repair: 80 cells added, 4 resized, 378 rewired, 11 removed
    REPAIR: parasitics: 1579 of 1579 touched nets estimated after legalization
    REPAIR: repaired: setup at slow 6.5 ps, at fast 76.6 ps, hold at fast 12.0 ps, at slow 24.7 ps

The router read 26,461, 3,341, 2,318, 263, 116 violations in its first
five iterations (``eco_top_09``: 26,200, 3,552, 2,189, 220, 107), 1 from
its 22nd iteration on, and ended after 2 h 19 min of detailed routing on
one short at the corner::

    violation type: Short
        srcs: net:pt_in_data[146] net:pt_in_data[111]
        bbox = (271.8670, 263.5920) - (272.0750, 263.6100) on Layer M2
    [ERROR FLW-0963] Detailed routing left 1 violations.

The mend of the recipe then started the old way and read 273 violations by
40% of its first iteration; it was stopped, the mend was changed, and the
recipe's remaining steps ran at e32d6aa (16:14 to 16:19)::

    REPAIR: mend: 91383 nets held, 1573733 shapes
    REPAIR: mend: 2 nets routed again, 0 router violations, 91383 held nets restored, 0 of them without wires
    REPAIR: final: setup at slow -0.5 ps, at fast 71.6 ps, hold at fast 0.5 ps, at slow 11.6 ps
    VT SWAP: before: setup at slow -15.0 ps, hold at fast 7.9 ps
    VT SWAP: after: 6 cells swapped, setup at slow 5.6 ps, at fast 79.0 ps, hold at fast 7.9 ps, at slow 25.1 ps

The worst setup path after the mend runs from ``pt_in_data[337]`` through
``port_buffer_32``, a port buffer of this repair that the spread took down
its channel: the port's own wire reads 134.9 ps at SS. The router's own
checker on a fresh session reads, in the box 250 to 290 um by 240 to
264.33 um, the short on the failed database and not on the trial's mended one;
both read the same six end-of-line and spacing markers on M6 at x = 262 to
264 um, which the router's report did not list.

Sign-off of the mended database
-------------------------------

``signoff run signoff/sfp_top_eco.toml -j 6 --record`` (16:19 to 17:14)
gave SIGNOFF FAIL with 26 checks passed. Routing and LVS failed only on
the pending rows of ``eco_top_09``'s shorts, which it had read at its
start::

    FAIL  lvs          7 of 8 items passed, 831 s
            fail pending/shorts: nothing fails under the pending row sfp_top_eco:lvs:shorts: remove the row
    FAIL  routing      6 of 7 items passed, 1128 s
            fail pending/*: nothing fails under the pending row sfp_top_eco:routing:*: remove the row

With the rows removed, ``--only routing,lvs`` into a folder of its own
(16:50 to 16:59) read::

    PASS  lvs          7 of 7 items passed, 392 s
    PASS  routing      6 of 6 items passed, 546 s

Electrical failed on two slew pins, both on pass-through nets that this
run had routed anew::

    FAIL  electrical   7 of 13 items passed, 310 s
            fail slew/func/SS: 2 pins over; worst _117604_/A2 0.3498 ns (at most 0.32), port_buffer_32/A 0.3236 ns (at most 0.32)

Setup read +5.6 ps at SS and hold +8.0 ps at FF in both modes, DRC
passed, and the IR tool row stood at 3.02% VDD and 4.52% VSS (retried).

Slew
----

``port_buffer_32`` drives ``pt_in_data[337]``'s loads; the spread had
taken it down the channel, and the port's own wire ran 233.6 um for 48 um
between pin and buffer. ``port_buffer_net_3`` ran 158.9 um straight down
the channel to ``_117604_``. A larger or faster driver on the second left
it at 313.0 to 332.8 ps (``BUFx16f`` to ``BUFx6f`` SLVT), so the nets are
routed again instead. ``route_slew.tcl`` (6afe8f4) does that after the
threshold-voltage swaps, with every other net held as in the mend
(17:15 to 17:19)::

    REPAIR: slew: 2 pins over the limit: _117604_/A2 port_buffer_32/A
    REPAIR: slew, 2 nets routed again, 0 router violations, 91383 held nets restored, 0 of them without wires
    REPAIR: final: setup at slow 5.6 ps, at fast 79.0 ps, hold at fast 7.9 ps, at slow 25.1 ps
    REPAIR: slew: 0 pins over the limit after routing

On the final database the two pins read 265.3 ps and 102.3 ps at SS.

Sign-off
--------

``signoff run signoff/sfp_top_eco.toml -j 10 --record`` on the final
database (17:19 to 17:55)::

    PASS  electrical   13 of 13 items passed, 224 s
    PASS  lvs          7 of 7 items passed, 873 s
    PASS  routing      6 of 6 items passed, 1203 s
    OPEN  ir           0 of 2 items passed, 1461 s
            fail drop/VDD: 3.0181 % (at most 1.5), 21.1 mV at u_lane2 (230.832, 181.98) [open: tool: ...]
            fail drop/VSS: 4.5176 % (at most 1.5), 31.6 mV at u_lane0 (45.552, 181.979) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 2111 s
    SIGNOFF OPEN sfp_top_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

From the slack check::

    func  SS  worst max 0.005589  worst min 0.025064
    func  FF  worst max 0.078836  worst min 0.008008
    shift FF  worst max 0.834679  worst min 0.008008

and from ``--only clocks -v`` on the same database into a folder of its
own (17:53 to 18:28)::

    pass port_skew/func/SS/clk: 0.044931 ns (at most 0.04715), u_fp_gen.reciprocal.stage[18].divisor_q[16]$_DFF_P_/CLK at 0.5912, mean 0.5463; 0 of 2079 port registers over

Every check but the IR tool row passes (the row is the sign-off
analysis's lane load model, retried on this database with the same
figures).

The project's own checks on this database (``make eco-top-views eco-sdc
eco-targets-top eco-scan-shift-top eco-flat-timing eco-ir-spread
handoff``, 17:19 to 18:07): targets met, scan shift PASS on 24 chains,
both modes' stand-alone constraints read back alone with the same figures
at all 1,683 ports, flat timing with ``eco_11`` PASS in all four sessions,
IR with each lane's load in place PASS, and a hand-off of 26 files with
its warning that the top is not signed off::

    func   SS  4.1   0.0  24.3  0.0  0  4  PASS
    func   FF  79.1  0.0   7.3  0.0  0  4  PASS
    shift  FF  834.7 0.0   7.3  0.0  0  4  PASS
    VDD worst 6.78 mV (0.97% of 0.70 V, limit 1.50%) at u_lane3_tile_51_15 (362.256, 231.833) pass
    VSS worst 7.05 mV (1.01% of 0.70 V, limit 1.50%) at delaybuf_26_clk (216.540, 39.420) pass
    HANDOFF WARNING sfp_top_eco is not signed off (SIGNOFF OPEN)

Before and after
----------------

==========================  ==================  ======================
item                        ``eco_top_09``      ``eco_top_10``
==========================  ==================  ======================
first cells in the channel  95                  16
head (top 4 um, east of
lane 2)
router violations           3 shorts            1 short, 0 after the
                                                mend
setup, func SS              +9.0 ps             +5.6 ps
hold, both modes FF         +10.4 ps            +8.0 ps
slew pins over 320 ps       0                   2 after the mend, 0
                                                after the slew stage
port skew, func SS          46.2 ps             44.9 ps (47.15)
routing, LVS                fail                pass
sign-off                    FAIL, 27 passed     OPEN, 29 passed (IR
                                                tool row)
==========================  ==================  ======================

Not checked
-----------

* The closed top was not rebuilt with the spread, the held-net mend or
  the slew stage; ``repair_r19`` keeps its misses.
* ``eco_top_10`` rests on ``repair_r19``; ``make`` from an empty
  ``build/`` would repair the closed top again first.
* The global-route trials ran in a scratch session on ``repair_r19``'s
  database, not as a flow stage; their script is not kept.
* The router's own checker, on a fresh session, reads six end-of-line and
  spacing markers on M6 near x = 262 to 264 um on the failed database and
  on the trial's mended one; the router's report and sign-off's routing,
  DRC and LVS checks did not flag them, they were not looked into further,
  and the checker was not run on the final database.
