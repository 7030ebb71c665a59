set_units -time ps -capacitance fF

# CORE CLOCK
create_clock -name core_clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# The flow reads this file again once the tree is built, with ::clock_tree_built set to 1.
# The port delays below then count from the registers' mean clock arrival.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# REGISTER FILE MACROS
# The macros have a typical Liberty view only, so they carry 10% instead of 5% at every corner.
# They sit inside the banks, so a session of the top that loads no macro library skips this.
set register_files [get_lib_cells -quiet */fakeregfile_*]
if {[llength $register_files]} {
  set_timing_derate -early 0.90 -cell_delay $register_files
  set_timing_derate -late 1.10 -cell_delay $register_files
}

# TEST CONTROL
# Function runs with shift off, every clock gate under its enable, and rst_n through the synchronizer.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# CONSTANT PARTITION OUTPUTS
# The ingress drives these pins with constants: op bit 1 of every update, since COUNT leaves as
# IADD, and the response bits that the response format keeps zero. Its timing view has no arc for
# a constant output, so the constant is stated here.
set constant_pins {}
foreach bank {0 1 2 3} {
  lappend constant_pins "u_ingress/upd${bank}_op\[1\]"
}
foreach bit {35 36 37 38 39 40 41 42 43 44 45 46 47 48 49 50 51 62 63} {
  lappend constant_pins "u_ingress/rsp_data\[$bit\]"
}
set_case_analysis 0 [get_pins $constant_pins]

# PORT DRIVERS AND LOADS
# A timing view is written with ::timing_view set to 1 and no port driver, because the view
# would count a driver into its arcs (the clock port's into every arc).
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PARTITION PINS
# The partitions' timing views carry no slew limit on their pins, so the kit's limit is set on
# the whole design. The top's nets into the partitions are then held to it as well: without it,
# flat timing read up to 933 ps at the partitions' first cells while the top read no miss.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# INPUT LINK
set_input_delay {*}$outside -max 470 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$outside -max 420 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# RESPONSE LINK
set_output_delay {*}$outside -max 470 [get_ports {rsp_valid rsp_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rsp_valid rsp_data[*]}]
set_input_delay {*}$outside -max 420 [get_ports rsp_ready]
set_input_delay {*}$outside -min 0 [get_ports rsp_ready]

# WRITEBACK LINK
set_output_delay {*}$outside -max 470 [get_ports {wb_valid wb_data[*] wb_mask[*] wb_addr[*] wb_op[*]}]
set_output_delay {*}$outside -min 0 [get_ports {wb_valid wb_data[*] wb_mask[*] wb_addr[*] wb_op[*]}]
set_input_delay {*}$outside -max 420 [get_ports wb_credit]
set_input_delay {*}$outside -min 0 [get_ports wb_credit]

# SCAN AND TEST PORTS
# The chains' ends are ordinary register paths in function too.
set_input_delay {*}$outside -max 470 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# RESET
# rst_n clears both stages of its synchronizer at once and is released through them. Its paths to
# their clear pins, and on through the clear into the partitions, are bounded to one period and
# have no hold or removal check. A partition can take the falling edge a cycle late, which the
# reset's minimum length of eight cycles covers.
set_max_delay -ignore_clock_latency 1176 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
