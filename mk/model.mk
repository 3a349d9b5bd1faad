# PROTOCOL AND RATE MODELS

MODEL_OUT := build/model
MODEL_SRC := model/murphi
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_LIMIT ?= 300
PYTHON ?= python3

# Runs are named model-scene-variant. Variant 0 holds the specified rules and must pass.
# Every other variant restores one older rule and must be caught.
MESSAGE_PASS := messages-1-0 messages-2-0 messages-3-0
MESSAGE_CAUGHT := messages-1-1 messages-1-2 messages-2-3 messages-1-4 messages-3-5 \
                  messages-2-6 messages-1-7 messages-1-8 messages-1-9
PIPELINE_PASS := pipeline-0-0
PIPELINE_CAUGHT := pipeline-0-1 pipeline-0-2 pipeline-0-3

.PHONY: model rates
.PRECIOUS: $(MODEL_OUT)/messages-%.m $(MODEL_OUT)/pipeline-%.m $(MODEL_OUT)/messages-%.c \
           $(MODEL_OUT)/pipeline-%.c $(MODEL_OUT)/%.checker

model: $(addprefix $(MODEL_OUT)/,$(addsuffix .pass,$(MESSAGE_PASS) $(PIPELINE_PASS)) \
                                 $(addsuffix .caught,$(MESSAGE_CAUGHT) $(PIPELINE_CAUGHT)))
	@cat $(MODEL_OUT)/*.pass $(MODEL_OUT)/*.caught

$(MODEL_OUT):
	mkdir -p $@

model_scene = $(word 1,$(subst -, ,$(1)))
model_variant = $(word 2,$(subst -, ,$(1)))

$(MODEL_OUT)/messages-%.m: $(MODEL_SRC)/dpx_messages.m | $(MODEL_OUT)
	sed -e 's/^  SCENE: [0-9]*;/  SCENE: $(call model_scene,$*);/' \
	    -e 's/^  VARIANT: [0-9]*;/  VARIANT: $(call model_variant,$*);/' $< > $@

$(MODEL_OUT)/pipeline-%.m: $(MODEL_SRC)/dpx_owner_pipeline.m | $(MODEL_OUT)
	sed -e 's/^  VARIANT: [0-9]*;/  VARIANT: $(call model_variant,$*);/' $< > $@

# The message model has no clock, so a state with no rule left is a deadlock. The pipeline
# model ticks every cycle, so there a cycle that changes nothing is one.
$(MODEL_OUT)/messages-%.c: $(MODEL_OUT)/messages-%.m
	$(RUMUR) --quiet --deadlock-detection stuck --pack-state off --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_OUT)/pipeline-%.c: $(MODEL_OUT)/pipeline-%.m
	$(RUMUR) --quiet --deadlock-detection stuttering --pack-state off --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_OUT)/%.checker: $(MODEL_OUT)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A pass needs the checker's own verdict. A time-out, a crash or a missing verdict fails.
$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.checker
	@rm -f $@
	/usr/bin/time -f '%e' -o $(MODEL_OUT)/$*.seconds timeout $(MODEL_LIMIT) ./$< > $(MODEL_OUT)/$*.log 2>&1
	grep -q 'No error found' $(MODEL_OUT)/$*.log
	printf '%-16s pass   %8s states %6s s\n' $* \
	  "$$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' $(MODEL_OUT)/$*.log)" \
	  "$$(cat $(MODEL_OUT)/$*.seconds)" > $@

# An older rule is caught when the checker stops on an error trace (exit status 1).
$(MODEL_OUT)/%.caught: $(MODEL_OUT)/%.checker
	@rm -f $@
	timeout $(MODEL_LIMIT) ./$< > $(MODEL_OUT)/$*.log 2>&1; test $$? -eq 1
	grep -q 'error trace for the error' $(MODEL_OUT)/$*.log
	printf '%-16s caught %s\n' $* \
	  "$$(grep -A2 'error trace for the error' $(MODEL_OUT)/$*.log | sed -n 's/^[[:space:]]*//;3p')" > $@

rates: | $(MODEL_OUT)
	$(PYTHON) model/dpx_rate.py | tee $(MODEL_OUT)/rates.txt
