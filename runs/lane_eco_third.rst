Lane ECO: full reroute after repair at global route (eco_03)
===========================================================

``eco_03`` ran ``flow/sfp_lane/eco.tcl`` on a copy of the routed ``lane_11``
with the patched netlist of ``eco_01`` at 6 threads. The cone replacement,
spreading and legalization are those of ``eco_02`` and gave the same counts
(3,032 cells removed, 3,516 added, 0 existing cells moved).

Cause and fix
-------------

In ``eco_02`` only the touched nets were routed, among the kept wires of the
other 41,000 nets, and the detailed router stalled near 195 violations on M1
and M2 at the new cells' pins. The full lane, by contrast, routes clean from
scratch in 13 minutes at 8 threads (``lane_11``). The script now destroys
every signal wire after legalization, routes the lane globally, repairs on
global-route parasitics (as the flow's own global-route stage does, with
only the repaired cells legalized), and then runs the detailed router once
on the whole lane. Only what fails after extraction is repaired and routed
again among the kept wires.

::

    ECO: routing: wires of 45955 nets destroyed, 4665 of them touched by the change
    Total          1377307        392126           28.47%             0 /  0 /  0
    ECO: after global route, before repair: setup into u_acc_rmw at slow -137.7 ps, ...
    ECO: repair_timing at global route: 44 cells added or resized
    ECO: after repair at global route: setup into u_acc_rmw at slow -6.7 ps, ...
    ECO: route_1: all nets routed, 0 router violations
    ECO: after the first detailed route: setup into u_acc_rmw at slow -30.9 ps, setup at slow -30.9 ps,
      at fast 179.0 ps, hold at fast 8.4 ps, at slow 21.2 ps

The one failing endpoint after routing is the new flag register
(``u_acc_rmw.tile_overflow``). The repair after routing met it by resizing
four cells (-30.9 to +1.8 ps). The same call also repaired hold to the
flow's 15 ps margin and inserted 57 hold buffers on paths that already met
hold (+8.4 ps at fast). Routing their nets among the kept wires fell to 13
violations by iteration 5 and stayed there, with the router at 24 GB. With
the top's detailed route running beside it, the machine had 1 GB left, so
we stopped the run.

======================================  ==============  ==================
figure                                  ``eco_02``      ``eco_03``
======================================  ==============  ==================
nets routed in the first pass           4,665 touched   45,955, all
global route overflow                   0               0
detailed route violations, first pass   195 (stalled)   0 after 6 iterations
first pass time, threads                over 40 min, 4  23 min, 6
flag path after the first route         not reached     -30.9 ps
second pass                             not reached     13 violations
                                                        (57 hold buffers)
======================================  ==============  ==================

The next run repairs setup after routing as before and hold only where it
fails (margin 0).

Not checked
-----------

The slacks above are the flow's own, with its extraction and both corners
in one session, not the sign-off command's. No database was written, so
equivalence, scan, antennas and sign-off were not run on it.
