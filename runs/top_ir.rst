Top: static IR drop and the grid over the lanes' memories
========================================================

``top_11`` failed sign-off's IR item with 4.19% on VDD and 6.00% on VSS
against the top's 1.5% share, worst in the middle of lane 2.

Diagnosis
---------

* By query on the routed top, no M6 or M7 strap is cut over a lane, and
  every lane M5 pin has a via to every M6 strap of its net that crosses it
  (589 VDD and 570 VSS vias a lane). The grid was complete.
* Sign-off's voltage file puts the worst node on the lane instance itself,
  on one row across the lane's middle::

      u_lane2,VDD,M1,230.8320,181.9800,0.670671
      u_lane2,VSS,M1,230.6400,181.9790,0.041996

  The analysis ties each lane's supply node to the middle of each full-height
  M5 pin, so the lane's 55.8 mA enters there. VSS reads worse than VDD only
  because its feed rows lie further from that row (9.5 and 20.5 um against
  5.5 and 24.5 um); lane 2 is worst because seven M7 pairs cross it, not
  eight. By hand the drop with that load is 3.4% and 4.8%, and with the lane
  load spread evenly 1.09%.
* ``make ir-spread`` reruns the analysis with each lane's power where the
  lane's own power table puts it. It read 3.51% VDD and 3.50% VSS at the
  memory column of lane 3. The four 64x64 memories of a lane draw 28.2 of its
  39.1 mW in one column at its east edge, under one M7 pair of the top.

Fix
---

A second M6 set halves the M6 pitch to 2.7 um, and 0.544 um M7 pairs fill
each lane's memory column between the regular pairs. The new M7 straps are
supply pins, so the chip grid feeds them by the same rule (495 points a net,
was 306).

=============================  ===========  ===========
figure                         old grid     new grid
=============================  ===========  ===========
own check, VDD                 3.51%        0.98%
own check, VSS                 3.50%        1.09%
one node a lane, VDD           4.19%        3.00%
one node a lane, VSS           6.00%        4.50%
M7 tracks used over a lane     8.2 to 8.5%  15.4 to 17.5%
M6 tracks used over a lane     15.9%        31.5%
=============================  ===========  ===========

Both grids were solved on the routed ``top_11`` with the grid rebuilt in the
session, so the figures are estimates for the next routed top. The sign-off
item stays open as a fault of its lane load model. The doubled M6 adds
routing load over the band, which the next run shows.

.. image:: top_ir_map.png
   :width: 400

Drop with the new grid and the lane load in place, VDD left and VSS right,
blue 0% to red 1.5% of 0.7 V.
