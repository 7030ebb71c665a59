source flow/scripts/load.tcl
source flow/scripts/corners.tcl
flow_open_corners
set level $::env(FLOW_LEVEL)
set dir $::env(FLOW_DIR)

# DATABASE, DEF AND NETLIST
# Written before extraction, which drops the router's patches from the database.
flow_save
write_db $dir/final.odb
write_def $dir/final.def
write_verilog $dir/final.v

# GDS
# KLayout streams the DEF with the platform's layer map and puts in the kit cells' layouts. Its
# technology file names the LEFs relative to the DEF's folder, or the signal vias are lost. The
# register-file macros have no layout in the kit, so empty fake* cells are allowed.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs {*}$macro_lefs
set gds_files [lmap vt {L R SL} {string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
if {[info exists block_gds]} {
  lappend gds_files {*}$block_gds
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $dir/klayout.lyt \
  --lef-files {*}$lefs --reference-dir $dir
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$level -rd in_def=$dir/final.def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd out_file=$dir/final.gds -rd tech_file=$dir/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $dir/final.spef
flow_read_spef $dir/final.spef
flow_read_constraints

# REPORTS
flow_report_corners [flow_report corners]
report_clock_skew > [flow_report skew]
report_clock_latency > [flow_report latency]
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [flow_report setup]
report_checks -path_delay min -scenes [flow_corners] -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [flow_report hold]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [flow_report drv]
report_design_area > [flow_report area]
flow_report_clock_slew
