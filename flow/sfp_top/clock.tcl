# BALANCED SINKS
# One tree from clk reaches every register of the top, the registers behind
# the clock gates included, and the lanes' clock pins as macro sinks. Each
# lane is clocked early by its own insertion delay, which the tree builder
# reads from the lane's timing view. pclk has a tree of its own for the APB
# registers; the two clocks are asynchronous.

# MEMORY CLOCK PINS
# Off the tree while it is built; each memory is then clocked by a buffer of
# its own from the leaf of the nearest register on its clock net.
set memory_clock_pins {fakeram_256x64/clk}

# DELAYED BRANCHES
# The voxel head registers, behind their clock gate, drive the banks' write
# data and take the voxel stream's inputs, so they are port registers. The
# tree builder clocked them 58 to 66 ps before the mean of all port registers
# (top_14: 0.526 ns against 0.592 ns at SS), over the 47 ps port skew limit.
# Three buffers put them 91 ps after the mean (top_15: 0.661 against 0.570),
# about 45 ps a buffer, so one is kept. The pass-control geometry registers,
# behind their own gate, came 53 to 56 ps before the mean (repair_r8: two of
# them are port registers at 53.2 ps); one buffer delays that branch.
set clock_delay_nets {u_vox_load.head_clk 1 u_pass_ctrl.geom_clk 1}

# CLOCK PIN SLEW
# A register clock pin over this slew at SS gets a larger leaf driver in the
# route repair (top_15: 68 ps at SS and 60.1 ps at TT, against 60 ps at TT,
# on one leaf of g_engine[2]'s stored words).
set clock_leaf_slew_ps 62

# REGISTERS ON TRUNK NETS
# Each register that the tree builder hangs on a net feeding leaf buffers
# gets a buffer of its own, which is the leaf buffers' cell.
set trunk_sink_buffer BUFx8_ASAP7_75t_L

# PORT REGISTERS
# A register that drives a port is judged against the mean clock arrival of
# all port registers. A chain's last flop drives scan_out, so it is a port
# register in every mode: each chain ends on a flop of the ungated tree
# (top_11: four chain ends in the reciprocal unit's gated branch came 55 ps
# after the mean).
set scan_tail_ungated 1

# Sign-off holds every port register to 5% of the period (47.15 ps) from the
# mean arrival. The route repair puts a buffer in front of the clock pin of
# each register earlier than this band that sits at a port or at a crossing
# from or to pclk, a wider set than sign-off's port registers.
set clock_port_band_ps 38
set clock_port_buffer BUFx2_ASAP7_75t_L
# Inputs without a port budget in functional mode: the scan inputs (scan_en
# is held low) and the resets, which are timed by a maximum delay alone.
set clock_port_excluded {scan_en scan_in* rst_n presetn}
