# Murphi models of the bank pair ("make model", run outside CI)

MODEL_SOURCE ?= model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODELS := bank_messages bank_pipeline

.PHONY: model
.SECONDARY:
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODELS)))

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on an error; the grep also catches a run that stopped early.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	$(abspath $<) > $@.run 2>&1 || { tail -n 60 $@.run; exit 1; }
	grep -q "No error found" $@.run || { tail -n 60 $@.run; exit 1; }
	mv $@.run $@
	tail -n 4 $@
