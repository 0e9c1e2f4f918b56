# fal_top: synthesis with gatesyn, layout with laypnr on OpenROAD-flow-scripts, early sign-off,
# flat timing of both levels.
# Outputs under build/fal_top. The partitions enter as the views that fal_site.mk writes.

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
OPENROAD ?= openroad

TOP ?= $(BUILD)/fal_top
TOP_STAMPS := $(TOP)/stamps
TOP_RTL ?= $(filter-out rtl/site/%,$(shell cat rtl/fal_top.f))
TOP_SDC := constraints/fal_top_func.sdc
TOP_NETLIST := $(TOP)/synth/fal_top.v
TOP_WORK := $(TOP)/orfs
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/fal_top/base
TOP_LOGS := $(TOP_WORK)/logs/ihp-sg13g2/fal_top/base
TOP_PLACED_DEF := $(TOP)/fal_top_placed.def
TOP_FINAL_DEF := $(TOP)/fal_top_final.def
TOP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
TOP_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# The partition's views; the top waits for them unless they are given on the command line.
FAL_SITE_LEF ?= $(BUILD)/fal_site/views/fal_site.lef
FAL_SITE_LIB_SLOW ?= $(BUILD)/fal_site/views/fal_site_slow.lib
FAL_SITE_LIB_FAST ?= $(BUILD)/fal_site/views/fal_site_fast.lib
FAL_SITE_LIB_TYP ?= $(BUILD)/fal_site/views/fal_site_typ.lib
FAL_SITE_GDS ?= $(BUILD)/fal_site/views/fal_site.gds
TOP_SITE_VIEWS ?= $(BUILD)/fal_site/stamps/abstract.done
TOP_SITE_GDS ?= $(FAL_SITE_GDS)

