Top: routed top_14 and the first route repairs
==============================================

``top_14`` is ``top_13`` routed again from global route with the committed
flow (lane_11 views, new grid, anchored slices and station). Detailed
routing converged exactly as in ``top_13``, to 0 violations in 81 min at 8
threads (23.3 GB), and the stage wrote its database this time.

Sign-off of top_14
------------------

We ran ``signoff run signoff/sfp_top.toml`` on it and stopped the run in its
DRC check, to free memory for the route repair. Every other check finished::

    OPEN  slack      fail setup/func/SS: -0.058179 ns, pt_in_data[12] to u_pt_station1.out_data[12]$_DFFE_PP_/D;
                     632 of 26862 endpoints miss
                     fail hold/func/FF: -0.001989 ns, u_vox_load.wr_data[252]$_DFF_P_/QN to
                     u_vox_banks.g_bank[3].u_bank.u_macro/wd_in[60]
    OPEN  electrical fail slew/func/SS: 50 pins over; worst _117954_/A2 0.415 ns (at most 0.32)
    OPEN  clocks     fail port_skew/func/SS/clk: 0.066622 ns (at most 0.04715), u_vox_load.wr_data[212]$_DFF_P_/CLK
                     at 0.5256, mean 0.5922; 258 of 2079 port registers over
                     fail slew/func/TT: 77.57 ps (at most 60), g_engine[0].u_engine.g_word[0].stored[34]$_DFF_P_/CLK
    FAIL  macros     fail lef/sfp_lane: 11 differences from the LEF that the layout was made with:
                     the obstructions on LVTN, ...
    OPEN  ir         fail drop/VDD: 3.0034 % (at most 1.5), fail drop/VSS: 4.4951 %
    FAIL  lvs        fail pending/*: nothing fails under the pending row sfp_top:lvs: remove the row
    FAIL  routing    fail pending/*: nothing fails under the pending row sfp_top:routing: remove the row

==========================  ===========================================  ====================================
try         change                                       result
==========  ===========================================  ====================================
r1          database as written, guides of untouched     stopped by hand before routing, when
            nets dropped before the detailed route       the lane master fault was found
r2          as r1, layout read from DEF with the         593,040 router violations at 20% of
            lane_11 LEF                                  the first pass, 24.7 GB; stopped
r3          as r1                                        584,209 at 20%; stopped
r4          as r3, incremental global route with every   582,987 at 20%, 26.3 GB; stopped
            guide kept
==========  ===========================================  ====================================

The repair itself worked in every try. From -57.8 ps and hold -2.0 ps it
resized 395 cells (254 to a faster threshold), added 137 buffers (118 for
122 slew violations, 9 for hold) and met setup with 10 ps of margin on the
resizer's estimate::

    REPAIR: before: setup at slow -57.8 ps, at fast 97.2 ps, hold at fast -2.0 ps, at slow 23.0 ps
    REPAIR: repair: 137 cells added, 395 resized, 616 rewired, 0 removed
    REPAIR: legalization: 532 cells legalized, 92245 locked cells in place

The detailed router, however, reported over half a million violations a
fifth of the way into its first pass in all three variants, with markers
on M2 and M3 of nets that repair did not touch (``_005240_`` at x = 18.4 um).
The same script shape routed the lane ECO's 12 repaired nets to 0. We did
not find the cause in this session. The DEF reread and the guides are
ruled out, since r3 and r4 differ from r2 in exactly those.

Not checked
-----------

DRC of top_14 (stopped), the goal row (needs a complete run), ``make
ir-spread`` on top_14, flat timing and scan shift on top_14.
