Top ECO with the corner keep-out
================================

The ECO'd top of the mended RTL had no routed database: ``eco_top_08``
and, before it, ``repair_r16`` ended their routers on shorts between
pass-through port nets at lane 2's north-east corner. This run
(``eco_top_09``) is the top ECO on ``repair_r19`` with two changes to the
route stages; it is finished as its router left it, so that sign-off
measures it.

Cause and fix
-------------

* Corner. On ``eco_top_08`` two of the ECO's new port buffers
  (``port_buffer_29`` and ``port_buffer_30``, ``BUFx6f``) were legalized
  into the top row at the head of the channel east of lane 2, where the
  pass-through nets from the pins over lane 2's east end (x 268 to
  272 um) drop to M2 and M4. Legalization now holds a placement blockage
  of four rows by 8 um over that corner while new cells move (2fa8402).
* Pin without an access point. The route mend stopped on DRT-1231 at
  ``u_fp_gen.index_hold[2].j[1]/SI`` as ``repair_r20`` had. The mend now
  reads each such pin from its log, clears that pin's net too and runs
  again, at most three times; ``ROUTE_MEND_AS_IS = 1`` finishes a failed
  database without routing (0d452ff).

eco_top_09
----------

The top ECO on ``repair_r19`` at 2fa8402 (12 threads, 05:12 to 09:46),
against ``eco_11``'s views written from its routed SPEF. Its repair is
that of ``eco_top_08`` to the figure::

    REPAIR: repair: 80 cells added, 4 resized, 378 rewired, 11 removed
    REPAIR: repaired: setup at slow 6.5 ps, at fast 76.6 ps, hold at fast 12.0 ps, at slow 24.7 ps

The keep-out held the new cells out of the corner, and the router still
ended there. It read 26,200, 3,552, 2,189, 220, 107 violations in its
first five iterations, 5 from about 06:50, 3 from about 07:35, and ended
at 09:46 (4 h 24 min of detailed routing, the last iteration 52 min) on
three shorts between pass-through port nets at the corner, on M2 inside
the core and on M4 and M6 above it::

    violation type: Short
        srcs: net:pt_in_data[271] net:pt_in_data[139]
        bbox = (271.5070, 263.7000) - (272.0750, 263.7180) on Layer M2
    violation type: Short
        srcs: net:pt_in_data[104] net:pt_in_data[235]
        bbox = (271.8130, 264.1440) - (272.1170, 264.1680) on Layer M4
    violation type: Short
        srcs: net:pt_in_data[107] net:pt_in_data[103]
        bbox = (272.0530, 264.1280) - (272.1470, 264.1600) on Layer M6
    [ERROR FLW-0963] Detailed routing left 3 violations.

So the corner is crowded by the port nets themselves, not by new cells.
The lane's abstract obstructs M1 to M5 only up to 0.517 um under its top
edge and 0.216 um inside its east edge; the M2 short lies in that strip
and the M4 and M6 shorts above the core's edge, all on nets whose pins
stand over lane 2's east end. ``repair_r9`` (32 violations),
``repair_r16``, ``eco_top_08`` and this run all ended their routers at
this corner; ``repair_r17`` and ``repair_r19`` routed to 0 violations at
their 14th and 28th iterations.

The route mend started on the failed database with the known pin's net
(``net27170``) and the six port nets cleared, and was stopped after two
minutes, before its router ran, since its router would have needed about
25 GB beside the closed top's route repair that ran at the same time.
The failed database was then finished as it stands (``ROUTE_MEND_AS_IS``,
145 s), ``vt_swap.tcl`` swapped one cell, and the GDS was written::

    REPAIR: mend: the failed database finished as it stands, 3 router violations kept
    REPAIR: final: setup at slow 14.9 ps, at fast 61.9 ps, hold at fast 8.2 ps, at slow 16.3 ps

Sign-off
--------

``signoff run signoff/sfp_top_eco.toml -j 6 --record`` (09:54 to 11:10)
gives SIGNOFF FAIL with 27 checks passed: routing and LVS fail on the
three shorts, the IR tool row stands as before (3.02% VDD, 4.52% VSS,
retried), and every other check passes, DRC (its deck merges the touching
shapes, and LVS names the shorts) and mutants among them. The pending rows
of the shorts were written while the run was in progress, after it had
read the list; ``signoff run signoff/sfp_top_eco.toml --only routing,lvs``
into a folder of its own (11:11 to 11:40) then read both as open::

    OPEN  lvs          6 of 7 items passed, 571 s
    OPEN  routing      4 of 8 items passed, 1583 s

The full run's lines::

    FAIL  lvs          6 of 7 items passed, 1130 s
            fail shorts: 3 shorts: pt_in_data[103] to pt_in_data[107], pt_in_data[104] to pt_in_data[235], pt_in_data[139] to pt_in_data[271]
    FAIL  routing      4 of 8 items passed, 2161 s
    PASS  drc          3 of 3 items passed, 4512 s
    SIGNOFF FAIL sfp_top_eco (not signed off): 27 passed; failed: routing, lvs; open: ir; not applicable: antenna, rebuilt, faults, record

From the slack and clock checks::

    func  SS  worst max 0.009000  worst min 0.022497
    func  FF  worst max 0.070538  worst min 0.010371
    shift FF  worst max 0.834335  worst min 0.010371
    port_skew/func/SS/clk  0.046181 ns (at most 0.04715), u_fp_gen.reciprocal.stage[18].divisor_q[16]$_DFF_P_/CLK at 0.5928, mean 0.5466

The project's own checks on this database: targets met, scan shift PASS
on 24 chains, both modes' stand-alone constraints read back alone with
the same figures at all 1,683 ports, IR with each lane's load in place
0.97% VDD and 1.01% VSS (PASS, estimate), and flat timing with ``eco_11``
PASS in all four sessions (``make eco-targets-top``,
``eco-scan-shift-top``, ``eco-sdc``, ``eco-ir-spread``,
``eco-flat-timing``)::

    func   SS  10.7  0.0  22.5  0.0  0  4  PASS
    func   FF  70.5  0.0   7.3  0.0  0  4  PASS
    shift  FF  834.3 0.0   7.3  0.0  0  4  PASS

``make handoff`` then wrote 26 files and warned that the top is not
signed off::

    HANDOFF WARNING sfp_top_eco is not signed off (SIGNOFF FAIL)
    HANDOFF DONE 26 files in build/handoff, listed in build/handoff/MANIFEST.tsv

Before and after
----------------

==========================  ==================  ======================
item                        ``repair_r19``      ``eco_top_09``
                            (closed top)        (ECO'd top)
==========================  ==================  ======================
setup, func SS              +0.1 ps             +9.0 ps
hold, func FF               +2.2 ps             +10.4 ps
hold, shift FF              -11.5 ps            +10.4 ps
port skew, func SS          55.1 ps             46.2 ps (47.15)
slew pins over 320 ps       1                   0
router violations           0                   3 shorts
==========================  ==================  ======================

Not checked
-----------

* No mend of a failed top has run to its end, so whether the mend with
  the known pin's net cleared routes the three shorts away is not known.
* The three shorts are not repaired, and no routing blockage over the
  strip along lane 2's north edge was tried; such a blockage needs a full
  global route of the top, not the incremental one of the route repair.
* The closed top's route repair with the keep-out (``repair_r21``) is in
  its own record line in the run table.
