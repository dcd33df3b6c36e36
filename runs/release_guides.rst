Top ECO routed without guides in make signoff
==============================================

``make signoff`` from an empty ``build/`` at c1b01b5 built both lanes, the
closed top and its route repair, and then stopped in the top ECO's
threshold-voltage swaps::

    REPAIR: routing: 91009 nets routed, 1297 of them on new guides, 0 router violations
    [ERROR FLW-0971] Swaps left hold at -67.2 ps.

With ``-k``, the closed top's sign-off and checks waited on the top ECO
step itself, so neither top configuration was signed off.

Cause
-----

The held routing (``route_held`` in ``route_common.tcl``, which the mend
and the slew stage call) clears the guides of every held net and gave back
only their wires. The closed top's slew stage therefore left a database in
which only the rerouted nets had guides. The top ECO's route repair routes
every net that it does not touch on its old guides, and the detailed router
leaves a net without guides unrouted and reports no violation. The final
extraction then timed those nets with no wire, which gives the hold miss.
``eco_top_10`` ran on ``repair_r19``, which no held routing had touched, so
it did not show this.

We reproduced the mechanism in a scratch session on a small routed block
(431 nets): a held routing of one net, then the route repair's sequence (a
moved cell, incremental global route, every wire cleared, detailed route).

=====================================  ==============  ==============
figure                                 before          after (a1e7bd4)
=====================================  ==============  ==============
nets with guides after held routing    1 of 431        431 of 431
nets with wires after the reroute      14 of 431       431 of 431
router violations                      0               0
guide check FLW-0976                   fails (430)     passes
wire check FLW-0977                    fails (417)     passes
=====================================  ==============  ==============

The restored guides are the same as the originals (the same 2,990 guide
boxes, layers and flags).

Fix
---

* ``route_held`` keeps each held net's guides and creates them again with
  its wires, and fails if a held net ends without them.
* The route repair fails before its detailed router if any signal or clock
  net of two or more pins has no guides (FLW-0976). Every routing stage
  fails if such a net has no wires after routing (FLW-0977).
* The closed top's sign-off and checks wait for the top ECO step to end,
  passed or failed. The ECO's exit status is kept, and the steps that read
  its results fail on it.

``make ci`` in a fresh clone of a1e7bd4 with an empty HOME: exit 0 in
2,104 s (beside the layout below).

make signoff with the fix
-------------------------

We ran ``make signoff`` from an empty ``build/`` at 74b6195 (a1e7bd4 and
two commits of records), at the flow's thread counts (8; 12 for the route
repair and the top ECO), from 16:23 on 2026-12-28.

==============================================  ======  =======  =======
step                                            start   end      minutes
==============================================  ======  =======  =======
four-state reset check                          16:23   16:23    under 1
lane to GDS and its views (``lane_16``)         16:23   17:05    42
top to GDS (``top_19``)                         17:05   19:53    168
ECO'd lane and its views (``eco_12``)           17:05   17:43    38
lane and ECO'd lane sign-off runs               17:43   18:21    38
lane checks                                     18:21   18:25    4
top route repair to GDS (``repair_r22``)        19:53   21:21    88
top ECO (``eco_top_11``)                        21:21   running
==============================================  ======  =======  =======

* Both lanes rebuilt to the figures of ``lane_15`` and ``eco_11``:
  SIGNOFF PASS with 29 and 30 checks passed (the lock check now counts),
  setup +23.3 ps at SS and hold +5.5 ps at FF for the lane, +30.6 ps and
  +9.7 ps for the ECO'd lane. Targets and scan shift pass on both; the two
  sum-register margin checks fail as listed (180.8 ps and 30.6 ps against
  200 ps).
* The top's flow: detailed route 0 violations at its 16th iteration in
  78 min (peak 23.1 GB); final estimate -11.05 ps of setup (``top_18``:
  -11.0 ps).
* The route repair (``repair_r22``) passed both checks around its router
  and reached 0 violations at its 44th iteration (26,922, 3,110, 2,187,
  245, 72, ...). The slew stage, the held routing at which the fault
  arose, gave every held net its guides back::

    REPAIR: routing: guides: 91312 nets, 0 without guides
    REPAIR: routing: 90381 nets routed, 2101 of them on new guides, 0 router violations
    REPAIR: routing: wires: 91312 nets, 0 without wires
    REPAIR: final: setup at slow -16.9 ps, at fast 77.4 ps, hold at fast -0.2 ps, at slow 17.4 ps
    VT SWAP: after: 5 cells swapped, setup at slow -17.6 ps, at fast 78.4 ps, hold at fast 2.4 ps, at slow 22.1 ps
    REPAIR: slew: 7 pins over the limit: place18173/A _117550_/A2 wire19228/A _116847_/A2 _117730_/A2 wire19218/A place18160/A
    REPAIR: slew, 7 nets routed again, 0 router violations, 91305 held nets restored, 0 of them without wires, 0 without their guides
    REPAIR: routing: wires: 91312 nets, 0 without wires
    REPAIR: final: setup at slow 9.0 ps, at fast 78.4 ps, hold at fast 0.2 ps, at slow 17.0 ps
    REPAIR: slew: 0 pins over the limit after routing

===========================================  ===================  ============
figure                                       c1b01b5              74b6195
===========================================  ===================  ============
held nets restored without guides (slew)     not counted          0 of 91,305
closed top: nets without guides at router    not checked          0 of 91,312
closed top: nets without wires after router  not checked          0 of 91,312
top ECO: nets without guides at router       not checked          0 of 91,406
top ECO: router                              0 violations, 1,297  running
                                             nets on new guides
top ECO: swaps                               hold -67.2 ps        running
===========================================  ===================  ============

The top ECO then cleared the wires of 91,009 nets and re-estimated 1,297
touched nets, the counts of c1b01b5, and its guide check passed before its
router (21:38)::

    REPAIR: repaired: setup at slow 5.6 ps, at fast 78.9 ps, hold at fast 12.0 ps, at slow 25.1 ps
    REPAIR: routing: wires of 91009 nets cleared for the detailed router
    REPAIR: routing: guides: 91406 nets, 0 without guides

The wire check, read alone in scratch sessions on the flow's own routed
databases of this run, passes too: the lane's 48,915 nets and the top's
91,099 nets, none without wires.

Not checked
-----------

* The top ECO of this run was still running when this record was
  written. Its router, wire check, swaps, both top sign-offs, the
  top's checks, flat timing, the IR checks and the hand-off of this run
  have not run, so ``make signoff`` has not yet run through with the fix.
* The failure itself was not rerun on the top. Its cause is inferred from
  the report lines above and the scratch reproduction.
