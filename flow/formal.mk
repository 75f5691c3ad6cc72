# Formal proofs beside the bench, with SymbiYosys, and the bad inputs on
# which each of them and the bench's replay_tail test must fail. Included by
# the Makefile, whose variables it uses.

FORMAL := $(BUILD)/formal
SBY := taskset -c $(CPUS) sby
FORMAL_TIMEOUT := 1200

.PHONY: formal formal-fails formal-wait-hold formal-feed formal-replay-take formal-epoch-reset formal-read-first \
  formal-wait-hold-fails formal-feed-fails formal-replay-take-fails formal-epoch-reset-fails formal-read-first-fails \
  replay-tail-fails formal-short-reset bench-preload bench-preload-fails

formal: formal-wait-hold formal-feed formal-replay-take formal-epoch-reset formal-read-first bench-preload

formal-fails: formal-wait-hold-fails formal-feed-fails formal-replay-take-fails formal-epoch-reset-fails \
  formal-read-first-fails replay-tail-fails bench-preload-fails

# One task of tests/formal/$(1).sby must end with DONE ($(3)). For a FAIL,
# the failed assertion must lie in $(4). A time-out, an error or an unknown
# result fails the target.
define sby_task
	@mkdir -p $(FORMAL)
	@status=0; FORMAL_CASES=$(abspath $(FORMAL)/cases) timeout $(FORMAL_TIMEOUT) \
	  $(SBY) -f --prefix $(FORMAL)/$(1) tests/formal/$(1).sby $(2) \
	  > $(FORMAL)/$(1)_$(2).log 2>&1 || status=$$?; \
	if ! grep -q "DONE ($(3)," $(FORMAL)/$(1)_$(2).log; then \
	  tail -5 $(FORMAL)/$(1)_$(2).log; echo "FAIL $(1) $(2): no $(3) verdict (exit $$status)"; exit 1; \
	fi; \
	if [ "$(3)" = FAIL ] && ! grep -q "failed assertion .* at $(4):" $(FORMAL)/$(1)_$(2).log; then \
	  grep "failed assertion" $(FORMAL)/$(1)_$(2).log; echo "FAIL $(1) $(2): failed elsewhere than in $(4)"; exit 1; \
	fi; \
	echo "$(1) $(2): $(3), as it must"
endef

# The wait-counter mutant of the top against the original stage, and the
# same bit stuck at 1, which must show at the ports
formal-wait-hold:
	$(call sby_task,wait_hold,proof,PASS)
	@test "$$(grep -c '^mutate -mode const0 .*-port A -portbit 6 .*tgen_engine_issue.sv:' $(FORMAL)/wait_hold_proof/src/hold.txt)" = 1 \
	  || { echo "FAIL wait_hold proof: the mutant was not applied"; exit 1; }

formal-wait-hold-fails:
	$(call sby_task,wait_hold,stuck_one,FAIL,wait_hold_miter.sv)

# Script flow control on the top, which the wait-counter proof assumes. The
# cover task shows the FIFO filling and an abort of a full one.
formal-feed:
	$(call sby_task,feed,proof,PASS)
	$(call sby_task,feed,cover,PASS)

$(FORMAL)/cases/tgen_sequencer.sv: rtl/tgen_sequencer.sv tests/cases/prefetch_depth_nine.sed
	@mkdir -p $(@D)
	sed -f tests/cases/prefetch_depth_nine.sed $< > $@
	@! cmp -s $< $@ || { echo "prefetch_depth_nine.sed changed nothing"; rm $@; exit 1; }

formal-feed-fails: $(FORMAL)/cases/tgen_sequencer.sv
	$(call sby_task,feed,depth_nine,FAIL,feed_check.sv)

# Without the reset width of the specification, a single-cycle core reset
# lets the sequencer count a ninth word of room. A long bounded search, run
# apart from the others.
formal-short-reset: FORMAL_TIMEOUT := 5400
formal-short-reset:
	$(call sby_task,feed,short_reset,FAIL,feed_check.sv)

# The replay read register's take without a read advance is never reached,
# and is reached once a SEQ write no longer ends a replay in progress
$(FORMAL)/cases/tgen_engine.sv: rtl/tgen_engine.sv tests/cases/replay_past_seq_write.sed
	@mkdir -p $(@D)
	sed -f tests/cases/replay_past_seq_write.sed $< > $@
	@! cmp -s $< $@ || { echo "replay_past_seq_write.sed changed nothing"; rm $@; exit 1; }

formal-replay-take:
	$(call sby_task,replay_take,proof,PASS)

formal-replay-take-fails: $(FORMAL)/cases/tgen_engine.sv
	$(call sby_task,replay_take,sequence_write,FAIL,replay_take_check.sv)

# The epoch-reset mutant of the top against the original sequencer, with a
# cover run, and epochs that step by 4, which must show at the ports
formal-epoch-reset:
	$(call sby_task,epoch_reset,proof,PASS)
	@test "$$(grep -c '^mutate -mode const1 .*-port S -portbit 0 .*tgen_sequencer.sv:497\.' $(FORMAL)/epoch_reset_proof/src/reset.txt)" = 1 \
	  || { echo "FAIL epoch_reset proof: the mutant was not applied"; exit 1; }
	$(call sby_task,epoch_reset,cover,PASS)

formal-epoch-reset-fails:
	$(call sby_task,epoch_reset,step_four,FAIL,epoch_reset_miter.sv)
	@test "$$(grep -c '^mutate -mode const1 .*-port B -portbit 2 .*tgen_sequencer.sv:514\.' $(FORMAL)/epoch_reset_step_four/src/step.txt)" = 4 \
	  || { echo "FAIL epoch_reset step_four: the step was not changed on all four links"; exit 1; }

