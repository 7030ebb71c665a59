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

# REGISTER FILE MACROS
# The macros have a typical Liberty view only, so they carry 10% instead of 5% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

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

# SLEW LIMIT
# The register-file view sets no slew limit on its input pins, so the kit's limit is set on the
# whole design. Without it the constant write-mask nets of the tag macros, one tie cell for the
# whole macro row, reached 794 ps with no check failing.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# SCAN CHAINS
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# LINKS, TEST PIN AND RESET
# A link starts at a port register in shift too, which holds its data for 30 ps, as in function.
# The test pin comes from the top's pin.
set held 30
set_input_delay {*}$outside -max 2000 [get_ports {scan_en rst_n upd_valid upd_addr[*] upd_operand[*] upd_op[*] evict_credit ctl_flush_req}]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -min $held [get_ports {upd_valid upd_addr[*] upd_operand[*] upd_op[*] evict_credit ctl_flush_req}]

# In shift the tester drives rst_n from the top's pin through the synchronizer's bypass. The top
# holds it for 30 ps after the mean clock arrival, as in function, and pads that path, which
# carries no function and has the whole shift period for setup. Padding it here would cost the
# function's setup, since the flops that take rst_n lie on the same paths in both modes.
set_input_delay {*}$outside -min $held [get_ports rst_n]
set_output_delay {*}$outside -max 2000 [get_ports {upd_credit evict_valid evict_data[*] evict_mask[*] evict_line[*] evict_op[*] ctl_flush_done evt_hit evt_miss evt_capacity evt_conflict evt_flush}]
set_output_delay {*}$outside -min -$held [get_ports {upd_credit evict_valid evict_data[*] evict_mask[*] evict_line[*] evict_op[*] ctl_flush_done evt_hit evt_miss evt_capacity evt_conflict evt_flush}]
