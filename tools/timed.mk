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
# failed sits on the first flop of a synchroniser, where a crossing is expected to miss, or came
# before the site resets were first released. Until then every domain is in reset from power-up,
# and the unknown values that settle there (a gated clock going from 0 to unknown, data from
# unknown to a value) count as misses at flops whose value the reset makes unused.
TIMED_JUDGE = status=0; log=$(1)/stop_restart.log; checks=$(1)/timing_checks.tsv; \
    grep '^\[sdf\]' $$log | sed 's/; coverage.*//'; \
    grep -q '^\[sdf\].*(0 not found, 0 CELLTYPE mismatch).* 0 unresolved).*parse errors 0' $$log \
        || { echo "stop_restart: delays not fully annotated"; status=1; }; \
    grep '^FIGURE\|^stop_restart:' $$log; \
    grep -q '^stop_restart: PASS' $$log || status=1; \
    [ "$$(grep -v '^- \|^\[' $$log | tail -1)" = "BENCH PASS" ] || { grep '^BENCH FAIL' $$log | head -5; status=1; }; \
    release=$$(sed -n 's/^bench: site resets first released at \([0-9.]*\) ns$$/\1/p' $$log | head -1); \
    [ -n "$$release" ] || { echo "timing checks: no first release of the site resets in the log"; status=1; release=0; }; \
    if [ -f $$checks ]; then \
        awk -F'\t' -v release_ns=$$release 'NR == 1 { release_ps = release_ns * 1000; next } \
            NF != 8 { print "timing checks: unparsed line " NR; bad++; next } \
            { total++ } $$1 < release_ps && $$5 < release_ps && $$6 < release_ps { early++; next } \
            $$2 !~ /_sync\.stage1(\[[0-9]+\])?\$$/ { print "timing check " $$4 " missed at " $$2 " at " $$1 " ps"; bad++ } \
            END { printf "timing checks: %d misses, %d before the first release of the site resets, %d others outside synchroniser first stages\n", \
                total, early, bad; exit (bad > 0) }' \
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

# Runt overlaps of a site reset and fab_rst_n on the routed netlists of both levels, with the
# delays of the stop and restart run. Outputs under build/timed/runt, one folder a corner.
RUNT := $(TIMED)/runt
RUNT_SEED ?= 1

.PHONY: runt-overlap-timed runt-overlap-timed-corner runt-overlap-timed-bad

# poppy's -tchk_xgen toggles the notifier of every check that misses, and the run's copy of the
# cell models turns the unknown state that this leaves in a flop into 0 or 1 at random.
RUNT_CELLS := $(RUNT)/models/sg13g2_stdcell.v
$(RUNT_CELLS): $(TIMED_CELLS) tests/runt_overlap/resolve_misses.py
	mkdir -p $(dir $@)
	$(PYTHON) tests/runt_overlap/resolve_misses.py $< $@.new sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
	mv $@.new $@

RUNT_MODELS = $(subst $(TIMED_CELLS),$(RUNT_CELLS),$(TIMED_MODELS))
RUNT_SOURCES = tb/fal_model.sv tests/runt_overlap/runt_overlap_tb.sv

# One run: $(1) corner, $(2) SDF, $(3) output folder, $(4) more sources and plusargs
RUNT_SIM = mkdir -p $(3) && $(POPPY) sim $(RUNT_MODELS) $(FLAT_SITE_NETLIST) $(FLAT_TOP_NETLIST) $(RUNT_SOURCES) \
    -Itb -DBENCH_IO_TIMED --timescale 1ns/1ps --top runt_overlap_tb --seed $(RUNT_SEED) --threads 1 \
    --build-threads $(THREADS) -sdf $(TIMED_MTM_$(1)):runt_overlap_tb.dut=$(2) \
    -tchk_report $(3)/timing_checks.tsv -tchk_xgen \
    $$(cat $(TIMED)/$(1)/bench.args) +seed=$(RUNT_SEED) +period_ns=7.142 $(4) > $(3)/runt_overlap.log 2>&1

