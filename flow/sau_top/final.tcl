source flow/scripts/load.tcl
source flow/scripts/corners.tcl
source flow/sau_top/backend.tcl
top_open 1

# VIEWS
# Written before extraction, which drops the detailed router's patches.
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog $::env(FLOW_DIR)/final.v
write_sdc $::env(FLOW_DIR)/final.sdc

# EXTRACTION
# The flow's own figures. Sign-off extracts the layout again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/final.spef
read_spef -corner slow $::env(FLOW_DIR)/final.spef
read_spef -corner fast $::env(FLOW_DIR)/final.spef

# REPORTS
flow_report_corners [flow_report corners]
top_report_timing timing
report_clock_skew > [flow_report skew]
top_report_partition_clocks [flow_report partition_clocks] [top_register_mean]
report_design_area > [flow_report area]

# GDS
# The partitions' GDS replaces their LEF views in the stream. KLayout finds the LEFs from the
# DEF's folder, so the layer file is written there.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs {*}$macro_lefs
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $::env(FLOW_DIR)/klayout.lyt \
  --lef-files {*}$lefs --reference-dir $::env(FLOW_DIR)
set streams [lmap vt {L R SL} {string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
foreach lef $macro_lefs {
  set gds [file dirname $lef]/final.gds
  if {![file exists $gds]} {
    utl::error FLW 40 "no GDS of the partition beside $lef"
  }
  lappend streams $gds
}
# The banks' register files have no layout in the kit, only their LEF.
set ::env(GDS_ALLOW_EMPTY) {fakeregfile_.*}
exec klayout -zz -rd design_name=$::env(FLOW_LEVEL) -rd in_def=$::env(FLOW_DIR)/final.def \
  -rd in_files=[join $streams] -rd seal_file= -rd out_file=$::env(FLOW_DIR)/final.gds \
  -rd tech_file=$::env(FLOW_DIR)/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

flow_save
