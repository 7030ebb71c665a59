# ECO REVISION
# The ECO revision of the top is a script on the base top's final database, in five steps: the
# ECO's edits and repairs, its global route, its detailed route, repairs on the routed layout,
# and the base flow's final stage with the ECO revision's SDC. It writes build/eco/sau_top/. The
# partitions are the base revision's.
ECO_BUILD ?= build/eco
ECO_DIR := $(ECO_BUILD)/sau_top
ECO_SDC := constraints/sau_top.eco.func.sdc
ECO_START := $(FLOW_BUILD)/sau_top/final.odb
ECO_THREADS ?= $(FLOW_THREADS_sau_top)
# The global route may run at a count of its own, since its edit stage is reused from a run at
# another count.
ECO_THREADS_groute ?= $(ECO_THREADS)
# The base top's final database and the partitions' views, which make builds first. A trial on a
# top built elsewhere links that top's final.odb and views into build/flow and sets this empty.
ECO_BASE ?= $(FLOW_FINAL_sau_top) $(FLOW_ABSTRACTS)
ECO_RUN = FLOW_LEVEL=sau_top FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(ECO_SDC) FLOW_THREADS=$(ECO_THREADS) \
  FLOW_DIR=$(ECO_DIR) FLOW_REVISION=eco

$(ECO_DIR)/stamps/eco: $(ECO_BASE) FORCE_FLOW
	$(call flow_stamp,$@,eco/sau_top.tcl eco/access.tcl eco/route_views.tcl $(FLOW_COMMON) $(FLOW_SCRIPTS)/corners.tcl \
	  flow/sau_top/settings.tcl flow/sau_top/backend.tcl flow/sau_top/pin_order.eco.txt $(ECO_SDC) \
	  $(FLOW_SDC_sau_top) $(ECO_START) $(FLOW_ABSTRACTS),$(ECO_THREADS))

$(ECO_DIR)/1_eco.odb: $(ECO_DIR)/stamps/eco
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	$(ECO_RUN) FLOW_STAGE=eco FLOW_IN=$(ECO_START) FLOW_OUT=$@ \
	  $(FLOW_OPENROAD) -no_init -no_splash -exit eco/sau_top.tcl \
	  > $(ECO_DIR)/logs/1_eco.log 2>&1 || { tail -20 $(ECO_DIR)/logs/1_eco.log; exit 1; }

$(ECO_DIR)/stamps/groute: $(ECO_DIR)/1_eco.odb FORCE_FLOW
	$(call flow_stamp,$@,eco/sau_top_groute.tcl eco/route_views.tcl eco/layer_rc.tcl $(FLOW_COMMON) \
	  $(FLOW_SCRIPTS)/corners.tcl flow/sau_top/settings.tcl flow/sau_top/backend.tcl $(ECO_SDC) $(FLOW_SDC_sau_top) \
	  $(ECO_DIR)/1_eco.odb $(FLOW_ABSTRACTS),$(ECO_THREADS_groute))

$(ECO_DIR)/2_groute.odb: $(ECO_DIR)/stamps/groute
	$(ECO_RUN) FLOW_THREADS=$(ECO_THREADS_groute) FLOW_STAGE=groute FLOW_IN=$(ECO_DIR)/1_eco.odb FLOW_OUT=$@ \
	  $(FLOW_OPENROAD) -no_init -no_splash -exit eco/sau_top_groute.tcl \
	  > $(ECO_DIR)/logs/2_groute.log 2>&1 || { tail -20 $(ECO_DIR)/logs/2_groute.log; exit 1; }

# The writeback and response outputs at SS on the global route's segments, with the layer values
# that the top's global route stage fits to the extraction and the base's extraction of the clock
# nets.
$(ECO_DIR)/reports/groute_outputs.rpt: $(ECO_DIR)/2_groute.odb eco/sau_top_groute_timing.tcl eco/groute_timing.tcl eco/layer_rc.tcl \
  $(FLOW_BUILD)/sau_top/final.spef
	$(ECO_RUN) FLOW_THREADS=$(ECO_THREADS_groute) FLOW_STAGE=groute_timing FLOW_IN=$< FLOW_OUT=$@ \
	  $(FLOW_OPENROAD) -no_init -no_splash -exit eco/sau_top_groute_timing.tcl \
	  > $(ECO_DIR)/logs/groute_timing.log 2>&1 || { tail -20 $(ECO_DIR)/logs/groute_timing.log; exit 1; }

