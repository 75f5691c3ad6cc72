# Brunig-TGEN build. Every output lies under build/.

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:

BUILD := build
PLATFORM := $(BUILD)/platform
SYNTH := $(BUILD)/synth
ENGINE := $(BUILD)/tgen_engine
CI := $(BUILD)/ci

# Every tool runs four threads (set_thread_count in flow/common.tcl, which
# makes runs repeat exactly); runs side by side share the machine's cores.
# OpenROAD runs with address-space randomization off (setarch -R). The top's
# repair stage, run again on one and the same placement, mirrored 14,341 or
# 14,342 cells in its optimize_mirroring step from one run to the next (the
# cell _34158_ came out N or FN), and every later top stage followed; with
# randomization off the same run gave 14,342 each time, in two checkouts,
# and a database equal byte for byte to the signed-off one. The cause is
# inferred, not read in the tool's source: the step's visiting order follows
# memory addresses. Where the system refuses the setting, setarch should stop
# with an error (its documented behaviour; not tried on this machine).
CPUS ?= 0-14
OPENROAD := setarch $(shell uname -m) -R taskset -c $(CPUS) openroad -no_init -exit
YOSYS := TMPDIR=/tmp taskset -c $(CPUS) yosys -q

RTL := $(sort $(wildcard rtl/*.sv))
export FLOW_HOME ?= /opt/orfs/flow
KIT := $(FLOW_HOME)/platforms/asap7
KIT_FILES := $(sort $(wildcard $(KIT)/lef/* $(KIT)/lib/NLDM/* $(KIT)/gds/* $(KIT)/KLayout/* \
  $(KIT)/drc/* $(KIT)/rcx_patterns.rules $(KIT)/setRC.tcl $(KIT)/openRoad/make_tracks.tcl))
TOOLS := $(shell yosys -V 2>/dev/null; openroad -version 2>/dev/null)

.PHONY: all platform synth-engine synth-top engine-floorplan engine-scan engine-power \
  engine-place engine-stitch engine-repair engine-detail engine-cts engine-global_route \
  engine-route engine-final engine-gds engine-image engine-views engine-eco engine-recover engine-handoff withdrawn-macro-check \
  floorplan-check floorplan-check-fails ci-flow test clean FORCE

all: engine-views engine-gds engine-image engine-handoff synth-top

# A step reruns when the content of its inputs changes, not their dates: its
# stamp holds a hash of the inputs and the tools, and is rewritten only when
# that hash differs.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(TOOLS)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run-time platform, without the withdrawn SRAM
platform: $(PLATFORM)/manifest.sha256

$(PLATFORM)/manifest.sha256: $(BUILD)/platform.inputs
	bash flow/platform.sh $(PLATFORM)

$(BUILD)/platform.inputs: flow/platform.sh $(KIT_FILES) FORCE
	$(stamp)

# Synthesis, one run per level; the top sees the hardened engine as a black box
synth-engine: $(SYNTH)/tgen_engine.v
synth-top: $(SYNTH)/tgen_top.v

$(SYNTH)/%.inputs: flow/synth.tcl $(RTL) $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v $(PLATFORM)/manifest.sha256 FORCE
	$(stamp)

$(SYNTH)/tgen_engine.v: $(SYNTH)/tgen_engine.inputs
	TOP=tgen_engine SOURCES="$(RTL)" NETLIST=$@ \
	  $(YOSYS) -c flow/synth.tcl -l $(SYNTH)/tgen_engine.log

$(SYNTH)/tgen_top.v: $(SYNTH)/tgen_top.inputs
	TOP=tgen_top SOURCES="$(RTL)" BLACKBOXES=tgen_engine NETLIST=$@ \
	  $(YOSYS) -c flow/synth.tcl -l $(SYNTH)/tgen_top.log

# Engine stages, each reading the database of the one before. The scan
# chains are stitched by location after global placement, between place and
# repair.
ENGINE_STAGES := floorplan scan power place stitch repair detail cts global_route route final
ENGINE_SCRIPTS := flow/common.tcl flow/engine_settings.tcl $(wildcard constraints/tgen_engine.*.sdc) \
  $(PLATFORM)/manifest.sha256

# Procedures shared by the stages with several corners
ENGINE_READS_cts := flow/engine_backend.tcl flow/engine_restitch.tcl
ENGINE_READS_global_route := flow/engine_backend.tcl
ENGINE_READS_final := flow/engine_backend.tcl

define engine_stage
$(ENGINE)/$(1).inputs: flow/engine_$(1).tcl $(2) $(ENGINE_SCRIPTS) $(ENGINE_READS_$(1)) FORCE
	$$(stamp)

$(ENGINE)/$(1).odb: $(ENGINE)/$(1).inputs
	@echo "engine: $(1)"
	@INPUT=$(2) OUTPUT=$$@ $(OPENROAD) flow/engine_$(1).tcl > $(ENGINE)/$(1).log 2>&1 \
	  || { grep -v STA-1212 $(ENGINE)/$(1).log | tail -20; exit 1; }

engine-$(1): $(ENGINE)/$(1).odb
endef

ENGINE_INPUTS := $(SYNTH)/tgen_engine.v $(ENGINE_STAGES:%=$(ENGINE)/%.odb)
$(foreach pair,$(filter-out =%,$(join $(ENGINE_STAGES),$(addprefix =,$(ENGINE_INPUTS)))),\
  $(eval $(call engine_stage,$(word 1,$(subst =, ,$(pair))),$(word 2,$(subst =, ,$(pair))))))

# GDS of the routed engine. KLayout finds the LEFs of a .lyt relative to the
# DEF's folder, and a GDS streamed without them loses its vias with no more
# than a warning: the copy of the platform's .lyt names them in full. The
# SRAMs have no GDS and stay empty cells.
engine-gds: $(ENGINE)/final.gds

$(ENGINE)/klayout.lyt: $(PLATFORM)/manifest.sha256
	@mkdir -p $(@D)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(sort $(wildcard $(PLATFORM)/lef/*.lef)),<lef-files>$(abspath $(lef))</lef-files>)|' \
	  $(PLATFORM)/klayout/asap7.lyt > $@

$(ENGINE)/gds.inputs: $(ENGINE)/final.odb $(ENGINE)/klayout.lyt $(FLOW_HOME)/util/def2stream.py FORCE
	$(stamp)

$(ENGINE)/final.gds: $(ENGINE)/gds.inputs
	GDS_ALLOW_EMPTY='fakeram.*' taskset -c $(CPUS) klayout -zz -rd design_name=tgen_engine \
	  -rd in_def=$(ENGINE)/final.def -rd in_files="$(sort $(wildcard $(PLATFORM)/gds/*.gds))" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(ENGINE)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ENGINE)/gds.log 2>&1

# Picture of the routed engine, as handed off
engine-image: $(ENGINE)/recover.png

$(ENGINE)/recover.png: flow/engine_image.tcl $(ENGINE)/recover.odb
	INPUT=$(ENGINE)/recover.odb OUTPUT=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/engine_image.tcl \
	  > $(ENGINE)/image.log 2>&1

# Views for the top, from the routed engine: abstract LEF, netlist and SDC,
# and a timing model and parasitics at each corner, each corner in a session
# of its own
engine-views: $(ENGINE)/views/tgen_engine.lef $(ENGINE)/views/tgen_engine.v $(ENGINE)/views/tgen_engine.sdc \
  $(foreach corner,SS TT FF,$(ENGINE)/views/tgen_engine_$(corner).lib $(ENGINE)/views/tgen_engine_$(corner).spef)

$(ENGINE)/views/abstract.inputs: flow/engine_abstract.tcl $(ENGINE)/final.odb $(ENGINE_SCRIPTS) FORCE
	$(stamp)

$(ENGINE)/views/tgen_engine.lef: $(ENGINE)/views/abstract.inputs
	INPUT=$(ENGINE)/final.odb OUTPUT=$@ $(OPENROAD) flow/engine_abstract.tcl > $(@:.lef=.log) 2>&1

$(ENGINE)/views/timing_%.inputs: flow/engine_timing_model.tcl flow/merge_timing_views.py $(ENGINE)/final.odb $(ENGINE_SCRIPTS) FORCE
	$(stamp)

# One target a rule: as two targets of one pattern rule, the Liberty and the
# SPEF were written again whenever a run asked for both.
$(ENGINE)/views/tgen_engine_%.lib: $(ENGINE)/views/timing_%.inputs
	CORNER=$* INPUT=$(ENGINE)/final.odb OUTPUT=$(ENGINE)/views/tgen_engine_$*.lib SPEF=$(ENGINE)/views/tgen_engine_$*.spef \
	  $(OPENROAD) flow/engine_timing_model.tcl > $(ENGINE)/views/tgen_engine_$*.log 2>&1
	python3 flow/merge_timing_views.py $(ENGINE)/views/tgen_engine_$*.model.lib $(ENGINE)/views/tgen_engine_$*.arcs.tsv \
	  $(ENGINE)/views/tgen_engine_$*.spef $@

$(ENGINE)/views/tgen_engine_%.spef: $(ENGINE)/views/tgen_engine_%.lib
	@test -f $@

$(ENGINE)/views/tgen_engine.v $(ENGINE)/views/tgen_engine.sdc: $(ENGINE)/views/tgen_engine.%: $(ENGINE)/final.odb
	@mkdir -p $(@D)
	cp $(ENGINE)/final.$* $@

# Threshold swaps on the routed engine for the port paths that flat timing
# of the top reads short (flow/engine_eco.tcl): no cell moves and no wire
# changes, so the abstract stays the one that the top was placed and routed
# against. The top's implementation stages read the views of the final
# database above; the engine's hand-off (GDS, netlist, parasitics, timing
# views), the top's last stages, sign-off and the checks read those of the
# recovered database below, whose abstract must also stay the same.
engine-eco: $(ENGINE)/eco.odb

$(ENGINE)/final.spef $(ENGINE)/final.v $(ENGINE)/final.def: $(ENGINE)/final.odb
	@test -f $@

$(ENGINE)/eco.inputs: flow/engine_eco.tcl flow/eco_swap.tcl flow/engine_backend.tcl $(ENGINE)/final.odb \
  $(ENGINE)/final.spef $(ENGINE_SCRIPTS) FORCE
	$(stamp)

$(ENGINE)/eco.odb: $(ENGINE)/eco.inputs
	@echo "engine: eco"
	@INPUT=$(ENGINE)/final.odb SPEF=$(ENGINE)/final.spef OUTPUT=$@ $(OPENROAD) flow/engine_eco.tcl > $(ENGINE)/eco.log 2>&1 \
	  || { grep -v STA-1212 $(ENGINE)/eco.log | tail -20; exit 1; }

$(ENGINE)/eco.spef $(ENGINE)/eco.v $(ENGINE)/eco.def: $(ENGINE)/eco.odb
	@test -f $@

# Hold-buffer recovery on the ECO database (flow/engine_recover.tcl). The
# delay of every hold buffer and the hold slack through it come from one
# session for each corner and sign-off mode; the buffers that no path needs
# are then removed and their nets rerouted. The engine's hand-off is written
# from the recovered database.
ENGINE_SLACK_TABLES := $(foreach corner,SS TT FF,$(foreach mode,func shift,$(ENGINE)/slack/$(corner)_$(mode).tsv))

engine-recover: $(ENGINE)/recover.odb

$(ENGINE)/slack/%.inputs: flow/engine_hold_slack.tcl flow/engine_backend.tcl $(ENGINE)/eco.odb $(ENGINE)/eco.spef \
  $(ENGINE_SCRIPTS) FORCE
	$(stamp)

$(ENGINE)/slack/%.tsv: $(ENGINE)/slack/%.inputs
	CORNER=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) INPUT=$(ENGINE)/eco.odb \
	  SPEF=$(ENGINE)/eco.spef OUTPUT=$@ $(OPENROAD) flow/engine_hold_slack.tcl > $(@:.tsv=.log) 2>&1

$(ENGINE)/recover.inputs: flow/engine_recover.tcl flow/engine_skew.tcl flow/engine_backend.tcl $(ENGINE)/eco.odb $(ENGINE)/eco.spef $(ENGINE_SLACK_TABLES) \
  $(ENGINE_SCRIPTS) FORCE
	$(stamp)

$(ENGINE)/recover.odb: $(ENGINE)/recover.inputs
	@echo "engine: recover"
	@SLACK_TABLES="$(ENGINE_SLACK_TABLES)" INPUT=$(ENGINE)/eco.odb SPEF=$(ENGINE)/eco.spef OUTPUT=$@ $(OPENROAD) flow/engine_recover.tcl \
	  > $(ENGINE)/recover.log 2>&1 || { grep -v STA-1212 $(ENGINE)/recover.log | tail -20; exit 1; }

$(ENGINE)/recover.spef $(ENGINE)/recover.v $(ENGINE)/recover.def: $(ENGINE)/recover.odb
	@test -f $@

ENGINE_HANDOFF := $(ENGINE)/handoff

engine-handoff: $(ENGINE)/recover.gds $(ENGINE_HANDOFF)/tgen_engine.lef $(ENGINE_HANDOFF)/tgen_engine.v \
  $(ENGINE_HANDOFF)/tgen_engine.sdc \
  $(foreach corner,SS TT FF,$(ENGINE_HANDOFF)/tgen_engine_$(corner).lib $(ENGINE_HANDOFF)/tgen_engine_$(corner).spef)

$(ENGINE)/recover_gds.inputs: $(ENGINE)/recover.odb $(ENGINE)/klayout.lyt $(FLOW_HOME)/util/def2stream.py FORCE
	$(stamp)

$(ENGINE)/recover.gds: $(ENGINE)/recover_gds.inputs
	GDS_ALLOW_EMPTY='fakeram.*' taskset -c $(CPUS) klayout -zz -rd design_name=tgen_engine \
	  -rd in_def=$(ENGINE)/recover.def -rd in_files="$(sort $(wildcard $(PLATFORM)/gds/*.gds))" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(ENGINE)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ENGINE)/recover_gds.log 2>&1

$(ENGINE_HANDOFF)/abstract.inputs: flow/engine_abstract.tcl $(ENGINE)/recover.odb $(ENGINE_SCRIPTS) FORCE
	$(stamp)

$(ENGINE_HANDOFF)/tgen_engine.lef: $(ENGINE_HANDOFF)/abstract.inputs $(ENGINE)/views/tgen_engine.lef
	INPUT=$(ENGINE)/recover.odb OUTPUT=$@ $(OPENROAD) flow/engine_abstract.tcl > $(@:.lef=.log) 2>&1
	@cmp -s $@ $(ENGINE)/views/tgen_engine.lef || \
	  { echo "engine-handoff: the recovered database's abstract differs from the one that the top was routed against"; exit 1; }

$(ENGINE_HANDOFF)/timing_%.inputs: flow/engine_timing_model.tcl flow/merge_timing_views.py $(ENGINE)/recover.odb $(ENGINE_SCRIPTS) FORCE
	$(stamp)

$(ENGINE_HANDOFF)/tgen_engine_%.lib: $(ENGINE_HANDOFF)/timing_%.inputs
	CORNER=$* INPUT=$(ENGINE)/recover.odb OUTPUT=$(ENGINE_HANDOFF)/tgen_engine_$*.lib SPEF=$(ENGINE_HANDOFF)/tgen_engine_$*.spef \
	  $(OPENROAD) flow/engine_timing_model.tcl > $(ENGINE_HANDOFF)/tgen_engine_$*.log 2>&1
	python3 flow/merge_timing_views.py $(ENGINE_HANDOFF)/tgen_engine_$*.model.lib $(ENGINE_HANDOFF)/tgen_engine_$*.arcs.tsv \
	  $(ENGINE_HANDOFF)/tgen_engine_$*.spef $@

$(ENGINE_HANDOFF)/tgen_engine_%.spef: $(ENGINE_HANDOFF)/tgen_engine_%.lib
	@test -f $@

$(ENGINE_HANDOFF)/tgen_engine.v: $(ENGINE)/recover.v
	@mkdir -p $(@D)
	cp $< $@

# The ECO and the recovery change no constraint: the hand-off SDC is the
# final stage's
$(ENGINE_HANDOFF)/tgen_engine.sdc: $(ENGINE)/final.odb
	@mkdir -p $(@D)
	cp $(ENGINE)/final.sdc $@

# Checks. The withdrawn SRAM must stop synthesis and the floorplan; each part
# passes only when that step fails on it, for that reason.
withdrawn-macro-check: $(PLATFORM)/manifest.sha256
	@mkdir -p $(CI)/withdrawn
	@if TOP=withdrawn_macro SOURCES=tests/cases/withdrawn_macro.sv NETLIST=$(CI)/withdrawn/synth.v \
	  $(YOSYS) -c flow/synth.tcl -l $(CI)/withdrawn/synth.log > /dev/null 2>&1; then \
	  echo "withdrawn-macro-check: synthesis accepted fakeram_256x128"; exit 1; fi
	@grep -q "fakeram_256x128, which is withdrawn" $(CI)/withdrawn/synth.log
	@echo "withdrawn-macro-check: synthesis stops on fakeram_256x128"
	@yosys -q -p "read_verilog -sv tests/cases/withdrawn_macro.sv; hierarchy -top withdrawn_macro; \
	  write_verilog -noattr $(CI)/withdrawn/netlist.v" > /dev/null
	@if INPUT=$(CI)/withdrawn/netlist.v OUTPUT=$(CI)/withdrawn/floorplan.odb \
	  $(OPENROAD) flow/engine_floorplan.tcl > $(CI)/withdrawn/floorplan.log 2>&1; then \
	  echo "withdrawn-macro-check: the floorplan accepted fakeram_256x128"; exit 1; fi
	@grep -q "fakeram_256x128, which is withdrawn" $(CI)/withdrawn/floorplan.log
	@echo "withdrawn-macro-check: the floorplan stops on fakeram_256x128"

floorplan-check: $(ENGINE)/scan.odb $(ENGINE)/place.odb
	START=$(ENGINE)/scan.odb PLACED=$(ENGINE)/place.odb \
	  $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(ENGINE)/check_floorplan.log | grep -v STA-1212

# The check must fail on a copy of the placed DEF with one TX pin moved to
# the north edge
floorplan-check-fails: $(ENGINE)/scan.odb $(ENGINE)/place.odb
	@mkdir -p $(CI)/bad_pin
	@INPUT=$(ENGINE)/place.odb OUTPUT=$(CI)/bad_pin/place.def \
	  $(OPENROAD) tests/cases/tx_pin_on_north.tcl > $(CI)/bad_pin/move_pin.log 2>&1
	@if START=$(ENGINE)/scan.odb PLACED=$(CI)/bad_pin/place.def \
	  $(OPENROAD) flow/check_floorplan.tcl > $(CI)/bad_pin/check.log 2>&1; then \
	  echo "floorplan-check-fails: the check passed a TX pin on the north edge"; exit 1; fi
	@grep "FAIL" $(CI)/bad_pin/check.log
	@echo "floorplan-check-fails: the check fails on a TX pin on the north edge, as it must"

# CI: the engine through global placement, held to its constraints, macros,
# supplies and floorplan targets
ci-flow: $(ENGINE)/place.odb
	@for mode in flow func shift; do \
	  SDC=constraints/tgen_engine.$$mode.sdc INPUT=$(ENGINE)/place.odb $(OPENROAD) flow/check_flow.tcl \
	    > $(ENGINE)/check_flow_$$mode.log 2>&1 || { grep -v STA-1212 $(ENGINE)/check_flow_$$mode.log; exit 1; }; \
	  grep "^check_flow" $(ENGINE)/check_flow_$$mode.log; \
	done
	$(MAKE) floorplan-check floorplan-check-fails

test: withdrawn-macro-check ci-flow

include flow/top.mk
include flow/model.mk
include flow/signoff.mk
include flow/checks.mk
include flow/gatesim.mk
include flow/formal.mk

clean:
	rm -rf $(PLATFORM) $(SYNTH) $(ENGINE) $(CI) $(BUILD)/platform.inputs
include flow/release.mk
