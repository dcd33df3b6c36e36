Top: first clock trees
======================

Runs ``top_06`` to ``top_10`` took the top from placement into the clock
tree and global route, first against the placed lane's views and from
``top_09`` on against the routed lane's (``lane_08``, then ``lane_09``). The
lanes stay on the tree as macros, and the builder clocks each lane's pin
earlier by the lane's insertion delay (277 ps at the slow corner), so the
top's own registers sit about 700 ps down the tree. Each run found one
fault, fixed before the next.

==========  ==========================================  =======================
run         what failed                                 fix
==========  ==========================================  =======================
top_06      every ``scan_en`` pin, -2,965 ps at the     ``scan_en`` a false
            APB registers: the clock gates' early       path in the flow once
            clock pins make its functional setup        the tree is built
            checks fail
top_07      the lanes' scan inputs, -2,091 ps: 300 um   setup false paths on
            from the south edge, timed in functional    the lanes' scan ports
            mode through the lane view's unconditional  in functional mode
            arcs
top_09      ``m_axis_tile_tready`` at the tile port     plain enables on those
            registers' clock gate (-74.5 ps) and        registers, not clock
            ``pt_in_valid`` at station 1's (-40.6 ps)   gates (RTL)
top_09      global route, GRT-0116: 22 gcells of M6     M6 and M7 keep their
            over lane 2 one track short for the         full capacity
            pass-through's jogs toward station 1
top_10      hold repair after the tree stopped at its   chains ordered by
            buffer limit (RSZ-0060): 9,866 endpoints,   clock branch
            18,197 buffers, -41.2 ps left
==========  ==========================================  =======================

Report lines of ``top_09`` (placement parasitics, slow corner)::

    u_drain_collect.u_out_gate.icg/ENA (ICGx1_ASAP7_75t_R) 1360.74 1435.28  -74.54 (VIOLATED)
    u_pt_station1.u_data_gate.icg/ENA (ICGx1_ASAP7_75t_R) 1272.41 1313.04  -40.63 (VIOLATED)

The tile port gate's clock pin was 230 ps ahead of its registers (1,454 ps
against 1,690 ps), and ``tready`` arrives 472 ps into the cycle by its
budget. With plain enables the same signal meets the registers themselves.
The bench still passes all ten runs, the four-state reset check passes, and
the top's mutants stay at 26 of 30 and 18 of 20.

Report lines of ``top_10``::

    [INFO RSZ-0046] Found 9866 endpoints with hold violations.
        final |       0 |   18197 |            0 |    +1.9% | -41.248 | -2322.571 | u_fp_gen.tau_hold[1].tau[3][15]$_DFF_P_/SI
    [ERROR RSZ-0060] Max buffer count reached.

Nearly every hold miss after the tree was a shift path, from one chain flop
to the next, and the chains had been cut by location alone, so neighbours
often sat on branches of different depth. The stitch now keeps the flops of
one clock branch together and orders the branches along the serpentine by
their centres. On the same placement the top's chains then change branch
118 times in 12,782 steps.
