# Own checks on the final layouts of both levels, and flat timing of the top
# with its four engines. Included by the Makefile, whose variables it uses.

CHECKS := $(BUILD)/checks
CHECK_ENGINE_ODB ?= $(ENGINE)/recover.odb
CHECK_ENGINE_NETLIST ?= $(ENGINE)/recover.v
CHECK_ENGINE_SPEF ?= $(ENGINE)/recover.spef
CHECK_TOP_ODB ?= $(BUILD)/tgen_top/final.odb
CHECK_TOP_NETLIST ?= $(BUILD)/tgen_top/final.v
CHECK_TOP_SPEF ?= $(BUILD)/tgen_top/views/tgen_top_{corner}.spef
STA := taskset -c $(CPUS) sta -no_init -exit

.PHONY: checks check-engine-layout check-top-layout check-top-notch flat-timing checks-fail \
  check-engine-layout-fails check-top-layout-fails check-top-notch-fails flat-timing-fails \
  hold-buffers hold-buffers-engine hold-buffers-top hold-buffers-fails

checks: check-engine-layout check-top-layout check-top-notch flat-timing view-agreement

# SLVT share, utilization, routing layers and SRAMs of each level
check-engine-layout:
	@mkdir -p $(CHECKS)
	LEVEL=tgen_engine INPUT=$(CHECK_ENGINE_ODB) NETLIST=$(CHECK_ENGINE_NETLIST) \
	  $(OPENROAD) flow/check_layout.tcl 2>&1 | tee $(CHECKS)/engine_layout.log | grep "^PASS\|^FAIL\|^check_\|rror"

check-top-layout:
	@mkdir -p $(CHECKS)
	LEVEL=tgen_top INPUT=$(CHECK_TOP_ODB) NETLIST=$(CHECK_TOP_NETLIST) \
	  ENGINE_INPUT=$(CHECK_ENGINE_ODB) ENGINE_NETLIST=$(CHECK_ENGINE_NETLIST) \
	  $(OPENROAD) flow/check_layout.tcl 2>&1 | tee $(CHECKS)/top_layout.log | grep "^PASS\|^FAIL\|^check_\|rror"

# Channels and the notch of the final top
check-top-notch:
	@mkdir -p $(CHECKS)
	INPUT=$(CHECK_TOP_ODB) $(OPENROAD) flow/check_top_notch.tcl 2>&1 \
	  | tee $(CHECKS)/top_notch.log | grep "^PASS\|^FAIL\|^check_\|rror"

# Flat timing, one session for each mode and corner, setup and hold at
# SS, TT and FF. Each session takes about 2.3 GB, so run them with -j3 at
# most. A per-corner SPEF is named with {corner} in its path; the top's
# views hold one for each corner.
FLAT_SESSIONS := func-SS func-TT func-FF shift-SS shift-TT shift-FF
.PHONY: $(FLAT_SESSIONS:%=flat-timing-%)

$(FLAT_SESSIONS:%=flat-timing-%): flat-timing-%:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/flat_$*.log $(CHECKS)/flat_$*.rc
	@status=0; MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) REPORT=$(CHECKS)/flat_$*.rpt \
	  TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_SPEF='$(CHECK_TOP_SPEF)' \
	  ENGINE_NETLIST=$(CHECK_ENGINE_NETLIST) ENGINE_SPEF='$(CHECK_ENGINE_SPEF)' \
	  $(STA) flow/flat_timing.tcl > $(CHECKS)/flat_$*.log 2>&1 || status=$$?; echo $$status > $(CHECKS)/flat_$*.rc

# Every session must end with its summary line and exit 0
flat-timing: $(FLAT_SESSIONS:%=flat-timing-%)
	@status=0; \
	for session in $(FLAT_SESSIONS); do \
	  log=$(CHECKS)/flat_$$session.log; \
	  grep "^PASS\|^FAIL" $$log || true; \
	  if ! grep -q "^flat_timing .* 0 failed$$" $$log || [ "$$(cat $(CHECKS)/flat_$$session.rc)" != 0 ]; then \
	    echo "FAIL flat timing $$session: see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status

