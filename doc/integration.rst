Speyeria-PRJ integration notes
===============================

The projector is one top ``sfp_top`` with four placed copies of the hardened
lane ``sfp_lane``. This note gives what a user of either level sees at its
boundary: outline, pins, budgets, clocks and resets. The floorplans behind the
numbers are derived in the implementation notes (Speyeria-PRJ implementation
notes). Ports and their behaviour are in the interface note (Speyeria-PRJ
interface).

Outlines
--------

=========  ======================  ======================  ========  =========
level      die (um)                core (um)               aspect    layers
=========  ======================  ======================  ========  =========
lane       81.756 x 163.62         (0.216, 0.54) to        1 : 2.0   M1 to M5
                                   (81.54, 163.08)
top        370.224 x 264.33        (0, 0.54) to            1.40 : 1  M1 to M7
                                   (370.224, 263.79)
=========  ======================  ======================  ========  =========

The lane blocks M1 to M5 over its whole outline in its abstract LEF and
leaves M6 and M7 to the top. Its supply pins are its VDD and VSS straps on
M5, 0.12 um wide at a 4.32 um pitch, which the top joins from its M6 straps.
The lanes stand R0, in a row against the top's north core edge, with their
lower left corners at x = 5.376, 97.92, 190.464 and 283.008 um and y = 100.17
um, as placed in ``top_11``. Each x is rounded down to the 48 nm M5 pitch, so
that the lanes' M5 pins stand on the top's tracks, and the channels between
them are 10.788 um wide.

Pin sides
---------

Lane pins are on the south edge on M5, at least four tracks apart:

=======================================  ==================  =================
pins                                     share of the edge   x (um)
=======================================  ==================  =================
``tok_valid``, ``tok_ready``,            2% to 58%           1.6 to 47.4
``tok_data[143:0]``
``clk``, ``rst_n``, ``scan_en``,         60% to 70%          49.1 to 57.2
``scan_in[3:0]``, ``scan_out[3:0]``
``drn_valid``, ``drn_ready``,            72% to 98%          58.9 to 80.1
``drn_spare``, ``drn_data[63:0]``
=======================================  ==================  =================

Top pins:

===========================================  =========  ======  =====================
pins                                         edge       layer   span
===========================================  =========  ======  =====================
``s_axis_vox_*``                             west       M4, M6  band, lower 62%
``apb_*``, ``pclk``, ``presetn``, ``irq``    west       M4, M6  band, upper 36%
``m_axis_tile_*``                            east       M4, M6  band
``pt_in_*``                                  north      M7      over lanes 1 and 2
``pt_out_*``                                 south      M7      east of the banks
``clk``, ``rst_n``, ``scan_*``               south      M7      x = 1 to 43 um
===========================================  =========  ======  =====================

The band is the strip below the lanes, from the south core edge to 2 um below
the lanes. ``pclk`` and ``presetn`` stand with the APB pins, because every
register they reach is in ``apb_regs`` at the west edge.

Lane port budgets
-----------------

Every lane port is registered next to its pins on both sides of the boundary:
the token comes from ``tok_slice`` k, whose registers the top places under
lane k's token pins, and the drain goes to the input registers of
``drain_collect``. The lane therefore needs little of the
cycle at its pins, and the top needs most of it for the drain's run to the east
end of the band. We give each side half of the cycle less the uncertainty:

=======================  =========  =========  ===============================
ports                    input      output     against
=======================  =========  =========  ===============================
all, mode ``func``       0 to 472   0 to 472   mean ``clk`` arrival, ps
all, mode ``shift``      0 to 5000  0 to 5000  mean ``clk`` arrival, ps
=======================  =========  =========  ===============================

Drivers are ``BUFx4_ASAP7_75t_R`` and loads 4 fF. The budgets stand in the
lane's own sign-off configuration, since they are not among the locked limits.

What the budgets leave each side, at placement (slow corner, ideal clocks):

* Token link, outside: a slice register's clock to output and under 20 um of
  wire with one buffer, about 100 ps against 472 ps. Inside: the input buffer
  and the ``tok_in`` registers at the pins, under 100 ps against 443 ps.
* Drain link, inside: the lane's registered outputs leave 170 to 210 ps after
  the clock edge, against 443 ps. Outside: lane 0's drain pins are about
  250 um from the east end of the band, and the top has the 472 ps of the
  output budget for that wire and the collector's setup.
* ``drn_ready`` is the tightest. Inside the lane it reaches the memories' read
  address through about seven gates after the 472 ps budget, with 17 ps of
  slack at placement (-3.9 ps on an earlier netlist). Registering
  ``drn_ready`` at the lane's pins would free it.

These are first figures, from the top floorplan before the top was placed.
The top's placed timing against the lane's views checks them from the other
side.

Clocks and resets at the boundary
---------------------------------

* The lane has one clock, ``clk``, 943 ps in ``func`` and 10 ns in
  ``shift``. Its views are written from the routed lane with extracted
  parasitics, one corner a session and without a driving cell. They carry
  the lane's own insertion delay as its clock tree path, and the top's tree
  builder clocks each lane's pin that much earlier:

  ======  ===================  ===================
  corner  shortest path (ps)   longest path (ps)
  ======  ===================  ===================
  slow    162                  277
  fast    87                   164
  ======  ===================  ===================

* The lane's ``rst_n`` is synchronous: the top drives it from one register
  per lane (``lane_rst_n``), and the lane registers it again at its pins.
* ``scan_en`` reaches the lanes directly from the top's port. Lane k's chains
  are top chains 4k to 4k+3, wired port to pin with no logic between, so a
  lane's chains never mix with the top's clock trees and no lockup latch is
  needed at the boundary. Every chain has a buffer at its ``scan_in`` and
  ``scan_out`` pin. The lanes' chains hold 970 flops each and keep their
  polarity from ``scan_in`` to ``scan_out``. In functional mode the top's
  SDC makes the lanes' scan ports setup false paths, because they carry no
  function there and the lane's view times them without the ``scan_en``
  condition.
* The top's ``rst_n`` and ``presetn`` are asynchronous and reach only the
  reset synchronizers of both clocks. Their paths are bounded to 943 ps with
  no hold check. Paths between ``pclk`` and ``clk`` are bounded the same way.

Hold margin
-----------

The flow repairs hold with 15 ps of margin at the fast corner. Hold inside a
block reads 4 to 6 ps worse in flat timing across both levels than alone, and
the lane's memory inputs need about 50 ps each at every corner. The lane keeps
2 um of free rows in front of the memory pins for those buffers. At the top,
each bank pair's 11 um channel keeps 7 um of rows for the banks' hold buffers.

What is built
-------------

* Both levels are synthesized, scanned, placed, given clock trees and
  routed to GDS, with clock gates in.
* The lane passes sign-off (run ``lane_09``), and its views are written
  from that database.
* The top is routed against those views (run ``top_11``) and fails sign-off
  on setup, slew, IR drop and 15 routing violations at its west-edge pins.
  The run table and ``signoff/pending`` carry the figures.
* The lane's chains hold 970 flops each, the top's seven ``clk`` chains
  1,774 and its ``pclk`` chain 373, which inverts from end to end.
