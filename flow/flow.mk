# PHYSICAL FLOW
# Included by the top Makefile from the repository root. Results go to build/flow/<level>/.
# A stage reruns when the content of its inputs changes: each stage has a stamp file holding the
# hashes of its inputs and settings, and the stamp is rewritten only when that list differs.

FLOW_THREADS ?= 4
# Each level's thread count is fixed, since a run repeats exactly only at the same count. The top
# runs at eight: its detailed route is most of a release run.
FLOW_THREADS_sau_bank ?= $(FLOW_THREADS)
FLOW_THREADS_sau_ingress ?= $(FLOW_THREADS)
FLOW_THREADS_sau_top ?= 8
# A stage may have its own count. The ingress's detailed route took 1.7 hours at four. The bank's
# took 74 minutes at four with its channel mouths kept free, and its signed-off route was made at
# that count.
FLOW_THREADS_sau_ingress_eco ?= 8
FLOW_THREADS_sau_bank_droute ?= 4
FLOW_THREADS_sau_ingress_droute ?= 8
FLOW_BUILD ?= build/flow
FLOW_OPENROAD ?= openroad
PYTHON_EXE ?= python3

# The platform bars the xp and x1p cells and the scan cells. DFFHQx4 has no scan twin, so every
# flop must map to DFFHQN, which the scan stage swaps for SDFH.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# SOURCES
FLOW_RTL ?= $(sort $(wildcard rtl/sau_*.sv))
FLOW_RTL_sau_bank ?= $(FLOW_RTL)
FLOW_RTL_sau_ingress ?= $(FLOW_RTL)
FLOW_RTL_sau_top ?= $(FLOW_RTL)
FLOW_SDC_sau_bank ?= constraints/sau_bank.func.sdc
FLOW_SDC_sau_ingress ?= constraints/sau_ingress.func.sdc
FLOW_SDC_sau_top ?= constraints/sau_top.func.sdc

# Pin order of the top's north edge: base or eco.
FLOW_REVISION ?= base

FLOW_SCRIPTS := flow/scripts
FLOW_COMMON := $(FLOW_SCRIPTS)/load.tcl

# STAGES
# Stage i of a level writes <i+1>_<stage>.odb from the database of stage i-1. Every level
# repairs the routed layout on its extracted parasitics (eco) before the final stage.
FLOW_BACKEND := cts groute droute eco final
FLOW_STAGES_sau_bank := floorplan macros pins pdn scan gplace stitch repair place cts groute droute eco mend hold final
FLOW_STAGES_sau_ingress := floorplan pins pdn scan gplace stitch repair place $(FLOW_BACKEND)
FLOW_STAGES_sau_top := floorplan macros pins pdn scan gplace stitch repair place cts groute droute eco feed final

flow_script_floorplan = $(firstword $(wildcard flow/$(1)/floorplan.tcl) $(FLOW_SCRIPTS)/floorplan.tcl)
flow_script_macros = flow/$(1)/macros.tcl
flow_script_pins = flow/$(1)/pins.tcl
flow_script_pdn = flow/$(1)/pdn.tcl
flow_script_scan = $(FLOW_SCRIPTS)/scan_replace.tcl
flow_script_gplace = $(FLOW_SCRIPTS)/global_place.tcl
flow_script_stitch = $(FLOW_SCRIPTS)/scan_stitch.tcl
flow_script_repair = $(FLOW_SCRIPTS)/repair.tcl
flow_script_place = $(FLOW_SCRIPTS)/detail_place.tcl
# A level may bring its own script for a stage after placement.
flow_script_backend = $(firstword $(wildcard flow/$(1)/$(2).tcl) $(FLOW_SCRIPTS)/$(2).tcl)
flow_script_cts = $(call flow_script_backend,$(1),cts)
flow_script_groute = $(call flow_script_backend,$(1),groute)
flow_script_droute = $(call flow_script_backend,$(1),droute)
flow_script_final = $(call flow_script_backend,$(1),final)
flow_script_eco = $(call flow_script_backend,$(1),eco)
# The bank's nets that its repair stage's route ran into a register file are routed again.
flow_script_mend = flow/$(1)/mend.tcl
# Hold on the bank's mended route, by Vt swaps that keep every wire.
flow_script_hold = flow/$(1)/hold.tcl
# The top's partition feeds take their Vt again on the repaired route, within the slack at the
# partitions' pins, by Vt swaps that keep every wire.
flow_script_feed = flow/$(1)/feed.tcl