# Bad inputs, each derived from a good final database. A target passes only
# when the check fails on its input, for the planted reason.
checks-fail: check-engine-layout-fails check-top-layout-fails check-top-notch-fails flat-timing-fails \
  hold-buffers-fails hold-cells-fails view-agreement-fails

check-engine-layout-fails:
	@mkdir -p $(CHECKS)/cases
	@for case in engine_slvt_swap engine_withdrawn_sram engine_signal_on_m6; do \
	  INPUT=$(CHECK_ENGINE_ODB) NETLIST=$(CHECK_ENGINE_NETLIST) OUTPUT=$(CHECKS)/cases/$$case.odb \
	    $(OPENROAD) tests/cases/$$case.tcl > $(CHECKS)/cases/$$case.log 2>&1; \
	done
	@if LEVEL=tgen_engine INPUT=$(CHECKS)/cases/engine_slvt_swap.odb NETLIST=$(CHECK_ENGINE_NETLIST) \
	  $(OPENROAD) flow/check_layout.tcl > $(CHECKS)/cases/engine_slvt_swap.check.log 2>&1; then \
	  echo "check-engine-layout-fails: the check passed a third of the cells in SLVT"; exit 1; fi
	@grep "^FAIL SLVT" $(CHECKS)/cases/engine_slvt_swap.check.log
	@if LEVEL=tgen_engine INPUT=$(CHECKS)/cases/engine_withdrawn_sram.odb NETLIST=$(CHECKS)/cases/engine_withdrawn_sram.v \
	  $(OPENROAD) flow/check_layout.tcl > $(CHECKS)/cases/engine_withdrawn_sram.check.log 2>&1; then \
	  echo "check-engine-layout-fails: the check passed a fakeram_256x128"; exit 1; fi
	@grep "^FAIL utilization" $(CHECKS)/cases/engine_withdrawn_sram.check.log
	@grep "^FAIL no fakeram_256x128 in the database" $(CHECKS)/cases/engine_withdrawn_sram.check.log
	@grep "^FAIL no fakeram_256x128 in $(CHECKS)/cases/engine_withdrawn_sram.v" $(CHECKS)/cases/engine_withdrawn_sram.check.log
	@grep "^FAIL SRAMs of tgen_engine" $(CHECKS)/cases/engine_withdrawn_sram.check.log
	@if LEVEL=tgen_engine INPUT=$(CHECKS)/cases/engine_signal_on_m6.odb NETLIST=$(CHECK_ENGINE_NETLIST) \
	  $(OPENROAD) flow/check_layout.tcl > $(CHECKS)/cases/engine_signal_on_m6.check.log 2>&1; then \
	  echo "check-engine-layout-fails: the check passed a signal wire on M6"; exit 1; fi
	@grep "^FAIL signal wires on M2 to M5 only.*outside: M6" $(CHECKS)/cases/engine_signal_on_m6.check.log
	@echo "check-engine-layout-fails: the engine check fails on each planted fault, as it must"

check-top-layout-fails:
	@mkdir -p $(CHECKS)/cases
	@INPUT=$(CHECK_TOP_ODB) OUTPUT=$(CHECKS)/cases/top_planted_faults.odb \
	  $(OPENROAD) tests/cases/top_planted_faults.tcl > $(CHECKS)/cases/top_planted_faults.log 2>&1
	@if LEVEL=tgen_top INPUT=$(CHECKS)/cases/top_planted_faults.odb NETLIST=$(CHECK_TOP_NETLIST) \
	  ENGINE_INPUT=$(CHECK_ENGINE_ODB) ENGINE_NETLIST=$(CHECK_ENGINE_NETLIST) \
	  $(OPENROAD) flow/check_layout.tcl > $(CHECKS)/cases/top_planted_faults.check.log 2>&1; then \
	  echo "check-top-layout-fails: the check passed the planted faults"; exit 1; fi
	@grep "^FAIL top cells and taps" $(CHECKS)/cases/top_planted_faults.check.log
	@grep "^FAIL M8 and M9 carry power only.*signal shapes on: M8" $(CHECKS)/cases/top_planted_faults.check.log
	@grep "^FAIL 23 SRAMs in the design: 2 in the top" $(CHECKS)/cases/top_planted_faults.check.log
	@echo "check-top-layout-fails: the top check fails on each planted fault, as it must"

