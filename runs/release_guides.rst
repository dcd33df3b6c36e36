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

Second run of make signoff
--------------------------

The machine was replaced before the first run's top ECO ended, and its
build folder was lost. We ran ``make signoff`` again from an empty
``build/`` at c26d86a (74b6195 and two commits of records), at the same
thread counts, from 22:01 on 2026-12-28, and signed off the closed top by
hand beside the top ECO, since the release step waits for the ECO to end
(``signoff run signoff/sfp_top.toml -j 3`` into a folder of its own, from
02:10).

==============================================  ======  =======  =======
step                                            start   end      minutes
==============================================  ======  =======  =======
lane to GDS and its views (``lane_17``)         22:01   22:36    35
top to GDS (``top_20``)                         22:36   00:50    134
ECO'd lane, both lane sign-off runs and checks  22:36   about    under 50
                                                        23:25
top route repair to GDS (``repair_r23``)        00:50   02:09    79
top ECO (``eco_top_12``)                        02:09   running
closed top's sign-off by hand                   02:10   running
==============================================  ======  =======  =======

Every build step repeated the first run's figures: both lanes SIGNOFF PASS
(29 and 30 checks passed), the top's final estimate -11.05 ps with the
same router counts (25,353, 3,097, 2,112, 132, 21, 10, ... 0), and the
route repair the same lines as ``repair_r22`` above, from the guide check
to the slew stage's 0 pins over. The top ECO again passed its guide check
(91,406 nets, 0 without guides) and was routing (172 violations at
03:37).

The closed top's sign-off (``repair_r23``; the same build as
``repair_r22``), by check as far as it had run at 04:01:

========================================  ==================  ===================
figure                                    ``repair_r19``      ``repair_r23``
========================================  ==================  ===================
setup, func, SS                           +0.1 ps             +8.6 ps
hold, func, FF                            +2.2 ps             +2.4 ps
hold, shift, FF (``scan_en`` to           -11.5 ps            +0.3 ps
``u_vox_load.wr_data[187]`` SE)
data pins over the slew limit             1 (390.1 ps)        0
port skew, SS (limit 47.15 ps)            55.1 ps, 2 regs     47.4 ps, 1 reg
clock slew, TT (limit 60 ps)              passed              61.1 ps, 1 pin
routing rules                             passed              6 violations
========================================  ==================  ===================

The check lines that fail::

    fail rules/Corner_Spacing/M4: 2 in .../routing/violations.txt: net19102 and net19228 at 252.409 96.948 um, net19218 and net19249 at 257.491 98.004 um
    fail rules/Lef58EolKeepOut/M4: 3 in .../routing/violations.txt: net19218 and net19257 at 274.649 205.200 um, ...
    fail rules/Lef58SpacingEndOfLine/M4: 1 in .../routing/violations.txt: net19218 and net19257 at 274.649 205.212 um
    fail slew/func/TT: 61.089 ps (at most 60), g_engine[0].u_engine.p1_amp[7]$_DFF_P_/CLK; 1 of 12792 pins over
    fail port_skew/func/SS/clk: 0.047447 ns (at most 0.04715), u_fp_gen.reciprocal.stage[18].divisor_q[16]$_DFF_P_/CLK at 0.5948, mean 0.5473; 1 of 2079 port registers over

* lock, design, size, structure, equiv, crossings, grid, LVS, parasitics,
  corners, bench, placement, coverage, power, macros, constrained,
  exceptions, sdc, gatesim and mutants pass. The electrical and slack checks fail
  only on the two pending rows that no longer fail (the slew pin and the
  shift hold miss), which we removed.
* All six routing violations lie between a net that the slew stage
  routed again (net19218, net19228) and a held net beside it. The held
  routing turns every other net into special wiring for its router,
  which reported 0 violations: we take it that the router does not apply
  these end-of-line and corner rules against special wiring (inferred
  from the nets named, not reproduced). The top ECO clears and routes
  every net again; whether it carries any of them over, its sign-off
  will show.
* The clock slew miss is on one flop of lane engine 0's ``p1`` gated
  branch at TT only; the port skew is the register that the route
  repair's clock plan moved to a faster leaf buffer (47.1 ps estimated
  before routing).

Not checked
-----------

* The top ECO of the second run was still routing when this record was
  written, and the closed top's sign-off had not ended its DRC, IR and RTL
  checks. The top ECO's wire check and swaps, its sign-off,
  the top's checks, flat timing, the IR checks and the hand-off have not
  run, so ``make signoff`` has not yet run through with the fix.
* The first failure was not rerun on the top. Its cause is inferred from
  the report lines above and the scratch reproduction.
* The held routing's spacing violations were not reproduced or mended.
