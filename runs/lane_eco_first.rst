Lane ECO: first run of the cone replacement (eco_01)
====================================================

``make eco-lane`` on the routed ``lane_11`` (commit 6ee3d71 onward, patched
RTL of the saturating-sum change) synthesized the patched lane with the
lane's own settings and ran ``flow/sfp_lane/eco.tcl``.

What ran
--------

The script found the changed endpoints by register name and replaced their
fan-in cones::

    ECO: endpoints: 256 changed registers, 2 new registers, ports drn_spare
    ECO: old cone: 3248 cells, 3032 removable, 216 inverters and buffers shared with unchanged logic
    ECO: removed: 3032 cells, 3031 nets
    ECO: added: 3516 cells
    ECO: placement: 3516 new cells legalized, 0 existing cells moved, largest move 4.9 um

The new flag flop hangs on an ungated leaf and the spare flop on the beat
registers' leaf, as review E3 asks. On the ``lane_09`` copy the same
script's placed database passed the sign-off command's ``equiv`` and
``rtl`` checks against the patched RTL (run outside the project's
configuration, before routing).

Cause of the stop
-----------------

The two flat syntheses share no combinational cell, so the cones hold the
whole accumulator, not only the clamp (review E1). The 3,516 new cells were
placed at the centroids of their connections, which crowds them at the
memories' pins. Global routing ended with overflow on every layer::

    Total           951851        162930           17.12%            10 / 10 / 1928

and detailed routing did not converge (violations 26,481, 7,364, 5,670,
5,274, 5,063 in iterations 0 to 4, 14 GB). We stopped it.

==============================  ==================
figure                          ``eco_01``
==============================  ==================
cells removed, added            3,032, 3,516
existing cells moved            0
global route overflow           1,928
router violations, iteration 4  5,063 (stopped)
==============================  ==================

Next
----

* Spread the new cells by a global placement of only the new cells at the
  lane's density, with the existing cells fixed, before legalizing.
* Or keep the frozen adder and add only the clamp select, the overflow
  test and the two flops (about 80 cells in a plain synthesis of the
  change), with the patched synthesis as the equivalence reference.

Not run: repair, extraction, routed timing, sign-off of the ECO'd lane.
