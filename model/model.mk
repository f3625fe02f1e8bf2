# Murphi models of the memory update protocol (run outside CI)

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_NAMES := rfe_messages rfe_bank
MODEL_FAULTS := $(basename $(notdir $(wildcard $(MODEL_SOURCE)/faults/*.patch)))
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

.PHONY: model model-faults
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

model-faults: $(MODEL_FAULTS:%=$(MODEL_BUILD)/faults/%.log)

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# A model that runs past the time limit fails like one that finds an error.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_TIME_LIMIT) $< > $@.run 2>&1 || { tail -n 60 $@.run; exit 1; }
	grep -q "No error found" $@.run
	mv $@.run $@
	grep -A2 "State Space Explored" $@

# Each patch breaks one model on a copy, and that model must then report an error.
$(MODEL_BUILD)/faults/%.log: $(MODEL_SOURCE)/faults/%.patch $(MODEL_NAMES:%=$(MODEL_SOURCE)/%.m)
	rm -rf $(MODEL_BUILD)/faults/$*
	mkdir -p $(MODEL_BUILD)/faults/$*
	cp $(MODEL_NAMES:%=$(MODEL_SOURCE)/%.m) $(MODEL_BUILD)/faults/$*/
	patch --quiet --directory=$(MODEL_BUILD)/faults/$* -p1 < $<
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/faults/$*/verifier.c $(MODEL_BUILD)/faults/$*/$(basename $*).m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/faults/$*/verifier $(MODEL_BUILD)/faults/$*/verifier.c -lpthread
	if timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/faults/$*/verifier > $@.run 2>&1; then echo "$*: no error found"; exit 1; fi
	grep -q "error(s) found" $@.run
	mv $@.run $@
	grep -A2 "error trace for the error" $@ | tail -n 1