TOP_SLOW_LIBS = $(TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(FAL_SITE_LIB_SLOW)
TOP_FAST_LIBS = $(TOP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(TOP_SRAM_DIR)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib $(FAL_SITE_LIB_FAST)
TOP_LEFS = $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef $(TOP_SRAM_DIR)/lef/$(TOP_SRAM).lef $(FAL_SITE_LEF)

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PROJECT_ROOT)/flow/fal_top/config.mk \
    WORK_HOME=$(TOP_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
    SYNTH_NETLIST_FILES=$(TOP_NETLIST) FAL_SITE_LEF=$(abspath $(FAL_SITE_LEF)) \
    FAL_SITE_LIB_SLOW=$(abspath $(FAL_SITE_LIB_SLOW)) FAL_SITE_LIB_FAST=$(abspath $(FAL_SITE_LIB_FAST)) \
    FAL_SITE_LIB_TYP=$(abspath $(FAL_SITE_LIB_TYP)) FAL_SITE_GDS=$(abspath $(FAL_SITE_GDS)) \
    PRE_CTS_TCL=$(PROJECT_ROOT)/tools/fal_top_trunks.tcl

.PHONY: fal_top-synth fal_top-floorplan fal_top-place fal_top-cts fal_top-route fal_top-final fal_top \
        fal_top-report fal_top-report-routed fal_top-picture fal_top-picture-final fal_top-early \
        fal_top-early-synth fal_top-gate
synth: fal_top-synth
floorplan: fal_top-floorplan
place: fal_top-place
cts: fal_top-cts
route: fal_top-route
final: fal_top-final

fal_top-synth: $(TOP_STAMPS)/synth.done
fal_top-floorplan: $(TOP_STAMPS)/floorplan.done
fal_top-place: $(TOP_STAMPS)/place.done
fal_top-cts: $(TOP_STAMPS)/cts.done
fal_top-route: $(TOP_STAMPS)/route.done
fal_top-final: $(TOP_STAMPS)/final.done

# The whole top from a clean checkout, after the partition's views and GDS
fal_top: fal_top-final fal_top-picture-final

# synthesis, with each partition as the cell of its slow view, so the partition's own RTL is left out
TOP_SYNTH_SETTINGS = SYNTH_TOP=fal_top SYNTH_PARAMETERS="" \
    SYNTH_LIBS="$(TOP_SLOW_LIBS)" \
    SYNTH_LEFS="$(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef $(TOP_SRAM_DIR)/lef/$(TOP_SRAM).lef" \
    SYNTH_DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2"

$(TOP_STAMPS)/synth.inputs: FORCE $(TOP_SITE_VIEWS)
	$(call content_stamp,$@,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(FAL_SITE_LIB_SLOW),$(TOP_SYNTH_SETTINGS))

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.inputs
	rm -rf $(TOP)/synth && mkdir -p $(TOP)/synth
	$(TOP_SYNTH_SETTINGS) SYNTH_OUT=$(TOP_NETLIST) SYNTH_THREADS=$(THREADS) \
	SYNTH_SOURCES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_STAGES=$(TOP)/synth/stages \
	$(GATESYN) tools/synth.tcl > $(TOP)/synth/synth.log 2>&1 || { tail -40 $(TOP)/synth/synth.log; exit 1; }
	grep -E '^(cells|registers|area) ' $(TOP)/synth/synth.log | tee $(TOP)/synth/counts.txt
	touch $@

# floorplan: outline from the abstracts, partitions and SRAMs, pins, grid
$(TOP_STAMPS)/floorplan.inputs: $(TOP_STAMPS)/synth.inputs FORCE
	$(call content_stamp,$@,$(TOP_STAMPS)/synth.inputs $(FAL_SITE_LEF) flow/fal_top/config.mk \
	    flow/fal_top/outline.tcl flow/fal_top/query.tcl flow/fal_top/macros.tcl flow/fal_top/pins.tcl \
	    flow/fal_top/pdn.tcl flow/fal_top/tracks.tcl flow/fal_top/scan.tcl flow/common/scan_swap.tcl)

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.inputs $(TOP_STAMPS)/synth.done
	rm -rf $(TOP_WORK)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth
	$(TOP_ORFS) do-floorplan
	touch $@

# placement, with the scan chains stitched after global placement
$(TOP_STAMPS)/place.inputs: $(TOP_STAMPS)/floorplan.inputs FORCE
	$(call content_stamp,$@,$(TOP_STAMPS)/floorplan.inputs flow/fal_top/global_place.tcl \
	    flow/fal_top/stitch.tcl flow/common/scan_stitch.tcl)

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.inputs $(TOP_STAMPS)/floorplan.done
	rm -f $(TOP_RESULTS)/3_* $(TOP_PLACED_DEF)
	$(TOP_ORFS) do-place
	ODB_FILE=$(TOP_RESULTS)/3_place.odb DEF_FILE=$(TOP_PLACED_DEF) \
	$(LAYPNR) -exit -no_init -threads $(THREADS) flow/common/write_def.tcl > $(TOP)/write_def.log
	touch $@

# clock trunks, the trees below them, and repair in both modes
$(TOP_STAMPS)/cts.inputs: $(TOP_STAMPS)/place.inputs FORCE
	$(call content_stamp,$@,$(TOP_STAMPS)/place.inputs $(FAL_SITE_LIB_SLOW) $(FAL_SITE_LIB_FAST) \
	    flow/fal_top/clock_trunks.tcl flow/fal_top/clock_tree.tcl flow/fal_top/clock_query.tcl tools/fal_top_trunks.tcl \
	    constraints/fal_top_shift.sdc)

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.inputs $(TOP_STAMPS)/place.done
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(TOP_ORFS) do-cts
	grep -hE 'FLW-09(40|41|50|51)' $(TOP_LOGS)/4_1_cts.log | tee $(TOP)/cts_summary.txt
	touch $@

# The trunk script must stop where it cannot make the scan clock's trunk driver: the bad case runs
# the clock tree stage on a copy of the placed top, with two inverters put ahead of the fabric mux.
TRUNK_BAD := $(TOP)/trunk_bad
.PHONY: fal_top-trunk-bad
fal_top-trunk-bad: $(TOP_STAMPS)/place.done
	rm -rf $(TRUNK_BAD) && mkdir -p $(TRUNK_BAD)/results/ihp-sg13g2/fal_top/base
	cp $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TRUNK_BAD)/results/ihp-sg13g2/fal_top/base/
	! $(TOP_ORFS) WORK_HOME=$(TRUNK_BAD) PRE_CTS_TCL=$(PROJECT_ROOT)/tests/cases/fal_top_scan_inverter.tcl \
	    do-4_1_cts > $(TRUNK_BAD)/cts.log 2>&1
	grep -h 'scan_inverter_2' $(TRUNK_BAD)/cts.log
	grep -h 'FLW-0942' $(TRUNK_BAD)/cts.log
	@echo "the trunk script stops on the inverted scan clock source, as it must"

# antenna diodes, global and detailed routing, fill
$(TOP_STAMPS)/route.inputs: $(TOP_STAMPS)/cts.inputs FORCE
	$(call content_stamp,$@,$(TOP_STAMPS)/cts.inputs flow/fal_top/global_route.tcl \
	    flow/fal_top/global_route_repair.tcl)

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.inputs $(TOP_STAMPS)/cts.done
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(TOP_ORFS) do-route
	touch $@

# final database, GDS merged with the partition's and the SRAMs', DEF for sign-off
TOP_GDS := $(TOP)/fal_top.gds
$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/route.done $(TOP_SITE_GDS)
	rm -f $(TOP_RESULTS)/6_* $(TOP_GDS)
	$(TOP_ORFS) do-final
	$(TOP_ORFS) do-gds
	cp $(TOP_RESULTS)/6_final.gds $(TOP_GDS)
	ODB_FILE=$(TOP_RESULTS)/6_final.odb DEF_FILE=$(TOP_FINAL_DEF) \
	$(LAYPNR) -exit -no_init -threads $(THREADS) flow/common/write_def.tcl > $(TOP)/write_final_def.log
	touch $@

# views of the whole block for the chip, written after flat timing's inputs below
TOP_VIEWS := $(TOP)/views
TOP_VIEW_SDC := $(TOP_VIEWS)/fal_top_view.sdc

# the rest of the hand-off beside the views: merged GDS, routed netlist, parasitics at nominal RC
# with the slow and fast copies that sign-off's corners derive from it, constraints of both modes
.PHONY: fal_top-views fal_top-handoff
fal_top-views: $(TOP_STAMPS)/views.done
fal_top-handoff: $(TOP_STAMPS)/views.done
	cp $(TOP_GDS) $(TOP_VIEWS)/fal_top.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_VIEWS)/fal_top.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_VIEWS)/fal_top.spef
	scripts/scale_spef.py $(CAP_SCALE_slow) $(TOP_VIEWS)/fal_top.spef $(TOP_VIEWS)/fal_top_slow.spef
	scripts/scale_spef.py $(CAP_SCALE_fast) $(TOP_VIEWS)/fal_top.spef $(TOP_VIEWS)/fal_top_fast.spef
	cp $(TOP_SDC) constraints/fal_top_shift.sdc $(TOP_VIEWS)/

