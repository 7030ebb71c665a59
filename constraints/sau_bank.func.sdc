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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# TEST CONTROL
# Function runs with shift off and every clock gate under its enable.
set_case_analysis 0 [get_ports scan_en]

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
set outside [at_mean_arrival core_clk]

# A port path takes at most 15% of the period inside the bank (176 ps). The other 85% (1000 ps)
# is left to the top-level wire and the register at its far end.

# Every link port has a register at its far end, whose clock-to-output and port buffer hold the
# data for at least 30 ps at FF after the mean clock arrival. So link inputs count on that much,
# and link outputs are held to it. The top's flat timing checks the sum across each boundary.
set held 30

# UPDATE LINK
set_input_delay {*}$outside -max 1000 [get_ports {upd_valid upd_addr[*] upd_operand[*] upd_op[*]}]
set_input_delay {*}$outside -min $held [get_ports {upd_valid upd_addr[*] upd_operand[*] upd_op[*]}]
set_output_delay {*}$outside -max 1000 [get_ports upd_credit]
set_output_delay {*}$outside -min -$held [get_ports upd_credit]

# EVICTION LINK
set_output_delay {*}$outside -max 1000 [get_ports {evict_valid evict_data[*] evict_mask[*] evict_line[*] evict_op[*]}]
set_output_delay {*}$outside -min -$held [get_ports {evict_valid evict_data[*] evict_mask[*] evict_line[*] evict_op[*]}]
set_input_delay {*}$outside -max 1000 [get_ports evict_credit]
set_input_delay {*}$outside -min $held [get_ports evict_credit]

# FLUSH HANDSHAKE
set_input_delay {*}$outside -max 1000 [get_ports ctl_flush_req]
set_input_delay {*}$outside -min $held [get_ports ctl_flush_req]
set_output_delay {*}$outside -max 1000 [get_ports ctl_flush_done]
set_output_delay {*}$outside -min -$held [get_ports ctl_flush_done]

# EVENTS
set_output_delay {*}$outside -max 1000 [get_ports {evt_hit evt_miss evt_capacity evt_conflict evt_flush}]
set_output_delay {*}$outside -min -$held [get_ports {evt_hit evt_miss evt_capacity evt_conflict evt_flush}]

# SCAN
# With scan_en at 0 every scan flop selects D, so scan_in reaches only the deselected scan input of
# its chain's first flop and scan_out carries no function. These ports leave the outside only the
# top's 470 ps budget at its own scan pins and about 130 ps for its wire to the bank, and take
# the rest of the period inside, instead of the links' 15%. That times the wire to the far end of
# a chain without an exception. Hold keeps no budget, as in shift, where the chains move.
set_input_delay {*}$outside -max 600 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# RESET
# rst_n comes from the top's synchronizer, so it is an ordinary input on core_clk here.
set_input_delay {*}$outside -max 1000 [get_ports rst_n]
set_input_delay {*}$outside -min $held [get_ports rst_n]
