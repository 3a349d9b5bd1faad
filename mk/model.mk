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

.PHONY: model rates rates-rtl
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

# LINE RATE ON THE RTL
# Every run of the top's bench in the uniform mode must end in BENCH PASS and print its four
# rate figures, or the sweep fails.
RATES_RTL_OUT ?= $(BUILD)/rates_rtl
RATES_RTL_SIZES ?= $(shell seq 96 160) 1500 9000
RATES_RTL_SEEDS ?= 1 2 3 4 5 6 7 8
RATES_RTL_WARMUP ?= 4000
RATES_RTL_WINDOW ?= 60000
RATES_RTL_JOBS ?= 3
RATES_RTL_RUNS := $(foreach size,$(RATES_RTL_SIZES),$(foreach seed,$(RATES_RTL_SEEDS),$(RATES_RTL_OUT)/runs/$(size)-$(seed).csv))
RATES_RTL_FIGURES := ingress_mean ingress_lowest egress_mean egress_lowest

rates-rtl:
	rm -rf $(RATES_RTL_OUT)/runs
	$(MAKE) -j$(RATES_RTL_JOBS) $(RATES_RTL_OUT)/rates_rtl.csv
	cat $(RATES_RTL_OUT)/rates_rtl.csv

$(RATES_RTL_OUT)/obj/bench: $(RTL_FILES) $(MODEL_FILES) scripts/checks/icg_model.v tb/dpx_bench_pkg.sv tb/dpx_tb.sv
	mkdir -p $(@D)
	verilator --binary --timing -j $(RATES_RTL_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --output-split-cfuncs 1000 --output-groups $(RATES_RTL_JOBS) -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 \
	  --top-module dpx_tb --Mdir $(@D) -o bench $^ > $(RATES_RTL_OUT)/build.log 2>&1

$(RATES_RTL_OUT)/runs/%.csv: $(RATES_RTL_OUT)/obj/bench
	@mkdir -p $(@D)
	@size=$(word 1,$(subst -, ,$*)); seed=$(word 2,$(subst -, ,$*)); log=$(@:.csv=.log); \
	$< +test=uniform +size=$$size +seed=$$seed +warmup=$(RATES_RTL_WARMUP) +window=$(RATES_RTL_WINDOW) \
	  +period_ns=0.941 > $$log 2>&1 || { echo "rates-rtl: run $* ended with status $$? ($$log)"; exit 1; }; \
	if grep -q '%Error\|Assertion failed' $$log || [ "$$(grep '^BENCH' $$log | tail -1)" != "BENCH PASS" ]; then \
	  echo "rates-rtl: run $* did not pass ($$log)"; exit 1; fi; \
	awk -v row="$$size,$$seed" -v names="$(RATES_RTL_FIGURES)" \
	  '$$1 == "FIGURE" { value[$$2] = $$3 } \
	   END { count = split(names, name, " "); \
	         for (k = 1; k <= count; k++) { \
	           key = name[k] "_bits_per_cycle"; \
	           if (!(key in value)) { print "rates-rtl: no FIGURE " key > "/dev/stderr"; exit 1 } \
	           row = row "," value[key] } \
	         print row }' $$log > $@.part || { echo "rates-rtl: run $* lacks a figure ($$log)"; exit 1; }
	@mv $@.part $@

$(RATES_RTL_OUT)/rates_rtl.csv: $(RATES_RTL_RUNS)
	awk -F, 'BEGIN { OFS = ","; print "bytes,seeds,ingress_mean_min,ingress_mean_max,ingress_lowest_min," \
	                   "ingress_lowest_max,egress_mean_min,egress_mean_max,egress_lowest_min,egress_lowest_max" } \
	   function flush() { line = size "," seeds; for (k = 3; k <= 6; k++) line = line "," low[k] "," high[k]; print line } \
	   $$1 != size { if (seeds) flush(); size = $$1; seeds = 0 } \
	   { seeds++; for (k = 3; k <= 6; k++) { \
	       if (seeds == 1 || $$k + 0 < low[k] + 0) low[k] = $$k; \
	       if (seeds == 1 || $$k + 0 > high[k] + 0) high[k] = $$k } } \
	   END { if (seeds) flush() }' $^ > $@.part
	mv $@.part $@