# placed timing and size, setup at the slow corner and hold at the fast one
fal_top-report: $(TOP_STAMPS)/place.done
	DATABASE=$(TOP_RESULTS)/3_place.odb SDC=$(TOP_SDC) PLATFORM_DIR=$(TOP_PLATFORM) \
	SLOW_LIBS="$(TOP_SLOW_LIBS)" FAST_LIBS="$(TOP_FAST_LIBS)" \
	$(LAYPNR) -exit -no_init -threads $(THREADS) flow/fal_top/report_placed.tcl > $(TOP)/placed_timing.rpt 2>&1
	grep -E '^((max|min) +[a-z]|tns|wns|worst|cells of|utilisation)' $(TOP)/placed_timing.rpt

# picture, by OpenROAD's own viewer
fal_top-picture: $(TOP_STAMPS)/place.done
	DEF=$(TOP_PLACED_DEF) IMAGE=$(TOP)/fal_top_placed.png LEFS="$(TOP_LEFS)" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/fal_top/picture.tcl > $(TOP)/picture.log 2>&1

# routed timing with extracted parasitics, one mode a session as sign-off reads them
fal_top-report-routed: $(TOP_STAMPS)/final.done
	for mode in func shift; do \
	    DATABASE=$(TOP_RESULTS)/6_final.odb SDC=constraints/fal_top_$$mode.sdc RCX_RULES=$(FLAT_RCX_RULES) \
	    SPEF_FILE=$(TOP)/routed_$$mode.spef \
	    SLOW_LIBS="$(TOP_SLOW_LIBS)" FAST_LIBS="$(TOP_FAST_LIBS)" \
	    $(LAYPNR) -exit -no_init -threads $(THREADS) flow/fal_top/report_routed.tcl > $(TOP)/routed_$$mode.rpt 2>&1 || exit 1; \
	    echo "== $$mode"; grep -E '^(worst|tns)|FLW-0941' $(TOP)/routed_$$mode.rpt; \
	done

