export PLATFORM = asap7
export DESIGN_NAME = sau_ingress
export DESIGN_NICKNAME = sau_ingress

# SOURCES
# flow.mk passes VERILOG_FILES and SDC_FILE on the command line.
export SYNTH_HDL_FRONTEND = slang

# SYNTHESIS
# The stock adder map and abc inside synth gave slow carry chains at this size.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 1176
