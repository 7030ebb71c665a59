# SIGN-OFF
# Every step runs even when an earlier one failed, so that one run lists all the misses.

SIGNOFF_J ?= 8
SIGNOFF_LEVELS := sau_bank sau_ingress sau_top sau_top_eco
SIGNOFF_LAYOUTS := bank-final ingress-final top-final eco-final
SIGNOFF_OWN := build/ownchecks/signoff
SIGNOFF_CHECKS := flat_timing flat_skew flat_timing_eco flat_skew_eco check_targets scan_shift_sim xcheck_reset
SIGNOFF_STEPS := layouts $(SIGNOFF_LEVELS) $(SIGNOFF_CHECKS)
SIGNOFF_PENDING ?= signoff/pending
SIGNOFF_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: signoff signoff-summary $(addprefix signoff-,$(SIGNOFF_STEPS))

signoff:
	rm -rf $(SIGNOFF_OWN)
	mkdir -p $(SIGNOFF_OWN)
	@for step in $(SIGNOFF_STEPS); do \
	  $(SIGNOFF_MAKE) signoff-$$step; \
	done
	@$(SIGNOFF_MAKE) signoff-summary

# Each step leaves its log and its exit status in the folder above.
signoff_step = { $(2); } > $(SIGNOFF_OWN)/$(1).log 2>&1; echo $$? > $(SIGNOFF_OWN)/$(1).status; \
  echo "signoff: $(1) done, status $$(cat $(SIGNOFF_OWN)/$(1).status)"

# LAYOUTS
signoff-layouts:
	@mkdir -p $(SIGNOFF_OWN)
	@$(call signoff_step,layouts,$(SIGNOFF_MAKE) $(SIGNOFF_LAYOUTS))

# SIGN-OFF COMMAND
$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	@mkdir -p $(SIGNOFF_OWN)
	@$(call signoff_step,$*,signoff run signoff/$*.toml -j $(SIGNOFF_J) --out build/signoff/$*)

# OWN CHECKS
# Flat timing and skew read the levels' sign-off output folders, the targets the final databases
# and the levels' reports. The scan simulation shifts every chain of the whole unit.
signoff-flat_timing:
	@mkdir -p $(SIGNOFF_OWN)
	@$(call signoff_step,flat_timing,FLAT_WORK=$(SIGNOFF_OWN)/flat sta -no_splash -exit scripts/flat_timing.tcl)

signoff-flat_skew:
	@mkdir -p $(SIGNOFF_OWN)
	@$(call signoff_step,flat_skew,FLAT_WORK=$(SIGNOFF_OWN)/flat_skew sta -no_splash -exit scripts/flat_skew.tcl)

# The ECO revision's top over the same partitions.
SIGNOFF_ECO_FLAT := FLAT_TOP=build/signoff/sau_top_eco FLAT_SDC_func=constraints/sau_top.eco.func.sdc

signoff-flat_timing_eco:
	@mkdir -p $(SIGNOFF_OWN)
	@$(call signoff_step,flat_timing_eco,$(SIGNOFF_ECO_FLAT) FLAT_WORK=$(SIGNOFF_OWN)/flat_eco sta -no_splash -exit scripts/flat_timing.tcl)

signoff-flat_skew_eco:
	@mkdir -p $(SIGNOFF_OWN)
	@$(call signoff_step,flat_skew_eco,$(SIGNOFF_ECO_FLAT) FLAT_WORK=$(SIGNOFF_OWN)/flat_skew_eco sta -no_splash -exit scripts/flat_skew.tcl)

signoff-check_targets:
	@mkdir -p $(SIGNOFF_OWN)
	@$(call signoff_step,check_targets,openroad -python -exit -no_splash scripts/check_targets.py --eco)

signoff-scan_shift_sim:
	@mkdir -p $(SIGNOFF_OWN)
	@$(call signoff_step,scan_shift_sim,$(PYTHON_EXE) scripts/scan_shift_sim.py $(SIGNOFF_OWN)/scan \
	  $(foreach level,sau_top sau_bank sau_ingress,build/flow/$(level)/final.odb build/flow/$(level)/scan_chains.txt))

signoff-xcheck_reset:
	@mkdir -p $(SIGNOFF_OWN)
	@$(call signoff_step,xcheck_reset,scripts/xcheck_reset.sh rtl $(SIGNOFF_OWN)/xcheck)

# SUMMARY
# A level counts by its verdict line. A miss of our own checks is open when signoff/pending has a
# row under its name, a key without a colon. The run ends PASS, OPEN (every miss is pending) or
# FAIL, and only FAIL exits non-zero, as the sign-off command does.
signoff-summary:
	@failed=0; open=0; \
	status() { cat $(SIGNOFF_OWN)/$$1.status 2>/dev/null || echo missing; }; \
	pending() { [ -f $(SIGNOFF_PENDING) ] && grep -q "^$$1[[:space:]]" $(SIGNOFF_PENDING); }; \
	echo "SUMMARY"; \
	if [ "$$(status layouts)" = 0 ]; then \
	  echo "  layouts        built"; \
	else \
	  echo "  layouts        FAIL (status $$(status layouts), see $(SIGNOFF_OWN)/layouts.log)"; failed=1; \
	fi; \
	for level in $(SIGNOFF_LEVELS); do \
	  verdict=$$(grep -h '^SIGNOFF ' $(SIGNOFF_OWN)/$$level.log 2>/dev/null | tail -1); \
	  case "$$verdict" in \
	    "SIGNOFF PASS"*) ;; \
	    "SIGNOFF OPEN"*) open=1 ;; \
	    *) failed=1; verdict="FAIL (status $$(status $$level), $${verdict:-no verdict})" ;; \
	  esac; \
	  printf '  %-14s %s\n' $$level "$$verdict"; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  if [ "$$(status $$check)" = 0 ]; then \
	    printf '  %-14s PASS\n' $$check; \
	    continue; \
	  fi; \
	  if [ "$$(status $$check)" = missing ]; then \
	    printf '  %-14s FAIL: not run\n' $$check; failed=1; \
	    continue; \
	  fi; \
	  misses=$$(grep -c '^\([a-z_]*: \)\?FAIL' $(SIGNOFF_OWN)/$$check.log); \
	  figure=$$(grep -h -m1 '^\([a-z_]*: \)\?FAIL' $(SIGNOFF_OWN)/$$check.log | sed 's/^[a-z_]*: //; s/^FAIL[ ,]*//'); \
	  figure=$$([ "$$misses" -gt 1 ] && echo "$$misses misses, first $$figure" || echo "$${figure:-status $$(status $$check), no FAIL line}"); \
	  if pending $$check; then \
	    printf '  %-14s OPEN, pending: %s\n' $$check "$$figure"; open=1; \
	  else \
	    printf '  %-14s FAIL: %s (see %s)\n' $$check "$$figure" $(SIGNOFF_OWN)/$$check.log; failed=1; \
	    printf '  suggested row for signoff/pending:\n    %-16s %s\n' $$check "$$figure"; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "make signoff: FAIL"; exit 1; fi; \
	if [ $$open -ne 0 ]; then echo "make signoff: OPEN, not signed off"; exit 0; fi; \
	echo "make signoff: PASS"
