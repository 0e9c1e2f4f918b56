# Not read by the Makefile: the RTL holds the counter rule, and this ECO stage runs at the commit
# that the README names for release 1.1.
# Release 1.1: the ECO on the release 1.0 layouts. The patches in eco/ go onto a copy of the
# project in build/eco/tree; the ECO levels are built into build/eco/build, laid out as that copy's
# build folder, so that the copy's own checks and view steps run on them unchanged. Synthesis of the
# patched RTL with gatesyn, the changed registers found by eqcheck against the release netlist, and
# the ECO on the release database with laypnr.
# This include file is read before fal_site.mk and fal_top.mk, so prerequisites name their stamps directly.

ECO_DIR := $(BUILD)/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_BUILD := $(ECO_DIR)/build
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_PATCHES := eco/counters_clear_cycle.patch eco/bench_clear_cycle.patch eco/bench_list.patch
ECO_TREE_DIRS := rtl tb tests scripts flow constraints designs tools

SITE_ECO := $(ECO_BUILD)/fal_site
SITE_ECO_WORK := $(SITE_ECO)/orfs
SITE_ECO_RESULTS := $(SITE_ECO_WORK)/results/ihp-sg13g2/fal_site/base
SITE_ECO_REPORTS := $(SITE_ECO_WORK)/reports/ihp-sg13g2/fal_site/base
SITE_ECO_NETLIST := $(SITE_ECO)/synth/fal_site.v
SITE_ECO_PATCH := $(SITE_ECO)/patch
TOP_ECO := $(ECO_BUILD)/fal_top
TOP_ECO_WORK := $(TOP_ECO)/orfs
TOP_ECO_RESULTS := $(TOP_ECO_WORK)/results/ihp-sg13g2/fal_top/base
TOP_ECO_REPORTS := $(TOP_ECO_WORK)/reports/ihp-sg13g2/fal_top/base

.PHONY: eco eco-tree fal_site-eco-synth fal_site-eco-layout fal_top-eco-layout eco-views eco-handoff \
        eco-own-checks signoff-eco ci-eco

eco: eco-views
eco-tree: $(ECO_STAMPS)/tree.done
fal_site-eco-synth: $(ECO_STAMPS)/synth.done
fal_site-eco-layout: $(ECO_STAMPS)/site_layout.done
fal_top-eco-layout: $(ECO_STAMPS)/top_layout.done
eco-views: $(ECO_STAMPS)/views.done

# patched copy of the project, and the ECO levels' design files with their paths from the root
$(ECO_STAMPS)/tree.inputs: FORCE
	$(call content_stamp,$@,Makefile $(ECO_PATCHES) $(shell find $(ECO_TREE_DIRS) -type f))

$(ECO_STAMPS)/tree.done: $(ECO_STAMPS)/tree.inputs
	rm -rf $(ECO_TREE) $(ECO_DIR)/designs
	mkdir -p $(ECO_TREE) $(ECO_DIR)/designs
	cp -r Makefile $(ECO_TREE_DIRS) $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	for level in fal_site fal_top; do \
	    python3 scripts/eco_design.py $(ECO_TREE)/designs/$$level.json build/eco/tree \
	        > $(ECO_DIR)/designs/$$level.json || exit 1; \
	done
	touch $@

# synthesis of the patched RTL, as for release 1.0
$(ECO_STAMPS)/synth.inputs: $(ECO_STAMPS)/tree.done FORCE
	$(call content_stamp,$@,$(addprefix $(ECO_TREE)/,$(SITE_RTL)) $(SITE_SDC) tools/synth.tcl,$(SITE_SYNTH_SETTINGS))

$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/synth.inputs
	rm -rf $(SITE_ECO)/synth && mkdir -p $(SITE_ECO)/synth
	$(SITE_SYNTH_SETTINGS) SYNTH_OUT=$(SITE_ECO_NETLIST) SYNTH_THREADS=$(THREADS) \
	SYNTH_SOURCES="$(addprefix $(ECO_TREE)/,$(SITE_RTL))" SYNTH_SDC=$(SITE_SDC) SYNTH_STAGES=$(SITE_ECO)/synth/stages \
	$(GATESYN) tools/synth.tcl > $(SITE_ECO)/synth/synth.log 2>&1 || { tail -40 $(SITE_ECO)/synth/synth.log; exit 1; }
	grep -E '^(cells|registers|area) ' $(SITE_ECO)/synth/synth.log | tee $(SITE_ECO)/synth/counts.txt
	touch $@

