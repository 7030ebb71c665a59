# FLOORPLAN
# The width holds the macro row along the south edge. The height follows from the synthesized
# area at the target utilization, with room for at least 9 um of logic above the macros.
set die_width 176.0
set min_core_height 44.0
set core_margin 0.54
# The target holds for the placed bank before the tree, within two points. The die is still sized
# for the routed cell area, 13.5% over the scan netlist in clean-build, since every horizontal
# wire of the bank crosses in the strip above the macro row. Sized for the placed area instead,
# the strip lost 1.9 um and the global route after repair did not converge. The placed bank then
# sits near 50.4%.
set utilization_target 52
set utilization_window {50 54}
set cell_growth 1.135

# MACROS
set macro_lefs [list $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeregfile_32x46.lef]
set macro_libs [list $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeregfile_32x46.lib]
set data_macro fakeregfile_128x64
set tag_macro fakeregfile_32x46
set macro_halo 1.08
set macro_channel 10.0
set macro_pair_gap 2.16
set macro_orientations {MY R0}
set south_macros [list $data_macro $tag_macro]
set west_macro $tag_macro
set east_macro $data_macro

# PINS
set pin_layer M5
set north_pins {upd_* ctl_* evt_* evict_* rst_n}
set south_pins {clk scan_en scan_in* scan_out*}
# Scan ports move below the ends of the chains once these are stitched.
set scan_pins_follow_chains 1

# ROUTING
set top_routing_layer M5
set min_routing_layer M2
# Detailed route in pieces (route.tcl). The router's schedule runs to pass 22, where the bank's
# gated rebuild is down to three markers at a register file's pin edge and then sat on two from
# pass 25 to past pass 53 (runs/bank-gating.rst). The nets at up to 20 markers are then routed
# afresh from their guides. Ripping 63 nets after pass 5 instead raised the count from 86 to
# 846, and the second piece ended at 181.
set droute_pieces {22 3 3}
set droute_rip_limit 20

# POWER
set power_pin_layer M5

# PLACEMENT
set test_controls {scan_en}
set place_density 0.60
set port_registers_at_pins 1
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# CLOCK TREE
# Clock pins must see under 60 ps of slew at the typical corner. Leaf clusters of 20 sinks within
# 30 um hang fewer leaf buffers on the long upper nets than 16 within 20 um, which halved the
# spread of the registers' arrival. Each macro clock pin has its own gate, opened by that port's
# enable. The gates hang on the register tree, one buffer in each pin channel, so that the macro
# pins see their clock about 60 ps ahead of the registers.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffer_distance 25
set clock_cluster_size 20
set clock_cluster_diameter 30
set macro_clock_pins {rclk wclk}
set macro_clock_enables {ren_in wen_in}
set macro_clock_lead 60
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_clock_buffer_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
                              BUFx16f_ASAP7_75t_L}
set macro_clock_trunk_buffer BUFx12_ASAP7_75t_L
# Trunk, channel buffer and gate together at SS, to rank the nets that may feed the trunk (ps).
set macro_clock_path_delay 125
set macro_clock_channel 12
set macro_clock_reach 90
set macro_clock_tries 6
# Leaves of the free registers span up to 80 um. One BUFx8 leaf gave 64 ps at a flop's clock pin
# at the typical corner once routed, where placement parasitics had shown 66 ps at SS. Leaves are
# upsized until their pins see under 40 ps at SS on placement parasitics.
set clock_leaf_slew 40
set clock_leaf_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
                      BUFx24_ASAP7_75t_L}
# The builder leaves the free registers early against the mean, and with them the flops that take
# rst_n from the port, whose paths then missed the port budget by up to 32 ps at global route. The
# port registers' branches are adjusted as in the ingress: the free registers' tree is delayed to
# the mean by small RVT cells, late branches with port registers are hung earlier, and the reset
# flops get leaves of their own 20 ps after the mean.
set port_branch_balance 1
set clock_branch_reach 60
set clock_branch_tolerance 3
set clock_delay_step 28
set clock_delay_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L
  BUFx4_ASAP7_75t_L}
set reset_port rst_n
set reset_clock_delay 20

# TIMING REPAIR
set port_buffer BUFx4_ASAP7_75t_L
set setup_margin 20
set hold_margin 10
# Detailed routing took 8 to 30 ps from the port paths after global route, and hold buffers had
# spent all the setup slack of rst_n there.
set hold_setup_margin 10

# Eviction outputs within 5 ps of missing setup on placement estimates take SLVT registers before
# the global route, as the bank's repair stage did on the routed layout.
set groute_output_flop_vt SL

# ROUTE AND FILL
# Setup repair on the routed parasitics left a write net from the sum register to the data macros
# at 341 ps of slew, so design rules are repaired once more after it.
set drv_after_timing 1
# Over the data macros only M5 is free, so horizontal wires crowd the strip above the row. The
# global router keeps 10% of each layer in reserve, against the platform's 25%.
set routing_adjustment 0.10
# Fill comes in every Vt, since a row gap takes the implant of its neighbours.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
