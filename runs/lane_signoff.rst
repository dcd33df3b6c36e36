Lane: first GDS and sign-off
============================

Runs ``lane_08`` and ``lane_09`` took the lane from RTL to GDS at 7 and 8
threads, with the memories on tracks, and ran the full sign-off on each.
Both routed with no router violation and no DRC marker outside the rules
that stock blocks break. Figures are sign-off's (SS and FF with extracted
parasitics and 5% OCV), and the memories have a typical view only, so every
path that touches them is an estimate.

lane_08
-------

Sign-off failed two checks::

    FAIL  structure    6 of 7 items passed
          fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": tok_data[143]
    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[3], scan_out[0], scan_out[1]

* ``tok_data[143]`` is the token's reserved bit, which the specification
  keeps at zero. It is now listed as an unread input with that reason.
* The flow buffers the ports before the chains exist. The stitch then wired
  ``scan_in[3]`` straight to a flop's ``SI``, and two chains' last ``QN``
  straight to ``scan_out``, which also drive logic. The stitch now puts a
  buffer at every chain's ``scan_in`` and ``scan_out`` port.

The sum registers kept 186.7 ps (the flow's own extraction, slow corner),
against the 200 ps of R8. Their clock branch, behind its gate, was clocked
33 ps ahead of the select registers that feed them, so ``lane_09`` delays
that branch by two buffers.

lane_09
-------

::

    SIGNOFF PASS sfp_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

======================================  ===========  ===========
figure                                  lane_08      lane_09
======================================  ===========  ===========
setup slack, func, SS (ps)              +28.2        +35.7
hold slack, FF (ps)                     +8.7         +4.0
setup slack, shift, SS (ns)             4.56         4.56
clock latency, skew (ps)                275, 67      279, 93
IR drop (limit 1.0%)                    0.67%        0.67%
power, workload (mW)                    39.1         39.1
cell area (um2), utilization            6,107.8, 54%  6,101.5, 54%
router violations, DRC markers judged   0, 0         0, 0
sum registers, routed (ps)              186.7        183.7
memory read leg, routed (ps)            265.8        299.5
failed checks                           2            0
======================================  ===========  ===========

The delay moved the sum registers' clock later, but the rebuilt tree also
clocked their branch shallower than before, so the capture still lands
24 ps ahead of the launch (327 ps against 303 ps) and the sum registers
stayed near 184 ps. At global route the same database read 200.1 ps, so
detailed routing and extraction cost about 16 ps that the flow's margin did
not hold. Next: two more buffers on that branch and a flow margin of 230 ps.

The scan shift simulation passed on the final netlist (four chains of 970)
and the targets check passed on the final database (SLVT 28.8% of 49,417
cells). Not run on this database: flat timing with the top, which waits for
the top's sign-off.
