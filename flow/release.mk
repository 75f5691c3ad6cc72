# Hand-off release of both levels: GDS, netlists, views, constraints and a
# manifest. Included by the Makefile after flow/top.mk and flow/checks.mk,
# whose variables it uses.

RELEASE := $(BUILD)/release
RELEASE_ENGINE_RUN ?=
RELEASE_TOP_RUN ?=
RELEASE_MANIFEST = python3 flow/release_manifest.py --engine-run "$(RELEASE_ENGINE_RUN)" --top-run "$(RELEASE_TOP_RUN)"

RELEASE_ENGINE_VIEWS := tgen_engine.v tgen_engine.lef $(foreach corner,SS TT FF,tgen_engine_$(corner).lib tgen_engine_$(corner).spef)
RELEASE_TOP_VIEWS := tgen_top.v tgen_top.lef $(foreach corner,SS TT FF,tgen_top_$(corner).lib tgen_top_$(corner).spef)
RELEASE_SDC := $(foreach level,tgen_engine tgen_top,$(foreach mode,func shift views,$(level).$(mode).sdc))
RELEASE_FILES := $(addprefix $(RELEASE)/,tgen_engine.gds tgen_top.gds $(RELEASE_ENGINE_VIEWS) $(RELEASE_TOP_VIEWS) $(RELEASE_SDC))

.PHONY: release release-fails

# Run names as in runs/runs.csv, for example
#   make release RELEASE_ENGINE_RUN="engine run 7" RELEASE_TOP_RUN="top run 8"
release: $(RELEASE_FILES)
	$(RELEASE_MANIFEST) $(RELEASE)

$(RELEASE)/tgen_engine.gds: $(ENGINE)/recover.gds
$(RELEASE)/tgen_top.gds: $(TOP)/final.gds
$(addprefix $(RELEASE)/,$(RELEASE_ENGINE_VIEWS)): $(RELEASE)/%: $(ENGINE)/handoff/%
$(addprefix $(RELEASE)/,$(RELEASE_TOP_VIEWS)): $(RELEASE)/%: $(TOP)/views/%
$(addprefix $(RELEASE)/,$(RELEASE_SDC)): $(RELEASE)/%: constraints/%

$(RELEASE_FILES):
	@mkdir -p $(@D)
	cp $< $@

# The manifest must fail on a copy of the release whose engine GDS places
# the withdrawn macro in the replay store, whose top netlist builds the event
# log from it, and whose TT parasitics of the top are empty
RELEASE_CASE := $(CI)/release_case

release-fails: $(RELEASE_FILES)
	@rm -rf $(RELEASE_CASE) && mkdir -p $(RELEASE_CASE)
	@for file in $(notdir $(RELEASE_FILES)); do ln -s $(abspath $(RELEASE))/$$file $(RELEASE_CASE)/$$file; done
	@rm $(RELEASE_CASE)/tgen_engine.gds $(RELEASE_CASE)/tgen_top.v $(RELEASE_CASE)/tgen_top_TT.spef
	@python3 tests/cases/withdrawn_in_gds.py $(RELEASE)/tgen_engine.gds $(RELEASE_CASE)/tgen_engine.gds
	@sed 's/\bfakeram_256x64\b/fakeram_256x128/' $(RELEASE)/tgen_top.v > $(RELEASE_CASE)/tgen_top.v
	@touch $(RELEASE_CASE)/tgen_top_TT.spef
	@if $(RELEASE_MANIFEST) $(RELEASE_CASE) > $(RELEASE_CASE).log 2>&1; then \
	  echo "release-fails: the manifest passed the planted faults"; exit 1; fi
	@grep "^FAIL tgen_engine.gds names fakeram_256x128" $(RELEASE_CASE).log
	@grep "^FAIL tgen_top.v names fakeram_256x128" $(RELEASE_CASE).log
	@grep "^FAIL tgen_top_TT.spef is empty" $(RELEASE_CASE).log
	@echo "release-fails: the manifest fails on each planted fault, as it must"

# Clock latency and skew over the registers of both levels, read flat from
# the release, one corner a session (about 2 GB and 2.5 minutes each)
CLOCK_SKEW := $(BUILD)/clock_skew
CLOCK_SKEW_ENV = TOP_NETLIST=$(RELEASE)/tgen_top.v TOP_SPEF='$(RELEASE)/tgen_top_{corner}.spef' \
  ENGINE_NETLIST=$(RELEASE)/tgen_engine.v ENGINE_SPEF='$(RELEASE)/tgen_engine_{corner}.spef'

.PHONY: clock-skew clock-skew-fails $(foreach corner,SS TT FF,clock-skew-$(corner))

clock-skew: $(foreach corner,SS TT FF,clock-skew-$(corner))

$(foreach corner,SS TT FF,clock-skew-$(corner)): clock-skew-%: $(RELEASE_FILES)
	@mkdir -p $(CLOCK_SKEW)
	@CORNER=$* REPORT=$(CLOCK_SKEW)/clock_skew_$*.rpt $(CLOCK_SKEW_ENV) \
	  $(STA) flow/clock_skew.tcl > $(CLOCK_SKEW)/clock_skew_$*.log 2>&1 || { grep "^FAIL" $(CLOCK_SKEW)/clock_skew_$*.log; exit 1; }
	@grep -q "^clock_skew func $*: [0-9]* flops" $(CLOCK_SKEW)/clock_skew_$*.log || \
	  { echo "clock-skew-$*: no summary in $(CLOCK_SKEW)/clock_skew_$*.log"; exit 1; }
	@grep "^clock_skew" $(CLOCK_SKEW)/clock_skew_$*.log

# The script must stop on an engine netlist that does not link
clock-skew-fails: $(RELEASE_FILES)
	@mkdir -p $(CLOCK_SKEW)
	@sed 's/^module tgen_engine\b/module tgen_engine_renamed/' $(RELEASE)/tgen_engine.v > $(CLOCK_SKEW)/engine_renamed.v
	@if CORNER=SS REPORT=$(CLOCK_SKEW)/unlinked.rpt $(CLOCK_SKEW_ENV) ENGINE_NETLIST=$(CLOCK_SKEW)/engine_renamed.v \
	  $(STA) flow/clock_skew.tcl > $(CLOCK_SKEW)/unlinked.log 2>&1; then \
	  echo "clock-skew-fails: the script measured without the engines' netlist"; exit 1; fi
	@grep "^FAIL u_engine_0 is not linked" $(CLOCK_SKEW)/unlinked.log
	@echo "clock-skew-fails: the script stops on an unlinked engine, as it must"