# Registers whose next state differs between the release netlist and the new one, register by
# register. Every point that differs must be a register's data input, and the two netlists must
# differ somewhere.
SITE_ECO_DIFF = $(realpath $(ECO_DIR))/diff
$(SITE_ECO_PATCH)/changed.txt: $(ECO_STAMPS)/synth.done $(BUILD)/fal_site/stamps/synth.done tools/eco_registers.py
	rm -rf $(SITE_ECO_DIFF) && mkdir -p $(SITE_ECO_DIFF)/in $(SITE_ECO_PATCH)
	cp $(SITE_NETLIST) $(SITE_ECO_DIFF)/in/release.v
	cp $(SITE_ECO_NETLIST) $(SITE_ECO_DIFF)/in/eco.v
	cp $(SITE_EQ_LIBS) $(SITE_ECO_DIFF)/in/
	printf '%s\n' \
	    "input_paths: [in/release.v, in/eco.v]" \
	    "verilog_design1_top: fal_site" \
	    "verilog_design2_top: fal_site" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SITE_EQ_LIBS),in/$(notdir $(lib))))]" \
	    "registers: paired" \
	    "clock: [site_clk, fab_clk]" \
	    "control_rule: off" \
	    "max_reported_differences: 100000" \
	    "budget_wall_s: 900" \
	    "report_json: report.json" > $(SITE_ECO_DIFF)/job.yaml
	cd $(SITE_ECO_DIFF) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -3 eqcheck.log; \
	    test $$status -eq 1 || { echo "the new netlist must differ from the release one (exit $$status)"; exit 1; }
	python3 tools/eco_registers.py $(SITE_ECO_DIFF)/report.json > $@.new
	mv $@.new $@
	echo "$$(wc -l < $@) registers change"

