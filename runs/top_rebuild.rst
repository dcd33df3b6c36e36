Top: rebuild from synthesis and a converging route repair (top_15)
==================================================================

The build folder was lost with the machine, so both levels were built again
from the committed files at 8 threads: the lane (``lane_12``, SIGNOFF PASS
in one run), its views one corner a session, the ECO'd lane (``eco_08``),
and the top from synthesis (``top_15``, commit 1fee2cc). The top's
synthesis now reads the lane_12 LEF, so the stale lane master of
``top_14`` is gone.

Changes against top_14
----------------------

* Clock plan: the voxel head registers' gated branch was delayed by three
  buffers (``u_vox_load.head_clk``), because sign-off had them 58 to 66 ps
  before the port mean on ``top_14``.
* Global route aims its setup repair 40 ps past zero, because sign-off read
  57 ps less than global route on the long input wires.
* Route repair: starts from the final stage's SPEF instead of extracting in
  the session.

Global route and detailed route
-------------------------------

Hold repair after the tree inserted 10,224 buffers; global route had no
overflow after its extra iterations. The 40 ps margin bought nothing: setup
repair stopped at -3.3 ps (TNS -6.1 ps, the reciprocal unit's stage gates),
as on ``top_13``::

    final |  0 | 1592 | 228 | 13 | 176 | +0.1% | -3.287 | -9316.7 | -6.1 | 180 | u_fp_gen.reciprocal.stage\[26\].stage_gate.icg/ENA
    [INFO RSZ-0032] Inserted 987 hold buffers.

Detailed routing ended at 0 violations after 110 min (24,873 after the
first iteration).

Sign-off of top_15
------------------

``signoff run signoff/sfp_top.toml`` on the final database (no route
repair), every check run::

    OPEN  slack      setup/func/SS: -0.066974 ns, pt_in_valid to u_pt_station1.out_data[108]; 63 of 26862 endpoints miss, by 1.847 ns in all
    OPEN  electrical slew/func/SS: 133 pins over; worst place17794/A 0.4499 ns (at most 0.32)
    OPEN  clocks     port_skew/func/SS/clk: 0.090882 ns (at most 0.04715), u_vox_load.wr_data[24] at 0.6609, mean 0.5701; 259 of 2079 port registers over
                     slew/func/TT: 60.115 ps (at most 60), g_engine[2].u_engine.g_word[1].stored[50]; 4 of 12790 pins over
    OPEN  ir         drop/VDD: 2.9997 %, drop/VSS: 4.4886 % (lane power on one row, the tool row)

Hold met at every corner (+0.65 ps at FF; the -2.0 ps at a memory pin of
``top_14`` is gone). The lane master check, DRC (on the 206 windows the
deck drew), routing, LVS and the goal passed; the run took 53 min at six
jobs. Own checks on the same database: targets met (SLVT 16.2% of 93,211
cells), IR with the lane load in place 0.97% VDD and 0.99% VSS (``make
ir-spread``), a pass.

* Setup: the 63 misses are the pass-through input into station 1. The
  valid fans out to 512 multiplexers, and the NOR2x1 gates that synthesis
  put ahead of them drive the long wires to the station registers (197 ps
  in one gate, 0.45 ns of slew at the multiplexer). The same nets are the
  slew misses. In the repair session's timing the station register is
  clocked at 544 ps and the input budget's reference pin at 606 ps, so the
  input loses 61 ps to the tree.
* Port skew: three delay buffers moved the head registers from 66 ps early
  to 91 ps late, about 45 ps a buffer at SS. The clock plan now keeps one.
* Clock slew: one leaf of ``g_engine[2]``'s stored words, 68 ps at SS and
  60.1 ps at TT. The clock plan now sets a slew bound at SS, and the route
  repair gives such a leaf the next larger buffer.

Route repair
------------

On ``lane_12``'s final database, ``extract_parasitics`` cut the wire
entries in memory from 1,807,345 to 325,697: the router's patches are lost.
The route repair of ``top_14`` extracted before it routed, and so the
router met over half a million violations on nets that repair never
touched. Started from the final stage's SPEF instead (``repair_r5``), the
router's first iteration over the repaired nets ended at 8,208 violations,
where ``top_14``'s repairs had over 580,000 a fifth of the way in. We
stopped ``repair_r5`` there, to start ``repair_r6`` with the clock plan
changes above at once.

``repair_r6`` brings the routed tree to the clock plan (two of the head
branch's three delay buffers removed, one leaf driver from BUFx8 to BUFx12),
then repairs slew, setup to a 10 ps margin and failing hold::

    before: setup at slow -67.8 ps, at fast 42.8 ps, hold at fast -0.1 ps, at slow 14.0 ps
    repair: 183 cells added, 81 resized, 665 rewired, 2 removed
    legalization: 264 cells legalized, 92049 locked cells in place

The router went from 8,443 violations after its first iteration to 960
after the second, and then stopped in the third, 50 min in::

    [ERROR DRT-1231] Pin g_engine\[2\].u_engine.p3_high\[24\]$_DFF_P_/SI does not have access point

That pin belongs to a cell that repair did not touch, and its net was not
among the 2,017 rerouted nets. A legalized cell beside it can take its
access points. The stage now also routes again every net of the cells
beside each legalized cell, in its row and the rows above and below (43
nets for the two cells of a trial, on the same database).

``repair_r7`` ran that at 12 threads: 2,885 more nets (4,861 in all), 13,662
violations after the first iteration, and the same stop in the third
iteration at the same pin. So rerouting the neighbours' nets does not reach
the cause, and that step was taken out of the stage again. On the final database that pin's scan input is driven by the hold
buffer ``hold27240`` one site row up. To its right stood a DECAPx6 filler,
which the repair removes, so a repair cell can now abut the pin. The cause
is still open. The two ways left are to reroute every net while the guides
are kept, which costs a full detailed route (110 min at 8 threads on
``top_15``), or to keep repair cells a site away from existing pins when
they are legalized.

Not checked
-----------

* The route repair has not yet ended with a routed database, so sign-off
  still reads the final stage's database and the repaired figures above
  are the repair's own estimate.
* ``top_15`` was built with three delay buffers on the head branch, which
  the repair trims to one. A clean build now puts one there from the tree
  on, and its tree was not built.
* The margin of 40 ps at global route did not move setup there (-3.3 ps
  against -1.3 ps on ``top_13``), and it stays in the flow untested beyond
  this run.
