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

Sign-off
--------

The top's sign-off ran in three parts on the same database, because the
whole run would not have ended in time: the source checks (lock, design,
bench, coverage, mutants, size) before the layout existed, the layout
checks without DRC, and DRC alone. Checks that failed::

    FAIL  slack        setup/func/SS: -0.024645 ns (at least 0), u_fp_gen.slot[0]$_SDFFE_PP0N_/QN to u_fp_gen.trail_position.value[25]$_DFFE_PP_/D; 26 of 26862 endpoints miss, by 0.2445 ns in all
    FAIL  electrical   slew/func/SS: 164 pins over; worst _068649_/Y 0.5173 ns (at most 0.32)
    FAIL  ir           drop/VDD: 4.1899 % (at most 1.5), 29.3 mV at u_lane2 (230.832, 181.98)
                       drop/VSS: 5.9994 % (at most 1.5), 42 mV at u_lane2 (230.64, 181.979)
    FAIL  routing      rules/Short/M6: 5 ..., rules/Metal_Spacing/M6: 10 ...
    FAIL  lvs          shorts: 2 shorts: VSS to s_axis_vox_tdata[186] to s_axis_vox_tdata[5], VDD to apb_paddr[11] to ...
    OPEN  size         70669 cells (at most 48000), buffers and ties aside

Crossings failed at first on names that the configuration had wrong (the
APB side's ``cmd_geom``, the core side's ``state_sent`` and ``status_word``)
and on the lanes' scan inputs, which the functional SDC leaves untimed. The
configuration now names them. Hold, the bench on the netlist, equivalence,
power and the grid passed.

* Setup: the worst paths run inside ``u_fp_gen`` and into clock-gate
  enables, as at global route. Not yet repaired after routing.
* Slew: 164 pins at SS, the worst 0.52 ns against 0.32 ns. The flow's
  repair at global route left them, and no repair ran after routing.
* IR drop: the worst point is inside lane 2, fed from 306 feed points a
  net on the M7 straps. Not yet diagnosed.
* Routing and LVS: the west-edge pins on the M6 straps, above.

Flat timing
-----------

``make flat-timing`` timed both levels flat on the sign-off netlists and
SPEFs (one SPEF per lane instance). Its summary, with the run's report lines,
is in ``runs/flat_timing.txt``. Every net was annotated.

=====  ======  ============  ===========  ======
mode   corner  setup (ps)    hold (ps)    result
=====  ======  ============  ===========  ======
func   SS      -24.6         -7.6         FAIL
shift  SS      +706.4        -7.6         FAIL
func   FF      +159.3        +1.3         PASS
shift  FF      +827.0        +1.3         PASS
=====  ======  ============  ===========  ======

The setup miss is the top's own, as in its sign-off. The hold miss is a
scan input port of the top's own chains at its first flop. Flat, the port's
reference is the mean clock arrival over the lanes' registers as well, so
the port figures differ from the top's own run, which met hold. Paths into,
out of and inside the lanes keep at least 27 ps of hold and 44.7 ps of setup
at SS. Without their exception the lanes' scan inputs would miss setup by
220.8 ps at SS, which is why the functional SDC makes them false paths.
