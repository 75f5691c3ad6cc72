# tgen_top: floorplan to GDS, on the engine's views and GDS.
# Included by the Makefile, whose variables and stamp it uses.

TOP := $(BUILD)/tgen_top
TOP_NETLIST := $(SYNTH)/tgen_top.v
TOP_ENGINE_VIEWS := $(ENGINE)/views
# The engine's hand-off after its threshold swaps (see the Makefile): the
# final stage, the GDS and the top's views read it
TOP_HANDOFF_VIEWS := $(ENGINE)/handoff
TOP_ENGINE_GDS := $(ENGINE)/recover.gds
TOP_SCRIPTS := flow/common.tcl flow/top_settings.tcl $(foreach mode,flow func shift,constraints/tgen_top.$(mode).sdc) \
  $(PLATFORM)/manifest.sha256 $(TOP_ENGINE_VIEWS)/tgen_engine.lef $(TOP_ENGINE_VIEWS)/tgen_engine_SS.lib

.PHONY: top-floorplan top-pdn top-place top-repair top-cts top-global_route top-route top-eco top-recover top-ports top-final top-gds top-image top-views \
  top-floorplan-check top-floorplan-check-fails top-withdrawn-macro-check top-scan-check top-scan-check-fails

# Stages: name, script, input, and any other file the script reads
define top_stage
$(TOP)/$(1).inputs: flow/top_$(2).tcl $(3) $(4) $(TOP_SCRIPTS) FORCE
	$$(stamp)

$(TOP)/$(1).odb: $(TOP)/$(1).inputs
	@echo "top: $(1)"
	@ENGINE_VIEWS=$(TOP_ENGINE_VIEWS) INPUT=$(3) OUTPUT=$$@ $(OPENROAD) flow/top_$(2).tcl > $(TOP)/$(1).log 2>&1 \
	  || { grep -v STA-1212 $(TOP)/$(1).log | tail -20; exit 1; }
endef

$(eval $(call top_stage,floorplan,floorplan,$(TOP_NETLIST),flow/top_scan.tcl))
$(eval $(call top_stage,power,pdn,$(TOP)/floorplan.odb,flow/top_bumps.tcl))
$(eval $(call top_stage,place,place,$(TOP)/power.odb,flow/top_stitch.tcl))
$(eval $(call top_stage,repair,repair,$(TOP)/place.odb,flow/top_feeds.tcl))

# Back end. The stages after placement read every corner's engine view.
TOP_BACKEND := flow/top_backend.tcl flow/engine_backend.tcl $(foreach corner,SS FF,$(TOP_ENGINE_VIEWS)/tgen_engine_$(corner).lib)
$(eval $(call top_stage,cts,cts,$(TOP)/repair.odb,$(TOP_BACKEND) flow/top_restitch.tcl))
$(eval $(call top_stage,global_route,global_route,$(TOP)/cts.odb,$(TOP_BACKEND)))
$(eval $(call top_stage,route,route,$(TOP)/global_route.odb))
# The ECO stage also reads the engine's TT view (its corners are SS, TT, FF)
$(eval $(call top_stage,eco,eco,$(TOP)/route.odb,$(TOP_BACKEND) $(TOP_ENGINE_VIEWS)/tgen_engine_TT.lib flow/top_extract.tcl))

# The final database, on the engine's hand-off views
TOP_HANDOFF_SCRIPTS := flow/common.tcl flow/top_settings.tcl flow/top_backend.tcl flow/engine_backend.tcl \
  $(foreach mode,flow func shift,constraints/tgen_top.$(mode).sdc) $(PLATFORM)/manifest.sha256 \
  $(TOP_HANDOFF_VIEWS)/tgen_engine.lef $(foreach corner,SS TT FF,$(TOP_HANDOFF_VIEWS)/tgen_engine_$(corner).lib)

$(TOP)/eco.spef: $(TOP)/eco.odb
	@test -f $@

# Hold-cell recovery on the ECO database (flow/top_recover.tcl). The delay of
# every hold cell and the hold slack through it come from one flat session
# for each corner and sign-off mode (flow/top_hold_slack.tcl), on the ECO
# database's netlist and SPEF and the engine's hand-off netlist and SPEF;
# the cells that no path needs are removed and their nets rerouted. The final
# stage still reads the ECO database: on release 1.0's ECO database the
# recovered top missed hold by up to 14 ps, since the selection leaves out
# how much faster the kept cells get when the cells after them go.
TOP_SLACK_TABLES := $(foreach corner,SS TT FF,$(foreach mode,func shift,$(TOP)/slack/$(corner)_$(mode).tsv))

