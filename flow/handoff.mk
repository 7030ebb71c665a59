# HAND-OFF
# The views that chip integration takes, for both revisions, copied from the final databases that
# make builds into build/handoff/<revision>/<level>/. The partitions are the same in both
# revisions. The kit's extraction rules hold one RC model, so the SPEF of each corner is the same
# extraction under that corner's name.
HANDOFF ?= build/handoff
HANDOFF_CORNERS := slow typical fast

.PHONY: handoff handoff-base handoff-eco

handoff: handoff-base handoff-eco

# TOP VIEWS
# LEF and Liberty of the top itself, one corner a session as for the partitions, from the final
# database and the SDC of its revision.
define handoff_top_views
$(1)/stamps/handoff: $(2) FORCE_FLOW
	$$(call flow_stamp,$$@,$(2) $(FLOW_SCRIPTS)/abstract.tcl $(FLOW_COMMON) $(3) $(FLOW_ABSTRACTS),$$(FLOW_THREADS))

$(1)/sau_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(1)/sau_top_$(corner).lib) &: $(1)/stamps/handoff
	for corner in SS TT FF; do \
	  FLOW_LEVEL=sau_top FLOW_STAGE=abstract FLOW_IN=$(2) FLOW_SDC=$(3) FLOW_CORNER=$$$$corner \
	    FLOW_BUILD=$(FLOW_BUILD) FLOW_DIR=$(1) FLOW_THREADS=$$(FLOW_THREADS) $$(FLOW_OPENROAD) -no_init -no_splash \
	    -exit $(FLOW_SCRIPTS)/abstract.tcl > $(1)/logs/abstract_$$$$corner.log 2>&1 || exit 1; \
	done
endef

$(eval $(call handoff_top_views,$(FLOW_BUILD)/sau_top,$(FLOW_FINAL_sau_top),$(FLOW_SDC_sau_top)))
$(eval $(call handoff_top_views,$(ECO_DIR),$(ECO_DIR)/5_final.odb,$(ECO_SDC)))

# DELIVERED CONSTRAINTS
# Each level's function and shift SDC of each revision, written flat on the final layout by
# flow/scripts/handoff_sdc.tcl, so that the file sources nothing and loads with the delivered
# netlist and SPEF alone. $(1) folder of the final layout, $(2) its database, $(3) level, $(4) mode,
# $(5) source SDC, $(6) revision. The partitions' files serve both revisions.
define handoff_sdc
$(1)/stamps/sdc_$(4): $(strip $(2)) FORCE_FLOW
	$$(call flow_stamp,$$@,$(2) $(1)/final.spef $(5) $(FLOW_SCRIPTS)/handoff_sdc.tcl $(FLOW_COMMON) \
	  $(FLOW_SCRIPTS)/corners.tcl flow/$(3)/settings.tcl $(if $(filter sau_top,$(3)),$(FLOW_ABSTRACTS) \
	  $(foreach corner,typical fast,$(FLOW_BUILD)/sau_bank/sau_bank_$(corner).lib $(FLOW_BUILD)/sau_ingress/sau_ingress_$(corner).lib)) \
	  $(if $(filter sau_top,$(3)),$(filter-out $(5),$(FLOW_SDC_sau_top))),$$(FLOW_THREADS))

$(1)/$(3).$(4).sdc: $(1)/stamps/sdc_$(4)
	@mkdir -p $(1)/logs
	FLOW_LEVEL=$(3) FLOW_IN=$(strip $(2)) FLOW_OUT=$$@ FLOW_SDC=$(5) FLOW_DIR=$(1) FLOW_BUILD=$(FLOW_BUILD) \
	  FLOW_REVISION=$(6) FLOW_THREADS=$$(FLOW_THREADS) $$(FLOW_OPENROAD) -no_init -no_splash -exit \
	  $(FLOW_SCRIPTS)/handoff_sdc.tcl > $(1)/logs/sdc_$(4).log 2>&1 || { tail -20 $(1)/logs/sdc_$(4).log; exit 1; }
