# Murphi models of the replay protocol, checked with rumur outside CI

model_saved_goal := $(.DEFAULT_GOAL)

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CC := cc -std=c11 -O2 -mcx16
MODEL_NAMES := $(basename $(notdir $(wildcard model/*.m)))

# model-constant-value: a rule broken on purpose or a counterexample of the
# plan's own rules. Every one of these runs must end on an error trace.
MODEL_BROKEN := \
  link_protocol-VARIANT-1 \
  link_protocol-VARIANT-2 \
  link_protocol-VARIANT-3 \
  link_protocol-VARIANT-4 \
  replay_pipeline-VARIANT-1 \
  replay_pipeline-VARIANT-2 \
  replay_pipeline-VARIANT-3 \
  replay_pipeline-BOUND-4

MODEL_PASS_TARGETS := $(addprefix model-pass-,$(MODEL_NAMES))
MODEL_BROKEN_TARGETS := $(addprefix model-broken-,$(MODEL_BROKEN))

.PHONY: model model-broken model-tool $(MODEL_PASS_TARGETS) $(MODEL_BROKEN_TARGETS)

model: $(MODEL_PASS_TARGETS)

model-broken: $(MODEL_BROKEN_TARGETS)

model-tool:
	@command -v rumur >/dev/null || { echo "rumur not found: install the Debian package rumur"; exit 1; }

# Generate, compile and run one verifier. The run must end with no error,
# and every cover must be hit, within the time limit.
$(MODEL_PASS_TARGETS): model-pass-%: model-tool
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c model/$*.m
	$(MODEL_CC) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E 'hit|states, ' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /'; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "$*: FAILED (exit $$status), see $(MODEL_BUILD)/$*.log"; \
	  awk '/error trace for the error/ {found = 1; next} found && NF {print; exit}' $(MODEL_BUILD)/$*.log; \
	  exit 1; \
	fi; \
	echo "$*: passed"

# The same with one constant changed, which must fail on a property. Covers
# are left out, since a rumur verifier with a cover missed reports no
# liveness result.
$(MODEL_BROKEN_TARGETS): model-broken-%: model-tool
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  $(word 2,$(subst -, ,$*)): [0-9]*;/  $(word 2,$(subst -, ,$*)): $(word 3,$(subst -, ,$*));/' \
	  -e '/^cover /,/;$$/d' -e '/^ *cover /d' \
	  model/$(word 1,$(subst -, ,$*)).m > $(MODEL_BUILD)/$*.m
	grep -q '^  $(word 2,$(subst -, ,$*)): $(word 3,$(subst -, ,$*));' $(MODEL_BUILD)/$*.m
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	$(MODEL_CC) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q -E 'error trace for the error|liveness property .* violated' $(MODEL_BUILD)/$*.log; then \
	  echo "$*: expected a counterexample, got exit $$status"; \
	  exit 1; \
	fi; \
	echo "$*: fails as expected: $$(grep -A2 -E 'error trace for the error|liveness property .* violated' $(MODEL_BUILD)/$*.log | grep -v -E 'error trace|^$$' | head -n 1 | sed 's/^[[:space:]]*//')"

.DEFAULT_GOAL := $(model_saved_goal)
