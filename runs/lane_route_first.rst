Lane: first clock tree and detailed route
=========================================

Run ``lane_07`` took the placed lane of ``lane_06`` (commit a8b60d2) through
the clock tree, global route and detailed route at 8 threads, with the clock
tree hooks of commit 9016dfe. Two faults showed, one at the tree and one in
detailed routing, and both were fixed in the floorplan and the tree hooks
before ``lane_08``.

Memory clocks on one leaf
-------------------------

The tree hooks first hung the eight memory clock pins (``rclk`` and ``wclk``
of four memories) on the leaf of the nearest register that shared their
clock net. All eight chose ``clknet_leaf_2_clk``, and that leaf drove 230 fF
with a 536 ps slew at the memory pins, so the memories were clocked about
200 ps after the registers that write them. Setup and hold then met on no
memory input pin at once, and hold repair stopped::

    12  230.31  133.65   49.02  131.24 ^ clkbuf_leaf_2_clk/Y (BUFx8_ASAP7_75t_L)
              536.14  239.07  370.31 ^ gen_mem[0].u_mem.u_macro/rclk (fakeregfile_64x64)
    ...
                                -74.98   slack (VIOLATED)
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Fix: each memory now gets a clock buffer (``BUFx4``) of its own beside its
clock pins, fed from that leaf.

In the same run the clock gates' early clock pins made every ``scan_en`` path
fail its functional-mode setup check (-163 ps at ``u_col_scale`` clock gates,
-2,965 ps at the top's APB registers), and repair spent its effort there.
``scan_en`` is now a false path in the flow once the tree is built. Sign-off
holds it low in functional mode and times it at 10 ns in shift mode.

===================================  ===============  ================
after the tree (slow/fast corner)    memories on      own clock buffer
                                     one leaf         per memory
===================================  ===============  ================
worst setup, flow SDC (ps)           -124.7           -16.2
worst hold (ps)                      -74.98           -7.44
worst setup after global route       n/a              +0.3
hold endpoints after global route    n/a              0
===================================  ===============  ================

The flow's figures include its extra 200 ps on the sum registers. At global
route it met every endpoint with that margin. A separate timing session on
the tree's database, without the margin, read 211.1 ps into the sum
registers.

Memory pins off track
---------------------

Detailed routing did not converge. After 7 of 64 iterations it still held
8,859 violations and lost only about 40 an iteration::

    [INFO DRT-0199]   Number of violations = 8938.
    [INFO DRT-0199]   Number of violations = 8898.
    [INFO DRT-0199]   Number of violations = 8859.

All 8,938 violations in the report of iteration 5 lay between x = 70 and
75 um, at the memories' pin edge (end-of-line keep-out 4,911, metal spacing
906, cut spacing 796, shorts 777, rect-only 768). The memories' M4 pins stand
96 nm apart, every second M4 track. Stacked flush from the core's north edge
(y = 135.080 um and 28 um below it), every pin centre lay 8 nm off its M4
track (tracks at 12 nm + 48k), so each pin needed a jog that broke the
spacing rules with its neighbour.

Fix: each memory's bottom edge is put on a multiple of 48 nm, so every pin
lies on a track (gaps of up to 47 nm between the memories). At the top, the
voxel banks' bottom edge and the lanes' west edge follow the same rule, the
lanes for their M5 pins. The targets check now holds all three.

Not checked in this run: detailed routing to the end, antennas, the final
report and sign-off.