endef

$(foreach level,sau_bank sau_ingress sau_top,$(foreach mode,func shift,$(eval $(call handoff_sdc,$(FLOW_BUILD)/$(level),\
  $(FLOW_FINAL_$(level)),$(level),$(mode),constraints/$(level).$(mode).sdc,base))))
$(eval $(call handoff_sdc,$(ECO_DIR),$(ECO_DIR)/5_final.odb,sau_top,func,$(ECO_SDC),eco))
$(eval $(call handoff_sdc,$(ECO_DIR),$(ECO_DIR)/5_final.odb,sau_top,shift,constraints/sau_top.shift.sdc,eco))

handoff_sdcs = $(foreach mode,func shift,$(1)/$(2).$(mode).sdc)

# COPIES
# $(1) target folder, $(2) level, $(3) folder of the level's final layout.
handoff_copy = mkdir -p $(1) && \
  cp $(3)/final.odb $(3)/final.gds $(3)/final.v $(3)/$(2).lef $(1)/ && \
  for corner in $(HANDOFF_CORNERS); do \
    cp $(3)/$(2)_$$corner.lib $(1)/ && cp $(3)/final.spef $(1)/$(2)_$$corner.spef || exit 1; \
  done && \
  cp $(3)/$(2).func.sdc $(3)/$(2).shift.sdc $(1)/

HANDOFF_PARTITION_VIEWS := $(foreach level,sau_bank sau_ingress,$(FLOW_FINAL_$(level)) \
  $(FLOW_BUILD)/$(level)/$(level).lef $(foreach corner,$(HANDOFF_CORNERS),$(FLOW_BUILD)/$(level)/$(level)_$(corner).lib) \
  $(call handoff_sdcs,$(FLOW_BUILD)/$(level),$(level)))

handoff-base: $(HANDOFF_PARTITION_VIEWS) $(FLOW_FINAL_sau_top) $(FLOW_BUILD)/sau_top/sau_top.lef \
  $(call handoff_sdcs,$(FLOW_BUILD)/sau_top,sau_top)
	rm -rf $(HANDOFF)/base
	$(call handoff_copy,$(HANDOFF)/base/sau_bank,sau_bank,$(FLOW_BUILD)/sau_bank)
	$(call handoff_copy,$(HANDOFF)/base/sau_ingress,sau_ingress,$(FLOW_BUILD)/sau_ingress)
	$(call handoff_copy,$(HANDOFF)/base/sau_top,sau_top,$(FLOW_BUILD)/sau_top)
	cp flow/sau_top/pin_order.base.txt $(HANDOFF)/base/sau_top/pin_order.txt

handoff-eco: $(HANDOFF_PARTITION_VIEWS) $(ECO_DIR)/5_final.odb $(ECO_DIR)/sau_top.lef $(call handoff_sdcs,$(ECO_DIR),sau_top)
	rm -rf $(HANDOFF)/eco
	$(call handoff_copy,$(HANDOFF)/eco/sau_bank,sau_bank,$(FLOW_BUILD)/sau_bank)
	$(call handoff_copy,$(HANDOFF)/eco/sau_ingress,sau_ingress,$(FLOW_BUILD)/sau_ingress)
	$(call handoff_copy,$(HANDOFF)/eco/sau_top,sau_top,$(ECO_DIR))
	cp flow/sau_top/pin_order.eco.txt $(HANDOFF)/eco/sau_top/pin_order.txt

# LOAD CHECK
# Loads every delivered SDC of the package in a fresh timing session outside the checkout, with
# the delivered netlist and SPEF (scripts/handoff_check.sh). Not part of CI, which builds no layout.
.PHONY: handoff-check
handoff-check:
	scripts/handoff_check.sh $(HANDOFF)
