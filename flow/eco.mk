# ECO REVISION
# The ECO revision of the top is a script on the base top's final database. It writes
# build/eco/sau_top/, whose final stage is the base flow's, with the ECO revision's SDC. The
# partitions are the base revision's.
ECO_BUILD ?= build/eco
ECO_DIR := $(ECO_BUILD)/sau_top
ECO_SDC := constraints/sau_top.eco.func.sdc
ECO_START := $(FLOW_BUILD)/sau_top/final.odb
ECO_THREADS := $(FLOW_THREADS_sau_top)

$(ECO_DIR)/stamps/eco: $(FLOW_FINAL_sau_top) $(FLOW_ABSTRACTS) FORCE_FLOW
	$(call flow_stamp,$@,eco/sau_top.tcl $(FLOW_COMMON) $(FLOW_SCRIPTS)/corners.tcl flow/sau_top/settings.tcl \
	  flow/sau_top/backend.tcl flow/sau_top/pin_order.eco.txt $(ECO_SDC) $(FLOW_SDC_sau_top) $(ECO_START) \
	  $(FLOW_ABSTRACTS),$(ECO_THREADS))

$(ECO_DIR)/1_eco.odb: $(ECO_DIR)/stamps/eco
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	FLOW_LEVEL=sau_top FLOW_STAGE=eco FLOW_IN=$(ECO_START) FLOW_OUT=$@ FLOW_BUILD=$(FLOW_BUILD) \
	  FLOW_SDC=$(ECO_SDC) FLOW_THREADS=$(ECO_THREADS) FLOW_DIR=$(ECO_DIR) FLOW_REVISION=eco \
	  $(FLOW_OPENROAD) -no_init -no_splash -exit eco/sau_top.tcl \
	  > $(ECO_DIR)/logs/1_eco.log 2>&1 || { tail -20 $(ECO_DIR)/logs/1_eco.log; exit 1; }

$(ECO_DIR)/stamps/final: $(ECO_DIR)/1_eco.odb FORCE_FLOW
	$(call flow_stamp,$@,flow/sau_top/final.tcl $(FLOW_COMMON) $(FLOW_SCRIPTS)/corners.tcl flow/sau_top/settings.tcl \
	  flow/sau_top/backend.tcl $(ECO_SDC) $(FLOW_SDC_sau_top) $(ECO_DIR)/1_eco.odb $(FLOW_ABSTRACTS),$(ECO_THREADS))

$(ECO_DIR)/2_final.odb: $(ECO_DIR)/stamps/final
	FLOW_LEVEL=sau_top FLOW_STAGE=final FLOW_IN=$(ECO_DIR)/1_eco.odb FLOW_OUT=$@ FLOW_BUILD=$(FLOW_BUILD) \
	  FLOW_SDC=$(ECO_SDC) FLOW_THREADS=$(ECO_THREADS) FLOW_DIR=$(ECO_DIR) FLOW_REVISION=eco \
	  $(FLOW_OPENROAD) -no_init -no_splash -exit flow/sau_top/final.tcl \
	  > $(ECO_DIR)/logs/2_final.log 2>&1 || { tail -20 $(ECO_DIR)/logs/2_final.log; exit 1; }

$(ECO_DIR)/layout.png: $(ECO_DIR)/2_final.odb $(FLOW_SCRIPTS)/layout_image.py
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/layout_image.py $(ECO_DIR)/final.gds $@ > $(ECO_DIR)/logs/layout_image.log 2>&1

.PHONY: top-eco top-eco-final top-eco-image
top-eco: $(ECO_DIR)/1_eco.odb
top-eco-final: $(ECO_DIR)/2_final.odb
top-eco-image: $(ECO_DIR)/layout.png