# Extra inputs of a stage beyond its script, the previous database and the level's settings. The
# ingress places its north pins between the top's pins of both revisions.
FLOW_ABSTRACTS := $(foreach level,sau_bank sau_ingress,$(FLOW_BUILD)/$(level)/$(level).lef \
  $(FLOW_BUILD)/$(level)/$(level)_slow.lib)
flow_extra_floorplan = $(FLOW_BUILD)/$(1)/1_synth.v
# From the tree on, every stage times both corners. The top's stages share its backend procedures.
flow_extra_cts = $(FLOW_SCRIPTS)/corners.tcl $(wildcard flow/$(1)/backend.tcl)
flow_extra_groute = $(FLOW_SCRIPTS)/corners.tcl $(wildcard flow/$(1)/backend.tcl)
flow_extra_droute = $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/route.tcl $(wildcard flow/$(1)/backend.tcl)
flow_extra_final = $(FLOW_SCRIPTS)/corners.tcl $(wildcard flow/$(1)/backend.tcl)
flow_extra_eco = $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/extract.tcl $(wildcard flow/$(1)/backend.tcl) \
  $(if $(filter sau_top sau_bank,$(1)),$(FLOW_SCRIPTS)/route.tcl)
flow_extra_mend = $(FLOW_SCRIPTS)/route.tcl $(FLOW_BUILD)/$(1)/reports/eco_drc.rpt
flow_extra_hold = $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/extract.tcl
flow_extra_feed = $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/extract.tcl flow/$(1)/backend.tcl
# Every stage of the top times the partitions through their views, which the databases don't hold.
flow_views = $(if $(filter sau_top,$(1)),$(FLOW_ABSTRACTS))
flow_extra_pins = $(if $(filter sau_top,$(1)),flow/sau_top/pin_order.$(FLOW_REVISION).txt) \
  $(if $(filter sau_ingress,$(1)),flow/sau_top/settings.tcl flow/sau_top/pin_order.base.txt flow/sau_top/pin_order.eco.txt)

FLOW_SHORT_sau_bank := bank
FLOW_SHORT_sau_ingress := ingress
FLOW_SHORT_sau_top := top

# Rewrite a stamp only when the hash list of its inputs changes. The list is written to a file of
# the shell's own, since two make runs that share a level once wrote one list into each other.
define flow_stamp
	@mkdir -p $(dir $(1))
	@list=$(1).new.$$$$; sha256sum $(2) > $$list && printf '%s\n' $(3) >> $$list && \
	  { cmp -s $$list $(1) || mv $$list $(1); }; status=$$?; rm -f $$list; exit $$status
endef

.PHONY: FORCE_FLOW
FORCE_FLOW:

# SYNTHESIS
# ORFS runs in a folder of its own that is emptied first, so its date-based rules never reuse a
# stale netlist. The source-line attributes are dropped from the netlist, since they hold the
# checkout's path and line numbers and would make every later stage rerun after a comment change.
define flow_synth
$(FLOW_BUILD)/$(1)/stamps/synth: FORCE_FLOW
	$$(call flow_stamp,$$@,flow/$(1)/config.mk $$(FLOW_RTL_$(1)) $$(FLOW_SDC_$(1)) $(FLOW_SCRIPTS)/strip_block_parameters.py,$$(FLOW_THREADS) '$(FLOW_DONT_USE)')

