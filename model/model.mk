# Protocol models, run outside CI with `make model`

MODEL_BUILD := build/model
MODEL_NAMES := l2s_messages l2s_tag_pipeline
MODEL_THREADS ?= 2

.PHONY: model rumur-installed $(MODEL_NAMES:%=model-%)
.NOTPARALLEL: model

model: $(MODEL_NAMES:%=model-%)

rumur-installed:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)

$(MODEL_BUILD)/%.c: model/murphi/%.m | rumur-installed
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# The verifier exits non-zero on any error and prints the shortest trace
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%.verifier
	$< > $(MODEL_BUILD)/$*.log 2>&1 || (sed -n '/error trace/,$$p' $(MODEL_BUILD)/$*.log | head -n 200; exit 1)
	grep -E 'No error found|states, .* rules fired' $(MODEL_BUILD)/$*.log