# Every net's global route length against its wire in the base top, and the nets that run over
# half as long again.
$(ECO_DIR)/reports/detours.rpt: $(ECO_DIR)/2_groute.odb eco/detours.py
	$(FLOW_OPENROAD) -python -no_splash -exit eco/detours.py --odb $< --base $(ECO_START) > $@ 2> $(ECO_DIR)/logs/detours.log \
	  || { tail -20 $(ECO_DIR)/logs/detours.log; exit 1; }

# The router's pin access step alone on the global route, which the route stage repeats before it
# routes: every pin has an access point and no kept wire crosses a placed cell.
$(ECO_DIR)/reports/access_pins.rpt: $(ECO_DIR)/2_groute.odb eco/sau_top_access.tcl eco/access.tcl
	$(ECO_RUN) FLOW_STAGE=access FLOW_IN=$< FLOW_OUT=$@ \
	  $(FLOW_OPENROAD) -no_init -no_splash -exit eco/sau_top_access.tcl \
	  > $(ECO_DIR)/logs/access.log 2>&1 || { tail -20 $(ECO_DIR)/logs/access.log; exit 1; }

$(ECO_DIR)/stamps/route: $(ECO_DIR)/2_groute.odb FORCE_FLOW
	$(call flow_stamp,$@,eco/sau_top_route.tcl eco/access.tcl $(FLOW_SCRIPTS)/route.tcl $(FLOW_COMMON) flow/sau_top/settings.tcl flow/sau_top/backend.tcl \
	  $(ECO_DIR)/2_groute.odb,$(ECO_THREADS))

$(ECO_DIR)/3_route.odb: $(ECO_DIR)/stamps/route
	$(ECO_RUN) FLOW_STAGE=route FLOW_IN=$(ECO_DIR)/2_groute.odb FLOW_OUT=$@ \
	  $(FLOW_OPENROAD) -no_init -no_splash -exit eco/sau_top_route.tcl \
	  > $(ECO_DIR)/logs/3_route.log 2>&1 || { tail -20 $(ECO_DIR)/logs/3_route.log; exit 1; }

# The route's own markers and what it leaves over the limits are mended on its extraction: detoured
# nets get repeaters, slew, setup and hold are repaired, and the nets of changed cells and at the
# markers are routed again.
$(ECO_DIR)/stamps/mend: $(ECO_DIR)/3_route.odb FORCE_FLOW
	$(call flow_stamp,$@,eco/sau_top_mend.tcl eco/routed_paths.tcl eco/access.tcl eco/route_views.tcl $(FLOW_SCRIPTS)/route.tcl \
	  $(FLOW_SCRIPTS)/extract.tcl $(FLOW_COMMON) $(FLOW_SCRIPTS)/corners.tcl flow/sau_top/settings.tcl \
	  flow/sau_top/backend.tcl $(ECO_SDC) $(FLOW_SDC_sau_top) $(ECO_DIR)/3_route.odb $(ECO_DIR)/reports/route_drc.rpt \
	  $(FLOW_ABSTRACTS),$(ECO_THREADS))

$(ECO_DIR)/4_mend.odb: $(ECO_DIR)/stamps/mend
	$(ECO_RUN) FLOW_STAGE=mend FLOW_IN=$(ECO_DIR)/3_route.odb FLOW_OUT=$@ \
	  $(FLOW_OPENROAD) -no_init -no_splash -exit eco/sau_top_mend.tcl \
	  > $(ECO_DIR)/logs/4_mend.log 2>&1 || { tail -20 $(ECO_DIR)/logs/4_mend.log; exit 1; }

