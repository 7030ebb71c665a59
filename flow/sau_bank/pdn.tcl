source flow/scripts/load.tcl
flow_open

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TAPS AND ROW CUTS
# Rows are cut around each macro by the halo, which also keeps cells off the macro pins' edge.
# Beside the macros the cut is half a pin channel wide, so the channels hold no rows. A cell in one
# channel that is joined to the next is routed across a macro, which blocks every horizontal
# layer of the bank, or up and around through the strip above the row. The channels carry only
# wires, and the buffers of the wide write nets stand in the strip at the channels' mouths.
set tap_master TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [expr {$macro_channel / 2}] -halo_width_y $macro_halo

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails on every row, M5 straps that also serve as the bank's supply pins. The top
# reaches them from its M6 straps.
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# TAG MACRO STRAPS
# The sign-off's power analysis gives each 6 um tag macro about 5 mW, drawn through eleven thin
# M4 rails per supply. The 5.4 um straps cross those rails once or twice, and the static drop
# reached 1.8% there against the partition's 0.6%. Over the tag section of the row the straps
# stand every 1.08 um instead. They belong to the core grid and run the full height, so they are
# supply pins like the others. A macro grid's straps would stop at the macro's halo, where pdngen
# cuts the core straps, and reach the pins only through the macros' own rails.
set tag_east [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $tag_macro ? [[$inst getBBox] xMax] : [continue]}
}]]
set tag_pitch 1.08
set tag_straps [expr {int(ceil((double($tag_east) / $dbu - double([[$block getCoreArea] xMin]) / $dbu) / $tag_pitch))}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $tag_pitch -offset 0.3 \
  -number_of_straps $tag_straps
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# MACRO GRID
# The macros' supply pins run on M4 along their full width; the M5 straps cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $data_macro $tag_macro] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

flow_save
