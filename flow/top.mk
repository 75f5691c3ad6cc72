# tgen_top: floorplan, power grid and placement, on the engine's views.
# Included by the Makefile, whose variables and stamp it uses.

TOP := $(BUILD)/tgen_top
TOP_NETLIST := $(SYNTH)/tgen_top.v
TOP_ENGINE_VIEWS := $(ENGINE)/views
TOP_SCRIPTS := flow/common.tcl flow/top_settings.tcl $(wildcard constraints/tgen_top.*.sdc) \
  $(PLATFORM)/manifest.sha256 $(TOP_ENGINE_VIEWS)/tgen_engine.lef $(TOP_ENGINE_VIEWS)/tgen_engine_SS.lib

.PHONY: top-floorplan top-pdn top-place top-image top-floorplan-check top-floorplan-check-fails \
  top-withdrawn-macro-check

# Stages: name, script, input, and any other file the script reads
define top_stage
$(TOP)/$(1).inputs: flow/top_$(2).tcl $(3) $(4) $(TOP_SCRIPTS) FORCE
	$$(stamp)

$(TOP)/$(1).odb: $(TOP)/$(1).inputs
	@echo "top: $(1)"
	@ENGINE_VIEWS=$(TOP_ENGINE_VIEWS) INPUT=$(3) OUTPUT=$$@ $(OPENROAD) flow/top_$(2).tcl > $(TOP)/$(1).log 2>&1 \
	  || { grep -v STA-1212 $(TOP)/$(1).log | tail -20; exit 1; }
endef

$(eval $(call top_stage,floorplan,floorplan,$(TOP_NETLIST)))
$(eval $(call top_stage,power,pdn,$(TOP)/floorplan.odb,flow/top_bumps.tcl))
$(eval $(call top_stage,place,place,$(TOP)/power.odb))

top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/power.odb
top-place: $(TOP)/place.odb

# Picture of the placed top
top-image: $(TOP)/place.png

$(TOP)/place.png: flow/top_image.tcl $(TOP)/place.odb
	INPUT=$(TOP)/place.odb OUTPUT=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/top_image.tcl > $(TOP)/image.log 2>&1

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
