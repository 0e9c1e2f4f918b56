# Stop and restart simulation on the routed netlists of both levels, in poppy with delays that laypnr
# writes from the routed databases and their extracted parasitics. Outputs under build/timed, one
# folder a corner.

TIMED := $(BUILD)/timed
TIMED_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TIMED_SEED ?= 1
TIMED_EVENTS ?= 40
TIMED_MTM_slow := max
TIMED_MTM_fast := min

.PHONY: stop-restart-timed stop-restart-timed-corner stop-restart-timed-bad

# Cell models, run-time copy
# A flop held in reset ignores D, and a scan flop ignores SCD while SCE is low, so their setup and
# hold checks are made only then. Otherwise every site reset, which asserts at any time, flags the
# flops that it clears a moment after their D inputs move, and every scan path does the same in
# functional mode.
TIMED_CELLS := $(TIMED)/models/sg13g2_stdcell.v
$(TIMED_CELLS): $(TIMED_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	mkdir -p $(dir $@)
	awk '/^module / { reset = ($$0 ~ /RESET_B/) } \
	    reset && /\$$setuphold \(posedge CLK, (posedge|negedge) D,/ { sub(/posedge CLK, /, "posedge CLK \\&\\&\\& RESET_B, ") } \
	    /\$$setuphold \(posedge CLK, (posedge|negedge) SCD,/ { sub(/posedge CLK, /, "posedge CLK \\&\\&\\& SCE, ") } \
	    { print }' $< > $@.new
	test $$(grep -c '&&& RESET_B' $@.new) -eq 18 && test $$(grep -c '&&& SCE' $@.new) -eq 10
	mv $@.new $@

TIMED_MODELS = $(TIMED_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(TIMED_CELLS) \
    $(foreach m,RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
        RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist, \
        $(TIMED_KIT)/sg13g2_sram/verilog/$(m).v)
TIMED_SOURCES = tb/fal_model.sv tests/stop_restart/gated_clock_probe.sv tests/stop_restart/stop_restart_tb.sv

# Delays of one corner, with the list of gated clock nets and the clock arrivals that the
# testbench times its ports from
$(TIMED)/%/fal_top.sdf: $(FLAT_DIR)/fal_site_%.spef $(FLAT_DIR)/fal_top_%.spef scripts/write_sdf.tcl
	mkdir -p $(dir $@)
	SDF_LIBS="$(FLAT_CORNER_LIBS_$*)" SDF_NETLISTS="$(FLAT_SITE_NETLIST) $(FLAT_TOP_NETLIST)" \
	SDF_SITE_SPEF=$(word 1,$^) SDF_TOP_SPEF=$(word 2,$^) SDF_SDC=constraints/fal_top_func.sdc \
	SDF_FILE=$@.new SDF_PROBES=$(dir $@)gated_probes.svh SDF_BENCH_ARGS=$(dir $@)bench.args \
	$(LAYPNR) -exit -no_init -threads $(THREADS) scripts/write_sdf.tcl > $(dir $@)write_sdf.log 2>&1 \
	    || { tail -20 $(dir $@)write_sdf.log; exit 1; }
	grep -E '^(arrival|request|gated) ' $(dir $@)write_sdf.log
	mv $@.new $@

# One run: $(1) corner, $(2) SDF, $(3) output folder
TIMED_SIM = mkdir -p $(3) && $(POPPY) sim $(TIMED_MODELS) $(FLAT_SITE_NETLIST) $(FLAT_TOP_NETLIST) $(TIMED_SOURCES) \
    -Itb -I$(TIMED)/$(1) -DGATED_PROBES -DBENCH_IO_TIMED --timescale 1ns/1ps --top stop_restart_tb \
    --seed $(TIMED_SEED) --threads 1 --build-threads $(THREADS) \
    -sdf $(TIMED_MTM_$(1)):stop_restart_tb.dut=$(2) -tchk_report $(3)/timing_checks.tsv \
    $$(cat $(TIMED)/$(1)/bench.args) +seed=$(TIMED_SEED) +period_ns=7.142 +every_kind +events=$(TIMED_EVENTS) \
    > $(3)/stop_restart.log 2>&1

# A run passes when every delay was annotated, the testbench passed, and every timing check that
# failed sits on the first flop of a synchroniser, where a crossing is expected to miss.
TIMED_JUDGE = status=0; log=$(1)/stop_restart.log; checks=$(1)/timing_checks.tsv; \
    grep '^\[sdf\]' $$log | sed 's/; coverage.*//'; \
    grep -q '^\[sdf\].*(0 not found, 0 CELLTYPE mismatch).* 0 unresolved).*parse errors 0' $$log \
        || { echo "stop_restart: delays not fully annotated"; status=1; }; \
    grep '^FIGURE\|^stop_restart:' $$log; \
    grep -q '^stop_restart: PASS' $$log || status=1; \
    [ "$$(grep -v '^- \|^\[' $$log | tail -1)" = "BENCH PASS" ] || { grep '^BENCH FAIL' $$log | head -5; status=1; }; \
    if [ -f $$checks ]; then \
        awk -F'\t' 'NR == 1 { next } NF != 8 { print "timing checks: unparsed line " NR; bad++; next } \
            { total++ } $$2 !~ /_sync\.stage1(\[[0-9]+\])?\$$/ { print "timing check " $$4 " missed at " $$2 " at " $$1 " ps"; bad++ } \
            END { printf "timing checks: %d misses, %d outside synchroniser first stages\n", total, bad; exit (bad > 0) }' \
            $$checks || status=1; \
    else echo "timing checks: no report"; status=1; fi; \
    exit $$status

# one corner, TIMED_CORNER=slow or fast
TIMED_CORNER ?= slow
stop-restart-timed-corner: $(TIMED)/$(TIMED_CORNER)/fal_top.sdf $(TIMED_CELLS)
	$(call TIMED_SIM,$(TIMED_CORNER),$<,$(TIMED)/$(TIMED_CORNER)/run)
	@$(call TIMED_JUDGE,$(TIMED)/$(TIMED_CORNER)/run)

# Both corners; every run is made before the result is judged.
stop-restart-timed:
	status=0; for corner in slow fast; do \
	    $(MAKE) --no-print-directory stop-restart-timed-corner TIMED_CORNER=$$corner || status=1; \
	done; exit $$status

# The run must fail on a copy of the slow corner's delays in which site 2's clock gate rises 0.8 ns
# late, so that its gated high phase falls to about 38 %, and one of its input register flops asks for
# 1 ns of hold time, which its input does not give.
TIMED_BAD := $(TIMED)/bad
stop-restart-timed-bad: TIMED_EVENTS = 10
stop-restart-timed-bad: $(TIMED)/slow/fal_top.sdf $(TIMED_CELLS)
	mkdir -p $(TIMED_BAD)
	$(PYTHON) tests/cases/timed_stop_restart_bad.py $< $(TIMED_BAD)/fal_top.sdf
	-$(call TIMED_SIM,slow,$(TIMED_BAD)/fal_top.sdf,$(TIMED_BAD))
	! ( $(call TIMED_JUDGE,$(TIMED_BAD)) ) > $(TIMED_BAD)/judge.log
	grep -m 3 'gated pulse high\|^timing check' $(TIMED_BAD)/judge.log $(TIMED_BAD)/stop_restart.log
	grep -q '^stop_restart: FAIL' $(TIMED_BAD)/judge.log
	grep -q 'BENCH FAIL .*site 2 .*gated pulse high for 0\.[0-3]' $(TIMED_BAD)/stop_restart.log
	grep -q '^timing check .* missed at .*\.u_site2\.' $(TIMED_BAD)/judge.log
	@echo "the timed stop and restart run rejects the narrowed gated pulse and the missed hold time, as it must"
