# voghera_mshr block settings

set block(top) voghera_mshr
set block(threads) [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set block(constraints) [file join [file dirname [info script]] constraints]
set block(sdc) [file join $block(constraints) flow.sdc]

# synthesis
set block(clock_period_ps) 1250
set block(input_drive_cell) BUFx2_ASAP7_75t_R
set block(output_load_ff) 4

# floorplan
# The core holds the expected routed cell area plus the 17 macros, at 52%
# utilisation and 1.6:1. Run L routed 13,579 um2 of cells (taps, fill and
# decap aside), 998 um2 of them in BUFx16f tree and delay cells. The fill
# skid and replay fields add about 650 um2 (1,500 flops at 0.36 um2 and
# their muxes) and the ECO repair about 200; the planned tree is expected
# to save about half of the delay-cell area.
set block(cell_area_um2) 14000
set block(macro_area_um2) [expr {17 * 8.36 * 28.0}]
set block(utilisation) 0.52
set block(aspect) 1.6
# The routed database must lie within a point of the target, about the
# spread of runs S to X on this outline (0.513 to 0.520). Placement must stay
# at or under the target and tolerance less what the tree, hold repair and
# the ECO add: 0.046 on runs V and W, whose hold repair used HB4xp67 delay
# cells, and about 0.006 more for the area of BUFx2 hold buffers.
set block(utilisation_tolerance) 0.01
set block(placed_max_utilisation) 0.478
set block(row_um) 0.270
set block(site_um) 0.054
set block(macro_height_um) 28.0
# Macro corners sit on this grid (8 cell rows, 45 M4 tracks), so that every
# macro pin lands on an M4 track.
set block(macro_grid_um) 2.16
set core_area [expr {($block(cell_area_um2) + $block(macro_area_um2)) / $block(utilisation)}]
set block(core_height_um) [expr {round(sqrt($core_area / $block(aspect)) / $block(row_um)) * $block(row_um)}]
set block(core_width_um) [expr {round($block(aspect) * $block(core_height_um) / $block(site_um)) * $block(site_um)}]
set block(core_margin_um) 2.16
set block(macro_halo_um) 1.0
set block(channel_um) 10.0
# Macro groups, west to east: instance pattern, count, macros per row
set block(macro_groups) {
  subentry    {u_subentry.*}                 4  {north 2 south 2}
  fill_bank0  {u_fill_buffer.g_bank\[0\].*}  4  {north 4 south 0}
  fill_bank1  {u_fill_buffer.g_bank\[1\].*}  4  {north 0 south 4}
  byte_valid  {u_fill_buffer.u_valids.*}     1  {north 0 south 1}
  victim      {u_victim.*}                   4  {north 2 south 2}
}
# Pins by edge and layer; the south group stays inside the centre gap
set block(pin_sides) {
  west   {l2_*}                                  {M4 M6}
  east   {fab_*}                                 {M4 M6}
  south  {apb_* clk pclk rst_n presetn scan_*}   {M5 M7}
}
# Short rows in the channels beside the macros get taps too; the tool's
# default leaves rows under 14 um without any.
set block(tap_row_min_um) 2.0

# scan
# Chains are cut in placement order along columns of this width.
set block(scan_column_um) 6.0
set block(scan_chain_clocks) {pclk clk}

# placement
# The target density stands a little above the cells' mean (38.8% of the
# free core at global placement), so that the logic covers the whole core.
# At 0.50 the placer left a fifth of it empty in the south centre, and the
# cells it packed grew by a third through repair, hold buffers and the tree,
# to 0.6 and more in the north band, where global routing overflowed
# (run record Rebuild, run L).
set block(place_density) 0.43

# Before the tree, placement times the macros' clock pins at the lead that
# the tree gives them. On run V's final database they came 25 ps before the
# registers' mean at SS (288.7 against 313.9 ps), and 27 ps on the tree stage's estimates,
# and placement, which saw them on time, lost most of its margin on paths
# into them (clock part of the loss 85 to 92 ps).
set block(macro_clock_pins) {rclk wclk}
set block(ideal_macro_latency_ps) -25

# Setup margins by stage: the worst loss of the stage's 200 worst endpoints
# to sign-off's extracted SS timing on run S, the first full pass with the
# planned tree (final database after the ECO stage), plus 10 ps for
# run-to-run spread, which no pair of full runs has measured yet, rounded up
# to 5 ps. Run S ran with 60, 40 and 20 ps (run record Run S).
# Placement: median loss 53.3 ps, worst 72.9 ps, mostly the capture clock
# that the ideal clock does not show (median 94.3 ps).
# Post-clock: median 33.4 ps, worst 50.1 ps.
# Post-route (global routing): median 18.0 ps, worst 51.5 ps.
set block(setup_margin_place_ps) 85
set block(setup_margin_cts_ps) 65
set block(setup_margin_route_ps) 65
set block(hold_margin_ps) 10
set block(repair_max_utilisation) 0.70
# Hold buffers, as a share of the instances; the fakeregfile inputs need
# about 50 ps each, the shift paths a buffer or two
set block(max_hold_buffer_percent) 25
# Slew and load margin of the repair after the hold buffers, in percent of
# the limits
set block(slew_margin_percent) 15
# Slew and load margin of the repair on the saved global routes. On run AA
# the scan enables' pins routed at a median 1.10 times and at the 90th
# percentile 1.39 times their slew on the global-route estimate, and 563 of
# them broke the limit of 320 ps after routing while none did on the
# estimate; 28% under the limit is the limit over that 90th percentile.
# Tried on run AA's repaired global routes (its third session alone, 14
# threads): 852 pins over the margin, 1,417 buffers in 734 nets and 118
# cells resized; scan enable pins over 256 ps on the global-route estimate
# fell from 238 to none (worst 253.7 ps against 311.5 ps), cell area rose
# from 13,534.5 to 13,724.3 um2 (utilization 0.507 to 0.513), and setup and
# hold at global routing read +29.3 and -1.4 ps against +59.6 and +1.4 ps.
# Routed from an empty build folder (run AC), the buffers in the block's
# centre left 688 markers after 14 passes of detailed routing against 162
# without them, at 13.5 min a pass against 7.7, so the whole route no longer
# fits the flow's time. The margin stays unset for this block.
# set block(grt_route_slew_margin_percent) 28

# routing
# Share of each layer's tracks that global routing keeps back for detailed
# routing. M2 also carries the cell pins' access, so it keeps back more.
set block(route_adjustment) {M2 0.35 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