# The notch case above, and engine 1 moved 10 um north (a 20 um channel)
check-top-notch-fails: check-top-layout-fails
	@INPUT=$(CHECK_TOP_ODB) OUTPUT=$(CHECKS)/cases/top_engine_moved.odb \
	  $(OPENROAD) tests/cases/top_engine_moved.tcl > $(CHECKS)/cases/top_engine_moved.log 2>&1
	@if INPUT=$(CHECKS)/cases/top_planted_faults.odb $(OPENROAD) flow/check_top_notch.tcl \
	  > $(CHECKS)/cases/top_planted_faults.notch.log 2>&1; then \
	  echo "check-top-notch-fails: the check passed a wire in the notch"; exit 1; fi
	@grep "^FAIL notch .*wire planted_m8_net" $(CHECKS)/cases/top_planted_faults.notch.log
	@if INPUT=$(CHECKS)/cases/top_engine_moved.odb $(OPENROAD) flow/check_top_notch.tcl \
	  > $(CHECKS)/cases/top_engine_moved.notch.log 2>&1; then \
	  echo "check-top-notch-fails: the check passed a 20 um channel"; exit 1; fi
	@grep "^FAIL channel engine 0 to engine 1" $(CHECKS)/cases/top_engine_moved.notch.log
	@echo "check-top-notch-fails: the check fails on a wire in the notch and on a 20 um channel, as it must"

