# Murphi models, run by make model outside CI

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/murphi
MODEL_NAMES := messages pipeline
MODEL_THREADS := 2
MODEL_SECONDS := 300

# The message model ends in a quiescent state that keeps one rule enabled.
# The pipeline model fires a cycle in every state, so its deadlock check is
# an invariant of its own.
MODEL_DEADLOCK_messages := stuck
MODEL_DEADLOCK_pipeline := off

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

$(MODEL_NAMES:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m $(MODEL_SOURCE)/model.mk
	mkdir -p $(MODEL_BUILD)
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) --pack-state off --output $@ $<

$(MODEL_NAMES:%=$(MODEL_BUILD)/%): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A run that finds an error, misses a cover or passes the time limit fails,
# and its log is kept beside the binary with the suffix .failed.
$(MODEL_NAMES:%=$(MODEL_BUILD)/%.log): $(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	rm -f $@ $@.failed
	timeout $(MODEL_SECONDS) $< > $@.failed 2>&1 || { grep -v 'states explored in' $@.failed | tail -n 60; exit 1; }
	mv $@.failed $@
	grep -A 2 'State Space Explored' $@
