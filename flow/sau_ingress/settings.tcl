# FLOORPLAN
# The width is the plan's, west of the top logic in the north band. The height follows from the
# synthesized area at the target utilization.
set die_width 170.0
set min_core_height 20.0
set core_margin 0.54
set utilization_target 52
set utilization_window {50 54}

# MACROS
set macro_lefs {}
set macro_libs {}
set macro_halo 1.08
set macro_orientations {}

# PINS
# Input and response links north, update links and control south toward the banks.
set pin_layer M5
set north_pins {in_* rsp_*}
set south_pins {upd* ctl_* evt_* clk rst_n scan_en scan_in* scan_out*}

# ROUTING
set top_routing_layer M6
set min_routing_layer M2

# POWER
set power_pin_layer M6

# PLACEMENT
set test_controls {scan_en}
set place_density 0.65
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# CLOCK TREE
# Clock pins must see under 60 ps of slew at the typical corner.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffer_distance 25
set clock_cluster_size 16
set clock_cluster_diameter 20

# The port registers' branches are adjusted after the builder (cts.tcl). The free registers' tree
# is delayed by small RVT cells in place of the builder's LVT buffers, and late branches are hung
# earlier. BUFx2 and BUFx3 lose the most delay from SS to FF of the RVT buffers, and the LVT sizes
# give the finer steps.
set port_branch_balance 1
set clock_branch_reach 60
set clock_branch_tolerance 3
set clock_delay_step 28
set clock_delay_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L
  BUFx4_ASAP7_75t_L}
# The flops that take rst_n from the port, and the registers that in_valid and rsp_ready reach,
# get leaves of their own, placed by their slack at every corner. The reset has its own
# budget from the top, so these leaves aim at the registers' mean. The leaf sizes step the
# arrival by a few ps, where a delay cell moved it by 30 to 50.
set reset_port rst_n
set reset_clock_delay 0
set port_leaf_inputs {in_valid rsp_ready}
set clock_leaf_steps {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_leaf_tries 4
set clock_leaf_reach 25

# TIMING REPAIR
# Sign-off also misses hold at the typical corner here, so every repair from the tree on sees it.
set flow_corners {slow typical fast}
set port_buffer BUFx4_ASAP7_75t_L
set setup_margin 20
set hold_margin 10

# REPAIR AFTER GLOBAL ROUTE
# Before the route the reset loses the buffers that feed only buffers, and every buffer below the
# first row of its tree, and each tie cell is split into one beside each load, since a route of
# the constant outputs' tie net broke the slew limit. Output registers on the reset's late leaves
# that miss setup turn SLVT. Hold is repaired at every corner with a margin for the detailed
# route, which moved hold on the skid inputs and the reset's paths by up to 10 ps from these
# estimates, and the reset's buffer tree is kept from the hold repair. The loads left short get a
# BUFx2 where they have 20 ps of setup at SS, in one pass, since the new nets have no wires yet.
set groute_reset_fanout 1
set groute_reset_flat_branches 1
set groute_split_ties 1
set groute_output_flop_vt SL
set groute_hold_skips_reset 1
set groute_hold_margin 10
set groute_hold_room 20
set groute_hold_near 10

# REPAIR ON THE ROUTED LAYOUT
# The routed layout is only timed on its extraction. Output registers that miss setup turn SLVT,
# and cells on paths that still miss hold move to a slower Vt, which keeps every wire.
set eco_swaps_only 1
set eco_output_flop_vt SL

# ROUTE AND FILL
set routing_adjustment 0.25
# Fill comes in every Vt, since a row gap takes the implant of its neighbours.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
