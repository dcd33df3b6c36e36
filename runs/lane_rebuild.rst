Lane: rebuilt from the committed files (lane_10, lane_11)
========================================================

``lane_09`` predates the branch-ordered scan stitch, so no committed file
rebuilt it. We rebuilt the lane from the frozen RTL and the committed flow
(``lane_10``, commit 44e9603, from placement on) and signed it off in one
run.

``lane_10`` failed sign-off on slew alone::

    fail slew/func/FF: 7 pins over; worst clone5566/A 0.3291 ns (at most 0.32)

Repair at global route had left the inputs of seven cloned gates up to 9 ps
over the limit at FF after extraction. We gave repair at global route a 10%
slew margin and reran the lane from global route (``lane_11``). It passed
sign-off in one run, and its views were written one corner a session.

=================================  ===========  ===========  ===========
figure                             ``lane_09``  ``lane_10``  ``lane_11``
=================================  ===========  ===========  ===========
sign-off                           PASS         FAIL (slew)  PASS
setup slack, SS                    +35.7 ps     +21.8 ps     +22.4 ps
hold slack, FF                     +4.0 ps      +7.6 ps      +6.6 ps
cell area                          6,101.5 um2  6,066.5 um2  6,067.1 um2
power                              39.1 mW      39.05 mW     39.06 mW
sum registers, routed (R8)         183.7 ps     187.4 ps     189.5 ps
SLVT share                         28.8%        not read     29.4%
scan shift, 4 chains               PASS         PASS         PASS
targets check                      met          met          met
=================================  ===========  ===========  ===========

The sum-register figure comes from ``make sum-paths-lane-final`` with the
flow's extraction at the slow corner. The lane's pins, outline and macro
placement are those of the floorplan, which did not change. The setup
slack is 13 ps lower than ``lane_09``'s, from a different placement of the
same netlist after the new chain order. The memories' timing views are
typical only, so paths through them are estimates.