# Flat timing must fail on an engine netlist that does not link, on the
# engines' parasitics with every capacitance twenty times larger (functional
# mode at SS only, since the heavier nets fail setup there first), on a top
# SPEF cut short before a D_NET (which OpenSTA reads without a word) and on
# an engine SPEF that does not parse, and on a mode's SDC that sources the
# sign-off command's SDC helper twice, which leaves the port budgets'
# reference to the helper as loaded last, counted over the engines'
# registers too
flat-timing-fails:
	@mkdir -p $(CHECKS)/cases
	@sed 's|^source /opt/signoff/sdc.tcl$$|&\n&|' constraints/tgen_top.func.sdc > $(CHECKS)/cases/func_helper_twice.sdc
	@if MODE=func CORNER=SS REPORT=$(CHECKS)/cases/flat_helper_twice.rpt TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  TOP_SPEF='$(CHECK_TOP_SPEF)' ENGINE_NETLIST=$(CHECK_ENGINE_NETLIST) ENGINE_SPEF='$(CHECK_ENGINE_SPEF)' \
	  SDC=$(CHECKS)/cases/func_helper_twice.sdc \
	  $(STA) flow/flat_timing.tcl > $(CHECKS)/cases/flat_helper_twice.log 2>&1; then \
	  echo "flat-timing-fails: flat timing passed an SDC that loads the helper twice"; exit 1; fi
	@grep "^FAIL .* sources the sign-off SDC helper once (found 2)" $(CHECKS)/cases/flat_helper_twice.log
	@sed 's/^module tgen_engine\b/module tgen_engine_renamed/' $(CHECK_ENGINE_NETLIST) > $(CHECKS)/cases/engine_renamed.v
	@if MODE=func CORNER=SS REPORT=$(CHECKS)/cases/flat_unlinked.rpt TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  TOP_SPEF='$(CHECK_TOP_SPEF)' ENGINE_NETLIST=$(CHECKS)/cases/engine_renamed.v ENGINE_SPEF='$(CHECK_ENGINE_SPEF)' \
	  $(STA) flow/flat_timing.tcl > $(CHECKS)/cases/flat_unlinked.log 2>&1; then \
	  echo "flat-timing-fails: flat timing passed without the engines' netlist"; exit 1; fi
	@grep "^FAIL netlists link: 0 of 4 engines" $(CHECKS)/cases/flat_unlinked.log
	@bash tests/cases/heavy_spef.sh $(subst {corner},SS,$(CHECK_ENGINE_SPEF)) 20 > $(CHECKS)/cases/engine_heavy.spef
	@if MODE=func CORNER=SS REPORT=$(CHECKS)/cases/flat_heavy.rpt TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  TOP_SPEF='$(CHECK_TOP_SPEF)' ENGINE_NETLIST=$(CHECK_ENGINE_NETLIST) ENGINE_SPEF=$(CHECKS)/cases/engine_heavy.spef \
	  $(STA) flow/flat_timing.tcl > $(CHECKS)/cases/flat_heavy.log 2>&1; then \
	  echo "flat-timing-fails: flat timing passed with the heavy parasitics"; exit 1; fi
	@grep "^FAIL func SS setup: WNS -" $(CHECKS)/cases/flat_heavy.log
	@awk '/^\*D_NET/ && ++count == 20000 {exit} {print}' $(subst {corner},SS,$(CHECK_TOP_SPEF)) \
	  > $(CHECKS)/cases/top_truncated.spef
	@if MODE=func CORNER=SS REPORT=$(CHECKS)/cases/flat_truncated.rpt TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  TOP_SPEF=$(CHECKS)/cases/top_truncated.spef ENGINE_NETLIST=$(CHECK_ENGINE_NETLIST) ENGINE_SPEF='$(CHECK_ENGINE_SPEF)' \
	  $(STA) flow/flat_timing.tcl > $(CHECKS)/cases/flat_truncated.log 2>&1; then \
	  echo "flat-timing-fails: flat timing passed a top SPEF cut short"; exit 1; fi
	@grep "^FAIL extracted wire on every driven net: top [0-9]* of [0-9]*, engines [0-9]* of [0-9]*, [1-9]" \
	  $(CHECKS)/cases/flat_truncated.log
	@{ cat $(subst {corner},SS,$(CHECK_ENGINE_SPEF)); echo '*D_NET ((('; } > $(CHECKS)/cases/engine_garbled.spef
	@if MODE=func CORNER=SS REPORT=$(CHECKS)/cases/flat_garbled.rpt TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  TOP_SPEF='$(CHECK_TOP_SPEF)' ENGINE_NETLIST=$(CHECK_ENGINE_NETLIST) ENGINE_SPEF=$(CHECKS)/cases/engine_garbled.spef \
	  $(STA) flow/flat_timing.tcl > $(CHECKS)/cases/flat_garbled.log 2>&1; then \
	  echo "flat-timing-fails: flat timing passed an engine SPEF that does not parse"; exit 1; fi
	@grep "^FAIL SPEF read without error or warning: .* [1-9][0-9]* errors .*syntax error" $(CHECKS)/cases/flat_garbled.log
	@echo "flat-timing-fails: flat timing fails on an unlinked engine, heavy parasitics, a top SPEF cut short, an engine SPEF that does not parse and an SDC that loads the helper twice, as it must"

# Hold buffers of each final database by the class of the endpoints that
# their chains feed, at FF, for the run records
hold-buffers: hold-buffers-engine hold-buffers-top

hold-buffers-engine:
	@mkdir -p $(CHECKS)
	INPUT=$(CHECK_ENGINE_ODB) REPORT=$(CHECKS)/engine_hold_buffers.rpt \
	  $(OPENROAD) flow/report_hold_buffers.tcl > $(CHECKS)/engine_hold_buffers.log 2>&1
	@head -n 12 $(CHECKS)/engine_hold_buffers.rpt

