Top: route repair with a full detailed route (repair_r8)
========================================================

``repair_r6`` and ``repair_r7`` stopped in the detailed router on the same
untouched pin (``DRT-1231``, ``g_engine[2].u_engine.p3_high[24]/SI``). We
read the router's source for that message: a worker raises it when none of
a pin's access points lies inside the worker's box, for a pin that the
kept wire of its net reaches inside that box. The scan input sits in the
middle of its cell (0.46 to 0.59 um of 1.35 um), so no neighbour can cover
it. The wire kept from ``top_15``'s route lands where that run's pin access
put an access point, and the repair session's pin access puts them
elsewhere: it grouped the cells into 601 unique instances, where the final
route had 598. We did not confirm this in a debug session of the router.

Fix
---

* The detailed router starts from no wires. The global router still
  reroutes only the touched nets, so every other net keeps its guides.
* If ``check_antennas`` finds a violation, ``repair_antennas`` and one more
  detailed route run before the stage judges.
* Hold is repaired to 3 ps, since every net is routed again.

``repair_r8`` (commit 3204ce4, 8 threads, on ``top_15``'s final database)::

    before: setup at slow -67.8 ps, at fast 42.8 ps, hold at fast -0.1 ps, at slow 14.0 ps
    clock plan: u_vox_load_head_clk_delay_2 removed from u_vox_load.head_clk
    clock plan: u_vox_load_head_clk_delay_1 removed from u_vox_load.head_clk
    clock plan: clkbuf_3_2__f_g_engine\[2\].u_engine.g_word\[1\].u_gate.gclk BUFx8_ASAP7_75t_L to BUFx12_ASAP7_75t_L
    repair: 239 cells added, 81 resized, 721 rewired, 2 removed
    legalization: 320 cells legalized, 92049 locked cells in place
    routing: 93241 nets routed, 2240 of them on new guides, 0 router violations
    final: setup at slow 4.4 ps, at fast 153.7 ps, hold at fast -4.5 ps, at slow 15.3 ps
    runtime: 7329 s

Repair added 118 long-wire buffers, 113 hold buffers, 7 load buffers and one
clone; setup repair reached +10.7 ps on its estimate and hold repair +3.0 ps.
The router took 106 min (24,732 violations after the first iteration, 2,945,
1,823, 90, then 0; 25.2 GB at its peak), as the final route of ``top_15``
did (24,873 after the first, 110 min).

Sign-off of repair_r8
---------------------

``signoff run signoff/sfp_top.toml --record -j 5`` on the repaired database,
every check run:

    OPEN  electrical slew/func/SS: 6 pins over; worst wire19027/A 0.394 ns (at most 0.32); TT 1 pin 0.3442 ns; FF 1 pin 0.3201 ns
    OPEN  slack      hold/func/FF: -0.004458 ns, u_vox_load.wr_data[128]$_DFF_P_/QN to u_vox_banks.g_bank[6].u_bank.u_macro/wd_in[0]; 2 of 26874 endpoints miss, by 0.007811 ns in all
    OPEN  clocks     port_skew/func/SS/clk: 0.053245 ns (at most 0.04715), u_pass_ctrl.geom[194]$_SDFF_PP0_/CLK at 0.5158, mean 0.569; 2 of 2079 port registers over
    OPEN  ir         drop/VDD: 3.0011 %, drop/VSS: 4.4887 % (the tool row)
    PASS  drc, routing, lvs, macros, equiv, bench, mutants, gatesim, goals and 16 more
    SIGNOFF OPEN sfp_top (not signed off): 25 passed; open: ir, slack, clocks, electrical

Setup +6.3 ps at SS; power 226.25 mW; cell area 12,536 um2; 68 min at five
jobs. The record's figures were written with ``--record``. Own checks on
the same database: targets met, scan shift PASS (24 chains), IR with the
lane load in place 0.97% VDD and 0.99% VSS (a pass), flat timing SS setup
+3.9 ps and FF hold -4.5 ps on the same two paths as sign-off.

=========================  ======================  =====================
item                       top_15 (final stage)    repair_r8
=========================  ======================  =====================
setup, SS                  -67.0 ps, 63 endpoints  +6.3 ps
hold, FF                   +0.65 ps                -4.5 ps, 2 endpoints
slew pins, SS / TT / FF    133 / 109 / 123         6 / 1 / 1
port skew                  90.9 ps (259 regs)      53.2 ps (2 regs)
clock pin slew, TT         60.1 ps (4 pins)        met
router violations          0                       0
=========================  ======================  =====================

* Setup: the pass-through input into station 1 is met after repair; we
  did not trace which of the repair's changes took it.
* Hold: both misses are the memories' write data from the voxel head
  registers (``u_vox_load.wr_data[128]`` into banks 6 and 2). Removing two
  delay buffers moved those registers earlier (hold at FF before repair
  -20.3 ps at ``g_bank[3]``'s write data); repair
  met hold to +3.0 ps on its estimate, and the routed wires took 7.5 ps of
  it. Setup likewise fell from +10.7 ps to +4.4 ps. The stage now repairs
  setup to 15 ps and hold to 12 ps.
* Slew: six input pins of long-wire and input buffers (worst ``wire19027/A``
  0.394 ns at SS), whose routed wires came out longer than the estimate.
  The route repair's own closing report lists the same six pins, so the
  next repair from this database takes them.
* Port skew: with the head registers back near the mean, the two port
  registers furthest out are ``u_pass_ctrl.geom[194]`` and one more, 53.2 ps
  before the mean of 569.0 ps. The clock plan now has a band of 38 ps: the
  route repair puts a ``BUFx2`` in front of the clock pin of each port
  register earlier than that.

Clock plan for the port registers
---------------------------------

Both early port registers sit on ``u_pass_ctrl``'s geometry branch, behind
its own clock gate: all 296 registers of that branch came 53 to 56 ps before
the mean. ``geom[269]`` drives a chain's scan output; ``geom[194]`` is reached
from no port (its data comes from pclk's command registers), so sign-off's
set of port registers is not only what the ports reach.

* The clock plan gives ``u_pass_ctrl.geom_clk`` one delay buffer, and the
  route repair now also adds the buffers that a branch lacks, between its
  gate and the net the gate drives, as the tree hook does.
* The route repair then puts a ``BUFx2`` in front of the clock pin of each
  register more than 38 ps early that a port reaches or that sits at a
  crossing from or to pclk (2,768 registers on ``repair_r8``, against
  sign-off's 2,079 port registers).

We ran the stage on ``repair_r8``'s database up to the repair
(``REPAIR_PLAN_ONLY=1``), on the session's estimate, which has no wire on
the new clock nets::

    clock plan: u_pass_ctrl_geom_clk_delay_0 added on u_pass_ctrl.geom_clk
    clock plan: 2768 port registers, mean arrival 569.3 ps at SS, earliest -45.3 ps, latest 43.0 ps

The branch buffer moved the geometry registers by 10 ps on that estimate,
so the per-register step still buffers the earliest of them. The routed
figure is not known.

Top ECO from repair_r8 (eco_top_01)
-----------------------------------

The top ECO (``flow/sfp_top/eco.tcl``, the route repair stage with the
ECO'd lane's views and the ECO's constraints, commit 412ac7a, 8 threads) ran
on ``repair_r8``. Two earlier starts did not finish: one was killed for
memory while ``repair_r8`` routed beside it, and one was stopped in its
router to take the new margins::

    before: setup at slow 3.2 ps, at fast 153.3 ps, hold at fast -21.3 ps, at slow -23.3 ps
    repair: 204 cells added, 21 resized, 269 rewired, 0 removed
    legalization: 225 cells legalized, 92348 locked cells in place
    routing: 93631 nets routed, 881 of them on new guides, 0 router violations
    final: setup at slow -67.2 ps, at fast 160.4 ps, hold at fast 1.0 ps, at slow 15.2 ps
    runtime: 6170 s

The hold misses that the ECO's constraints add (the collector's path for
``drn_spare``, -23.3 ps at SS) and ``repair_r8``'s two were repaired and
stay met after routing. Setup fell to -67.2 ps on a pass-through input::

    55.31 1092.88 ^ wire18972/Y (BUFx16f_ASAP7_75t_R)
    41.90 1134.78 ^ wire30976/Y (BUFx2_ASAP7_75t_L)
   214.94 1349.72 ^ wire18971/Y (BUFx16f_ASAP7_75t_R)
   ...
   -67.19   slack (VIOLATED)

``wire30976`` is one of this run's long-wire buffers: a ``BUFx2`` that now
drives the long wire into ``wire18971`` (215 ps). The session times the
nets that repair makes with no wire at all, since only the final stage's
SPEF is read, so neither repair_design nor repair_timing saw that load.
``repair_r8`` came through the same blind spot with +6.3 ps by chance.
The fix has to give the new nets a wire estimate while the old nets keep
their extracted parasitics; it is not written yet. Estimating every net
from the global route instead is no answer here: global route read these
input wires 57 to 64 ps faster than sign-off on ``top_15``.

Sign-off of eco_top_01
~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/sfp_top_eco.toml --record -j 6``::

    FAIL  slack      setup/func/SS: -0.064156 ns, pt_in_data[306] to u_pt_station1.out_data[306]$_DFFE_PP_/D; 1 of 26866 endpoints miss
    FAIL  electrical slew/func/SS: 5 pins over; worst wire19027/A 0.3892 ns, wire18971/A 0.3811 ns; TT 3 pins; FF 1 pin 0.3201 ns
    FAIL  clocks     port_skew/func/SS/clk: 0.053812 ns (at most 0.04715), u_pass_ctrl.geom[269]$_SDFF_PP0_/CLK at 0.5155, mean 0.5693; 2 of 2079 port registers over
    FAIL  ir         drop/VDD: 3.0209 %, drop/VSS: 4.5177 % (the tool row)
    PASS  frozen     4 of 4 (logic, pins, pin order and outline against repair_r8)
    PASS  hold, equiv, lvs, routing, macros, power, rtl, gatesim, bench and more
    SIGNOFF FAIL sfp_top_eco (not signed off): 26 passed; failed: ir, slack, clocks, electrical

The pending rows of the ECO'd top were written while this run went on,
so it reads FAIL where the closed top reads OPEN. Power 227.31 mW, cell
area 12,551 um2, 71 min at six jobs; figures written with ``--record``.

Hold is met at every corner: the ECO's new collector path and
``repair_r8``'s two write-data pins were taken by the 12 ps margin. The
slack and slew misses sit on the one pass-through input behind
``wire30976``, and the port skew is ``repair_r8``'s, unchanged. Own checks
on the ECO'd top: targets met against the closed top's macros, scan shift
PASS (24 chains), IR with the lane load
in place 0.97% VDD and 0.99% VSS (``make eco-ir-spread``, a pass).

Flat timing of the ECO'd design (``make eco-flat-timing``, ``eco_top_01``
with ``eco_08``): func SS setup -66.2 ps (the same pass-through input),
hold +21.6 ps; shift SS +721.7 ps and +21.6 ps; func FF +158.9 ps and
+5.1 ps; shift FF +832.1 ps and +5.1 ps. Only func SS fails. Paths inside
the lanes keep 30.6 ps of setup at SS and 5.1 ps of hold at FF.

``signoff run signoff/sfp_top_eco.toml --release -j 5`` (its own folder)
gave SIGNOFF FAIL, 27 passed, on the same four checks.

Not checked
-----------

* The stage with the new margins, the branch buffer and the port-register
  buffers has not routed the top. ``eco_top_01`` carries the new margins
  but not the clock plan's port steps.
* We did not run the router in a debug session on the DRT-1231 pin, so the
  cause given above rests on the source and the unique-instance counts.