$(FLOW_BUILD)/$(1)/1_synth.v: $(FLOW_BUILD)/$(1)/stamps/synth
	rm -rf $(FLOW_BUILD)/$(1)/orfs
	mkdir -p $(FLOW_BUILD)/$(1)/orfs $(FLOW_BUILD)/$(1)/logs
	env -u MAKEFLAGS -u MFLAGS $(MAKE) -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
	  WORK_HOME=$(abspath $(FLOW_BUILD)/$(1)/orfs) \
	  VERILOG_FILES="$$(abspath $$(FLOW_RTL_$(1)))" \
	  SDC_FILE=$$(abspath $$(FLOW_SDC_$(1))) \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	  SYNTH_BLACKBOXES="$(if $(filter sau_top,$(1)),sau_bank sau_ingress)" \
	  NUM_CORES=$(FLOW_THREADS) \
	  $(abspath $(FLOW_BUILD)/$(1)/orfs)/results/asap7/$(1)/base/1_2_yosys.v \
	  > $(FLOW_BUILD)/$(1)/logs/1_synth.log 2>&1
	cp $(FLOW_BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(FLOW_BUILD)/$(1)/1_synth_stat.txt
	cp $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
	sed -i -E '/^\s*\(\* src = ".*" \*\)$$$$/d' $$@
	$(if $(filter sau_top,$(1)),$$(PYTHON_EXE) $(FLOW_SCRIPTS)/strip_block_parameters.py $$@ sau_bank sau_ingress)

$(FLOW_SHORT_$(1))-synth: $(FLOW_BUILD)/$(1)/1_synth.v
endef

# OPENROAD STAGES
# $(1) level, $(2) stage, $(3) number, $(4) previous database or empty.
define flow_stage
$(FLOW_BUILD)/$(1)/stamps/$(2): $(4) $(call flow_extra_$(2),$(1)) $(call flow_views,$(1)) FORCE_FLOW
	$$(call flow_stamp,$$@,$(call flow_script_$(2),$(1)) $(FLOW_COMMON) flow/$(1)/settings.tcl $$(FLOW_SDC_$(1)) $(4) $(sort $(call flow_extra_$(2),$(1)) $(call flow_views,$(1))),$$(or $$(FLOW_THREADS_$(1)_$(2)),$$(FLOW_THREADS_$(1))) $$(FLOW_REVISION))

$(FLOW_BUILD)/$(1)/$(3)_$(2).odb: $(FLOW_BUILD)/$(1)/stamps/$(2)
	@mkdir -p $(FLOW_BUILD)/$(1)/logs $(FLOW_BUILD)/$(1)/reports
	FLOW_LEVEL=$(1) FLOW_STAGE=$(2) FLOW_IN=$(4) FLOW_OUT=$$@ FLOW_BUILD=$(FLOW_BUILD) \
	  FLOW_SDC=$$(FLOW_SDC_$(1)) FLOW_THREADS=$$(or $$(FLOW_THREADS_$(1)_$(2)),$$(FLOW_THREADS_$(1))) \
	  FLOW_NETLIST=$(FLOW_BUILD)/$(1)/1_synth.v FLOW_DIR=$(FLOW_BUILD)/$(1) \
	  FLOW_REVISION=$$(FLOW_REVISION) FLOW_ABSTRACTS="$$(FLOW_ABSTRACTS)" \
	  $$(FLOW_OPENROAD) -no_init -no_splash -exit $(call flow_script_$(2),$(1)) \
	  > $(FLOW_BUILD)/$(1)/logs/$(3)_$(2).log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/logs/$(3)_$(2).log; exit 1; }

.PHONY: $(FLOW_SHORT_$(1))-$(2)
$(FLOW_SHORT_$(1))-$(2): $(FLOW_BUILD)/$(1)/$(3)_$(2).odb
endef

FLOW_LEVELS := sau_bank sau_ingress sau_top

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_synth,$(level))))

flow_previous = $(if $(filter 1,$(2)),,$(FLOW_BUILD)/$(1)/$(2)_$(word $(shell expr $(2) - 1),$(FLOW_STAGES_$(1))).odb)
$(foreach level,$(FLOW_LEVELS),$(foreach i,$(shell seq 1 $(words $(FLOW_STAGES_$(level)))),$(eval $(call \
  flow_stage,$(level),$(word $(i),$(FLOW_STAGES_$(level))),$(shell expr $(i) + 1),$(call flow_previous,$(level),$(i))))))

# ABSTRACTS
# Views of a routed partition for the top: LEF, and Liberty at the slow, typical and fast corners,
# each written in a session of its own.
define flow_abstract
$(FLOW_BUILD)/$(1)/stamps/abstract: $$(FLOW_FINAL_$(1)) FORCE_FLOW
	$$(call flow_stamp,$$@,$$(FLOW_FINAL_$(1)) $(FLOW_SCRIPTS)/abstract.tcl $(FLOW_COMMON) $$(FLOW_SDC_$(1)),$$(FLOW_THREADS))

