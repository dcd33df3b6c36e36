Top ECO with scan_en hold and chain heads
=========================================

The closed top of the mended RTL (``repair_r19``) missed three sign-off
items that its route repair could reach: ``scan_en`` hold in shift mode,
port skew at a chain's head, and one port-net slew pin. The route repair
was changed for the first two, the closed top's repair was run again
(``repair_r20``, failed), and the top ECO ran on ``repair_r19`` with the
changed stage (``eco_top_08``).

Cause and fix
-------------

* ``scan_en`` hold. The functional constraints cut ``scan_en`` once the
  tree is built, so no repair saw its paths, while sign-off times it at
  ``clk`` in shift mode with a 0 ps minimum input delay. The route repair
  now keeps its hold checks (the same minimum input delay) and cuts only
  its setup (3163500).
* Port skew. Sign-off counts each chain's head as a port register in
  functional mode, where ``scan_in`` has a budget; the repair's set left
  the scan inputs out, so the head of chain 19
  (``g_engine[2].u_engine.g_slot[0].stored[95]``) stood 55.1 ps before
  the mean. The set now keeps them (3163500).
* The ECO'd lane's views were written without the lane's wires. They are
  now written from the routed SPEF (3163500): the slow clock-to-output of
  ``drn_valid`` moves from 394 ps to 461 ps.
* Router. A router that ends with violations leaves its database; a stage
  of its own (``route_mend.tcl``, e2a6456) clears the wires of the nets
  and cells that the router's report names and routes again in a fresh
  session.

repair_r20
----------

The route repair with the first two changes, on ``top_18`` (12 threads,
21:13 to 23:09). Its estimate before routing::

    REPAIR: before: setup at slow -15.4 ps, at fast 83.7 ps, hold at fast -15.4 ps, at slow -12.4 ps
    REPAIR: clock plan: 2774 port registers, mean arrival 549.8 ps at SS, earliest -56.0 ps, latest 52.2 ps
    REPAIR: clock plan: clock_port_delay_1 in front of g_engine\[2\].u_engine.g_slot\[0\].stored\[95\]$_DFF_P_, -55.3 ps from the mean
    REPAIR: clock plan: after 3 buffers and 1 faster leaves, mean 549.8 ps, earliest -37.3 ps, latest 47.1 ps (estimate before routing)
    REPAIR: repaired: setup at slow 15.7 ps, at fast 75.8 ps, hold at fast 12.0 ps, at slow 25.2 ps

This run also kept the wires of every net but the 4,033 that repair
touched or that sit on a cell beside a legalized cell. The router read
17,045 and 1,950 violations in its first two iterations and then stopped
on ``DRT-1231`` at an untouched pin
(``u_fp_gen.index_hold[2].j[1]/SI``). The stage then cleared every wire
and ran the router again in the same session, which ended after 64
iterations on 1,950 violations that no iteration moved::

    [ERROR DRT-1231] Pin u_fp_gen.index_hold\[2\].j\[1\]$_DFF_P_/SI does not have access point
    REPAIR: routing: 86741 nets routed, 1715 of them on new guides, 1950 router violations
    [ERROR FLW-0963] Detailed routing left 1950 violations.

The wire-keeping route was taken out again (3163500). The closed top was
not repaired again, so ``repair_r19`` stays the closed top, and the top ECO
ran on it with the changed stage.

eco_top_08
----------

The top ECO on ``repair_r19`` at 3163500 (12 threads, from 23:12),
against the ECO'd lane's views with the lane's wires::

    REPAIR: before: setup at slow -0.7 ps, at fast 76.6 ps, hold at fast -10.8 ps, at slow -6.4 ps
    REPAIR: clock plan: 2774 port registers, mean arrival 546.2 ps at SS, earliest -55.2 ps, latest 51.7 ps
    REPAIR: clock plan: clock_port_delay_2 in front of g_engine\[2\].u_engine.g_slot\[0\].stored\[95\]$_DFF_P_, -55.2 ps from the mean
    REPAIR: clock plan: after 1 buffers and 1 faster leaves, mean 546.2 ps, earliest -35.9 ps, latest 46.6 ps (estimate before routing)
    REPAIR: repair: 80 cells added, 4 resized, 378 rewired, 11 removed
    REPAIR: repaired: setup at slow 6.5 ps, at fast 76.6 ps, hold at fast 12.0 ps, at slow 24.7 ps

The repaired setup estimate stops at +6.5 ps on the clock-gate enable
``s_axis_vox_tvalid`` to ``u_vox_load.u_skid_gate.icg``. The router read
26,303, 3,318, 2,064, 162, 70 violations in its first five iterations,
9 to 11 from the 16th to the 26th and 2 from the 43rd on, and ended after
its 60th iteration at 02:56 with two shorts between pass-through port
nets beside the north edge over lane 2, where ``repair_r16`` had ended
the same way::

    violation type: Short
        srcs: net:pt_in_data[124] net:pt_in_data[111]
        bbox = (271.8670, 263.3580) - (272.0750, 263.3760) on Layer M2
    violation type: Short
        srcs: net:pt_in_data[1] net:pt_in_data[112]
        bbox = (271.8130, 263.3760) - (272.1170, 263.4000) on Layer M4
    [ERROR FLW-0963] Detailed routing left 2 violations.

``eco_top_07`` had stood at 6 in its 48th iteration in the same way.

The route mend then ran on the failed database (02:57 to 04:08). It
cleared the wires of the four nets, with no cell within 1 um of the
shorts, and the router, starting from the kept wires in its own session,
read 740 violations after each of its first two iterations and stopped in
the third on the pin that stopped ``repair_r20``::

    REPAIR: mend: 2 violations in the router's report, wires of 4 nets cleared: {pt_in_data[111]} {pt_in_data[112]} {pt_in_data[124]} {pt_in_data[1]}
    [ERROR DRT-1231] Pin u_fp_gen.index_hold\[2\].j\[1\]$_DFF_P_/SI does not have access point

So the ECO'd top of the present RTL is not routed. Both routers that kept
wires stopped at this one pin, and both full routes of the ECO ended on
shorts between port nets at the north edge.

Before and after
----------------

==========================  ==================  ======================
item                        ``repair_r19``      ``eco_top_08``
                            (sign-off)          (estimate before route)
==========================  ==================  ======================
hold, ``scan_en`` at FF     -11.5 ps (shift)    +12.0 ps, all hold
earliest port register      -55.1 ps            -35.9 ps
latest port register        within 47.15 ps     +46.6 ps
setup, func SS              +0.1 ps             +6.5 ps
==========================  ==================  ======================

Not checked
-----------

* No top built with these changes is routed or signed off:
  ``repair_r20`` ended in routing and ``eco_top_08`` in its route mend.
* The route mend has not routed a failed database clean. Its parsing of
  the router's report was tried on a report of ``top_18`` (10 violations,
  62 nets named or beside them) and on ``eco_top_08`` (2 violations, 4
  nets).
* Why ``u_fp_gen.index_hold[2].j[1]/SI`` loses its access point whenever
  the router keeps wires was not found.
* The port-net slew miss of ``repair_r19`` has no change of its own. The
  ECO's repair read ``_117766_/A1`` at 390.1 ps on the closed top's
  extraction and left no slew pin in its estimate; no routed figure
  exists.