hold-buffers-top:
	@mkdir -p $(CHECKS)
	INPUT=$(CHECK_TOP_ODB) REPORT=$(CHECKS)/top_hold_buffers.rpt \
	  $(OPENROAD) flow/report_hold_buffers.tcl > $(CHECKS)/top_hold_buffers.log 2>&1
	@head -n 12 $(CHECKS)/top_hold_buffers.rpt

# The report must fail on a chain that ends nowhere
hold-buffers-fails:
	@mkdir -p $(CHECKS)/cases
	@INPUT=$(CHECK_ENGINE_ODB) OUTPUT=$(CHECKS)/cases/hold_unloaded.odb \
	  $(OPENROAD) tests/cases/hold_buffer_unloaded.tcl > $(CHECKS)/cases/hold_unloaded.log 2>&1
	@cp $(CHECK_ENGINE_SPEF) $(CHECKS)/cases/hold_unloaded.spef
	@if INPUT=$(CHECKS)/cases/hold_unloaded.odb REPORT=$(CHECKS)/cases/hold_unloaded.rpt \
	  $(OPENROAD) flow/report_hold_buffers.tcl > $(CHECKS)/cases/hold_report.log 2>&1; then \
	  echo "hold-buffers-fails: the report passed a chain that ends nowhere"; exit 1; fi
	@grep -q "ends nowhere" $(CHECKS)/cases/hold_report.log
	@echo "hold-buffers-fails: the report fails on a chain that ends nowhere, as it must"

# Hold cells of each final database by origin and path class, and those in
# chains that no end needs to keep the level's hold margin M in ps (plan,
# section Hold margins). Each corner and mode is timed in a session of its
# own, on the level's own constraints and flat with the engines (port
# paths); two run at once within 16 GB.
HOLD_CELLS := $(CHECKS)/hold_cells
HOLD_MARGIN_ENGINE ?= 12
HOLD_MARGIN_TOP ?= 10
.PHONY: hold-cells hold-cells-fails

hold-cells: hold-cells-engine hold-cells-top

# Level, database, parasitics and margin
define hold_cells
.PHONY: hold-cells-$(1) hold-cells-$(1)-chains $(FLAT_SESSIONS:%=hold-cells-$(1)-block-%) \
  $(FLAT_SESSIONS:%=hold-cells-$(1)-flat-%)