$(TOP)/slack/tgen_top.inputs: flow/top_hold_slack.tcl $(TOP)/eco.odb $(TOP_SCRIPTS) FORCE
	$(stamp)

$(TOP)/slack/tgen_top.v: $(TOP)/slack/tgen_top.inputs
	STEP=netlist INPUT=$(TOP)/eco.odb OUTPUT=$@ $(OPENROAD) flow/top_hold_slack.tcl > $(@:.v=.log) 2>&1

$(TOP_SLACK_TABLES:.tsv=.inputs): %.inputs: flow/top_hold_slack.tcl flow/flat_reference.tcl $(TOP)/slack/tgen_top.v \
  $(TOP)/eco.spef $(ENGINE)/recover.v $(ENGINE)/recover.spef $(foreach mode,func shift,constraints/tgen_top.$(mode).sdc) \
  $(PLATFORM)/manifest.sha256 FORCE
	$(stamp)

$(TOP_SLACK_TABLES): %.tsv: %.inputs
	STEP=slack CORNER=$(word 1,$(subst _, ,$(notdir $*))) MODE=$(word 2,$(subst _, ,$(notdir $*))) \
	  TOP_NETLIST=$(TOP)/slack/tgen_top.v TOP_SPEF=$(TOP)/eco.spef ENGINE_NETLIST=$(ENGINE)/recover.v \
	  ENGINE_SPEF=$(ENGINE)/recover.spef OUTPUT=$@ $(STA) flow/top_hold_slack.tcl > $*.log 2>&1

$(TOP)/recover.inputs: flow/top_recover.tcl flow/top_extract.tcl $(TOP)/eco.odb $(TOP)/eco.spef $(TOP_SLACK_TABLES) \
  $(TOP_HANDOFF_SCRIPTS) FORCE
	$(stamp)

$(TOP)/recover.odb: $(TOP)/recover.inputs
	@echo "top: recover"
	@SLACK_TABLES="$(TOP_SLACK_TABLES)" ENGINE_VIEWS=$(TOP_HANDOFF_VIEWS) INPUT=$(TOP)/eco.odb SPEF=$(TOP)/eco.spef OUTPUT=$@ \
	  $(OPENROAD) flow/top_recover.tcl > $(TOP)/recover.log 2>&1 || { grep -v STA-1212 $(TOP)/recover.log | tail -20; exit 1; }

$(TOP)/recover.spef $(TOP)/recover.v $(TOP)/recover.def: $(TOP)/recover.odb
	@test -f $@

# Buffers at the AXI pins that meet logic directly, on the ECO database
$(TOP)/ports.inputs: flow/top_ports.tcl $(TOP)/eco.odb $(TOP_HANDOFF_SCRIPTS) FORCE
	$(stamp)

$(TOP)/ports.odb: $(TOP)/ports.inputs
	@echo "top: ports"
	@ENGINE_VIEWS=$(TOP_HANDOFF_VIEWS) INPUT=$(TOP)/eco.odb OUTPUT=$@ $(OPENROAD) flow/top_ports.tcl > $(TOP)/ports.log 2>&1 \
	  || { grep -v STA-1212 $(TOP)/ports.log | tail -20; exit 1; }

$(TOP)/final.inputs: flow/top_final.tcl $(TOP)/ports.odb $(TOP_HANDOFF_SCRIPTS) FORCE
	$(stamp)

$(TOP)/final.odb: $(TOP)/final.inputs
	@echo "top: final"
	@ENGINE_VIEWS=$(TOP_HANDOFF_VIEWS) INPUT=$(TOP)/ports.odb OUTPUT=$@ $(OPENROAD) flow/top_final.tcl > $(TOP)/final.log 2>&1 \
	  || { grep -v STA-1212 $(TOP)/final.log | tail -20; exit 1; }

top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/power.odb
	@tail -n +2 signoff/tgen_top.bumps.toml | cmp -s - $(TOP)/bumps.toml.txt || \
	  { echo "top-pdn: signoff/tgen_top.bumps.toml differs from $(TOP)/bumps.toml.txt, which the power grid wrote"; exit 1; }
top-place: $(TOP)/place.odb
top-repair: $(TOP)/repair.odb
top-cts: $(TOP)/cts.odb
top-global_route: $(TOP)/global_route.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco.odb
top-recover: $(TOP)/recover.odb
top-ports: $(TOP)/ports.odb
top-final: $(TOP)/final.odb

