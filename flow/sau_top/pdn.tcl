source flow/scripts/load.tcl
flow_open

# TAPS AND ROW CUTS
set tap_master TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under the top's own cells, M5 straps in the channels and the band (the
# partitions block them elsewhere), M6 and M7 straps, and the M8 and M9 mesh with the supply pins
# on M9. The platform's vias between M6 and M7 and between M8 and M9 stand too close for the deck,
# hence the cut pitches.
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 25.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 25.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION GRIDS
# Over a bank the top's M6 straps cross the bank's M5 pins. Over the ingress the M7 straps cross
# its M6 pins.
# A bank takes its whole current through its thin M5 pins, so its M6 straps stand at the bank's
# own M5 pitch (5.4 um), twice the core grid's density. The routed top leaves M6 over the banks
# nearly empty.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_macro -grid_over_boundary
add_pdn_stripe -grid banks -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid banks -layers {M7 M8}

define_pdn_grid -name ingress -voltage_domains CORE -macro -cells $ingress_macro -grid_over_boundary
add_pdn_stripe -grid ingress -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_connect -grid ingress -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid ingress -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

flow_save
