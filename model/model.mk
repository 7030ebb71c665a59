# MURPHI MODELS
# Needs the rumur package. Each checker runs on two threads and is cut at five minutes.

MODEL_DIR := build/model
MODEL_NAMES := sau_link sau_pipe
MODEL_TIMEOUT := 300

# The link model proves its drain property, and the pipeline model, whose idle rule always
# stays enabled, relies on rumur's stuttering check.
MODEL_DEADLOCK_sau_link := off
MODEL_DEADLOCK_sau_pipe := stuttering

.PHONY: model model-mutants model-force

# The models are checks, so every make model runs them again.
model-force:

model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.log)

$(MODEL_NAMES:%=$(MODEL_DIR)/%.c): $(MODEL_DIR)/%.c: model/%.m model-force
	mkdir -p $(MODEL_DIR)
	rumur --threads 2 --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ model/$*.m

$(MODEL_NAMES:%=$(MODEL_DIR)/%.checker): $(MODEL_DIR)/%.checker: $(MODEL_DIR)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# The log is kept only when the checker exits cleanly and reports no error.
$(MODEL_NAMES:%=$(MODEL_DIR)/%.log): $(MODEL_DIR)/%.log: $(MODEL_DIR)/%.checker
	timeout $(MODEL_TIMEOUT) $< > $@.part
	grep -q "No error found" $@.part
	mv $@.part $@
	grep "states," $@

# Every copy with a broken rule must fail. Copies and traces go to build/model/mutants.
model-mutants:
	python3 model/mutants.py
