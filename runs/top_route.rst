Top: first route
================

Run ``top_11`` took the top from synthesis to GDS at 14 threads against the
routed lane's views (``lane_09``), with the scan chains ordered by clock
branch and the tile port and pass-through registers on plain enables
(commit bc1d82b).

Clock tree and global route
---------------------------

With the chains ordered by branch, hold repair after the tree needed 10,499
buffers and met every endpoint, where ``top_10`` had stopped at 18,197::

    [INFO RSZ-0046] Found 6170 endpoints with hold violations.
        final |       0 |   10499 |            0 |    +1.1% |  15.000 |   0.000 | u_drain_collect.g_link[3].head_beat[33]$_DFF_P_/SI

Global route had no overflow. Setup repair there left 80 endpoints, the
worst at clock-gate enables inside the engines, whose gates' clock pins run
ahead of their registers as the tile port's did::

        final |       2 |     869 |       84 |     12 |    57 |    +0.0% |  -43.062 |    -9564.2 |     -925.7 |     80 | g_engine\[2\].u_engine.g_word\[1\].u_gate.icg/ENA

Detailed route
--------------

Detailed routing went from 21,512 violations after the first iteration to
15 after the fifth, and kept those 15 to its last iteration. All 15 lie on
M6 at x = 0, where west-edge pins of ``s_axis_vox_tdata`` and
``apb_paddr[11]`` stand on the M6 supply straps (shorts and spacing with
``VDD`` and ``VSS``). The pin step places the west and east pins on M4 and
M6 and keeps them off no strap. Next: keep those pins off the M6 straps, as
the lane's pin script does for its M5 straps, or put them on M4 alone.
