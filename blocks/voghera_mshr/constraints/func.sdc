# voghera_mshr functional mode (ps, fF)

# clk: core clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# pclk: APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 40 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Scan is off in this mode, so the scan muxes and clock-gate test enables are held.
set_case_analysis 0 [get_ports scan_en]

# Loads and drivers
set_load 4 [get_ports -filter "direction == output" {l2_* apb_* scan_out*}]
set_load 8 [get_ports -filter "direction == output" fab_*]
# Hand-off timing views leave the driver out, or its delay counts into every arc.
if {![info exists ::views_without_driver]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macro has only a typical view, so it carries twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# L2 interface (clk)
set l2_inputs [get_ports -filter "direction == input" l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$core -max 500 $l2_inputs
set_input_delay {*}$core -min 0 $l2_inputs
set_output_delay {*}$core -max 500 $l2_outputs
set_output_delay {*}$core -min 0 $l2_outputs

# Fabric interface (clk)
set fab_inputs [get_ports -filter "direction == input" fab_*]
set fab_outputs [get_ports -filter "direction == output" fab_*]
set_input_delay {*}$core -max 650 $fab_inputs
set_input_delay {*}$core -min 0 $fab_inputs
set_output_delay {*}$core -max 650 $fab_outputs
set_output_delay {*}$core -min 0 $fab_outputs

# APB interface (pclk)
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan ports: chain 0 runs on pclk, the others on clk
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[0]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[0]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[0]}]
set core_scan_in [lsearch -all -inline -not [get_ports scan_in*] [get_ports {scan_in[0]}]]
set core_scan_out [lsearch -all -inline -not [get_ports scan_out*] [get_ports {scan_out[0]}]]
set_input_delay {*}$core -max 500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
# rst_n is asserted asynchronously and released through the reset synchroniser,
# so only the wire to the synchroniser is bounded, to one core cycle.
set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_n]
# The synchroniser decides the release cycle, so there is no hold relation to check.
set_false_path -hold -from [get_ports rst_n]
# presetn is asserted asynchronously and released through its own synchroniser
# on pclk, so only the wire to it is bounded, to one APB cycle.
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
# The synchroniser decides the release cycle, so there is no hold relation to check.
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
# APB requests reach clk through two-flop synchronisers, with address and data
# held stable while they cross, so the data only needs to arrive within one clk cycle.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks pclk] -to [get_clocks clk]
# The clocks have no phase relation, so a hold check across the crossing means nothing.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Acknowledges and read data return through two-flop synchronisers on pclk, with
# the read data held stable, so they only need to arrive within one clk cycle.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_clocks pclk]
# The clocks have no phase relation, so a hold check across the crossing means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
