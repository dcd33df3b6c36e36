Saturating-sum ECO
==================

After closure the lane sums change from wrapping to saturating, and each lane
returns a sticky overflow flag on the drain's spare bit. We take the change
as an ECO on the closed lane's routed database. All four instances share the
one lane netlist, and the outline, the pins and the macro placement stay as
they are. The top's RTL does not change, because ``drain_collect`` already
forwards each lane's spare bit on ``tuser`` and sets a sticky ``LANE_STATUS``
bit per lane in ``EVENTS``. The frozen RTL, testbench and scripts stay as they
are, so make still rebuilds the frozen databases. The RTL change is
``eco/saturate.patch`` and the bench change a patch beside it
(``eco/saturate_tb.patch``), both applied by make to a copy under ``build/``.

This note is the plan for the ECO. The figures quoted from earlier runs come
from the sum-loop run record (Lane: sum-register margin at placement). The
model figures were measured with ``model/sfp_model.py``. Nothing of the ECO
flow itself has been run yet.

Specification changes
---------------------

The specification and the interface note each have a section "Saturating
sums", and the frozen behaviour is described as before. In short:

* Every add clamps to ``-2^31`` to ``2^31 - 1``. A clamped sum is an ordinary
  sum afterwards, so a later token of the other sign moves it back inside the
  range from the limit.
* A lane's flag is set by any add of the tile that clamps. All 256 drain
  beats of that tile carry it on ``drn_spare``, and so ``tuser[k]`` is 1 on
  all 256 tile beats. The flag clears when the drain has written the last
  row back to zero, and by a core reset. A user then reads from ``tuser``
  which tile clamped, and from ``LANE_STATUS`` whether any tile has since the
  last clear.
* ``LANE_STATUS[k]`` is set by every joined beat with lane ``k``'s spare bit,
  is sticky, and is cleared by writing 1 (W1C, as the other ``EVENTS`` bits).
  It can raise ``irq`` through ``IRQ_EN``.
* A core reset clears the flags with the sums and keeps ``EVENTS``. An APB
  reset clears ``EVENTS`` and leaves the lanes alone, so a flagged tile still
  leaves with ``tuser`` set and sets the bit again.
* The clamped sums and the flag follow the order in which each lane's token
  port accepts its tokens, and that order is free between engines.

The reset rules give two bounds. A beat is joined before it is taken at the
port, and its event reaches ``EVENTS`` within the status bound of the
interface note (Speyeria-PRJ interface, APB registers), so a beat taken at
least that long before a reset has set its bit. Three beats after
``presetn`` rises are needed because the collector holds up to two joined
beats ahead of the port.

Netlist change
--------------

The patch as it should become, in ``acc_rmw``, ``drain`` and ``sfp_lane``:

* Clamp. The 32-bit adder in the forwarding loop stays as it is. Its total
  goes through a 2:1 select per bit to the sum register, choosing the limit
  on overflow. The limit is ``{addend[31], {31{~addend[31]}}}``, taken from
  the addend's sign, which equals the base's on overflow and comes straight
  from the addend register. Only the select is late.
* Overflow test from the sign bits: base and addend agree in sign and the
  total's sign differs. One test per column.
* Flag register in ``acc_rmw``, reset to 0, set in the add cycle when
  ``add_valid`` and any column's overflow are high, and cleared by the
  drain's ``done``. Set wins over clear, although the two never meet,
  because the lane takes no token between its end-of-tile token and ``done``.
* Spare register in ``drain``, beside the beat registers. It is reset to 0
  and loaded with the flag together with ``drn_data``, and it drives
  ``drn_spare``. The tie cell on ``drn_spare`` goes.

The draft had the clamp, the overflow test and the flag right. The clamped
value is what enters ``row_sum``, so the forwarded sum, the written copy
and the memory write all carry it, and we found no fault on the forwarding
path. We change the draft in three places:

=============================  ==================================================
change                         reason
=============================  ==================================================
flag cleared by the drain's    Cleared at reset only, the flag marks every later
``done`` as well as by reset   tile, and the only way to clear it also loses the
                               tile in the lanes.
``drn_spare`` from a spare     With the clear at ``done``, a live flag on the pin
register loaded with each      would fail under back-pressure. Row 63's last beat
beat                           can still wait for ``drn_ready`` when ``done``
                               clears the flag, and the collector would then
                               take it with a spare bit of 0.
flag's set path timed with     It runs from the adder's top bits through an OR
the sum registers              of eight overflows in the loop's cycle, and the
                               trial measured only paths into ``row_sum``.
