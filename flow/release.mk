# Hand-off release of both levels: GDS, netlists, views, constraints and a
# manifest. Included by the Makefile after flow/top.mk and flow/checks.mk,
# whose variables it uses.

RELEASE := $(BUILD)/release
RELEASE_ENGINE_RUN ?=
RELEASE_TOP_RUN ?=
RELEASE_MANIFEST = python3 flow/release_manifest.py --engine-run "$(RELEASE_ENGINE_RUN)" --top-run "$(RELEASE_TOP_RUN)"

RELEASE_ENGINE_VIEWS := tgen_engine.v tgen_engine.lef $(foreach corner,SS TT FF,tgen_engine_$(corner).lib tgen_engine_$(corner).spef)
RELEASE_TOP_VIEWS := tgen_top.v tgen_top.lef $(foreach corner,SS TT FF,tgen_top_$(corner).lib tgen_top_$(corner).spef)
RELEASE_MODE_SDC := $(foreach level,tgen_engine tgen_top,$(foreach mode,func shift,$(level).$(mode).sdc))
RELEASE_VIEWS_SDC := tgen_engine.views.sdc tgen_top.views.sdc
RELEASE_SDC := $(RELEASE_MODE_SDC) $(RELEASE_VIEWS_SDC)
RELEASE_MODE_SDC_FILES := $(addprefix $(RELEASE)/,$(RELEASE_MODE_SDC))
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
$(addprefix $(RELEASE)/,$(RELEASE_VIEWS_SDC)): $(RELEASE)/%: constraints/%

$(filter-out $(RELEASE_MODE_SDC_FILES),$(RELEASE_FILES)):
	@mkdir -p $(@D)
	cp $< $@

# Mode SDCs with their reference pins written out. The pins are chosen in
# OpenROAD, one corner a session as sign-off times them: with the LEF read,
# at_mean_arrival leaves the SRAMs and engines out of the mean, as sign-off
# does, while in sta it counts their clock pins as registers.
RELEASE_PINS := $(BUILD)/release_pins
RELEASE_SESSION = RELEASE=$(RELEASE) PLATFORM=$(PLATFORM) LIBERTY=$(RELEASE_LIBERTY) STEP=session

# The platform's Liberty with the condition taken off the clock gates'
# falling GCLK arc, as sign-off reads it. With the condition, OpenSTA passes
# no clock edge through a gate whose SE is held at 1, and in shift mode the
# engine's 2,197 gated flops drop out of the mean and go untimed.
RELEASE_LIBERTY := $(BUILD)/release_liberty

