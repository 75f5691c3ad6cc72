# The sign-off command's checks that CI runs: lock, design, bench, coverage and mutants
# at both levels, and the early run of each level on what CI builds. Each run
# has its own folder, since a run empties it first.

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_JOBS ?= 8

.PHONY: signoff-function signoff-early

signoff-function:
	signoff run signoff/tgen_engine.toml --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/function_engine -j $(SIGNOFF_JOBS)
	signoff run signoff/tgen_top.toml --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/function_top -j $(SIGNOFF_JOBS)

signoff-early: $(ENGINE)/place.odb $(SYNTH)/tgen_top.v
	signoff run signoff/tgen_engine.toml --early $(ENGINE)/place.odb \
	  --out $(SIGNOFF_OUT)/early_engine -j 4
	signoff run signoff/tgen_top.toml --early $(SYNTH)/tgen_top.v \
	  --out $(SIGNOFF_OUT)/early_top -j 4

# Part of the CI test command
test: signoff-early signoff-function

# Sign-off of record. Both levels are built from the committed files to GDS,
# the engine is signed off first (the top's levels check reads its run in
# build/signoff/tgen_engine), then the top, and then our own checks. Use
# make -k to get every result when one of them fails.
.PHONY: signoff signoff-engine signoff-top own-checks

signoff: signoff-engine signoff-top own-checks

signoff-engine: engine-handoff engine-image
	signoff run signoff/tgen_engine.toml -j $(SIGNOFF_JOBS)

signoff-top: top-gds top-image top-views signoff-engine
	signoff run signoff/tgen_top.toml -j $(SIGNOFF_JOBS)

own-checks: engine-handoff top-gds top-views
	$(MAKE) checks checks-fail gatesim