# The layout pictures committed in doc/, of both levels' final layouts; they are generated here.
.PHONY: doc-pictures
doc-pictures: $(TOP_STAMPS)/final.done $(SITE_STAMPS)/final.done
	DEF=$(TOP_FINAL_DEF) IMAGE=doc/fal_top_routed.png IMAGE_WIDTH=1000 LEFS="$(TOP_LEFS)" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/fal_top/picture.tcl > $(TOP)/picture_doc.log 2>&1
	DEF=$(SITE_ROUTED_DEF) IMAGE=doc/fal_site_routed.png IMAGE_WIDTH=500 \
	LEFS="$(PLATFORM_LEFS) $(foreach m,$(SITE_SRAMS),$(SRAM_DIR)/lef/$(m).lef)" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/fal_top/picture.tcl > $(SITE)/picture_doc.log 2>&1

fal_top-picture-final: $(TOP_STAMPS)/final.done
	DEF=$(TOP_FINAL_DEF) IMAGE=$(TOP)/fal_top_final.png LEFS="$(TOP_LEFS)" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/fal_top/picture.tcl > $(TOP)/picture_final.log 2>&1
	DEF=$(TOP_FINAL_DEF) IMAGE=$(TOP)/fal_top_clocks.png LEFS="$(TOP_LEFS)" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/fal_top/clock_picture.tcl > $(TOP)/picture_clocks.log 2>&1

# early sign-off on the placed DEF, or on the synthesized netlist where the top is not placed
fal_top-early: $(TOP_STAMPS)/place.done
	signoff run signoff/fal_top.toml --early $(TOP_PLACED_DEF) --out $(TOP)/so_early \
	    -D site_views=$(dir $(FAL_SITE_LEF))

fal_top-early-synth: $(TOP_STAMPS)/synth.done
	signoff run signoff/fal_top.toml --early $(TOP_NETLIST) --out $(TOP)/so_early_synth \
	    -D site_views=$(dir $(FAL_SITE_LEF))

# CI gate on the placed top: unconstrained endpoints, constraints that match nothing, illegal
# macros, open supplies. Site resets are asynchronous, and the partitions' reset pins are
# reached from them alone; scan_clk drives nothing in func, and scan_out is bounded by
# set_max_delay alone there.
TOP_UNTIMED_INPUTS = site0_rst_n site1_rst_n site2_rst_n site3_rst_n scan_clk
TOP_UNTIMED_OUTPUTS = $(foreach i,$(shell seq 0 21),scan_out[$(i)])
TOP_UNTIMED_ENDPOINTS = $(foreach i,0 1 2 3,u_site$(i)/site_rst_n)
fal_top-gate: $(TOP_STAMPS)/place.done
	mkdir -p $(TOP)/gate
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/ci_checks.tcl RUN_LOG_NAME_STEM=3_gate \
	    CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_DIR=$(TOP)/gate CHECK_ASYNC_INPUTS="$(TOP_UNTIMED_INPUTS)" \
	    CHECK_UNTIMED_OUTPUTS="$(TOP_UNTIMED_OUTPUTS)" CHECK_UNTIMED_ENDPOINTS="$(TOP_UNTIMED_ENDPOINTS)" \
	    > $(TOP)/gate/gate.log 2>&1 || true
	grep -E '^(FAULT|[0-9]+ faults)|STA-03[0-9][0-9]|STA-04[0-9][0-9]' $(TOP)/gate/gate.log || true
	! grep -qE '\[WARNING STA-0(36[0-9]|47[0-9])\]' $(TOP)/gate/gate.log
	grep -q '^0 faults$$' $(TOP)/gate/gate.log

# Flat timing over both levels from the routed netlists and parasitics, one mode and corner a run:
# register slack, hold across the partition boundary, skew per clock from register to register
# (0.6 ns in func; in shift every register within 1.2 ns of the mean), the spread of the four
# partition pins, insertion from the top pin and inside the partitions, the stop request's
# 4.0 ns into each partition, and in shift every path from the site resets and fab_rst_n, with
# their release at the partition pins.
FLAT_MODE ?= func
FLAT_CORNER ?= slow
FLAT_DIR := $(TOP)/flat
FLAT_RCX_RULES = $(TOP_PLATFORM)/rcx_patterns.rules
FLAT_SITE_ODB ?= $(BUILD)/fal_site/orfs/results/ihp-sg13g2/fal_site/base/6_final.odb
FLAT_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
FLAT_SITE_NETLIST ?= $(FLAT_DIR)/fal_site_final.v
FLAT_SITE_SPEF ?= $(FLAT_DIR)/fal_site.spef
FLAT_TOP_NETLIST ?= $(FLAT_DIR)/fal_top_final.v
FLAT_TOP_SPEF ?= $(FLAT_DIR)/fal_top.spef