hold-cells-$(1)-chains:
	@if [ -z "$(4)" ]; then echo "hold-cells-$(1): give the margin in ps (HOLD_MARGIN_ENGINE, HOLD_MARGIN_TOP)"; exit 1; fi
	@mkdir -p $(HOLD_CELLS)/$(1)
	@rm -f $(HOLD_CELLS)/$(1)/*.tsv $(HOLD_CELLS)/$(1)/hold_cells.rpt
	@STEP=chains FOLDER=$(HOLD_CELLS)/$(1) INPUT=$(2) SYNTH_NETLIST=$(SYNTH)/tgen_$(1).v \
	  $(OPENROAD) flow/report_hold_cells.tcl > $(HOLD_CELLS)/$(1)/chains.log 2>&1 \
	  || { tail -5 $(HOLD_CELLS)/$(1)/chains.log; exit 1; }
	@grep "^hold cells: [0-9]* in" $(HOLD_CELLS)/$(1)/chains.log

$(FLAT_SESSIONS:%=hold-cells-$(1)-block-%): hold-cells-$(1)-block-%: hold-cells-$(1)-chains
	@STEP=timing VIEW=block MODE=$$(word 1,$$(subst -, ,$$*)) CORNER=$$(word 2,$$(subst -, ,$$*)) \
	  FOLDER=$(HOLD_CELLS)/$(1) INPUT=$(2) SPEF='$(3)' ENGINE_VIEWS=$(TOP_HANDOFF_VIEWS) \
	  $(OPENROAD) flow/report_hold_cells.tcl > $(HOLD_CELLS)/$(1)/block_$$*.log 2>&1 \
	  || { grep -v STA-1212 $(HOLD_CELLS)/$(1)/block_$$*.log | tail -5; exit 1; }

$(FLAT_SESSIONS:%=hold-cells-$(1)-flat-%): hold-cells-$(1)-flat-%: hold-cells-$(1)-chains
	@STEP=timing VIEW=flat MODE=$$(word 1,$$(subst -, ,$$*)) CORNER=$$(word 2,$$(subst -, ,$$*)) \
	  FOLDER=$(HOLD_CELLS)/$(1) TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_SPEF='$(CHECK_TOP_SPEF)' \
	  ENGINE_NETLIST=$(CHECK_ENGINE_NETLIST) ENGINE_SPEF='$(CHECK_ENGINE_SPEF)' \
	  $(STA) flow/report_hold_cells.tcl > $(HOLD_CELLS)/$(1)/flat_$$*.log 2>&1 \
	  || { grep "^FAIL\|rror" $(HOLD_CELLS)/$(1)/flat_$$*.log | tail -5; exit 1; }

hold-cells-$(1): $(FLAT_SESSIONS:%=hold-cells-$(1)-block-%) $(FLAT_SESSIONS:%=hold-cells-$(1)-flat-%)
	@STEP=report FOLDER=$(HOLD_CELLS)/$(1) MARGIN=$(4) \
	  $(STA) flow/report_hold_cells.tcl > $(HOLD_CELLS)/$(1)/report.log 2>&1 \
	  || { tail -5 $(HOLD_CELLS)/$(1)/report.log; exit 1; }
	@grep "^hold cells:" $(HOLD_CELLS)/$(1)/report.log
endef

$(eval $(call hold_cells,engine,$(CHECK_ENGINE_ODB),$(CHECK_ENGINE_SPEF),$(HOLD_MARGIN_ENGINE)))
$(eval $(call hold_cells,top,$(CHECK_TOP_ODB),$(CHECK_TOP_SPEF),$(HOLD_MARGIN_TOP)))

# The report must stop on a hold buffer of a master that is no hold master,
# and on an instance whose name no step of the flow gives
hold-cells-fails:
	@mkdir -p $(CHECKS)/cases
	@for fault in master name; do \
	  FAULT=$$fault INPUT=$(CHECK_ENGINE_ODB) OUTPUT=$(CHECKS)/cases/hold_cells_$$fault.odb \
	    $(OPENROAD) tests/cases/hold_cells_unknown.tcl > $(CHECKS)/cases/hold_cells_$$fault.log 2>&1; \
	  if STEP=chains FOLDER=$(CHECKS)/cases/hold_cells_$$fault INPUT=$(CHECKS)/cases/hold_cells_$$fault.odb \
	    SYNTH_NETLIST=$(SYNTH)/tgen_engine.v $(OPENROAD) flow/report_hold_cells.tcl \
	    > $(CHECKS)/cases/hold_cells_$$fault.report.log 2>&1; then \
	    echo "hold-cells-fails: the report passed the engine with a planted fault ($$fault)"; exit 1; fi; \
	done
	@grep "hold cells: hold[0-9]* is a INVx2_ASAP7_75t_L, not a known hold master" \
	  $(CHECKS)/cases/hold_cells_master.report.log
	@grep "hold cells: hold_fix_0 ([A-Za-z0-9]*_ASAP7_75t_[A-Z]*) has a name that no step of the flow gives" \
	  $(CHECKS)/cases/hold_cells_name.report.log
	@echo "hold-cells-fails: the report stops on a hold buffer swapped to an inverter and on a name of no known origin, as it must"

# Port paths of the engines through the engine's timing views against flat
# timing: the worst setup and hold slack through every engine pin, read as
# the top's sign-off reads it (the top's netlist and SPEF, the engine by its
# Liberty) and flat, in one session for each reading, mode and corner. A
# flat session takes about 2.3 GB and 40 minutes, so run with -j3 at most.
VIEW_AGREEMENT := $(CHECKS)/view_agreement
CHECK_ENGINE_VIEW ?= $(ENGINE_HANDOFF)/tgen_engine_{corner}.lib
VIEW_READINGS := $(FLAT_SESSIONS:%=view-agreement-hier-%) $(FLAT_SESSIONS:%=view-agreement-flat-%)
.PHONY: view-agreement view-agreement-fails $(VIEW_READINGS)

$(FLAT_SESSIONS:%=view-agreement-hier-%): view-agreement-hier-%:
	@mkdir -p $(VIEW_AGREEMENT)/hier
	READING=hier MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) TABLE=$(VIEW_AGREEMENT)/hier/$*.tsv \
	  ENGINE_LIB='$(CHECK_ENGINE_VIEW)' TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_SPEF='$(CHECK_TOP_SPEF)' \
	  $(STA) flow/view_agreement.tcl > $(VIEW_AGREEMENT)/hier/$*.log 2>&1

$(FLAT_SESSIONS:%=view-agreement-flat-%): view-agreement-flat-%:
	@mkdir -p $(VIEW_AGREEMENT)/flat
	READING=flat MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) TABLE=$(VIEW_AGREEMENT)/flat/$*.tsv \
	  TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_SPEF='$(CHECK_TOP_SPEF)' \
	  ENGINE_NETLIST=$(CHECK_ENGINE_NETLIST) ENGINE_SPEF='$(CHECK_ENGINE_SPEF)' \
	  $(STA) flow/view_agreement.tcl > $(VIEW_AGREEMENT)/flat/$*.log 2>&1

view-agreement: $(VIEW_READINGS)
	python3 flow/view_agreement.py $(subst {corner},SS,$(CHECK_ENGINE_SPEF)) $(VIEW_AGREEMENT)/hier $(VIEW_AGREEMENT)/flat \
	  $(FLAT_SESSIONS) \
	  | tee $(VIEW_AGREEMENT)/report.txt

# The check must fail on the engine's views of release 1.0, which carry no
# derate on the engine's share of the setup and hold arcs and take every pin
# with an ideal edge: functional mode at SS, against the flat table above
view-agreement-fails: view-agreement-flat-func-SS
	@mkdir -p $(VIEW_AGREEMENT)/cases
	@bash tests/cases/release_1_0_views.sh SS > $(VIEW_AGREEMENT)/cases/tgen_engine_SS.lib
	@READING=hier MODE=func CORNER=SS TABLE=$(VIEW_AGREEMENT)/cases/func-SS.tsv \
	  ENGINE_LIB=$(VIEW_AGREEMENT)/cases/tgen_engine_SS.lib TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_SPEF='$(CHECK_TOP_SPEF)' \
	  $(STA) flow/view_agreement.tcl > $(VIEW_AGREEMENT)/cases/func-SS.log 2>&1
	@if python3 flow/view_agreement.py $(subst {corner},SS,$(CHECK_ENGINE_SPEF)) $(VIEW_AGREEMENT)/cases $(VIEW_AGREEMENT)/flat func-SS \
	  > $(VIEW_AGREEMENT)/cases/report.txt; then \
	  echo "view-agreement-fails: the check passed the release-1.0 views"; exit 1; fi
	@grep "^FAIL func-SS u_engine_[0-3]/tx_ready setup: hierarchical .* ps, flat .* ps, +[0-9.]* ps" \
	  $(VIEW_AGREEMENT)/cases/report.txt
	@echo "view-agreement-fails: the check fails on the release-1.0 views, as it must"
