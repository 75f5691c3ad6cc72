# Gate-level scan flush and reset simulations on the final netlists.
# Included by the Makefile, whose variables it uses.

GATESIM := $(BUILD)/gatesim
GATESIM_ENGINE ?= $(ENGINE)/recover.v
GATESIM_TOP ?= $(BUILD)/tgen_top/final.v
GATESIM_CELLS := $(GATESIM)/cells.v
GATESIM_MACROS := $(sort $(wildcard model/macro/*.sv))

IVERILOG := iverilog -g2012
VERILATOR := taskset -c $(CPUS) verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: gatesim engine-scan-flush engine-scan-flush-fails engine-reset-check engine-reset-check-fails \
  top-scan-flush top-scan-flush-fails top-reset-check top-reset-check-fails

gatesim: engine-scan-flush engine-scan-flush-fails engine-reset-check engine-reset-check-fails \
  top-scan-flush top-scan-flush-fails top-reset-check top-reset-check-fails

$(GATESIM_CELLS): tb/gate/cells.sh $(wildcard $(KIT)/verilog/stdcell/*.v)
	bash tb/gate/cells.sh $@

# Scan flops in a netlist, counted by the shell when the recipe runs
scan_flops = $$(grep -c '^ *SDFH' $(1))
ENGINE_FLUSH_ARGS = +engine_flops=$(call scan_flops,$(GATESIM_ENGINE)) +engines=1 +top_flops=0
TOP_FLUSH_ARGS = +engine_flops=$(call scan_flops,$(GATESIM_ENGINE)) +engines=4 \
  +top_flops=$(call scan_flops,$(GATESIM_TOP))

# Flush: $(1) folder, $(2) bench, $(3) netlists, $(4) plusargs. Verilator,
# since Icarus shifted an engine at about ten cycles a second.
define scan_flush
	@rm -rf $(1) && mkdir -p $(1)
	@$(VERILATOR) --top-module $(2) -Mdir $(1)/obj tb/gate/$(2).sv tb/gate/scan_flush.sv $(3) \
	  $(GATESIM_MACROS) $(GATESIM_CELLS) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	@timeout 3600 $(1)/obj/V$(2) $(4) > $(1)/flush.log 2>&1 || true
	@grep "^scan_flush" $(1)/flush.log || true
endef

# Reset: $(1) folder, $(2) bench, $(3) netlists. Icarus, for four states.
define reset_check
	@rm -rf $(1) && mkdir -p $(1)
	@$(IVERILOG) -o $(1)/sim.vvp -s $(2) tb/gate/$(2).sv $(3) $(GATESIM_MACROS) $(GATESIM_CELLS) \
	  > $(1)/build.log 2>&1 || { grep -v "sorry: ifnone" $(1)/build.log | tail -20; exit 1; }
	@timeout 1800 vvp -n $(1)/sim.vvp > $(1)/reset.log 2>&1 || true
	@grep "_reset: " $(1)/reset.log || true
endef

# Verdicts: $(1) target, $(2) log, $(3) what the check was given. A run
# passes only on its PASS line, so a crash or a time-out fails, and a bad
# input must bring the bench's own FAIL.
define must_pass
	@grep -q ": PASS$$" $(2) || { echo "$(1): FAIL on $(3)"; exit 1; }
endef

define must_fail
	@if grep -q ": PASS$$" $(2); then echo "$(1): passed $(3)"; exit 1; fi
	@grep -q ": FAIL" $(2) || { echo "$(1): no verdict in $(2)"; exit 1; }
	@echo "$(1): fails on $(3), as it must"
endef

# Engine
engine-scan-flush: $(GATESIM_CELLS) $(GATESIM_ENGINE)
	$(call scan_flush,$(GATESIM)/engine_scan,engine_scan_tb,$(GATESIM_ENGINE),$(ENGINE_FLUSH_ARGS))
	$(call must_pass,$@,$(GATESIM)/engine_scan/flush.log,$(GATESIM_ENGINE))

engine-reset-check: $(GATESIM_CELLS) $(GATESIM_ENGINE)
	$(call reset_check,$(GATESIM)/engine_reset,engine_reset_tb,$(GATESIM_ENGINE))
	$(call must_pass,$@,$(GATESIM)/engine_reset/reset.log,$(GATESIM_ENGINE))

engine-scan-flush-fails: $(GATESIM_CELLS) $(GATESIM_ENGINE)
	@mkdir -p $(GATESIM)/bad
	@python3 tests/cases/scan_links_swapped.py $(GATESIM_ENGINE) $(GATESIM)/bad/engine_swapped.v
	$(call scan_flush,$(GATESIM)/engine_scan_swapped,engine_scan_tb,$(GATESIM)/bad/engine_swapped.v,$(ENGINE_FLUSH_ARGS))
	$(call must_fail,$@,$(GATESIM)/engine_scan_swapped/flush.log,two swapped scan links)

engine-reset-check-fails: $(GATESIM_CELLS) $(GATESIM_ENGINE)
	@mkdir -p $(GATESIM)/bad
	@python3 tests/cases/reset_tied_off.py $(GATESIM_ENGINE) $(GATESIM)/bad/engine_reset_tied.v core_rst_n
	$(call reset_check,$(GATESIM)/engine_reset_tied,engine_reset_tb,$(GATESIM)/bad/engine_reset_tied.v)
	$(call must_fail,$@,$(GATESIM)/engine_reset_tied/reset.log,a reset load tied off)

# Top, with the engine's netlist in each of the four places
top-scan-flush: $(GATESIM_CELLS) $(GATESIM_TOP) $(GATESIM_ENGINE)
	$(call scan_flush,$(GATESIM)/top_scan,top_scan_tb,$(GATESIM_TOP) $(GATESIM_ENGINE),$(TOP_FLUSH_ARGS))
	$(call must_pass,$@,$(GATESIM)/top_scan/flush.log,$(GATESIM_TOP))

top-reset-check: $(GATESIM_CELLS) $(GATESIM_TOP) $(GATESIM_ENGINE)
	$(call reset_check,$(GATESIM)/top_reset,top_reset_tb,$(GATESIM_TOP) $(GATESIM_ENGINE))
	$(call must_pass,$@,$(GATESIM)/top_reset/reset.log,$(GATESIM_TOP))

top-scan-flush-fails: $(GATESIM_CELLS) $(GATESIM_TOP) $(GATESIM_ENGINE)
	@mkdir -p $(GATESIM)/bad
	@python3 tests/cases/scan_links_swapped.py $(GATESIM_TOP) $(GATESIM)/bad/top_swapped.v
	$(call scan_flush,$(GATESIM)/top_scan_swapped,top_scan_tb,$(GATESIM)/bad/top_swapped.v $(GATESIM_ENGINE),$(TOP_FLUSH_ARGS))
	$(call must_fail,$@,$(GATESIM)/top_scan_swapped/flush.log,two swapped scan links)

top-reset-check-fails: $(GATESIM_CELLS) $(GATESIM_TOP) $(GATESIM_ENGINE)
	@mkdir -p $(GATESIM)/bad
	@python3 tests/cases/reset_tied_off.py $(GATESIM_TOP) $(GATESIM)/bad/top_reset_tied.v core_rst_n
	$(call reset_check,$(GATESIM)/top_reset_tied,top_reset_tb,$(GATESIM)/bad/top_reset_tied.v $(GATESIM_ENGINE))
	$(call must_fail,$@,$(GATESIM)/top_reset_tied/reset.log,a reset load tied off)