# The routed databases come from each level's final stage.
$(FLAT_SITE_ODB): $(TOP_SITE_GDS) ;
$(FLAT_TOP_ODB): $(TOP_STAMPS)/final.done ;

# One extraction serves both corners, since the rules hold a single, nominal model. Each corner
# reads a copy with its capacitance scaled, as sign-off's corners are derived.
%_slow.spef: %.spef scripts/scale_spef.py
	scripts/scale_spef.py $(CAP_SCALE_slow) $< $@

%_fast.spef: %.spef scripts/scale_spef.py
	scripts/scale_spef.py $(CAP_SCALE_fast) $< $@

$(FLAT_DIR)/fal_site.spef: $(FLAT_SITE_ODB) scripts/flat_inputs.tcl
	mkdir -p $(FLAT_DIR)
	ODB_FILE=$< RCX_RULES=$(FLAT_RCX_RULES) SPEF_FILE=$@ NETLIST_FILE=$(FLAT_DIR)/fal_site_final.v \
	$(LAYPNR) -exit -no_init -threads $(THREADS) scripts/flat_inputs.tcl > $(FLAT_DIR)/fal_site_inputs.log 2>&1

$(FLAT_DIR)/fal_top.spef: $(FLAT_TOP_ODB) scripts/flat_inputs.tcl
	mkdir -p $(FLAT_DIR)
	ODB_FILE=$< RCX_RULES=$(FLAT_RCX_RULES) SPEF_FILE=$@ NETLIST_FILE=$(FLAT_DIR)/fal_top_final.v \
	$(LAYPNR) -exit -no_init -threads $(THREADS) scripts/flat_inputs.tcl > $(FLAT_DIR)/fal_top_inputs.log 2>&1

FLAT_LIMITS_func = FLAT_SKEW_LIMIT=0.6 FLAT_MEAN_LIMIT= FLAT_PIN_SPREAD_LIMIT=0.3 FLAT_INSERTION_LIMIT=5.1 \
    FLAT_INSIDE_LIMIT=2.7 FLAT_STOP_LIMIT=4.0 FLAT_RESET_PORTS= FLAT_RESET_PINS=
# In shift the site resets and fab_rst_n act straight from their pins; their release at the
# partition pins is held to the budget of the partition's shift constraints, earliest and latest.
FLAT_LIMITS_shift = FLAT_SKEW_LIMIT= FLAT_MEAN_LIMIT=1.2 FLAT_PIN_SPREAD_LIMIT= FLAT_INSERTION_LIMIT=5.1 \
    FLAT_INSIDE_LIMIT= FLAT_STOP_LIMIT= FLAT_RESET_PORTS='site*_rst_n fab_rst_n' \
    FLAT_RESET_PINS='site_rst_n -0.2 11.0 fab_rst_n 0.1 13.0'
