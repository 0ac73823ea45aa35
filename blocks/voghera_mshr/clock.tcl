# voghera_mshr clock tree settings, sourced by the cts stage

# Tree cells come from the kit's clock list. The root takes the largest buffer.
set clock(buffers) $kit(clock_buffers)
set clock(root_buffer) $kit(clock_root_buffer)

# The platform estimates clock wires at the M2 figure. The trunks run on M5,
# whose resistance is about a third of that, so the tree is sized for M5.
set clock(wire_layer) M5

# Register clusters: a leaf buffer drives at most this many sinks within this diameter (um)
set clock(cluster_size) 20
set clock(cluster_diameter_um) 40
set clock(buffer_distance_um) 60

# The macros' read and write clocks are taken off the tree before it is built.
# Each macro then gets a buffer of its own beside its clock pins, fed from the
# input net of the nearest branch buffer of the free tree, so that it is
# clocked about one stage ahead of the registers. That covers much of the
# macro's 50 ps hold time and gives the read paths that time too. Hung on a
# leaf instead, the far end of a long leaf net reached the macros up to 180 ps
# after the registers, and a buffer fed two levels up but standing at that
# level's buffer drove 100 ps of wire to the macro.
set clock(macro_clock_pins) {rclk wclk}
set clock(macro_clock) clk
set clock(macro_buffer) BUFx8_ASAP7_75t_L

# Branch balancing after the tree: each branch's mean register latency is
# brought within the tolerance of the latest branch with delay buffers of
# about the stage delay given. Balanced at the slow corner, the free registers
# still came 80 ps after the gated ones at the fast corner, and 7,500 hold
# paths failed there, so we balance at the fast corner and let setup repair
# take up the rest at the slow one.
set clock(balance_clocks) {clk}
set clock(balance_corner) fast
set clock(balance_buffer) [lindex $kit(clock_buffers) 0]
set clock(balance_stage_ps) 15
set clock(balance_tolerance_ps) 12
set clock(balance_passes) 3
