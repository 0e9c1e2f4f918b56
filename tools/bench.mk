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
BENCH_SOURCES = $(BENCH_RTL) tb/fal_model.sv tb/fal_bench.svh

BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= -Itb --build-jobs $(BENCH_JOBS)

.PHONY: bench stop-restart

$(BENCH_DIR)/fal_tb/Vfal_tb: $(BENCH_SOURCES) tb/fal_tb.sv rtl/fal_top.f
	@mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) --top-module fal_tb --Mdir $(BENCH_DIR)/fal_tb \
	    $(BENCH_MODELS) $(BENCH_RTL) tb/fal_model.sv tb/fal_tb.sv > $(BENCH_DIR)/fal_tb.build.log 2>&1

# every run of designs/fal_top.json; a run passes when its last line is BENCH PASS
bench: $(BENCH_DIR)/fal_tb/Vfal_tb
	@mkdir -p $(BENCH_DIR)/runs
	@python3 -c 'import json; print("\n".join(json.load(open("designs/fal_top.json"))["bench"]["plusargs"]))' \
	    > $(BENCH_DIR)/runs.txt
	@failed=0; \
	while read -r args; do \
	    name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
	    log=$(BENCH_DIR)/runs/$$name.log; \
	    $(BENCH_DIR)/fal_tb/Vfal_tb $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    echo "$$name: $$last"; \
	    [ "$$last" = "BENCH PASS" ] || failed=1; \
	done < $(BENCH_DIR)/runs.txt; \
	grep -h '^FIGURE' $(BENCH_DIR)/runs/*.log; \
	exit $$failed

stop-restart:
	@mkdir -p $(BENCH_DIR)
	poppy sim $(BENCH_MODELS) $(BENCH_RTL) tb/fal_model.sv tests/stop_restart/gated_clock_probe.sv tests/stop_restart/stop_restart_tb.sv \
	    -Itb -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --top stop_restart_tb --seed $(BENCH_SEED) \
	    --build-threads $(BENCH_JOBS) --threads 1 +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_DIR)/stop_restart.log 2>&1
	@grep '^FIGURE\|^stop_restart:' $(BENCH_DIR)/stop_restart.log
	@grep -q '^stop_restart: PASS' $(BENCH_DIR)/stop_restart.log
	@[ "$$(grep -v '^- \|^poppy: ' $(BENCH_DIR)/stop_restart.log | tail -1)" = "BENCH PASS" ]
