# FLOORPLAN
# The width holds the macro row along the south edge. The height follows from the synthesized
# area at the target utilization, with room for at least 9 um of logic above the macros.
set die_width 176.0
set min_core_height 44.0
set core_margin 0.54
set utilization_target 52
set utilization_window {48 60}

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
set north_pins {upd_* ctl_* evt_* evict_*}
set south_pins {clk rst_n scan_en scan_in* scan_out*}

# ROUTING
set top_routing_layer M5
set min_routing_layer M2

# POWER
set power_pin_layer M5

# PLACEMENT
set test_controls {scan_en}
set place_density 0.60
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