# The patch: the changed registers' cones from the new netlist, with the cells that the ECO will
# remove and the nets it will touch in the release database predicted from its netlist
SITE_ECO_LIBS = $(STDCELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(SITE_SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
$(SITE_ECO_PATCH)/patch.tcl: $(SITE_ECO_PATCH)/changed.txt scripts/eco_patch.py $(BUILD)/fal_site/stamps/final.done
	python3 scripts/eco_patch.py --netlist $(SITE_ECO_NETLIST) --registers $< \
	    $(foreach lib,$(SITE_ECO_LIBS),--liberty $(lib)) --release-netlist $(SITE_RESULTS)/6_final.v \
	    --removed $(SITE_ECO_PATCH)/removed.txt --out $@.new > $(SITE_ECO_PATCH)/summary.txt
	cat $(SITE_ECO_PATCH)/summary.txt
	mv $@.new $@

# The ECO on the release database, then fill, final report and GDS as in release 1.0. The cells
# that it removed must be those predicted.
SITE_ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PROJECT_ROOT)/flow/fal_site/config.mk \
    WORK_HOME=$(SITE_ECO_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
    FAL_SITE_RTL="$(abspath $(addprefix $(ECO_TREE)/,$(SITE_RTL)))" FAL_SITE_NETLIST=$(SITE_ECO_NETLIST) \
    FAL_SITE_SIZE_MK=$(SITE_SIZE_MK)
SITE_ECO_STAGES := synth floorplan place cts route eco

$(ECO_STAMPS)/site_layout.done: $(SITE_ECO_PATCH)/patch.tcl flow/fal_site/eco.tcl $(BUILD)/fal_site/stamps/final.done
	rm -rf $(SITE_ECO_WORK) $(SITE_ECO)/stamps $(SITE_ECO)/views $(SITE_ECO)/fal_site_routed.def
	mkdir -p $(SITE_ECO_RESULTS) $(SITE_ECO_REPORTS) $(SITE_ECO)/views $(SITE_ECO)/stamps
	cp $(SITE_RESULTS)/6_final.odb $(SITE_ECO_RESULTS)/6_0_release.odb
	cp $(SITE_RESULTS)/6_final.sdc $(SITE_ECO_RESULTS)/6_0_release.sdc
	$(SITE_ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/fal_site/eco.tcl RUN_LOG_NAME_STEM=5_eco \
	    ECO_PATCH=$(SITE_ECO_PATCH)/patch.tcl > $(SITE_ECO)/eco.log 2>&1 || { tail -30 $(SITE_ECO)/eco.log; exit 1; }
	grep -E 'FLW-0950|DRT-0199|ANT-000' $(SITE_ECO)/eco.log | tail -4
	sed -n 's/.*FLW-0951. ECO removed \([^ ]*\) .*/\1/p' $(SITE_ECO)/eco.log | sort > $(SITE_ECO_PATCH)/removed_by_eco.txt
	sort $(SITE_ECO_PATCH)/removed.txt | cmp -s - $(SITE_ECO_PATCH)/removed_by_eco.txt \
	    || { echo "the ECO removed other cells than predicted"; exit 1; }
	$(SITE_ECO_ORFS) do-final > $(SITE_ECO)/final.log 2>&1 || { tail -30 $(SITE_ECO)/final.log; exit 1; }
	$(SITE_ECO_ORFS) do-gds >> $(SITE_ECO)/final.log 2>&1 || { tail -30 $(SITE_ECO)/final.log; exit 1; }
	cp $(SITE_REPORTS)/scan_chains.txt $(SITE_ECO_REPORTS)/
	cp $(SITE_ECO_RESULTS)/6_final.def $(SITE_ECO)/fal_site_routed.def
	cp $(SITE_ECO_RESULTS)/6_final.gds $(SITE_ECO)/views/fal_site.gds
	cp $(SITE_SIZE_MK) $(SITE_ECO)/size.mk
	$(ECO_SUBMAKE) $(foreach stage,$(SITE_ECO_STAGES),$(SITE_ECO)/stamps/$(stage).inputs) > $(SITE_ECO)/stamps.log 2>&1
	touch $(foreach stage,$(SITE_ECO_STAGES) final,$(SITE_ECO)/stamps/$(stage).done)
	sha256sum $(SITE_ECO)/fal_site_routed.def
	touch $@

# The top keeps its own cells and wires: its release database and DEF, with the GDS merged again
# around the ECO partition's
TOP_ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PROJECT_ROOT)/flow/fal_top/config.mk \
    WORK_HOME=$(TOP_ECO_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
    SYNTH_NETLIST_FILES=$(TOP_ECO)/synth/fal_top.v FAL_SITE_LEF=$(abspath $(SITE_ECO)/views/fal_site.lef) \
    FAL_SITE_LIB_SLOW=$(abspath $(SITE_ECO)/views/fal_site_slow.lib) FAL_SITE_LIB_FAST=$(abspath $(SITE_ECO)/views/fal_site_fast.lib) \
    FAL_SITE_LIB_TYP=$(abspath $(SITE_ECO)/views/fal_site_typ.lib) FAL_SITE_GDS=$(abspath $(SITE_ECO)/views/fal_site.gds) \
    PRE_CTS_TCL=$(PROJECT_ROOT)/tools/fal_top_trunks.tcl
TOP_ECO_STAGES := synth floorplan place cts route

# The copy's own make runs on the ECO levels. Each level's input stamps are written by that make
# and its stage stamps set after them, so that no step of it, nested makes included, builds a
# layout stage again.
ECO_SUBMAKE = $(MAKE) --no-print-directory -C $(ECO_TREE) BUILD=$(ECO_BUILD) THREADS=$(THREADS)

$(ECO_STAMPS)/site_views.done: $(ECO_STAMPS)/site_layout.done
	$(ECO_SUBMAKE) fal_site-abstract fal_site-handoff > $(SITE_ECO)/views.log 2>&1 || { tail -30 $(SITE_ECO)/views.log; exit 1; }
	touch $@

$(ECO_STAMPS)/top_layout.done: $(ECO_STAMPS)/site_views.done $(BUILD)/fal_top/stamps/final.done
	rm -rf $(TOP_ECO)
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_REPORTS) $(TOP_ECO_WORK)/logs/ihp-sg13g2/fal_top/base $(TOP_ECO)/synth $(TOP_ECO)/stamps
	cp $(TOP_NETLIST) $(TOP_ECO)/synth/
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.sdc \
	    $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_ECO_RESULTS)/
	cp $(TOP_WORK)/reports/ihp-sg13g2/fal_top/base/scan_chains.txt $(TOP_ECO_REPORTS)/
	cp $(TOP_FINAL_DEF) $(TOP_ECO)/fal_top_final.def
	$(TOP_ECO_ORFS) do-gds > $(TOP_ECO)/gds.log 2>&1 || { tail -30 $(TOP_ECO)/gds.log; exit 1; }
	cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_ECO)/fal_top.gds
	$(ECO_SUBMAKE) $(foreach stage,$(TOP_ECO_STAGES),$(TOP_ECO)/stamps/$(stage).inputs) > $(TOP_ECO)/stamps.log 2>&1
	touch $(foreach stage,$(TOP_ECO_STAGES) final,$(TOP_ECO)/stamps/$(stage).done)
	touch $@

