# Hold repair's buffer choice and its cell check on a bad case

source $::env(FLOW_DIR)/common.tcl
read_libraries
read_physical
read_verilog [file join [file dirname [info script]] pair.v]
link_design pair
initialize_floorplan -die_area {0 0 20 20} -core_area {1 1 19 19} -site $kit(site)
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -hold 60 [get_clocks clk]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]
source $kit(layer_rc)
set_dont_use $kit(dont_use)

# Delay cells freed before the step, which repair would otherwise pick
unset_dont_use [get_lib_cells */HB*]
repair_hold -hold_margin 5 -max_buffer_percent 100
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    puts "[$inst getName] [[$inst getMaster] getName]"
  }
}

# A step that adds a delay cell
set before [instance_names]
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L] hold_delay
check_hold_cells $before
puts "the hold cell check did not stop"
