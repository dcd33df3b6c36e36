# BALANCED SINKS
# One tree from clk reaches every register of the lane, the registers behind
# the clock gates included, and the tree builder balances them all together.
# The scan chains run on the same clock, and shift on the same tree.

# MEMORY CLOCK PINS
# Off the tree while it is built; each register file is then clocked by a
# buffer of its own from the leaf of the nearest register on its clock net.
set memory_clock_pins {fakeregfile_64x64/rclk fakeregfile_64x64/wclk}

# DELAYED BRANCHES
# The sum registers' branch, behind its clock gate, is delayed by two buffers
# so that it is clocked no earlier than the select registers that feed it
# (R8).
set clock_delay_nets {u_acc_rmw.sum_clk 2}

# PORT REGISTERS
# A register that drives a port is judged against the mean clock arrival of
# all port registers. A chain's last flop drives scan_out, so it is a port
# register in every mode: each chain ends on a flop of the ungated tree.
set scan_tail_ungated 1
