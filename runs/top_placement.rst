Top: anchored units, edge pins and slew (top_12 trial)
======================================================

``top_11`` routed to GDS but failed sign-off on setup, slew, clock port skew,
one clock pin's slew, the floorplan targets and the west-edge pins. We read
the paths and the placement, changed the flow at each cause, and ran the top
to global route in a separate build (``top_12`` trial, commit 2008181 with
the ``lane_09`` views) before the full run.

Causes
------

* Slew. Of the 164 pins over 0.32 ns at SS, the worst were the inverters
  on the QN outputs of token slice registers (``_068649_/Y`` 0.517 ns), each
  driving a long wire to its lane's token pin, and the inputs of repeaters
  on those wires (``place18211/A``). Slices 0 and 3 sat 81 and 37 um from
  their lanes' token pins, pulled toward the engines by their many input
  wires. Their path to the lane spent 298 ps on one wire::

     297.7 1024.5 ^ u_lane0/tok_data[122] (sfp_lane)

* Setup. The worst path (-24.6 ps) runs from ``u_fp_gen.slot[0]`` through
  a select buffered to 37 loads, where the far sink sees 271 ps of slew and
  90 ps of wire, then 20 levels of the trail-position adder. The logic
  alone closes with about 100 ps to spare, so the wire is the cause, not
  the depth, and we left the RTL alone.
* Station 1 sat beside station 2 at the south edge, so the first cycle of
  the pass-through carried the wire from the north pins across the band,
  and ``pt_in_data[385]`` missed setup by 6.2 ps (our own STA of the routed
  top at SS).
* Edge pins. ``IO_PLACER_H = M4 M6`` put 13 west and east pins on M6, where
  the M6 straps reach the die edge; 5 of them shorted.
* Port skew. Four chain ends in the reciprocal unit's gated branches came
  55 ps after the mean clock arrival of the port registers, and a chain's
  last flop drives ``scan_out``, so it is a port register.
* Clock slew at TT (67.5 ps at ``u_vox_load.discarding``). The tree builder
  had hung three registers on trunk nets that also feed leaf buffers; this
  one saw a trunk wire across 78 x 40 um.
* Engine clock gates. At global route the worst endpoints were the enables
  of the engines' main gates. The cause is the one we met at the tile port:
  a gate's clock pin is ahead of its registers by the branch below it, so
  the enable's path loses that delay. Here the enable comes from another
  engine's registers, not from a port with a 472 ps budget, and the path
  closes.

Fixes
-----

* Slice registers that drive a lane's token pins are fixed below those
  pins, and station 1's registers below the pass-through inputs, before
  global placement (``flow/sfp_top/place.tcl``). The targets check holds
  station 1 below lanes 1 and 2.
* West and east pins on M4 only. The targets check now fails any signal
  pin that touches a supply shape on its layer. On ``top_11`` it found the
  13 pins.
* A 20% slew margin in repair.
* Chains end on a flop of the ungated tree (clock plan, scan stitch).
* Registers on trunk nets get a leaf buffer of their own after the tree
  (three on ``top_11``).

Results at global route
-----------------------

==============================  ============  ===============
figure                          ``top_11``    ``top_12`` trial
==============================  ============  ===============
setup WNS, slow corner          -71.9 ps      -0.01 ps
setup TNS                       -2,889 ps     -0.01 ps
slew violations                 7             0 (35 ps slack)
hold violations                 0             0
hold buffers after the tree     10,499        9,250
slice 0 centre (um)             86.6, 91.8    38.7, 95.0
slice 3 centre (um)             246.4, 87.2   299.2, 93.1
station 1 centre (um)           281.7, 23.2   249.2, 95.7
pins touching supply shapes     13            0
targets check                   2 missed      met
==============================  ============  ===============

The trial's worst endpoint is the enable of engine 2's main gate. The trial
stopped at global route. The port skew and the clock slew are judged only
by sign-off, so they wait for the full run.

The full run (top_13)
---------------------

``top_13`` (commit f7381a4 and earlier, ``lane_11`` views, the new supply
grid) went from floorplan to detailed routing in one run. At global route
setup was -1.26 ps (TNS -4.1 ps), with no hold violation and 25 slew
violations, and 11,393 hold buffers after the tree. Detailed routing ended
at 0 violations after 18 iterations (25,396, 3,125, 1,797, 89, then 12 or
fewer), in 76 minutes with a 22.9 GB peak. The west-edge pins, which held
15 violations in ``top_11``, routed clean.

The stage then stopped on a hook that still named the repair script taken
out after its failed trial on the lane, so the routed database was never
written::

    Error: detail_route.tcl, 73 couldn't read file "/work/main/flow/common/route_repair.tcl"

The configuration line was left behind when that script was removed. It is
gone now, and the top is routed again from global route. Nothing after
detailed routing (extraction, sign-off, flat timing, the top's own checks)
has run on the new grid and placement.