# The read-first mutant of the AXI slave against the original slave, with a
# cover run, and read_first set by every read taken, which must show at the
# ports
formal-read-first:
	$(call sby_task,read_first,proof,PASS)
	@test "$$(grep -c '^mutate -mode const0 .*-port B -portbit 0 .*tgen_axi_slave.sv:127\.' $(FORMAL)/read_first_proof/src/first.txt)" = 1 \
	  || { echo "FAIL read_first proof: the mutant was not applied"; exit 1; }
	$(call sby_task,read_first,cover,PASS)

formal-read-first-fails:
	$(call sby_task,read_first,stuck_one,FAIL,read_first_miter.sv)
	@test "$$(grep -c '^mutate -mode const1 .*-port B -portbit 0 .*tgen_axi_slave.sv:127\.' $(FORMAL)/read_first_stuck_one/src/first.txt)" = 1 \
	  || { echo "FAIL read_first stuck_one: the mutant was not applied"; exit 1; }

# The replay_tail test on an engine whose replay a SEQ write does not end
# must see the replay run past its range
REPLAY_CASE := $(FORMAL)/cases/replay_past_seq_write
# Packages ahead of the modules that import them
REPLAY_CASE_RTL := $(patsubst rtl/%,$(REPLAY_CASE)/rtl/%,$(filter %_pkg.sv,$(RTL)) $(filter-out %_pkg.sv,$(RTL)))

replay-tail-fails: $(GATESIM_CELLS) $(FORMAL)/cases/tgen_engine.sv
	@rm -rf $(REPLAY_CASE) && mkdir -p $(REPLAY_CASE)/rtl
	@cp $(RTL) $(REPLAY_CASE)/rtl/
	@cp $(FORMAL)/cases/tgen_engine.sv $(REPLAY_CASE)/rtl/tgen_engine.sv
	@taskset -c $(CPUS) verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --top-module tgen_tb -Mdir $(REPLAY_CASE)/obj -Imodel -Itb $(GATESIM_MACROS) $(GATESIM_CELLS) \
	  $(REPLAY_CASE_RTL) model/tgen_reference_pkg.sv tb/tgen_tb_axi.sv tb/tgen_tb.sv \
	  > $(REPLAY_CASE)/build.log 2>&1 || { tail -20 $(REPLAY_CASE)/build.log; exit 1; }
	@timeout 300 $(REPLAY_CASE)/obj/Vtgen_tb +test=replay_tail +period_ns=1 > $(REPLAY_CASE)/run.log 2>&1 || true
	@grep "BENCH FAIL .*replay_tail: replay from .* past the range" $(REPLAY_CASE)/run.log | head -3
	@grep -q "BENCH FAIL .*replay_tail: replay from .* past the range" $(REPLAY_CASE)/run.log \
	  || { tail -5 $(REPLAY_CASE)/run.log; echo "FAIL replay-tail-fails: the bench passed a replay carried past its range"; exit 1; }
	@echo "replay-tail-fails: the bench fails on a replay carried past its range, as it must"

# The bench's counter_preload test, built with TGEN_TB_PRELOAD, since it
# writes the statistics counters' internal state, which the sign-off's bench
# may not, to reach the 2^32, 2^48 and 2^64 carries that no run at the ports
# can reach. Its bad input never steps the top segment of any counter.
# $(1) folder, $(2) a command on the copy of rtl/ before the build
PRELOAD := $(FORMAL)/preload
PRELOAD_RTL = $(patsubst rtl/%,$(1)/rtl/%,$(filter %_pkg.sv,$(RTL)) $(filter-out %_pkg.sv,$(RTL)))

define preload_bench
	@rm -rf $(1) && mkdir -p $(1)/rtl
	@cp $(RTL) $(1)/rtl/
	$(2)
	@taskset -c $(CPUS) verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  +define+TGEN_TB_PRELOAD --top-module tgen_tb -Mdir $(1)/obj -Imodel -Itb $(GATESIM_MACROS) $(GATESIM_CELLS) \
	  $(call PRELOAD_RTL,$(1)) model/tgen_reference_pkg.sv tb/tgen_tb_axi.sv tb/tgen_tb.sv \
	  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	@timeout 300 $(1)/obj/Vtgen_tb +test=counter_preload +period_ns=1 > $(1)/run.log 2>&1 || true
endef

bench-preload: $(GATESIM_CELLS)
	$(call preload_bench,$(PRELOAD)/rtl_as_is,)
	@grep -q "^BENCH PASS" $(PRELOAD)/rtl_as_is/run.log \
	  || { grep "BENCH FAIL" $(PRELOAD)/rtl_as_is/run.log | head -3; echo "FAIL bench-preload: counter_preload did not pass"; exit 1; }
	@echo "bench-preload: counter_preload passes"

bench-preload-fails: $(GATESIM_CELLS) tests/cases/counter_top_segment_stuck.sed
	$(call preload_bench,$(PRELOAD)/top_segment_stuck,@sed -i -f tests/cases/counter_top_segment_stuck.sed $(PRELOAD)/top_segment_stuck/rtl/tgen_counter.sv && ! cmp -s rtl/tgen_counter.sv $(PRELOAD)/top_segment_stuck/rtl/tgen_counter.sv)
	@grep "BENCH FAIL .*counter_preload" $(PRELOAD)/top_segment_stuck/run.log | head -2
	@grep -q "BENCH FAIL .*counter_preload" $(PRELOAD)/top_segment_stuck/run.log \
	  || { tail -3 $(PRELOAD)/top_segment_stuck/run.log; echo "FAIL bench-preload-fails: counter_preload passed a counter whose top segment never steps"; exit 1; }
	@echo "bench-preload-fails: counter_preload fails on a counter whose top segment never steps, as it must"
