# FLOORPLAN
# Two columns of banks with a channel between them, the ingress and the top logic in a band above
# them, and strips along the north and south edges. The die follows from the partitions' views.
set edge_margin 2.16
set channel 12.0
set north_strip 12.0
set south_strip 12.0
set core_margin 0.54
set aspect_window {1.8 2.2}
set utilization_window {}
set utilization_target 0

# MACROS
# The partitions' placed views, from the build folder of the run.
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set macro_lefs [list $build/sau_bank/sau_bank.lef $build/sau_ingress/sau_ingress.lef]
set macro_libs [list $build/sau_bank/sau_bank_CORNER.lib $build/sau_ingress/sau_ingress_CORNER.lib]
set bank_macro sau_bank
set ingress_macro sau_ingress
set macro_halo 1.08
set macro_orientations {R0}
set channel_max 12.0

# PINS
# The north edge follows the pin order file of the revision.
set pin_pitch 0.192
set pin_layer {M5 M7}
set north_pins {in_* rsp_* wb_*}
set south_pins {clk rst_n scan_en test_mode scan_in* scan_out*}

# ROUTING
set top_routing_layer M7
set min_routing_layer M2

# POWER
# M8 and M9 mesh with pins on M9, reaching the banks through M6 and M7 and the ingress through M7.
set power_pin_layer M9
set top_supply_layer M9

# PLACEMENT
set test_controls {scan_en test_mode}
# Own logic in the band east of the ingress, spread over the whole band.
set logic_beside $ingress_macro
set output_register {u_egress.wb_*}
set output_register_width 90.0
set place_density 0.50
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
