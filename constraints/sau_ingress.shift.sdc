set_units -time ps -capacitance fF

# SCAN CLOCK
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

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

# TEST CONTROL
# Shift moves every chain with every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
# A timing view is written with ::timing_view set to 1 and no port driver, because the view
# would count a driver into its arcs (the clock port's into every arc).
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# SCAN CHAINS
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# LINKS, TEST PIN AND RESET
# The ports toward the banks start or end at a register that holds its data for 30 ps in shift
# too, as in function. The test pin, the reset and the input and response links come from the
# top's pins and keep zero.
set held 30
set_input_delay {*}$outside -max 2000 [get_ports {scan_en rst_n in_valid in_data[*] rsp_ready upd*_credit ctl_done evt_*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en rst_n in_valid in_data[*] rsp_ready}]
set_input_delay {*}$outside -min $held [get_ports {upd*_credit ctl_done evt_*}]
set_output_delay {*}$outside -max 2000 [get_ports {in_ready rsp_valid rsp_data[*] upd*_valid upd*_addr[*] upd*_operand[*] upd*_op[*] ctl_flush_req ctl_fence}]
set_output_delay {*}$outside -min 0 [get_ports {in_ready rsp_valid rsp_data[*]}]
set_output_delay {*}$outside -min -$held [get_ports {upd*_valid upd*_addr[*] upd*_operand[*] upd*_op[*] ctl_flush_req ctl_fence}]
