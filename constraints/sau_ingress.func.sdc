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

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# A port path takes at most 15% of the period inside the ingress (176 ps). The other 85% (1000 ps)
# is left to the top-level wire and the register at its far end.

# Every port toward the banks has a register at its far end: a bank's port register, or for
# ctl_done and evt_sector a register of the top's fence and egress logic. Its clock-to-output and
# port buffer hold the data for at least 30 ps at FF after the mean clock arrival, so these inputs
# count on that much, and our outputs toward the banks are held to it, as the bank's are. The
# input and response links go straight to the top's pins and keep a budget of zero. The top's
# flat timing checks the sum across each boundary.
set held 30

# INPUT LINK
set_input_delay {*}$outside -max 1000 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$outside -max 1000 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# RESPONSE LINK
set_output_delay {*}$outside -max 1000 [get_ports {rsp_valid rsp_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rsp_valid rsp_data[*]}]
set_input_delay {*}$outside -max 1000 [get_ports rsp_ready]
set_input_delay {*}$outside -min 0 [get_ports rsp_ready]

# UPDATE LINKS
set_output_delay {*}$outside -max 1000 [get_ports {upd*_valid upd*_addr[*] upd*_operand[*] upd*_op[*]}]
set_output_delay {*}$outside -min -$held [get_ports {upd*_valid upd*_addr[*] upd*_operand[*] upd*_op[*]}]
set_input_delay {*}$outside -max 1000 [get_ports {upd*_credit}]
set_input_delay {*}$outside -min $held [get_ports {upd*_credit}]

# FLUSH AND FENCE
set_output_delay {*}$outside -max 1000 [get_ports {ctl_flush_req ctl_fence}]
set_output_delay {*}$outside -min -$held [get_ports {ctl_flush_req ctl_fence}]
set_input_delay {*}$outside -max 1000 [get_ports ctl_done]
set_input_delay {*}$outside -min $held [get_ports ctl_done]

# EVENTS
set_input_delay {*}$outside -max 1000 [get_ports {evt_hit[*] evt_miss[*] evt_capacity[*] evt_conflict[*] evt_flush[*] evt_sector}]
set_input_delay {*}$outside -min $held [get_ports {evt_hit[*] evt_miss[*] evt_capacity[*] evt_conflict[*] evt_flush[*] evt_sector}]

# SCAN
# The chains' ends are ordinary register paths in function too. The scan inputs come from the
# top's scan_in ports on the south edge, which have 470 ps of the period, and cross the top's
# channels and band to our south edge through its repeaters. In the routed top they reach our
# pins at most 866 ps after our registers' mean at SS, so they take 900 ps here rather than the
# links' 1000 ps.
set_input_delay {*}$outside -max 1000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 900 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 1000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# RESET
# rst_n comes from the top's synchronizer, so it is an ordinary input on core_clk here. The
# synchronizer stands at the top's south edge and its output crosses the channels through the
# top's repeaters. In the routed top it reaches our pin between 207 ps (FF) and 622 ps (SS) after
# our registers, so the reset takes 100 ps to 800 ps rather than the links' 0 to 1000 ps. That
# lets the flops that take rst_n directly stay at the registers' mean.
set_input_delay {*}$outside -max 800 [get_ports rst_n]
set_input_delay {*}$outside -min 100 [get_ports rst_n]
