# Flow constraints: functional mode with scan_en left free

source [file join [file dirname [info script]] func.sdc]

# Shift paths are timed as well, so that placement and repair see their hold.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core 0 [get_ports scan_en]
# scan_en changes only between shift and capture, with idle cycles around each
# change, so its own paths are bounded by the shift period, not by one core cycle.
set_max_delay 10000 -from [get_ports scan_en]
