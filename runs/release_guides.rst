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

Not checked
-----------

* ``make signoff`` has not been run through with the fix. A rebuild from an
  empty ``build/`` at a1e7bd4 (8 threads) gave the lane at 09:55, its views
  at 09:58 and the ECO'd lane's views at 11:04. The top's detailed router
  was in its third iteration (1,724 violations after the second) at 14:30,
  when this record was written. The closed top's route repair, the top ECO
  and every sign-off of this build have not run.
* The failure itself was not rerun on the top. Its cause is inferred from
  the report lines above and the scratch reproduction.
* The guide check, run alone on this rebuild's global-routed top
  (``5_1_grt.odb``), passes: 91,099 nets, 0 without guides. The wire check
  has not run on a database of this design.
