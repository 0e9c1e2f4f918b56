# Testbench runs: the fal_top testbench in Verilator, run by run as sign-off runs it, and the stop and
# restart simulation in Poppy. Logs under build/bench.

BENCH_DIR := $(BUILD)/bench
BENCH_JOBS ?= 2
BENCH_PERIOD_NS ?= 7.142
BENCH_SEED ?= 1

BENCH_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS := $(BENCH_CELLS)/sg13g2_udp.v $(BENCH_CELLS)/sg13g2_stdcell.v \
    $(BENCH_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(BENCH_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(BENCH_SRAMS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $(BENCH_SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $(BENCH_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v
BENCH_RTL = $(shell cat rtl/fal_top.f)
BENCH_SOURCES = $(BENCH_RTL) tb/fal_model.sv tb/fal_bench.svh tb/joint_reset_check.sv

BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= -Itb --build-jobs $(BENCH_JOBS)

.PHONY: bench stop-restart

# The joint reset checker is bound into the partitions here only, since sign-off's bench must not
# reach inside the design.
$(BENCH_DIR)/fal_tb/Vfal_tb: $(BENCH_SOURCES) tb/fal_tb.sv rtl/fal_top.f
	@mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) --top-module fal_tb --Mdir $(BENCH_DIR)/fal_tb \
	    $(BENCH_MODELS) $(BENCH_RTL) tb/fal_model.sv tb/joint_reset_check.sv tb/fal_tb.sv \
	    > $(BENCH_DIR)/fal_tb.build.log 2>&1

# Every run of designs/fal_top.json. A run passes when its last line is BENCH PASS, ahead of the
# joint reset checkers' closing lines, and all 16 checkers closed with no failure.
BENCH_CHECKERS := 16

bench: $(BENCH_DIR)/fal_tb/Vfal_tb
	@mkdir -p $(BENCH_DIR)/runs
	@python3 -c 'import json; print("\n".join(json.load(open("designs/fal_top.json"))["bench"]["plusargs"]))' \
	    > $(BENCH_DIR)/runs.txt
	@failed=0; \
	while read -r args; do \
	    name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
	    log=$(BENCH_DIR)/runs/$$name.log; \
	    $(BENCH_DIR)/fal_tb/Vfal_tb $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    last=$$(grep -v '^- \|^joint reset check ' $$log | tail -1); \
	    checkers=$$(grep -c '^joint reset check .* 0 failures$$' $$log); \
	    echo "$$name: $$last, $$checkers joint reset checkers passed"; \
	    [ "$$last" = "BENCH PASS" ] && [ "$$checkers" -eq $(BENCH_CHECKERS) ] || failed=1; \
	done < $(BENCH_DIR)/runs.txt; \
	grep -h '^FIGURE' $(BENCH_DIR)/runs/*.log; \
	exit $$failed

# Bad case of the joint reset checker: a copy of the RTL with the fault of the patch below, built
# with the options of sign-off's mutation check and run as it runs the site reset case. It passes
# only when that run fails on the checker in a partition's status handshake.
BENCH_BAD_DIR := $(BUILD)/bench_joint_reset_bad
BENCH_BAD_FAULT := tests/cases/joint_fabric_reset_stuck.patch

.PHONY: bench-joint-reset-bad
bench-joint-reset-bad:
	rm -rf $(BENCH_BAD_DIR)
	mkdir -p $(BENCH_BAD_DIR)
	cp -r rtl $(BENCH_BAD_DIR)/rtl
	patch -d $(BENCH_BAD_DIR) -p1 --no-backup-if-mismatch < $(BENCH_BAD_FAULT)
	$(BENCH_VERILATOR) --x-initial unique --x-assign unique --top-module fal_tb --Mdir $(BENCH_BAD_DIR)/obj \
	    $(BENCH_MODELS) $(addprefix $(BENCH_BAD_DIR)/,$(BENCH_RTL)) tb/fal_model.sv tb/joint_reset_check.sv \
	    tb/fal_tb.sv > $(BENCH_BAD_DIR)/build.log 2>&1
	$(BENCH_BAD_DIR)/obj/Vfal_tb +verilator+seed+1 +test=site_reset +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_BAD_DIR)/run.log 2>&1 || true
	grep -m 4 'joint reset: \|BENCH' $(BENCH_BAD_DIR)/run.log
	[ "$$(grep -v '^- \|^joint reset check ' $(BENCH_BAD_DIR)/run.log | tail -1)" != "BENCH PASS" ]
	grep -q 'joint reset: fal_tb\.dut\.u_site[0-3]\.u_status\.u_joint_fabric_check: ' $(BENCH_BAD_DIR)/run.log
	@echo "the joint reset checker rejects the status handshake's fabric side left out of the joint reset, as it must"

# Runs that sign-off does not list, because its bench list is full at twelve runs: the directed
# +test=drain_skip, and +test=site_reset from a random start at seeds 1 to 20. +verilator+seed+N
# seeds the testbench's own random choices as well as the start state.
BENCH_RANDOM_SEEDS ?= $(shell seq 1 20)
BENCH_RANDOM_RUNS := $(foreach seed,$(BENCH_RANDOM_SEEDS),site_reset.seed$(seed))

#   $(call bench_extra_runs,BINARY,LOG_DIR,RUNS)
define bench_extra_runs
	@mkdir -p $(2)
	@failed=0; \
	for name in $(3); do \
	    args="+test=$${name%%.seed*}"; \
	    case "$$name" in *.seed*) args="$$args +verilator+rand+reset+2 +verilator+seed+$${name#*.seed}";; esac; \
	    log=$(2)/$$name.log; \
	    $(1) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    last=$$(grep -v '^- \|^joint reset check ' $$log | tail -1); \
	    checkers=$$(grep -c '^joint reset check .* 0 failures$$' $$log); \
	    echo "$$name: $$last, $$checkers joint reset checkers passed"; \
	    grep '^BENCH FAIL \|^scoreboard: missing' $$log | awk '!seen[$$0]++' | head -4; \
	    [ "$$last" = "BENCH PASS" ] && [ "$$checkers" -eq $(BENCH_CHECKERS) ] || failed=1; \
	done; \
	exit $$failed
endef

.PHONY: bench-drain-skip bench-random-start bench-drain-skip-bad
bench-drain-skip: $(BENCH_DIR)/fal_tb/Vfal_tb
	$(call bench_extra_runs,$(BENCH_DIR)/fal_tb/Vfal_tb,$(BENCH_DIR)/extra,drain_skip)

bench-random-start: $(BENCH_DIR)/fal_tb/Vfal_tb
	$(call bench_extra_runs,$(BENCH_DIR)/fal_tb/Vfal_tb,$(BENCH_DIR)/extra,$(BENCH_RANDOM_RUNS))

# Bad case of the directed drain run: a copy of the RTL whose group search takes the live limit
# and leaves out the current bank's latest writes. It passes only when the run fails with site 0
# never drained.
BENCH_DRAIN_BAD_DIR := $(BUILD)/bench_drain_skip_bad
BENCH_DRAIN_BAD_FAULT := tests/cases/drain_live_limit.patch

bench-drain-skip-bad:
	rm -rf $(BENCH_DRAIN_BAD_DIR)
	mkdir -p $(BENCH_DRAIN_BAD_DIR)
	cp -r rtl $(BENCH_DRAIN_BAD_DIR)/rtl
	patch -d $(BENCH_DRAIN_BAD_DIR) -p1 --no-backup-if-mismatch < $(BENCH_DRAIN_BAD_FAULT)
	$(BENCH_VERILATOR) --top-module fal_tb --Mdir $(BENCH_DRAIN_BAD_DIR)/obj $(BENCH_MODELS) \
	    $(addprefix $(BENCH_DRAIN_BAD_DIR)/,$(BENCH_RTL)) tb/fal_model.sv tb/joint_reset_check.sv tb/fal_tb.sv \
	    > $(BENCH_DRAIN_BAD_DIR)/build.log 2>&1
	$(BENCH_DRAIN_BAD_DIR)/obj/Vfal_tb +test=drain_skip +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_DRAIN_BAD_DIR)/run.log 2>&1 || true
	grep -m 4 '^BENCH\|^scoreboard: missing' $(BENCH_DRAIN_BAD_DIR)/run.log
	[ "$$(grep -v '^- \|^joint reset check ' $(BENCH_DRAIN_BAD_DIR)/run.log | tail -1)" != "BENCH PASS" ]
	grep -q '^BENCH FAIL .*: site 0 never drained' $(BENCH_DRAIN_BAD_DIR)/run.log
	@echo "the directed drain run rejects the search bounded by the live limit, as it must"

# Bad case of the group search cases: a copy of the RTL with the late search that neither moves
# the flags at an open nor takes the close's own write after END_OF_TEST. It passes only when
# +test=drain_search fails in each of its three cases on the word that the case waits for.
BENCH_SEARCH_BAD_DIR := $(BUILD)/bench_drain_search_bad
BENCH_SEARCH_BAD_FAULT := tests/cases/drain_search_late.patch

.PHONY: bench-drain-search-bad
bench-drain-search-bad:
	rm -rf $(BENCH_SEARCH_BAD_DIR)
	mkdir -p $(BENCH_SEARCH_BAD_DIR)
	cp -r rtl $(BENCH_SEARCH_BAD_DIR)/rtl
	patch -d $(BENCH_SEARCH_BAD_DIR) -p1 --no-backup-if-mismatch < $(BENCH_SEARCH_BAD_FAULT)
	$(BENCH_VERILATOR) --top-module fal_tb --Mdir $(BENCH_SEARCH_BAD_DIR)/obj $(BENCH_MODELS) \
	    $(addprefix $(BENCH_SEARCH_BAD_DIR)/,$(BENCH_RTL)) tb/fal_model.sv tb/joint_reset_check.sv tb/fal_tb.sv \
	    > $(BENCH_SEARCH_BAD_DIR)/build.log 2>&1
	$(BENCH_SEARCH_BAD_DIR)/obj/Vfal_tb +test=drain_search +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_SEARCH_BAD_DIR)/run.log 2>&1 || true
	grep '^BENCH FAIL .*: no record of pattern' $(BENCH_SEARCH_BAD_DIR)/run.log | cut -c1-160
	[ "$$(grep -v '^- \|^joint reset check ' $(BENCH_SEARCH_BAD_DIR)/run.log | tail -1)" != "BENCH PASS" ]
	grep -q '^BENCH FAIL .*: no record of pattern 1 stream 1 position 200 ' $(BENCH_SEARCH_BAD_DIR)/run.log
	grep -q '^BENCH FAIL .*: no record of pattern 3 stream 1 position 25 ' $(BENCH_SEARCH_BAD_DIR)/run.log
	grep -q '^BENCH FAIL .*: no record of pattern 2 stream 1 position 5 ' $(BENCH_SEARCH_BAD_DIR)/run.log
	@echo "the group search cases reject the late search in all three cases, as they must"

# Bad cases of the drain cost cases: copies of the RTL whose drain takes one cycle more after an
# open that drops words or after a word lost to a next-pattern write, or two more after
# END_OF_TEST's close. Each passes only when +test=drain_costs fails on both cases of its cost, at
# the bound and one vector short of it.
BENCH_COSTS_BAD_DIR := $(BUILD)/bench_drain_costs_bad
COSTS_BAD_BOUND_drain_open_drop_slow := drain cost of an open that drops a word, window 3 of 11 vectors
COSTS_BAD_SHORT_drain_open_drop_slow := drain cost of an open that drops a word, window 3 of 10 vectors
COSTS_BAD_BOUND_drain_lost_write_slow := drain cost of a word lost to a pattern n + 2 write, window 2 of 76 vectors
COSTS_BAD_SHORT_drain_lost_write_slow := drain cost of a word lost to a pattern n + 2 write, window 2 of 75 vectors
COSTS_BAD_BOUND_drain_end_of_test_slow := drain after END_OF_TEST, 256 next-pattern words
COSTS_BAD_SHORT_drain_end_of_test_slow := drain after END_OF_TEST, 256 next-pattern words, window 2 one vector short

#   $(call drain_costs_bad,FAULT)
define drain_costs_bad
	rm -rf $(BENCH_COSTS_BAD_DIR)/$(1)
	mkdir -p $(BENCH_COSTS_BAD_DIR)/$(1)
	cp -r rtl $(BENCH_COSTS_BAD_DIR)/$(1)/rtl
	patch -d $(BENCH_COSTS_BAD_DIR)/$(1) -p1 --no-backup-if-mismatch < tests/cases/$(1).patch
	$(BENCH_VERILATOR) --top-module fal_tb --Mdir $(BENCH_COSTS_BAD_DIR)/$(1)/obj $(BENCH_MODELS) \
	    $(addprefix $(BENCH_COSTS_BAD_DIR)/$(1)/,$(BENCH_RTL)) tb/fal_model.sv tb/joint_reset_check.sv tb/fal_tb.sv \
	    > $(BENCH_COSTS_BAD_DIR)/$(1)/build.log 2>&1
	$(BENCH_COSTS_BAD_DIR)/$(1)/obj/Vfal_tb +test=drain_costs +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_COSTS_BAD_DIR)/$(1)/run.log 2>&1 || true
	grep -m 4 '^BENCH' $(BENCH_COSTS_BAD_DIR)/$(1)/run.log
	[ "$$(grep -v '^- \|^joint reset check ' $(BENCH_COSTS_BAD_DIR)/$(1)/run.log | tail -1)" != "BENCH PASS" ]
	grep -q '^BENCH FAIL [0-9.]* ns: $(COSTS_BAD_BOUND_$(1)): ' $(BENCH_COSTS_BAD_DIR)/$(1)/run.log
	grep -q '^BENCH FAIL [0-9.]* ns: $(COSTS_BAD_SHORT_$(1)): ' $(BENCH_COSTS_BAD_DIR)/$(1)/run.log
endef

.PHONY: bench-drain-costs-bad
bench-drain-costs-bad:
	$(call drain_costs_bad,drain_open_drop_slow)
	$(call drain_costs_bad,drain_lost_write_slow)
	$(call drain_costs_bad,drain_end_of_test_slow)
	@echo "the drain cost cases reject a drain that takes longer after each of the three events, as they must"

# Bad case of the mailbox run's close writes: every write held to 4 fabric plus 4 site cycles,
# whatever its distance from the previous busy fall. It passes only when the run fails on a write
# at distance 0 or 1 that keeps busy longer.
BENCH_CLOSE_BAD_LOG := $(BENCH_DIR)/extra/mailbox_close_bound_first.log

.PHONY: bench-mailbox-close-bad
bench-mailbox-close-bad: $(BENCH_DIR)/fal_tb/Vfal_tb
	@mkdir -p $(BENCH_DIR)/extra
	$(BENCH_DIR)/fal_tb/Vfal_tb +test=mailbox +close_bound=first +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_CLOSE_BAD_LOG) 2>&1 || true
	grep -m 4 '^BENCH' $(BENCH_CLOSE_BAD_LOG)
	[ "$$(grep -v '^- \|^joint reset check ' $(BENCH_CLOSE_BAD_LOG) | tail -1)" != "BENCH PASS" ]
	grep -q '^BENCH FAIL .*: MBOX [0-3] busy for [0-9]* fabric cycles after a write at distance [01] from the busy fall, limit [0-9.]* ns' \
	    $(BENCH_CLOSE_BAD_LOG)
	@echo "the mailbox run rejects the shorter bound for writes close behind the busy fall, as it must"

stop-restart:
	@mkdir -p $(BENCH_DIR)
	poppy sim $(BENCH_MODELS) $(BENCH_RTL) tb/fal_model.sv tests/stop_restart/gated_clock_probe.sv tests/stop_restart/stop_restart_tb.sv \
	    -Itb -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --top stop_restart_tb --seed $(BENCH_SEED) \
	    --build-threads $(BENCH_JOBS) --threads 1 +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_DIR)/stop_restart.log 2>&1
	@grep '^FIGURE\|^stop_restart:' $(BENCH_DIR)/stop_restart.log
	@grep -q '^stop_restart: PASS' $(BENCH_DIR)/stop_restart.log
	@[ "$$(grep -v '^- \|^poppy: ' $(BENCH_DIR)/stop_restart.log | tail -1)" = "BENCH PASS" ]