FLAT_CORNER_LIBS_slow = $(TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach m,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist $(TOP_SRAM),$(TOP_SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
FLAT_CORNER_LIBS_fast = $(TOP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach m,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist $(TOP_SRAM),$(TOP_SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

.PHONY: fal_top-flat fal_top-flat-all fal_top-flat-bad
FLAT_CORNER_SPEFS = $(FLAT_SITE_SPEF:.spef=_$(FLAT_CORNER).spef) $(FLAT_TOP_SPEF:.spef=_$(FLAT_CORNER).spef)
FLAT_SDC_FILE ?= constraints/fal_top_$(FLAT_MODE).sdc
fal_top-flat: $(FLAT_CORNER_SPEFS)
	$(FLAT_LIMITS_$(FLAT_MODE)) FLAT_LIBS="$(FLAT_CORNER_LIBS_$(FLAT_CORNER))" \
	FLAT_NETLISTS="$(FLAT_SITE_NETLIST) $(FLAT_TOP_NETLIST)" FLAT_SDC=$(FLAT_SDC_FILE) \
	FLAT_TOP_SPEF=$(word 2,$(FLAT_CORNER_SPEFS)) FLAT_SITE_SPEF=$(word 1,$(FLAT_CORNER_SPEFS)) \
	$(LAYPNR) -exit -no_init -threads $(THREADS) scripts/flat_timing.tcl \
	    > $(FLAT_DIR)/$(FLAT_MODE)_$(FLAT_CORNER).log 2>&1; status=$$?; \
	grep -E '^(setup|hold|boundary|skew|insertion|pins?|stop|reset|FLAT)' $(FLAT_DIR)/$(FLAT_MODE)_$(FLAT_CORNER).log; exit $$status

# Both modes at both corners; every run is made before the result is judged.
fal_top-flat-all: $(FLAT_SITE_SPEF) $(FLAT_TOP_SPEF)
	status=0; for mode in func shift; do for corner in slow fast; do \
	    $(MAKE) --no-print-directory fal_top-flat FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	        TOP_SITE_VIEWS= TOP_SITE_GDS= || status=1; \
	done; done; exit $$status

# The check must reject a top whose site 0 trunk has lost its delay cells: that
# partition pin then sees its clock about 1 ns early.
FLAT_BAD_DIR := $(FLAT_DIR)/bad
fal_top-flat-bad: $(FLAT_SITE_SPEF) $(FLAT_TOP_SPEF)
	mkdir -p $(FLAT_BAD_DIR)
	ODB_FILE=$(FLAT_TOP_ODB) NETLIST_FILE=$(FLAT_BAD_DIR)/fal_top_final.v \
	$(LAYPNR) -exit -no_init -threads $(THREADS) tests/cases/fal_top_flat_bad.tcl > $(FLAT_BAD_DIR)/spoil.log 2>&1
	grep 'delay cells bypassed' $(FLAT_BAD_DIR)/spoil.log
	! $(MAKE) --no-print-directory fal_top-flat FLAT_MODE=func FLAT_CORNER=slow FLAT_DIR=$(FLAT_BAD_DIR) \
	    FLAT_TOP_NETLIST=$(FLAT_BAD_DIR)/fal_top_final.v FLAT_SITE_NETLIST=$(FLAT_SITE_NETLIST) \
	    FLAT_SITE_SPEF=$(FLAT_SITE_SPEF) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	    TOP_SITE_VIEWS= TOP_SITE_GDS=
	grep -q '^pins  site_clk .* FAIL' $(FLAT_BAD_DIR)/func_slow.log
	@echo "flat timing rejects the spoilt top, as it must"

# The reset check must reject site0_rst_n released in shift 39 ns after the scan clock edge and
# 1 ns before it: recovery and removal fail inside partition 0, and so does its pin budget.
FLAT_RESET_BAD_DIR := $(FLAT_DIR)/reset_bad
.PHONY: fal_top-flat-reset-bad
fal_top-flat-reset-bad: $(FLAT_SITE_SPEF) $(FLAT_TOP_SPEF)
	mkdir -p $(FLAT_RESET_BAD_DIR)
	! $(MAKE) --no-print-directory fal_top-flat FLAT_MODE=shift FLAT_CORNER=fast FLAT_DIR=$(FLAT_RESET_BAD_DIR) \
	    FLAT_SDC_FILE=tests/cases/fal_top_shift_reset_bad.sdc \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SITE_NETLIST=$(FLAT_SITE_NETLIST) \
	    FLAT_SITE_SPEF=$(FLAT_SITE_SPEF) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	    TOP_SITE_VIEWS= TOP_SITE_GDS=
	grep -Eq '^reset site0_rst_n +recovery +u_site0 .* FAIL' $(FLAT_RESET_BAD_DIR)/shift_fast.log
	grep -Eq '^reset site0_rst_n +removal +u_site0 .* FAIL' $(FLAT_RESET_BAD_DIR)/shift_fast.log
	grep -q '^reset u_site0/site_rst_n .* FAIL' $(FLAT_RESET_BAD_DIR)/shift_fast.log
	@echo "flat timing rejects site0_rst_n released outside its scan budget, as it must"

# Views of the whole block: a LEF abstract of the routed database, and one timing view a corner,
# each in a laypnr run of its own, written from the partitions' own netlists with the parasitics that
# flat timing reads at that corner (unscaled at typical)
FLAT_CORNER_LIBS_typ = $(TOP_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(foreach m,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist $(TOP_SRAM),$(TOP_SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
VIEW_SPEF_slow = _slow
VIEW_SPEF_fast = _fast
VIEW_SPEF_typ =
TOP_VIEW_RUN = VIEW_CORNER=$(1) VIEW_LIBS="$(FLAT_CORNER_LIBS_$(1))" \
    VIEW_NETLISTS="$(FLAT_SITE_NETLIST) $(FLAT_TOP_NETLIST)" \
    VIEW_TOP_SPEF=$(FLAT_TOP_SPEF:.spef=$(VIEW_SPEF_$(1)).spef) VIEW_SITE_SPEF=$(FLAT_SITE_SPEF:.spef=$(VIEW_SPEF_$(1)).spef) \
    VIEW_SDC=$(TOP_VIEW_SDC) VIEW_LEF=$(TOP_VIEWS)/fal_top.lef VIEW_LIB=$(TOP_VIEWS)/fal_top_$(1).lib \
    $(LAYPNR) -exit -no_init -threads $(THREADS) flow/fal_top/views.tcl > $(TOP)/views_$(1).log 2>&1 || \
    { tail -20 $(TOP)/views_$(1).log; exit 1; }

$(TOP_STAMPS)/views.inputs: $(TOP_STAMPS)/route.inputs FORCE
	$(call content_stamp,$@,$(TOP_STAMPS)/route.inputs $(TOP_SDC) flow/fal_top/views.tcl flow/fal_top/abstract.tcl \
	    scripts/flat_inputs.tcl scripts/scale_spef.py)

$(TOP_STAMPS)/views.done: $(TOP_STAMPS)/views.inputs $(TOP_STAMPS)/final.done \
    $(foreach corner,slow fast typ,$(FLAT_SITE_SPEF:.spef=$(VIEW_SPEF_$(corner)).spef) $(FLAT_TOP_SPEF:.spef=$(VIEW_SPEF_$(corner)).spef))
	rm -rf $(TOP_VIEWS) && mkdir -p $(TOP_VIEWS)
	grep -v '^set_driving_cell' $(TOP_SDC) > $(TOP_VIEW_SDC)
	ODB_FILE=$(TOP_RESULTS)/6_final.odb LEF_FILE=$(TOP_VIEWS)/fal_top.lef \
	$(LAYPNR) -exit -no_init -threads $(THREADS) flow/fal_top/abstract.tcl > $(TOP)/views_abstract.log 2>&1
	$(call TOP_VIEW_RUN,slow)
	$(call TOP_VIEW_RUN,fast)
	$(call TOP_VIEW_RUN,typ)
	test -s $(TOP_VIEWS)/fal_top.lef && test -s $(TOP_VIEWS)/fal_top_slow.lib
	test -s $(TOP_VIEWS)/fal_top_fast.lib && test -s $(TOP_VIEWS)/fal_top_typ.lib
	touch $@

# Figures of every port from flat timing under the views' constraints, one corner a run, for the
# comparison of the views with flat timing
PORT_FIGURES := $(TOP)/port_figures
PORT_FIGURES_RUN = rm -rf $(PORT_FIGURES)/$(1) && \
    FLAT_LIBS="$(FLAT_CORNER_LIBS_$(1))" FLAT_NETLISTS="$(FLAT_SITE_NETLIST) $(FLAT_TOP_NETLIST)" \
    FLAT_TOP_SPEF=$(FLAT_TOP_SPEF:.spef=_$(1).spef) FLAT_SITE_SPEF=$(FLAT_SITE_SPEF:.spef=_$(1).spef) \
    FLAT_SDC=$(TOP_VIEW_SDC) FIGURES_DIR=$(PORT_FIGURES)/$(1) \
    $(LAYPNR) -exit -no_init -threads $(THREADS) scripts/flat_port_figures.tcl > $(PORT_FIGURES)/$(1).log 2>&1 && \
    grep '^FIGURES written' $(PORT_FIGURES)/$(1).log

.PHONY: fal_top-port-figures
fal_top-port-figures: $(TOP_STAMPS)/views.done \
    $(foreach corner,slow fast,$(FLAT_SITE_SPEF:.spef=_$(corner).spef) $(FLAT_TOP_SPEF:.spef=_$(corner).spef))
	mkdir -p $(PORT_FIGURES)
	$(call PORT_FIGURES_RUN,slow)
	$(call PORT_FIGURES_RUN,fast)