$(RELEASE_LIBERTY)/manifest.sha256: $(PLATFORM)/manifest.sha256
	@rm -rf $(@D) && mkdir -p $(@D)
	@for lib in $(PLATFORM)/lib/*.lib; do \
	  awk '/timing_type : combinational_fall;/ { arc = 1; print; next } \
	    arc && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { arc = 0; removed++; next } { arc = 0; print } \
	    END { print FILENAME ": " removed + 0 " conditions removed" > "/dev/stderr" }' $$lib > $(@D)/$$(basename $$lib); \
	done 2> $(@D)/removed.txt
	@test "$$(grep -c ' [1-9][0-9]* conditions removed' $(@D)/removed.txt)" = 6 || \
	  { echo "release: the clock gates' condition was not found in the six sequential libraries"; cat $(@D)/removed.txt; exit 1; }
	@cd $(@D) && sha256sum *.lib > manifest.sha256

release_views = $(RELEASE_LIBERTY)/manifest.sha256 $(RELEASE)/$(1).v $(RELEASE)/$(1)_$(2).spef \
  $(if $(filter tgen_top,$(1)),$(RELEASE)/tgen_engine.lef $(RELEASE)/tgen_engine_$(2).lib)

define release_pins
$(RELEASE_PINS)/$(1).$(2).$(3).pins: constraints/$(1).$(2).sdc flow/write_handoff_sdc.tcl $(call release_views,$(1),$(3))
	@mkdir -p $$(@D)
	@LEVEL=$(1) MODE=$(2) CORNER=$(3) SDC=$$< PINS=$$@ $$(RELEASE_SESSION) $$(OPENROAD) flow/write_handoff_sdc.tcl \
	  > $$(@:.pins=.log) 2>&1 || { grep "^FAIL\|rror" $$(@:.pins=.log); exit 1; }
	@grep "^write_handoff_sdc" $$(@:.pins=.log)
endef
$(foreach level,tgen_engine tgen_top,$(foreach mode,func shift,$(foreach corner,SS TT FF,\
  $(eval $(call release_pins,$(level),$(mode),$(corner))))))

$(RELEASE_MODE_SDC_FILES): $(RELEASE)/%.sdc: constraints/%.sdc flow/write_handoff_sdc.tcl \
  $(foreach corner,SS TT FF,$(RELEASE_PINS)/%.$(corner).pins)
	@mkdir -p $(@D)
	STEP=write SDC=$< PINS='$(RELEASE_PINS)/$*.{corner}.pins' OUTPUT=$@ tclsh flow/write_handoff_sdc.tcl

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

# Port slacks of the release's mode SDCs against the committed ones, at every
# level, mode and corner: the committed SDC read in OpenROAD as sign-off reads
# it, the release's in sta with the kit and the views alone. The worst setup
# and hold slack of every port must agree within 0.1 ps. A session takes
# about 40 s and 1 GB.
RELEASE_SDC_CHECK := $(BUILD)/release_sdc_check
RELEASE_SDC_SESSIONS := $(foreach level,tgen_engine tgen_top,$(foreach mode,func shift,$(foreach corner,SS TT FF,$(level).$(mode).$(corner))))
RELEASE_SDC_COMPARE = STEP=compare TOLERANCE=0.1 tclsh flow/write_handoff_sdc.tcl

.PHONY: release-sdc-check release-sdc-check-fails $(RELEASE_SDC_SESSIONS:%=release-sdc-check-%)

release-sdc-check: $(RELEASE_SDC_SESSIONS:%=release-sdc-check-%)

define release_sdc_session
$(RELEASE_SDC_CHECK)/$(1).$(2).$(3).original.tsv: constraints/$(1).$(2).sdc flow/write_handoff_sdc.tcl $(call release_views,$(1),$(3))
	@mkdir -p $$(@D)
	@LEVEL=$(1) MODE=$(2) CORNER=$(3) SDC=$$< SLACKS=$$@ $$(RELEASE_SESSION) $$(OPENROAD) flow/write_handoff_sdc.tcl \
	  > $$(@:.tsv=.log) 2>&1 || { grep "^FAIL\|rror" $$(@:.tsv=.log); exit 1; }

$(RELEASE_SDC_CHECK)/$(1).$(2).$(3).release.tsv: $(RELEASE)/$(1).$(2).sdc flow/write_handoff_sdc.tcl $(call release_views,$(1),$(3))
	@mkdir -p $$(@D)
	@LEVEL=$(1) MODE=$(2) CORNER=$(3) SDC=$$< SLACKS=$$@ $$(RELEASE_SESSION) $$(STA) flow/write_handoff_sdc.tcl \
	  > $$(@:.tsv=.log) 2>&1 || { grep "^FAIL\|rror" $$(@:.tsv=.log); exit 1; }
endef
$(foreach level,tgen_engine tgen_top,$(foreach mode,func shift,$(foreach corner,SS TT FF,\
  $(eval $(call release_sdc_session,$(level),$(mode),$(corner))))))

$(RELEASE_SDC_SESSIONS:%=release-sdc-check-%): release-sdc-check-%: $(RELEASE_SDC_CHECK)/%.original.tsv $(RELEASE_SDC_CHECK)/%.release.tsv
	@LABEL="$(subst ., ,$*)" ORIGINAL=$< RELEASE=$(word 2,$^) $(RELEASE_SDC_COMPARE)

# The comparison must fail on the engine's functional SDC with the SS
# reference pin of core_clk moved to its latest register
RELEASE_SDC_CASE := $(RELEASE_SDC_CHECK)/far_reference_pin

release-sdc-check-fails: $(RELEASE_SDC_CHECK)/tgen_engine.func.SS.original.tsv $(RELEASE)/tgen_engine.func.sdc \
  tests/cases/far_reference_pin.sed
	@sed -f tests/cases/far_reference_pin.sed $(RELEASE)/tgen_engine.func.sdc > $(RELEASE_SDC_CASE).sdc
	@if cmp -s $(RELEASE)/tgen_engine.func.sdc $(RELEASE_SDC_CASE).sdc; then \
	  echo "release-sdc-check-fails: the case left the SDC as it was"; exit 1; fi
	@LEVEL=tgen_engine MODE=func CORNER=SS SDC=$(RELEASE_SDC_CASE).sdc SLACKS=$(RELEASE_SDC_CASE).tsv $(RELEASE_SESSION) \
	  $(STA) flow/write_handoff_sdc.tcl > $(RELEASE_SDC_CASE).log 2>&1 || { grep "^FAIL\|rror" $(RELEASE_SDC_CASE).log; exit 1; }
	@if LABEL="tgen_engine func SS" ORIGINAL=$< RELEASE=$(RELEASE_SDC_CASE).tsv $(RELEASE_SDC_COMPARE) \
	  > $(RELEASE_SDC_CASE).compare.log 2>&1; then \
	  echo "release-sdc-check-fails: the comparison passed a reference pin far from the mean"; exit 1; fi
	@grep "^FAIL tgen_engine func SS: [0-9]* port slacks differ by more than 0.1 ps" $(RELEASE_SDC_CASE).compare.log
	@echo "release-sdc-check-fails: the comparison fails on a far reference pin, as it must"