=============================  ==================================================

If the flag's path falls short, the eight overflows are registered and the
flag is set one cycle later. The drain leaves room for that. With an
end-of-tile token right behind the last accumulate token, the last add
happens in the token's ninth cycle after the pin register. The flag shows it
from the tenth, the drain reads row 0 in the eleventh, and the first beat
loads the spare register at the end of the twelfth.

The trial's synthesis counted 46,947 cells against 46,550 for the frozen lane
(``trial-saturate``, with the draft patch). The changes above add a flop and
a few gates to that. The flag and spare flops become scan flops and join the
chains of neighbouring registers, so the lane's four chains hold 3,882 flops
instead of 3,880.

ECO flow
--------

``flow/sfp_lane/eco.tcl`` works on a copy of the routed lane (``6_final.odb``
of the frozen build). It runs under ``make eco-lane`` and writes its database
as a new flow variant that the flow's final report and GDS steps take over.

#. Apply ``eco/saturate.patch`` to a copy of ``rtl/`` under
   ``build/eco_saturate/`` and synthesize the lane from it with the lane's own
   settings, as ``trial-saturate`` does.
#. Compare the patched netlist with the routed one inside ``u_acc_rmw`` and
   ``u_drain``, matching registers and ports by name. The frozen adder,
   selects and registers are kept. The difference is what is added: the
   clamp selects between the adder outputs and the sum registers' inputs,
   the overflow tests, the flag with its set and clear, and the spare
   register. The tie cell on ``drn_spare`` is removed.
#. Place each new cell at the centre of the pins it connects, which puts the
   clamp beside ``u_acc_rmw`` next to the memories and the spare register
   beside the drain's beat registers. The macros are fixed, and detailed
   placement legalises the new cells with the existing ones kept in place as
   far as it allows.
#. Swap the two new flops to scan flops, stitch them into their chains, and
   connect them to the nearest leaf of the clock tree, which is otherwise
   left as built.
#. Incremental global route of the changed nets, then detailed route. A
   detailed route on a routed block can stop on a pin without an access
   point (DRT-1231) on a net that was not touched; we then remove that net's
   wires too and route again.
#. Repair slew, capacitance and fanout, then setup and hold at both corners,
   for what the change broke, and route the repaired nets. The flow's extra
   200 ps of setup uncertainty at the sum registers is not applied here,
   because the change it kept room for is now in.
#. Compare every macro's origin and orientation with the frozen database
   and stop on any difference. Then run the final report and GDS, and write
   the lane's views (LEF and one Liberty per corner) from the ECO database.

==========================================  ==================================
kept                                        may change
==========================================  ==================================
outline, pin shapes, layers and order,      placement of cells near the change
macro placement and orientation, power      (legalisation), nets touched by
grid, clock tree structure, routing away    the change or by repair, repair
from the change                             buffers and sizes, chain order at
                                            the two new flops, the lane's
                                            timing views (an arc to
                                            ``drn_spare``)
==========================================  ==================================

The lane's ECO sign-off configuration (``signoff/sfp_lane_eco.toml``) has the
same limits and a ``[frozen]`` table that starts from the frozen routed
database and keeps ports, pins, pin order and outline. It no longer allows
``drn_spare`` as a constant output.

Timing margin
-------------

At freeze, every path into the sum registers, the memory read leg included,
had to keep at least 200 ps of setup slack at SS for this change (design
review R8). The figures so far:

=============================  ===========  ==========
figure                         frozen lane  trial
=============================  ===========  ==========
sum registers, placed          134.7 ps     86.5 ps
memory leg, placed             223.4 ps     138.1 ps
sum registers, global route    200.1 ps     200.0 ps
memory leg, global route       293.1 ps     260.0 ps
sum registers, routed          183.7 ps     not routed
memory leg, routed             299.5 ps     not routed
=============================  ===========  ==========

The routed lane kept 183.7 ps, 16.3 ps short of the 200 ps, and that miss is
still open. At placement, where nothing repairs these paths, the clamp cost
48 ps on the sum registers and 85 ps on the memory leg, mostly one select
that a buffer fans out to 31 loads. On the routed lane that gives an estimate
of about 136 ps on the sum registers and 215 ps on the memory leg before
repair. These are estimates from placement figures, not measurements. The
ECO has to close at zero slack like any sign-off path, and the 200 ps was
room kept at freeze, not a sign-off limit. The ECO's margin step reports the
flag register with the sum registers.

