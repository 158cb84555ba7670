MODEL_NAMES := broadcast lane_pipeline
MODEL_VERIFIERS := $(MODEL_NAMES:%=build/model/%)
MODEL_RUNS := $(MODEL_NAMES:%=model-%)

.PHONY: model $(MODEL_RUNS)

model: $(MODEL_RUNS)

$(MODEL_VERIFIERS): build/model/%: model/murphi/%.m
	mkdir -p build/model
	rumur --threads 4 --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

# the verifier exits nonzero on an error, timeout gives 124 after 5 minutes
$(MODEL_RUNS): model-%: build/model/%
	timeout 300 $< > $<.log 2>&1 || { tail -n 80 $<.log; exit 1; }
	grep -q "No error found" $<.log
	grep "states, .* rules fired" $<.log
