Lane ECO: flag path and routing patches (eco_04 to eco_07)
==========================================================

Each run applies ``flow/sfp_lane/eco.tcl`` to a copy of the routed
``lane_11`` with the patched netlist of ``eco_01``, through the flow's
``run`` target (6 threads up to ``eco_06``, 8 for ``eco_07``). The cone
replacement is the same in every run: 3,032 cells removed, 3,516 added, no
existing cell moved, every wire destroyed and the lane routed again in full.

Flag path
---------

The only endpoint that failed after routing was the new flag register
``u_acc_rmw.tile_overflow``. Its path starts at a select copy, fans out
through about 285 ps of select buffering to the column adders, and ends in
the flag's OR and enable. The sum registers behind the same adders were met,
because the lane's clock plan delays their branch by two buffers (R8). The
flag sat on an undelayed leaf of the ungated tree.

=======  =============================================  ===========  ===========  ===========
run      change                                         after repair after first  final
                                                        at global    detailed     (flow)
                                                        route        route
=======  =============================================  ===========  ===========  ===========
eco_04   hold after routing repaired only where it      -6.7 ps      -30.9 ps     -11.5 ps
         fails (57 needless hold buffers in eco_03)
eco_05   flag clock behind the sum branch's two delay   -16.8 ps     -30.5 ps     stopped
         buffers
eco_06   setup repaired to 25 ps at global route and    +28.2 ps     +6.0 ps      +9.2 ps
         to 10 ps after routing
eco_07   no extraction before the database is written,  see below
         no repair after routing
=======  =============================================  ===========  ===========  ===========

In ``eco_04`` the repair after routing met the flag path on its own
estimate (+1.8 ps), and the reroute of the four resized cells took 13 ps
back. ``eco_05`` gained 46 ps at global route from the delayed clock
(-137.7 ps to -91.1 ps before repair), but the repair stops at zero slack,
and legalization and routing then took 15 to 30 ps. With the margin in
``eco_06`` the path kept +6.0 ps through routing.

Sign-off of eco_06
------------------

We installed ``eco_06``'s database in ``build/eco/sfp_lane/results``, wrote
its GDS with the flow's ``do-gds`` and ran ``signoff run
signoff/sfp_lane_eco.toml``. Every check passed except three, all from one
cause::

    PASS  slack        36 of 36 items passed
    PASS  frozen       3 of 3 items passed
    PASS  bench        15 of 15 items passed
    FAIL  lvs          fail gds/wires: 7 wires, vias or pins of the database are missing from the GDS
    FAIL  routing      fail rules/Min_Area/M2: 12909 ...
                       note: no wire has a patch: extract_parasitics drops them, so write the
                       database and the DEF before it
    FAIL  drc          fail rule/V1.M2.EN.2: 11980 of 'enclosure of V1 by M2 on one side : 5nm'

The script extracted parasitics after the first detailed route, to find what
to repair, and again before writing the database. Extraction drops the
detailed router's patches, so the written database had none. ``eco_07``
writes the database and DEF before any extraction and has no repair after
routing. The repair at global route keeps its 25 ps margin.

=============================  ================  ====================
figure (sign-off)              ``lane_11``       ``eco_06``
=============================  ================  ====================
setup, SS, func                +22.4 ps          +9.2 ps
hold, FF                       +6.6 ps           +8.7 ps
IR drop                        0.67%             0.67%
power, workload                39.06 mW          39.28 mW
cell area                      6,067 um2         6,119 um2
cells added, removed, resized  none              3,566, 3,033, 10
mutants, all and control       29/30, 19/20      93.3%, 100%
DRC, routing, LVS              clean             fail (patches lost)
=============================  ================  ====================

The worst setup at SS is the flag path, so the ECO'd lane's setup slack
into ``u_acc_rmw`` after routing is +9.2 ps in ``eco_06`` and +6.0 ps in
``eco_07`` (below). That is the figure design review R8 asked for in place
of the frozen margin.

Sign-off of eco_07
------------------

``eco_07`` ran the committed script at 8 threads. Up to the first detailed
route it gave the same figures as ``eco_06`` (0 router violations after six
iterations, +6.0 ps on the flag path), and then wrote the database before
the final extraction. We installed it as for ``eco_06`` and ran
``signoff run signoff/sfp_lane_eco.toml``. All 29 checks passed, and the
run failed only on its record check, since ``runs/signoff.csv`` had no row
for the ECO configuration yet. The run with ``--record`` that followed wrote
that row and gave ``SIGNOFF PASS sfp_lane_eco: 29 passed``::

    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  frozen       3 of 3 items passed
    ERROR record       error run: runs/signoff.csv has no row for sfp_lane_eco: run once with --record
    figures: ... setup_slack_ns=0.006015 hold_slack_ns=0.008874 ... power_mw=39.285

=============================  ================  ================  ================
figure (sign-off)              ``lane_11``       ``eco_06``        ``eco_07``
=============================  ================  ================  ================
setup, SS                      +22.4 ps          +9.2 ps           +6.0 ps
hold, FF                       +6.6 ps           +8.7 ps           +8.9 ps
power, workload                39.06 mW          39.28 mW          39.29 mW
cell area                      6,067 um2         6,119 um2         6,119 um2
DRC, routing, LVS              clean             fail (patches)    clean
mutants, all and control       29/30, 19/20      93.3%, 100%       93.3%, 100%
=============================  ================  ================  ================

The two mutants that survive in the ECO'd lane are reset mutants
(``drain.sv`` line 55, ``rst`` stuck at 0 in ``u_drain.arrive``; and
``tok_in.sv`` line 39, ``rst`` inverted in the token gate's enable). Both
are equivalent under the specified reset of 48 cycles or more: a comparison
of design and mutant on 20 seeds of 150,000 cycles (1,337 resets, 501 of them
in a drain, noise on ``tok_data`` while ``tok_valid`` is low) showed no
difference at the lane's ports outside reset, and a difference after reset
only for resets of one or two cycles. The argument is in the verification
notes, section Mutants. That comparison bench was a scratch check and is not
part of the project.

Not checked
-----------

The ECO'd lane's views, the top ECO and flat timing of the ECO'd design did
not run. ``eco_06``'s sign-off ran the DRC deck on 36 of 153 windows, as
every run does.