If the clamp path into ``row_sum`` or the memory leg still misses after the
ECO's repair, we take these steps in order, each as a run of its own:

#. Upsize the adder's top carry cells and clone the limit select's driver
   for each byte, so that no buffer fans the select out to 31 loads.
#. Form the overflow from a separate lookahead carry into bit 31 in place
   of the sum's sign bit.
#. Place the accumulator's cells afresh beside the memories, with the
   outline, pins and macros kept.

A miss that survives all three is listed with its figure.

Top
---

* The top reads the ECO'd lane's LEF and Liberty views. The lane's outline
  and pins are unchanged, so the top's floorplan and placement stand.
* The ECO's copies of the top's constraints (``func`` and ``shift``) drop
  ``set_case_analysis 0`` on ``u_lane*/drn_spare``. The collector's head and
  skid registers for the bit are already placed and routed, because the top
  was synthesized with the lanes as black boxes. Their path from each lane's
  pin is now timed with the drain budget of 472 ps, as ``drn_data`` is.
* The top database is re-timed and repaired where needed, then signed off
  with its own ECO configuration (``signoff/sfp_top_eco.toml``).
* Flat timing is run again in all four sessions on the ECO'd lane's netlist
  and SPEF with the top's ECO constraints.

Tests
-----

The bench patch changes the frozen check that ``tuser`` is 0 in every cycle.
Each tile beat must instead show the expected lane flags of its pass, and
``tuser`` must hold between beats. Expected tiles and flags come from the
model's saturating mode (``Pass(..., saturating=True)``, with ``lane_flags``,
``order_free`` and ``lane_status``). The ECO cases are written into their own
files with the flags in a spare pass-record word, so the frozen cases keep
their bytes.

==================================  ===========================================
case                                what is checked
==================================  ===========================================
clamps at both limits               ``edges`` passes 12 and 13 (bricks of 32767
                                    and -32768, source inside the brick):
                                    lanes 0 and 1 flagged, lanes 2 and 3 not,
                                    tiles at the limits
one lane flagged                    pass 12's view with the column centre at
                                    12 (only lane 0 flagged) and at 20 (only
                                    lane 1), brick of 32767
back inside range, arbitration      brick of 32767 for z below 8 and -32768
order                               above, pass 12's view. Lane 1 takes tokens
                                    from engines 0 and 1, and one sum ends at
                                    the limit in one legal order and back
                                    inside the range in another. The lane's
                                    own bench drives lane 1's token port in
                                    three orders and checks each tile and
                                    flag. The top's bench, which sees only
                                    ports, holds lane 1 to the bounds over
                                    the legal orders.
sticky across a tile, clear         a flagged pass, then an unflagged one:
                                    ``tuser[k]`` on every beat of the first
                                    tile only, ``LANE_STATUS[k]`` set after
                                    both until a W1C write, ``irq`` with
                                    ``IRQ_EN``, and a W1C in mid-tile set
                                    again by later beats
back-pressure                       a flagged tile with a stop on beat 255
core reset                          in mid-accumulation of a flagged pass,
                                    then an unflagged pass (``tuser`` 0); at
                                    tile beat 180 of a flagged tile
                                    (``LANE_STATUS`` kept)
APB reset                           alone, in mid-accumulation of a flagged
                                    pass: every beat with ``tuser`` set,
                                    ``LANE_STATUS`` set after the reset, the
                                    other events cleared
whole bench                         all ten runs on the ECO'd RTL and netlist,
                                    four-state reset check, scan shift with
                                    the new chain lengths, equivalence,
                                    mutants of the ECO'd lane
==================================  ===========================================

The model gives the expected data for every order the benches use. Its own
check (``python3 model/sfp_model.py --check``) covers
hand-worked clamps at both limits, a sum moved back inside the range, a pair
of orders with different results and flags, ``edges`` passes 12 and 13 and
the z-split brick. It fails when the clamp is removed, when the flag follows
only the last add, and when every column is dealt to one engine. With the
saturating mode on, every frozen case pass but ``edges`` passes 12 and 13
gives the same tile, no flag, and results that do not depend on the order.
Those two passes differ in 28 sums each, all in lanes 0 and 1. We
regenerated the frozen case files from a copy of the model before and after
the change and found them byte-identical, and equal to the committed ones.

Mutants we expect the runs above to catch: a limit bit inverted, the overflow
test on one operand's sign, the flag's clear removed (sticky case) and the
spare bit taken from the live flag (back-pressure case). A flag set without
``add_valid`` cannot be seen, because the addend is zero outside a token and
nothing then overflows.
