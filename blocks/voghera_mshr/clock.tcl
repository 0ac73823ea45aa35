# voghera_mshr clock tree settings, sourced by the cts stage

# Planned tree for clk, the tree builder for pclk
set clock(trunk_clocks) {clk}
set clock(builder_clocks) {pclk}

# Trunk: root buffer at the south pin, then an H-tree from the core centre
# to a 4 by 4 grid of regional taps. The pin lies 124 um from the centre.
# With the clock row's wire, a repeater halfway saves under 5 ps at the taps
# (run Q's tree), so the distance allows none.
# The H-tree nodes hold BUFx6f rather than BUFx16f. Each node buffer drives
# only its arm, while the four at a node load the end of the arm above, and
# at 25 ohm/um that load cost more than the weaker drive (tap inputs 18 ps
# earlier at SS on run Q's tree).
set clock(tap_grid) {4 4}
set clock(repeater_distance_um) 130
set clock(root_cell) BUFx16f_ASAP7_75t_L
set clock(trunk_cells) {BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set clock(tap_cell) BUFx16f_ASAP7_75t_L
# A tap buffer drives at most eight branches. Without the level buffers a
# region holds up to 26 branches of twelve, and one tap for them all took up
# to 57 ps with 27 ps of wire after it. At twelve branches a tap, the wire to
# the farthest branch still took 35 ps, with the taps at the region centre.
set clock(tap_fanout) 8
# Each tap buffer stands at the centre of its branches, which span at most
# 40 um, so the long wire is on the trunk arm, under its rule and guides.
# On run V all of a region's taps stood at its centre. A tap whose branches
# lay together 20 to 38 um east of it took 39 ps of routed wire to them at
# SS (slew 122 ps), and another, whose branches spanned 54 um, had 147 um of
# net. Their registers were the block's latest, up to 367 ps. On run V's
# placement and global routes the latest register came 17 ps earlier and
# the worst skew on a path fell from 60.3 to 49.1 ps at SS (tree trial, run
# record Run W).
set clock(tap_span_um) 40
# The tap nets belong to the trunk too, so they take its rule and, when
# they run long, the comb's guides. On the global routes of the tap trial
# one tap net whose branches lie within 20 um ran 139 um, with 28 ps of wire
# to its latest branch; with the comb that wire took 3 ps (run record Run W).
set clock(trunk_kinds) {root trunk tap}
# Trunk nets keep the layers' own width at twice their spacing. Twice the
# width is not a width that M5 to M7 allow (their width tables step from
# 0.024 to 0.12 um on M5 and from 0.032 to 0.16 um on M6 and M7), and with it
# run Q's detailed routing kept 108 to 174 "Rect Only" violations on M5 from
# its fifth pass to its 33rd.
set clock(trunk_ndr_layers) {M5 M6 M7}
set clock(trunk_ndr_width_factor) 1
set clock(trunk_ndr_spacing_factor) 2
set clock(route_layers) {M5 M7}
# Comb guides for trunk nets whose global route runs over 15% longer than
# the comb: the bar on M6, the columns on M7. On run T's global routes two
# of the four quadrant arms ran 171 and 130 um for 96 um, because M6 and M5
# stand at 80 to 100% of their capacity across the middle of the block, and
# after routing one quadrant's registers came 50 ps late and another's
# 45 ps early. M7 carries 11% of its capacity.
set clock(trunk_guide_layers) {M6 M7}
set clock(trunk_guide_detour) 1.15

# Below each tap: branch buffers, then a leaf buffer or a clock gate for up
# to 16 registers. Fan-outs are bounded (count, and span as x plus y in um)
# so that every register sees the same levels with similar loads. A gate
# whose registers fill more than one leaf cluster is copied for each
# cluster, so its clock pin sits one stage above its registers.
# The level buffers between branch and leaf are left out. They took 40 ps
# at SS for a fan-out of four, and a branch can drive eight gates itself
# (twelve took up to 77 ps, with 100 ps of slew at the gates).
# Gates are sized by register count within ICGx2 to ICGx5, in LVT like the
# other clock cells. The RTL names the RVT ICGx1, and an RVT gate takes about
# 30% longer at SS.
set clock(gate_pattern) ICG*
set clock(gate_clock_pin) CLK
set clock(gate_cells) {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set clock(tap_levels) {branch}
set clock(branch_cell) BUFx12f_ASAP7_75t_L
set clock(branch_fanout) 8
set clock(branch_span_um) 30
set clock(leaf_cell) BUFx8_ASAP7_75t_L
set clock(leaf_size) 16
set clock(leaf_span_um) 20

# Sizing by arrival, level by level from the branches down
set clock(sizes,branch) {{BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}}
set clock(sizes,leaf) {{BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}}
set clock(sizes,macro) {{BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}}
set clock(size_tolerance_ps) 5
# On run Q's tree the latest register rose from 407.6 to 423.2 ps over
# passes four to six while the median held, so three passes are kept.
set clock(size_passes) 3
# Leaf slew at the slow corner, about 50 ps at the typical one
set clock(leaf_slew_ps) 75

# Tree builder for pclk
set clock(buffers) $kit(clock_buffers)
set clock(root_buffer) $kit(clock_root_buffer)
set clock(cluster_size) 20
set clock(cluster_diameter_um) 40
set clock(buffer_distance_um) 60

# The macros' read and write clocks are taken off the tree before it is
# built. Each macro then gets a buffer of its own beside its clock pins, fed
# from the input net of the nearest branch buffer, so it sees about one leaf
# stage less than the registers. Sizing aims it 50 ps ahead of the median
# register, which is the macro's input hold. A direct register transfer into
# the macro then needs no hold buffer, and its setup loses only those 50 ps.
set clock(macro_clock_pins) $block(macro_clock_pins)
set clock(macro_clock) clk
set clock(macro_buffer) BUFx8_ASAP7_75t_L
set clock(macro_feed) branch
set clock(macro_lead_ps) 50

# Hold margin of the repair after the tree. The routed stages keep the block's
# 10 ps; here half of it, because 10 ps put 14,000 hold buffers into the
# placement, most of them for direct register transfers a few ps short.
set clock(hold_margin_ps) 5

# Targets of scripts/check_clock_tree.py: insertion delay at the slow
# corner, skew between the registers of a path at the slow and fast corners,
# port registers about their mean (percent of the period) at every corner,
# clock pin slew at the typical corner
set clock(target_insertion_ps) 350
set clock(target_skew_ps) 50
set clock(target_port_spread_pct) 5
set clock(target_slew_ps) 60