$(ECO_DIR)/stamps/final: $(ECO_DIR)/4_mend.odb FORCE_FLOW
	$(call flow_stamp,$@,flow/sau_top/final.tcl $(FLOW_COMMON) $(FLOW_SCRIPTS)/corners.tcl flow/sau_top/settings.tcl \
	  flow/sau_top/backend.tcl $(ECO_SDC) $(FLOW_SDC_sau_top) $(ECO_DIR)/4_mend.odb $(FLOW_ABSTRACTS),$(ECO_THREADS))

$(ECO_DIR)/5_final.odb: $(ECO_DIR)/stamps/final
	$(ECO_RUN) FLOW_STAGE=final FLOW_IN=$(ECO_DIR)/4_mend.odb FLOW_OUT=$@ \
	  $(FLOW_OPENROAD) -no_init -no_splash -exit flow/sau_top/final.tcl \
	  > $(ECO_DIR)/logs/5_final.log 2>&1 || { tail -20 $(ECO_DIR)/logs/5_final.log; exit 1; }

$(ECO_DIR)/layout.png: $(ECO_DIR)/5_final.odb $(FLOW_SCRIPTS)/layout_image.py
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/layout_image.py $(ECO_DIR)/final.gds $@ > $(ECO_DIR)/logs/layout_image.log 2>&1

# CONGESTION AND TRACK BUDGET
# The global router's congestion markers of the ECO's global route, drawn over the floorplan.
$(ECO_DIR)/congestion.png: $(ECO_DIR)/2_groute.odb $(FLOW_SCRIPTS)/image.tcl $(FLOW_SCRIPTS)/image.py
	FLOW_LEVEL=sau_top FLOW_IN=$< FLOW_OUT=$(ECO_DIR)/congestion.boxes FLOW_MARKERS=1 FLOW_THREADS=$(ECO_THREADS) FLOW_BUILD=$(FLOW_BUILD) \
	  $(FLOW_OPENROAD) -no_init -no_splash -exit $(FLOW_SCRIPTS)/image.tcl > $(ECO_DIR)/logs/congestion.log 2>&1
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/image.py $(ECO_DIR)/congestion.boxes $@ congestion >> $(ECO_DIR)/logs/congestion.log 2>&1

# Tracks and crossings at the named cuts of the north band for the ECO's pin order, on the base
# top, and the global router's capacity there with the partitions' views and with the route views.
$(ECO_DIR)/reports/track_budget.rpt: $(ECO_BASE) flow/sau_top/track_budget.py flow/sau_top/pin_order.eco.txt
	@mkdir -p $(ECO_DIR)/reports $(ECO_DIR)/logs
	$(FLOW_OPENROAD) -python -no_splash -exit flow/sau_top/track_budget.py --odb $(ECO_START) \
	  --order flow/sau_top/pin_order.eco.txt > $@
$(ECO_DIR)/reports/route_capacity.rpt: $(ECO_BASE) eco/route_capacity.tcl eco/route_views.tcl
	@mkdir -p $(ECO_DIR)/reports $(ECO_DIR)/logs
	$(ECO_RUN) FLOW_STAGE=capacity FLOW_IN=$(ECO_START) FLOW_OUT=$@ \
	  $(FLOW_OPENROAD) -no_init -no_splash -exit eco/route_capacity.tcl > $(ECO_DIR)/logs/route_capacity.log 2>&1

.PHONY: eco-edit eco-groute eco-detours eco-access eco-route eco-mend eco-final eco-image eco-congestion eco-budget
eco-edit: $(ECO_DIR)/1_eco.odb
eco-groute: $(ECO_DIR)/2_groute.odb
eco-detours: $(ECO_DIR)/reports/detours.rpt $(ECO_DIR)/reports/groute_outputs.rpt
eco-access: $(ECO_DIR)/reports/access_pins.rpt
eco-route: $(ECO_DIR)/3_route.odb
eco-mend: $(ECO_DIR)/4_mend.odb
eco-final: $(ECO_DIR)/5_final.odb
eco-image: $(ECO_DIR)/layout.png
eco-congestion: $(ECO_DIR)/congestion.png
eco-budget: $(ECO_DIR)/reports/track_budget.rpt $(ECO_DIR)/reports/route_capacity.rpt
