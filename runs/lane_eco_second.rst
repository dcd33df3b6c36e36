Lane ECO: new cone spread by global placement (eco_02)
======================================================

``eco_02`` ran ``flow/sfp_lane/eco.tcl`` on a copy of the routed
``lane_11`` (``6_final.odb``) with the patched netlist of ``eco_01``, through
the flow's ``run`` target at 4 threads. The cone replacement itself is
unchanged, so the same cells go in and out::

    ECO: old cone: 3248 cells, 3032 removable, 216 inverters and buffers shared with unchanged logic
    ECO: removed: 3032 cells, 3031 nets
    ECO: added: 3516 cells

Cause and fix
-------------

In ``eco_01`` every new cell was placed at the centroid of its connections
and then legalized. That stacked the 3,516 cells on the memories' read pins,
and global routing overflowed by 1,928 around x = 60 to 66 um.

The script now runs the global placer on the new cells alone, starting from
the centroids. Every old placed cell is set FIRM for that step, so that the
placer counts it as fixed, and is set back to PLACED afterwards. The target
density is the lane's placement density (0.62), with routability mode on.
The script stops if any held cell has moved. Detailed placement then
legalizes the new cells with the old ones LOCKED, as before. Global routing
no longer runs with ``-allow_congestion``, so any overflow stops the script
before the detailed router is started. Repair now reads the flow's list of
cells not to use, which the ECO session had not set.

::

    ECO: spreading: 3516 new cells placed around 45851 held cells, mean distance from the centroid 10.9 um
    ECO: placement: 3516 new cells legalized, 0 existing cells moved, largest move 1.2 um
    Total           951792         57445            6.04%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:00:09

We also tried the placer's timing-driven mode with virtual repair. It took
four times as long and placed the flag path 9 ps worse, so it is not used.
Without ``-keep_resize_below_overflow 0`` that mode inserted and removed
buffers in the unchanged logic, which the ECO must not do.

Timing before routing
---------------------

A separate timing session on the globally routed database, with placement
parasitics and without the flow's 200 ps on the sum registers, gave these
setup slacks at SS:

=============================  =============  ==========
endpoints                      frozen lane    ``eco_02``
=============================  =============  ==========
sum registers (``row_sum``)    not read       +74.1 ps
``u_acc_rmw``, worst           +219.7 ps      -58.5 ps
=============================  =============  ==========

The worst ``u_acc_rmw`` path ends at the new flag register
(``tile_overflow``). It starts at a memory read, runs through the adder's
top bits and the OR of the column overflows, and takes 143 ps in one
inverter on the memory's output and 88 ps in a ``NOR3x1``. The design's
fallback for this path is to register the overflows and set the flag one
cycle later. The script's repair step had not run when this record was
written.

Detailed routing
----------------

==============================  ==============  ==================
figure                          ``eco_01``      ``eco_02``
==============================  ==============  ==================
cells removed, added            3,032, 3,516    3,032, 3,516
existing cells moved            0               0
global route overflow           1,928           0
global route wire length        119,205 um      40,815 um
router violations, iteration 0  26,481          5,996
router violations, iteration 1  7,364           514
router violations, iteration 4  5,063 (stopped) 198
router violations, iteration 6  not reached     195
router peak memory              14 GB           14.6 GB
==============================  ==============  ==================

Iterations 0 and 1 took 9 min 36 s and 11 min 17 s at 4 threads, and the
later ones about 2.5 min each. From iteration 2 on the count fell only
slowly (385, 216, 198, 195, 195). What remained after iteration 6 was
metal spacing on M1 (55) and M2 (96), shorts on M2 (32), and a few
end-of-line errors::

    Viol/Layer          M1     M2     M3
    EOL                  0      2      0
    Metal Spacing       55     96      1
    Short                0     32      0
    eolKeepOut           0      9      0

The M1 spacing errors suggest pin access between abutting cells rather
than congestion, but we did not look at where they are.

Not checked
-----------

When this record was written, the first detailed route was still running
past iteration 6, and the following were not yet measured: router
violations at the end,
extraction, setup and hold after repair at SS and FF, the second route of
the repaired nets, antennas and the final database. Equivalence against the
patched RTL, scan chains, clock-leaf choice of the two new flops, and the
lane's ECO sign-off were not run on this database.
