read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_verilog [file join [file dirname [info script]] probe.v]
link_design grade_probe

create_clock -name clk -period 1000 [get_ports clk]
set_output_delay 0 -clock clk [get_ports data]
source $::env(GRADE_TCL)

set late [expr {1000 - [get_property [lindex [find_timing_paths -path_delay max] 0] slack]}]
set early [get_property [lindex [find_timing_paths -path_delay min] 0] slack]
puts [format "sram_delay_ps %.2f %.2f" $late $early]
