# Build, test and sign-off entry points of the scatter-add update cache.

SHELL       := /bin/bash
THREADS     ?= 4
SIGNOFF_J   ?= 8
LEVELS      := sau_bank sau_ingress sau_top

export TMPDIR := /tmp

.PHONY: all lint test ci mutants clean model-tools

all: test

# RTL LINT
lint:
	scripts/lint.sh

# FUNCTION
# The bench and mutants of every level, as sign-off runs them.
test: lint
	signoff run signoff/sau_top.toml -j $(SIGNOFF_J) --only lock,design,bench --out build/signoff-bench/sau_top

mutants:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_J) --only lock,design,bench,mutants --out build/signoff-mutants/$$level || exit 1; \
	done

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

# MODELS
# rumur comes from the distribution's packages.
model-tools:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

model: model-tools

include flow/flow.mk
include flow/eco.mk
include flow/handoff.mk
include flow/signoff.mk
include model/model.mk

clean:
	rm -rf build/*