# GDS of the routed top, with the engine's GDS merged, through a copy of the
# platform's .lyt that names its LEFs in full (see engine-gds). The SRAMs
# have no GDS and stay empty cells.
top-gds: $(TOP)/final.gds

$(TOP)/klayout.lyt: $(PLATFORM)/manifest.sha256 $(TOP_HANDOFF_VIEWS)/tgen_engine.lef
	@mkdir -p $(@D)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(sort $(wildcard $(PLATFORM)/lef/*.lef)) $(abspath $(TOP_HANDOFF_VIEWS)/tgen_engine.lef),<lef-files>$(abspath $(lef))</lef-files>)|' \
	  $(PLATFORM)/klayout/asap7.lyt > $@

$(TOP)/gds.inputs: $(TOP)/final.odb $(TOP)/klayout.lyt $(TOP_ENGINE_GDS) $(FLOW_HOME)/util/def2stream.py FORCE
	$(stamp)

$(TOP)/final.gds: $(TOP)/gds.inputs
	GDS_ALLOW_EMPTY='fakeram.*' taskset -c $(CPUS) klayout -zz -rd design_name=tgen_top \
	  -rd in_def=$(TOP)/final.def -rd in_files="$(sort $(wildcard $(PLATFORM)/gds/*.gds)) $(TOP_ENGINE_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(TOP)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP)/gds.log 2>&1

# Views for the chip, from the routed top: abstract LEF, netlist and SDC,
# and a timing model and parasitics at each corner, each corner in a session
# of its own
top-views: $(TOP)/views/tgen_top.lef $(TOP)/views/tgen_top.v $(TOP)/views/tgen_top.sdc \
  $(foreach corner,SS TT FF,$(TOP)/views/tgen_top_$(corner).lib $(TOP)/views/tgen_top_$(corner).spef)

$(TOP)/views/abstract.inputs: flow/top_abstract.tcl $(TOP)/final.odb $(TOP_HANDOFF_SCRIPTS) FORCE
	$(stamp)

$(TOP)/views/tgen_top.lef: $(TOP)/views/abstract.inputs
	ENGINE_VIEWS=$(TOP_HANDOFF_VIEWS) INPUT=$(TOP)/final.odb OUTPUT=$@ $(OPENROAD) flow/top_abstract.tcl > $(@:.lef=.log) 2>&1

$(TOP)/views/timing_%.inputs: flow/top_timing_model.tcl constraints/tgen_top.views.sdc flow/top_backend.tcl \
  $(TOP_HANDOFF_VIEWS)/tgen_engine_%.lib $(TOP)/final.odb $(TOP_HANDOFF_SCRIPTS) FORCE
	$(stamp)

$(TOP)/views/tgen_top_%.lib: $(TOP)/views/timing_%.inputs
	CORNER=$* ENGINE_VIEWS=$(TOP_HANDOFF_VIEWS) INPUT=$(TOP)/final.odb OUTPUT=$(TOP)/views/tgen_top_$*.lib \
	  SPEF=$(TOP)/views/tgen_top_$*.spef $(OPENROAD) flow/top_timing_model.tcl > $(TOP)/views/tgen_top_$*.log 2>&1

$(TOP)/views/tgen_top_%.spef: $(TOP)/views/tgen_top_%.lib
	@test -f $@

$(TOP)/views/tgen_top.v $(TOP)/views/tgen_top.sdc: $(TOP)/views/tgen_top.%: $(TOP)/final.odb
	@mkdir -p $(@D)
	cp $(TOP)/final.$* $@

# Pictures of the placed top, with the metal hidden, and of the routed top
top-image: $(TOP)/place.png $(TOP)/final.png

$(TOP)/place.png: flow/top_image.tcl $(TOP)/place.odb
	INPUT=$(TOP)/place.odb OUTPUT=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/top_image.tcl > $(TOP)/image.log 2>&1

$(TOP)/final.png: flow/top_final_image.tcl $(TOP)/final.odb
	INPUT=$(TOP)/final.odb OUTPUT=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/top_final_image.tcl \
	  > $(TOP)/final_image.log 2>&1

# Floorplan targets of the placed top
top-floorplan-check: $(TOP)/place.odb
	ENGINE_VIEWS=$(TOP_ENGINE_VIEWS) INPUT=$(TOP)/place.odb \
	  $(OPENROAD) flow/check_top_floorplan.tcl 2>&1 | tee $(TOP)/check_floorplan.log | grep -v STA-1212

# The check must fail on a copy of the placed top with engine 1 moved 10 um
# north, which opens a 20 um channel above engine 0
top-floorplan-check-fails: $(TOP)/place.odb
	@mkdir -p $(CI)/moved_engine
	@INPUT=$(TOP)/place.odb OUTPUT=$(CI)/moved_engine/place.odb \
	  $(OPENROAD) tests/cases/top_engine_moved.tcl > $(CI)/moved_engine/move.log 2>&1
	@if ENGINE_VIEWS=$(TOP_ENGINE_VIEWS) INPUT=$(CI)/moved_engine/place.odb \
	  $(OPENROAD) flow/check_top_floorplan.tcl > $(CI)/moved_engine/check.log 2>&1; then \
	  echo "top-floorplan-check-fails: the check passed a 20 um channel"; exit 1; fi
	@grep "FAIL" $(CI)/moved_engine/check.log
	@grep -q "FAIL channel engine 0 to engine 1" $(CI)/moved_engine/check.log
	@echo "top-floorplan-check-fails: the check fails on a 20 um channel, as it must"

# The top floorplan must stop on the withdrawn SRAM, on the netlist that the
# engine's check makes from tests/cases/withdrawn_macro.sv
top-withdrawn-macro-check: withdrawn-macro-check
	@if ENGINE_VIEWS=$(TOP_ENGINE_VIEWS) INPUT=$(CI)/withdrawn/netlist.v OUTPUT=$(CI)/withdrawn/top_floorplan.odb \
	  $(OPENROAD) flow/top_floorplan.tcl > $(CI)/withdrawn/top_floorplan.log 2>&1; then \
	  echo "top-withdrawn-macro-check: the top floorplan accepted fakeram_256x128"; exit 1; fi
	@grep -q "fakeram_256x128 (.*), which is withdrawn" $(CI)/withdrawn/top_floorplan.log
	@echo "top-withdrawn-macro-check: the top floorplan stops on fakeram_256x128"

# Scan chains of the placed top
top-scan-check: $(TOP)/place.odb
	INPUT=$(TOP)/place.odb $(OPENROAD) flow/check_top_scan.tcl 2>&1 | tee $(TOP)/check_scan.log | grep -v STA-1212

# The check must fail on a copy of the placed top with one lockup latch
# taken out of its chain
top-scan-check-fails: $(TOP)/place.odb
	@mkdir -p $(CI)/lockup_removed
	@INPUT=$(TOP)/place.odb OUTPUT=$(CI)/lockup_removed/place.odb \
	  $(OPENROAD) tests/cases/top_lockup_removed.tcl > $(CI)/lockup_removed/remove.log 2>&1
	@if INPUT=$(CI)/lockup_removed/place.odb \
	  $(OPENROAD) flow/check_top_scan.tcl > $(CI)/lockup_removed/check.log 2>&1; then \
	  echo "top-scan-check-fails: the check passed a chain without its lockup latch"; exit 1; fi
	@grep "FAIL" $(CI)/lockup_removed/check.log
	@grep -q "no lockup latch" $(CI)/lockup_removed/check.log
	@echo "top-scan-check-fails: the check fails on a missing lockup latch, as it must"

# The restitch must stop on a copy of the tree stage's database with one
# core_clk scan flop moved onto an axi_clk leaf
.PHONY: top-restitch-fails
top-restitch-fails: $(TOP)/cts.odb
	@mkdir -p $(CI)/restitch_mixed_clock
	@if ENGINE_VIEWS=$(TOP_ENGINE_VIEWS) INPUT=$(TOP)/cts.odb OUTPUT=$(CI)/restitch_mixed_clock/cts.odb \
	  $(OPENROAD) tests/cases/top_restitch_mixed_clock.tcl > $(CI)/restitch_mixed_clock/restitch.log 2>&1; then \
	  echo "top-restitch-fails: the restitch took a run with mixed clocks"; exit 1; fi
	@grep "restitch: chain" $(CI)/restitch_mixed_clock/restitch.log
	@grep -q "restitch: chain [0-9]*: .* on [a-z_]* in a run on [a-z_]*" $(CI)/restitch_mixed_clock/restitch.log
	@echo "top-restitch-fails: the restitch stops on a run with mixed clocks, as it must"