$(ECO_STAMPS)/views.done: $(ECO_STAMPS)/top_layout.done
	$(ECO_SUBMAKE) fal_top-views fal_top-handoff > $(TOP_ECO)/views.log 2>&1 || { tail -30 $(TOP_ECO)/views.log; exit 1; }
	touch $@

# hand-off of the ECO levels, in build/eco/build/fal_site/views and build/eco/build/fal_top/views
eco-handoff: $(ECO_STAMPS)/views.done

# Every own check of release 1.0 on the ECO levels, by the copy's make, with scan shift on the
# ECO's routed netlists
eco-own-checks: $(ECO_STAMPS)/views.done
	status=0; $(MAKE) --no-print-directory eco-clear-tests-bad || status=1; \
	$(ECO_SUBMAKE) -k own-checks \
	    DFT_SITE_ODB=$(SITE_ECO_RESULTS)/6_final.odb DFT_TOP_ODB=$(TOP_ECO_RESULTS)/6_final.odb || status=1; \
	exit $$status

# Bad case of the two clear runs: the ECO's bench on the release 1.0 RTL, where an event in the
# clear's cycle is lost. Both runs must fail on a counter read after a clear.
ECO_BAD_DIR := $(ECO_DIR)/bench_release_rtl
.PHONY: eco-clear-tests-bad
eco-clear-tests-bad: $(ECO_STAMPS)/tree.done
	rm -rf $(ECO_BAD_DIR) && mkdir -p $(ECO_BAD_DIR)
	cd $(ECO_TREE) && $(BENCH_VERILATOR) --top-module fal_tb --Mdir $(ECO_BAD_DIR)/obj \
	    $(BENCH_MODELS) $(abspath $(BENCH_RTL)) tb/fal_model.sv tb/joint_reset_check.sv tb/fal_tb.sv \
	    > $(ECO_BAD_DIR)/build.log 2>&1
	for test in clear_directed clear_random; do \
	    $(ECO_BAD_DIR)/obj/Vfal_tb +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(ECO_BAD_DIR)/$$test.log 2>&1; \
	    grep -m 2 'BENCH FAIL .* after its clear' $(ECO_BAD_DIR)/$$test.log || { echo "$$test: no failure after a clear"; exit 1; }; \
	    [ "$$(grep -v '^- \|^joint reset check ' $(ECO_BAD_DIR)/$$test.log | tail -1)" != "BENCH PASS" ] || exit 1; \
	done
	@echo "both clear runs reject the release 1.0 counters, as they must"

# sign-off of the ECO levels, partition first since the top's levels check reads its run
signoff-eco: $(ECO_STAMPS)/views.done
	@status=0; \
	signoff run signoff/fal_site_eco.toml --release || status=1; \
	signoff run signoff/fal_top_eco.toml --release || status=1; \
	exit $$status

# CI: the patched sources through the ECO partition's lock, design and bench checks
ci-eco: $(ECO_STAMPS)/tree.done
	signoff run signoff/fal_site_eco.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/fal_site_eco
