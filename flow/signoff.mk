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