# A run passes when every delay was annotated, the testbench passed, and every timing check that
# failed is one of four kinds: any check at the first flop of a synchroniser; recovery or removal
# at the site reset's release synchroniser or release flop, whose data at that edge equal their
# reset value; setup or hold at a flop of a site, or of the top's port registers of that site,
# within two site periods after that site's reset fell, where flops that the reset does not clear
# see the cleared ones change at any moment; any miss before the site resets are first released,
# while every domain is in reset from power-up (as in the stop and restart run). The testbench
# logs each fall of a site reset and the first release.
RUNT_JUDGE = status=0; log=$(1)/runt_overlap.log; checks=$(1)/timing_checks.tsv; \
    grep '^\[sdf\]' $$log | sed 's/; coverage.*//'; \
    grep -q '^\[sdf\].*(0 not found, 0 CELLTYPE mismatch).* 0 unresolved).*parse errors 0' $$log \
        || { echo "runt_overlap: delays not fully annotated"; status=1; }; \
    grep '^runt: overlap\|^FIGURE\|^runt_overlap:' $$log; \
    grep -q '^runt_overlap: PASS' $$log || { grep '^BENCH FAIL' $$log | head -8; status=1; }; \
    [ "$$(grep -v '^- \|^\[' $$log | tail -1)" = "BENCH PASS" ] || status=1; \
    release=$$(sed -n 's/^bench: site resets first released at \([0-9.]*\) ns$$/\1/p' $$log | head -1); \
    [ -n "$$release" ] || { echo "timing checks: no first release of the site resets in the log"; status=1; release=0; }; \
    if [ -f $$checks ]; then \
        awk -F'\t' -v period=7142 -v release_ns=$$release \
            'FNR == NR { if ($$0 ~ /^runt: site [0-3] reset falls at [0-9]+ ps$$/) { split($$0, word, " "); \
                  falls[word[3]] = falls[word[3]] " " word[7] } next } \
            FNR == 1 { release_ps = release_ns * 1000; next } \
            NF != 8 { print "timing checks: unparsed line " FNR; bad++; next } \
            { total++ } \
            $$1 < release_ps && $$5 < release_ps && $$6 < release_ps { early++; next } \
            $$2 ~ /_sync\.stage1(\[[0-9]+\])?\$$/ { first++; next } \
            $$4 ~ /^\$$(recovery|removal)$$/ && $$2 ~ /\.u_reset\.(u_release_sync\.stage2|release_run)\$$/ { released++; next } \
            $$4 ~ /^\$$(setup|hold)$$/ && match($$2, /\.u_(site|port)[0-3]\./) { \
                count = split(falls[substr($$2, RSTART + RLENGTH - 2, 1)], fall, " "); \
                for (i = 1; i <= count; i++) if ($$1 >= fall[i] && $$1 - fall[i] <= 2 * period) { asserted++; next } } \
            { print "timing check " $$4 " missed at " $$2 " at " $$1 " ps"; bad++ } \
            END { printf "timing checks: %d misses: %d before the first release, %d at synchroniser first stages, " \
                      "%d at release flops, %d after a site reset fell, %d elsewhere\n", \
                      total, early, first, released, asserted, bad; \
                  exit (bad > 0) }' \
            $$log $$checks || status=1; \
    else echo "timing checks: no report"; status=1; fi; \
    exit $$status

# one corner, TIMED_CORNER=slow or fast
runt-overlap-timed-corner: $(TIMED)/$(TIMED_CORNER)/fal_top.sdf $(RUNT_CELLS)
	$(call RUNT_SIM,$(TIMED_CORNER),$<,$(RUNT)/$(TIMED_CORNER),)
	@$(call RUNT_JUDGE,$(RUNT)/$(TIMED_CORNER))

# Both corners; every run is made before the result is judged.
runt-overlap-timed:
	status=0; for corner in slow fast; do \
	    $(MAKE) --no-print-directory runt-overlap-timed-corner TIMED_CORNER=$$corner || status=1; \
	done; exit $$status

# The run must fail at the slow corner, on its first trials with an overlap of 20 ns or more, when
# the record FIFO's read side is left out of the joint reset after the power-up reset: a module
# written by tests/cases/runt_read_side_kept.py holds those flops' reset pins high.
RUNT_BAD := $(RUNT)/bad
runt-overlap-timed-bad: $(TIMED)/slow/fal_top.sdf $(RUNT_CELLS)
	mkdir -p $(RUNT_BAD)
	$(PYTHON) tests/cases/runt_read_side_kept.py $(FLAT_SITE_NETLIST) $(RUNT_BAD)/read_side_kept.sv
	-$(call RUNT_SIM,slow,$<,$(RUNT_BAD),--top runt_read_side_kept $(RUNT_BAD)/read_side_kept.sv \
	    +min_overlap_ns=20 +trials=2)
	! ( $(call RUNT_JUDGE,$(RUNT_BAD)) ) > $(RUNT_BAD)/judge.log
	grep -m 3 '^BENCH FAIL' $(RUNT_BAD)/runt_overlap.log
	grep -q '^runt_overlap: FAIL' $(RUNT_BAD)/judge.log
	grep -Eq '^BENCH FAIL .*: trial 0, site 0, overlap 20\.00 ns: site 0 delivered' $(RUNT_BAD)/runt_overlap.log
	@echo "the runt overlap run rejects a record FIFO whose read side the joint reset leaves alone, as it must"
