# fal_top: synthesis with gatesyn, layout with laypnr on OpenROAD-flow-scripts, early sign-off.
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
TOP_PLACED_DEF := $(TOP)/fal_top_placed.def
TOP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
TOP_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# The partition's views; the top waits for them unless they are given on the command line.
FAL_SITE_LEF ?= $(BUILD)/fal_site/views/fal_site.lef
FAL_SITE_LIB_SLOW ?= $(BUILD)/fal_site/views/fal_site_slow.lib
FAL_SITE_LIB_FAST ?= $(BUILD)/fal_site/views/fal_site_fast.lib
FAL_SITE_LIB_TYP ?= $(BUILD)/fal_site/views/fal_site_typ.lib
TOP_SITE_VIEWS ?= $(BUILD)/fal_site/stamps/abstract.done

TOP_SLOW_LIBS = $(TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(FAL_SITE_LIB_SLOW)
TOP_FAST_LIBS = $(TOP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(TOP_SRAM_DIR)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib $(FAL_SITE_LIB_FAST)
TOP_LEFS = $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef $(TOP_SRAM_DIR)/lef/$(TOP_SRAM).lef $(FAL_SITE_LEF)

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PROJECT_ROOT)/flow/fal_top/config.mk \
    WORK_HOME=$(TOP_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
    SYNTH_NETLIST_FILES=$(TOP_NETLIST) FAL_SITE_LEF=$(abspath $(FAL_SITE_LEF)) \
    FAL_SITE_LIB_SLOW=$(abspath $(FAL_SITE_LIB_SLOW)) FAL_SITE_LIB_FAST=$(abspath $(FAL_SITE_LIB_FAST)) \
    FAL_SITE_LIB_TYP=$(abspath $(FAL_SITE_LIB_TYP))

.PHONY: fal_top-synth fal_top-floorplan fal_top-place fal_top-report fal_top-picture fal_top-early \
        fal_top-early-synth fal_top-gate
synth: fal_top-synth
floorplan: fal_top-floorplan
place: fal_top-place

fal_top-synth: $(TOP_STAMPS)/synth.done
fal_top-floorplan: $(TOP_STAMPS)/floorplan.done
fal_top-place: $(TOP_STAMPS)/place.done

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
$(TOP_STAMPS)/floorplan.inputs: FORCE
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
$(TOP_STAMPS)/place.inputs: FORCE
	$(call content_stamp,$@,$(TOP_STAMPS)/floorplan.inputs flow/fal_top/global_place.tcl \
	    flow/fal_top/stitch.tcl flow/common/scan_stitch.tcl)

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.inputs $(TOP_STAMPS)/floorplan.done
	rm -f $(TOP_RESULTS)/3_* $(TOP_PLACED_DEF)
	$(TOP_ORFS) do-place
	ODB_FILE=$(TOP_RESULTS)/3_place.odb DEF_FILE=$(TOP_PLACED_DEF) \
	$(LAYPNR) -exit -no_init -threads $(THREADS) flow/common/write_def.tcl > $(TOP)/write_def.log
	touch $@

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
# skew per clock from register to register (0.6 ns in func; in shift every register within
# 1.2 ns of the mean) and the stop request's 4.0 ns into each partition.
FLAT_MODE ?= func
FLAT_CORNER ?= slow
FLAT_SITE_NETLIST ?= $(BUILD)/fal_site/fal_site_final.v
FLAT_SITE_SPEF ?= $(BUILD)/fal_site/fal_site_$(FLAT_CORNER).spef
FLAT_TOP_NETLIST ?= $(TOP)/fal_top_final.v
FLAT_TOP_SPEF ?= $(TOP)/fal_top_$(FLAT_CORNER).spef
FLAT_LIMITS_func = FLAT_SKEW_LIMIT=0.6 FLAT_MEAN_LIMIT= FLAT_STOP_LIMIT=4.0
FLAT_LIMITS_shift = FLAT_SKEW_LIMIT= FLAT_MEAN_LIMIT=1.2 FLAT_STOP_LIMIT=
FLAT_CORNER_LIBS_slow = $(TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach m,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist $(TOP_SRAM),$(TOP_SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
FLAT_CORNER_LIBS_fast = $(TOP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach m,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist $(TOP_SRAM),$(TOP_SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

.PHONY: fal_top-flat
fal_top-flat:
	mkdir -p $(TOP)/flat
	$(FLAT_LIMITS_$(FLAT_MODE)) FLAT_LIBS="$(FLAT_CORNER_LIBS_$(FLAT_CORNER))" \
	FLAT_NETLISTS="$(FLAT_SITE_NETLIST) $(FLAT_TOP_NETLIST)" FLAT_SDC=constraints/fal_top_$(FLAT_MODE).sdc \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SITE_SPEF=$(FLAT_SITE_SPEF) \
	$(LAYPNR) -exit -no_init -threads $(THREADS) scripts/flat_timing.tcl \
	    > $(TOP)/flat/$(FLAT_MODE)_$(FLAT_CORNER).log 2>&1; status=$$?; \
	grep -E '^(setup|hold|skew|stop|FLAT)' $(TOP)/flat/$(FLAT_MODE)_$(FLAT_CORNER).log; exit $$status