$(FLOW_BUILD)/$(1)/$(1).lef $(foreach corner,slow typical fast,$(FLOW_BUILD)/$(1)/$(1)_$(corner).lib) &: $(FLOW_BUILD)/$(1)/stamps/abstract
	for corner in SS TT FF; do \
	  FLOW_LEVEL=$(1) FLOW_STAGE=abstract FLOW_IN=$(FLOW_BUILD)/$(1)/final.odb FLOW_SDC=$$(FLOW_SDC_$(1)) FLOW_CORNER=$$$$corner \
	    FLOW_DIR=$(FLOW_BUILD)/$(1) FLOW_THREADS=$$(FLOW_THREADS) $$(FLOW_OPENROAD) -no_init -no_splash -exit \
	    $(FLOW_SCRIPTS)/abstract.tcl > $(FLOW_BUILD)/$(1)/logs/abstract_$$$$corner.log 2>&1 || exit 1; \
	done

.PHONY: $(FLOW_SHORT_$(1))-abstract
$(FLOW_SHORT_$(1))-abstract: $(FLOW_BUILD)/$(1)/$(1).lef $(foreach corner,slow typical fast,$(FLOW_BUILD)/$(1)/$(1)_$(corner).lib)
endef

# CHECKS AND PICTURES
# The floorplan check reads the database of CHECK_STAGE, by default the placed one.
CHECK_STAGE ?= place
flow_database = $(FLOW_BUILD)/$(1)/$(shell echo $(FLOW_STAGES_$(1)) | tr ' ' '\n' | grep -nx $(2) | \
  cut -d: -f1 | xargs -I{} expr {} + 1)_$(2).odb

define flow_level
FLOW_PLACED_$(1) := $(call flow_database,$(1),place)
FLOW_FINAL_$(1) := $(call flow_database,$(1),final)

.PHONY: $(FLOW_SHORT_$(1))-check $(FLOW_SHORT_$(1))-image
$(FLOW_SHORT_$(1))-check: $(call flow_database,$(1),$(CHECK_STAGE))
	CHECK_LEVEL=$(1) CHECK_DB=$$< CHECK_STAGE=$(CHECK_STAGE) FLOW_BUILD=$(FLOW_BUILD) $$(FLOW_OPENROAD) -no_init -no_splash -exit \
	  scripts/check_floorplan.tcl

$(FLOW_SHORT_$(1))-image: $(FLOW_BUILD)/$(1)/placement.png $(FLOW_BUILD)/$(1)/layout.png
$(FLOW_BUILD)/$(1)/placement.png: $$(FLOW_PLACED_$(1)) $(FLOW_SCRIPTS)/image.tcl $(FLOW_SCRIPTS)/image.py
	FLOW_LEVEL=$(1) FLOW_IN=$$(FLOW_PLACED_$(1)) FLOW_OUT=$(FLOW_BUILD)/$(1)/placement.boxes FLOW_THREADS=$$(FLOW_THREADS) FLOW_BUILD=$(FLOW_BUILD) \
	  $$(FLOW_OPENROAD) -no_init -no_splash -exit $(FLOW_SCRIPTS)/image.tcl > $(FLOW_BUILD)/$(1)/logs/image.log 2>&1
	$$(PYTHON_EXE) $(FLOW_SCRIPTS)/image.py $(FLOW_BUILD)/$(1)/placement.boxes $$@ >> $(FLOW_BUILD)/$(1)/logs/image.log 2>&1

# Picture of the routed layout, streamed from the final GDS.
$(FLOW_BUILD)/$(1)/layout.png: $$(FLOW_FINAL_$(1)) $(FLOW_SCRIPTS)/layout_image.py
	$$(PYTHON_EXE) $(FLOW_SCRIPTS)/layout_image.py $(FLOW_BUILD)/$(1)/final.gds $$@ > $(FLOW_BUILD)/$(1)/logs/layout_image.log 2>&1
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))
$(foreach level,sau_bank sau_ingress,$(eval $(call flow_abstract,$(level))))

# The bank's mend stage reads the repair stage's route report, which that stage writes.
$(FLOW_BUILD)/sau_bank/reports/eco_drc.rpt: $(call flow_database,sau_bank,eco)
	@test -f $@ || { echo "$@ missing after the repair stage"; exit 1; }

# The top's pin order files are committed. This rewrites them from their script.
.PHONY: top-pin-order
top-pin-order:
	$(PYTHON_EXE) flow/sau_top/pin_order.py

.PHONY: flow-place flow-final flow-check flow-image
flow-place: bank-place ingress-place top-place
flow-final: bank-final ingress-final top-final
flow-check: bank-check ingress-check top-check
flow-image: bank-image ingress-image top-image

