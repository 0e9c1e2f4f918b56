# fal_site: synthesis with gatesyn, layout with laypnr on OpenROAD-flow-scripts, equivalence with
# eqcheck. Outputs under build/fal_site.

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
OPENROAD ?= openroad
EQCHECK ?= eqcheck

SITE ?= $(BUILD)/fal_site
SITE_STAMPS := $(SITE)/stamps
SITE_FILE_LIST := rtl/fal_site.f
SITE_RTL ?= $(shell cat $(SITE_FILE_LIST))
SITE_SDC := constraints/fal_site_func.sdc
SITE_NETLIST := $(SITE)/synth/fal_site.v
SITE_WORK := $(SITE)/orfs
SITE_RESULTS := $(SITE_WORK)/results/ihp-sg13g2/fal_site/base
SITE_REPORTS := $(SITE_WORK)/reports/ihp-sg13g2/fal_site/base
SITE_LOGS := $(SITE_WORK)/logs/ihp-sg13g2/fal_site/base
SITE_SIZE_MK := $(SITE)/size.mk
SITE_PLACED_DEF := $(SITE)/fal_site_placed.def
SITE_VIEWS := $(SITE)/views
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STDCELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SITE_SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
PLATFORM_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# views of the partition for the top level
FAL_SITE_LEF := $(SITE_VIEWS)/fal_site.lef
FAL_SITE_LIB_SLOW := $(SITE_VIEWS)/fal_site_slow.lib
FAL_SITE_LIB_FAST := $(SITE_VIEWS)/fal_site_fast.lib
FAL_SITE_LIB_TYP := $(SITE_VIEWS)/fal_site_typ.lib

SITE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PROJECT_ROOT)/flow/fal_site/config.mk \
    WORK_HOME=$(SITE_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
    FAL_SITE_RTL="$(abspath $(SITE_RTL))" FAL_SITE_NETLIST=$(SITE_NETLIST) \
    FAL_SITE_SIZE_MK=$(SITE_SIZE_MK)

.PHONY: fal_site-synth fal_site-floorplan fal_site-place fal_site-cts fal_site-route fal_site-eco \
        fal_site-final fal_site-abstract ci-site fal_site-eqcheck fal_site-early \
        fal_site-check-layout fal_site-check-layout-bad fal_site-check-clocks fal_site-check-clocks-bad \
        fal_site-check-ir fal_site-check-ir-bad fal_site-handoff
synth: fal_site-synth
floorplan: fal_site-floorplan
place: fal_site-place
cts: fal_site-cts
route: fal_site-route
final: fal_site-final
abstract: fal_site-abstract
ci: ci-site

fal_site-synth: $(SITE_STAMPS)/synth.done
fal_site-floorplan: $(SITE_STAMPS)/floorplan.done
fal_site-place: $(SITE_STAMPS)/place.done
fal_site-cts: $(SITE_STAMPS)/cts.done
fal_site-route: $(SITE_STAMPS)/route.done
fal_site-eco: $(SITE_STAMPS)/eco.done
fal_site-final: $(SITE_STAMPS)/final.done
fal_site-abstract: $(SITE_STAMPS)/abstract.done

# synthesis
SITE_SYNTH_SETTINGS = SYNTH_TOP=fal_site SYNTH_PARAMETERS="" \
    SYNTH_LIBS="$(STDCELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(SITE_SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)" \
    SYNTH_LEFS="$(STDCELL_DIR)/lef/sg13g2_tech.lef $(STDCELL_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(SITE_SRAMS),$(SRAM_DIR)/lef/$(m).lef)" \
    SYNTH_DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2"

$(SITE_STAMPS)/synth.inputs: FORCE
	$(call content_stamp,$@,$(SITE_RTL) $(SITE_FILE_LIST) $(SITE_SDC) tools/synth.tcl,$(SITE_SYNTH_SETTINGS))

$(SITE_STAMPS)/synth.done: $(SITE_STAMPS)/synth.inputs
	rm -rf $(SITE)/synth && mkdir -p $(SITE)/synth
	$(SITE_SYNTH_SETTINGS) SYNTH_OUT=$(SITE_NETLIST) SYNTH_THREADS=$(THREADS) \
	SYNTH_SOURCES="$(SITE_RTL)" SYNTH_SDC=$(SITE_SDC) SYNTH_STAGES=$(SITE)/synth/stages \
	$(GATESYN) tools/synth.tcl > $(SITE)/synth/synth.log 2>&1 || { tail -40 $(SITE)/synth/synth.log; exit 1; }
	grep -E '^(cells|registers|area) ' $(SITE)/synth/synth.log | tee $(SITE)/synth/counts.txt
	touch $@

# floorplan: outline from the synthesized area, SRAMs, pins, grid, scan swap
$(SITE_STAMPS)/floorplan.inputs: $(SITE_STAMPS)/synth.inputs FORCE
	$(call content_stamp,$@,$(SITE_STAMPS)/synth.inputs flow/fal_site/config.mk flow/fal_site/size.tcl \
	    flow/fal_site/floorplan.tcl flow/fal_site/pins.tcl flow/fal_site/macros.tcl flow/fal_site/rows.tcl \
	    flow/fal_site/pdn.tcl flow/fal_site/tracks.tcl flow/fal_site/fastroute.tcl flow/common/scan_swap.tcl)

$(SITE_STAMPS)/floorplan.done: $(SITE_STAMPS)/floorplan.inputs $(SITE_STAMPS)/synth.done
	rm -rf $(SITE_WORK) $(SITE_SIZE_MK)
	mkdir -p $(SITE_RESULTS)
	cp $(SITE_NETLIST) $(SITE_RESULTS)/1_2_yosys.v
	cp $(SITE_SDC) $(SITE_RESULTS)/1_2_yosys.sdc
	$(SITE_ORFS) do-1_synth
	$(SITE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/fal_site/size.tcl RUN_LOG_NAME_STEM=2_0_size \
	    FAL_SYNTH_ODB=$(SITE_RESULTS)/1_synth.odb
	$(SITE_ORFS) do-floorplan
	touch $@

# placement, with the scan chains stitched after the first global placement
$(SITE_STAMPS)/place.inputs: $(SITE_STAMPS)/floorplan.inputs FORCE
	$(call content_stamp,$@,$(SITE_STAMPS)/floorplan.inputs flow/fal_site/stitch.tcl flow/common/scan_stitch.tcl)

$(SITE_STAMPS)/place.done: $(SITE_STAMPS)/place.inputs $(SITE_STAMPS)/floorplan.done
	rm -f $(SITE_RESULTS)/3_* $(SITE_PLACED_DEF)
	$(SITE_ORFS) do-place
	ODB_FILE=$(SITE_RESULTS)/3_place.odb DEF_FILE=$(SITE_PLACED_DEF) \
	$(LAYPNR) -exit -no_init -threads $(THREADS) flow/common/write_def.tcl > $(SITE)/write_def.log
	touch $@

# clock tree and timing repair
$(SITE_STAMPS)/cts.inputs: $(SITE_STAMPS)/place.inputs FORCE
	$(call content_stamp,$@,$(SITE_STAMPS)/place.inputs flow/fal_site/cts.tcl constraints/fal_site_shift.sdc)

$(SITE_STAMPS)/cts.done: $(SITE_STAMPS)/cts.inputs $(SITE_STAMPS)/place.done
	rm -f $(SITE_RESULTS)/4_*
	$(SITE_ORFS) do-cts
	touch $@

# routing: global and detailed, with antenna repair. The router's database is kept as
# 5_2_detail.odb for the ECO.
$(SITE_STAMPS)/route.inputs: $(SITE_STAMPS)/cts.inputs FORCE
	$(call content_stamp,$@,$(SITE_STAMPS)/cts.inputs flow/fal_site/global_route.tcl)

$(SITE_STAMPS)/route.done: $(SITE_STAMPS)/route.inputs $(SITE_STAMPS)/cts.done
	rm -f $(SITE_RESULTS)/5_* $(SITE_RESULTS)/6_*
	$(SITE_ORFS) do-5_1_grt
	$(SITE_ORFS) do-5_2_route
	mv $(SITE_RESULTS)/5_2_route.odb $(SITE_RESULTS)/5_2_detail.odb
	touch $@

# ECO on the routed database: hold in both modes, and misses that extraction shows
$(SITE_STAMPS)/eco.inputs: $(SITE_STAMPS)/route.inputs FORCE
	$(call content_stamp,$@,$(SITE_STAMPS)/route.inputs tools/fal_site_eco.tcl constraints/fal_site_shift.sdc \
	    constraints/fal_site_capture.sdc)

$(SITE_STAMPS)/eco.done: $(SITE_STAMPS)/eco.inputs $(SITE_STAMPS)/route.done
	rm -f $(SITE_RESULTS)/5_2_route.odb $(SITE_RESULTS)/5_3_* $(SITE_RESULTS)/5_route.* $(SITE_RESULTS)/6_*
	$(SITE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/tools/fal_site_eco.tcl RUN_LOG_NAME_STEM=5_2_eco \
	    > $(SITE)/eco.log 2>&1 || { tail -30 $(SITE)/eco.log; exit 1; }
	grep -E 'FLW-0940' $(SITE)/eco.log
	test -s $(SITE_RESULTS)/5_2_route.odb
	touch $@

# fill, final report and the GDS merged with the SRAMs' layouts
SITE_ROUTED_DEF := $(SITE)/fal_site_routed.def
FAL_SITE_GDS := $(SITE_VIEWS)/fal_site.gds
$(SITE_STAMPS)/final.done: $(SITE_STAMPS)/eco.done
	rm -f $(SITE_RESULTS)/5_3_* $(SITE_RESULTS)/5_route.* $(SITE_RESULTS)/6_* $(SITE_ROUTED_DEF) $(FAL_SITE_GDS)
	$(SITE_ORFS) do-5_3_fillcell
	$(SITE_ORFS) do-5_route
	$(SITE_ORFS) do-5_route.sdc
	$(SITE_ORFS) do-final
	$(SITE_ORFS) do-gds
	cp $(SITE_RESULTS)/6_final.def $(SITE_ROUTED_DEF)
	mkdir -p $(SITE_VIEWS)
	cp $(SITE_RESULTS)/6_final.gds $(FAL_SITE_GDS)
	touch $@

# timing reports and picture
$(SITE)/place_report.txt: $(SITE_STAMPS)/place.done flow/common/report_place.tcl
	$(SITE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=3_report \
	    REPORT_STAGE=3_place > $@.log 2>&1
	grep -E '^(core|instances|==|setup|hold)' $@.log > $@
	cat $@

$(SITE)/cts_report.txt: $(SITE_STAMPS)/cts.done flow/common/report_place.tcl
	$(SITE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=4_report \
	    REPORT_STAGE=4_cts > $@.log 2>&1
	grep -E '^(core|instances|==|setup|hold)' $@.log > $@
	cat $@

$(SITE)/route_report.txt: $(SITE_STAMPS)/final.done flow/fal_site/report_route.tcl
	$(SITE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/fal_site/report_route.tcl RUN_LOG_NAME_STEM=6_report_route \
	    > $@.log 2>&1
	grep -E '^scene ' $@.log > $@
	cat $@

$(SITE)/fal_site_placed.png: $(SITE_STAMPS)/place.done flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PLATFORM_LEFS) $(foreach m,$(SITE_SRAMS),$(SRAM_DIR)/lef/$(m).lef)" \
	PICTURE_DEF=$(SITE_PLACED_DEF) PICTURE_PNG=$@ $(OPENROAD) -exit -no_init flow/common/picture.tcl > $@.log 2>&1

$(SITE)/fal_site_routed.png: $(SITE_STAMPS)/final.done flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PLATFORM_LEFS) $(foreach m,$(SITE_SRAMS),$(SRAM_DIR)/lef/$(m).lef)" \
	PICTURE_DEF=$(SITE_ROUTED_DEF) PICTURE_PNG=$@ $(OPENROAD) -exit -no_init flow/common/picture.tcl > $@.log 2>&1

# floorplan and scan targets on the placed partition
SITE_LAYOUT_LEFS = $(PLATFORM_LEFS) $(foreach m,$(SITE_SRAMS),$(SRAM_DIR)/lef/$(m).lef)
fal_site-check-layout: $(SITE_STAMPS)/place.done
	$(SITE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_layout.tcl RUN_LOG_NAME_STEM=3_check_layout \
	    LAYOUT_LEFS="$(SITE_LAYOUT_LEFS)" LAYOUT_DEF=$(SITE_PLACED_DEF) > $(SITE)/check_layout.log 2>&1
	grep -E '^(FAULT|chain|utilisation|[0-9]+ )' $(SITE)/check_layout.log
	grep -q '^0 faults$$' $(SITE)/check_layout.log

# The check must reject the spoilt layout of tests/cases, with each of its faults.
fal_site-check-layout-bad: $(SITE_STAMPS)/place.done
	$(SITE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/tests/cases/fal_site_bad_layout.tcl RUN_LOG_NAME_STEM=3_bad_layout \
	    ODB_FILE=$(SITE_RESULTS)/3_place.odb DEF_FILE=$(SITE)/bad_layout.def > $(SITE)/bad_layout.log 2>&1
	-$(SITE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_layout.tcl RUN_LOG_NAME_STEM=3_check_layout_bad \
	    LAYOUT_LEFS="$(SITE_LAYOUT_LEFS)" LAYOUT_DEF=$(SITE)/bad_layout.def > $(SITE)/check_layout_bad.log 2>&1
	grep '^FAULT' $(SITE)/check_layout_bad.log
	grep -qE '^[1-9][0-9]* faults$$' $(SITE)/check_layout_bad.log
	grep -q 'FAULT SRAM .*bank.*0.* is MX, the floorplan has it R0' $(SITE)/check_layout_bad.log
	grep -q 'FAULT port vec_valid on the north edge' $(SITE)/check_layout_bad.log
	grep -q 'FAULT SRAM .*bank.*0.* pins face north' $(SITE)/check_layout_bad.log
	grep -q 'FAULT SRAM .*bank.*1.* above the south edge of the core' $(SITE)/check_layout_bad.log
	grep -q 'FAULT cell .* lies in the keep-out of .*bank.*1' $(SITE)/check_layout_bad.log
	grep -q 'FAULT chain 3 branches or breaks' $(SITE)/check_layout_bad.log
	@echo "layout check rejects the spoilt layout, as it must"

# where the global route runs over the adjusted capacity, by layer and band, with a picture.
# The marked cells are the dirty and next-pattern flags of the banks.
SITE_CONGESTION := $(SITE)/congestion
SITE_CONGESTION_CELLS := u_banks.dirty0* u_banks.dirty1* u_banks.next_flags*
SITE_CONGESTION_MAP = $(SITE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/congestion_map.tcl \
    CONGESTION_CELLS="$(SITE_CONGESTION_CELLS)"
.PHONY: fal_site-congestion fal_site-congestion-bad
fal_site-congestion: $(SITE_STAMPS)/route.done
	rm -rf $(SITE_CONGESTION) && mkdir -p $(SITE_CONGESTION)
	$(SITE_CONGESTION_MAP) RUN_LOG_NAME_STEM=5_congestion CONGESTION_ODB=$(SITE_RESULTS)/5_1_grt.odb \
	    CONGESTION_DIR=$(SITE_CONGESTION) > $(SITE_CONGESTION)/map.log 2>&1 || { tail -20 $(SITE_CONGESTION)/map.log; exit 1; }
	grep -E '^(layer|band|gcells|cell area|marked|nets|  )' $(SITE_CONGESTION)/map.log | tee $(SITE_CONGESTION)/map.txt
	tclsh scripts/congestion_picture.tcl $(SITE_CONGESTION) $(SITE_CONGESTION)/fal_site_congestion.png

# The map must refuse a database without a global route (the clock tree stage's).
fal_site-congestion-bad: $(SITE_STAMPS)/cts.done
	rm -rf $(SITE)/congestion_bad && mkdir -p $(SITE)/congestion_bad
	! $(SITE_CONGESTION_MAP) RUN_LOG_NAME_STEM=4_congestion_bad CONGESTION_ODB=$(SITE_RESULTS)/4_cts.odb \
	    CONGESTION_DIR=$(SITE)/congestion_bad > $(SITE)/congestion_bad/map.log 2>&1
	grep 'FAULT .* holds no global route' $(SITE)/congestion_bad/map.log
	@echo "congestion map refuses a database without a global route, as it must"

# clock insertion and gated high phase on the routed partition, at slow and fast
SITE_FINAL_ODB := $(SITE_RESULTS)/6_final.odb
SITE_CLOCK_CHECK = $(SITE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_clocks.tcl CLOCK_SDC=$(PROJECT_ROOT)/$(SITE_SDC)
fal_site-check-clocks: $(SITE_STAMPS)/final.done
	for corner in slow fast; do \
	    $(SITE_CLOCK_CHECK) RUN_LOG_NAME_STEM=6_check_clocks_$$corner CLOCK_CORNER=$$corner CLOCK_ODB=$(SITE_FINAL_ODB) \
	        > $(SITE)/check_clocks_$$corner.log 2>&1; \
	    grep -E '^(FAULT|slow|fast|[0-9]+ )' $(SITE)/check_clocks_$$corner.log; \
	done
	grep -q '^0 faults$$' $(SITE)/check_clocks_slow.log
	grep -q '^0 faults$$' $(SITE)/check_clocks_fast.log

# The check must reject the spoilt clock tree of tests/cases, for insertion and for high phase.
fal_site-check-clocks-bad: $(SITE_STAMPS)/final.done
	$(SITE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/tests/cases/fal_site_bad_clock.tcl RUN_LOG_NAME_STEM=6_bad_clock \
	    ODB_FILE=$(SITE_FINAL_ODB) BAD_ODB=$(SITE)/bad_clock.odb > $(SITE)/bad_clock.log 2>&1
	-$(SITE_CLOCK_CHECK) RUN_LOG_NAME_STEM=6_check_clocks_bad CLOCK_CORNER=slow CLOCK_ODB=$(SITE)/bad_clock.odb \
	    > $(SITE)/check_clocks_bad.log 2>&1
	grep -E '^(FAULT|slow|[0-9]+ )' $(SITE)/check_clocks_bad.log
	grep -qE '^[1-9][0-9]* faults$$' $(SITE)/check_clocks_bad.log
	grep -q 'FAULT site_clk reaches .* over 2.7 ns' $(SITE)/check_clocks_bad.log
	grep -q 'FAULT high phase at .* under 45 %' $(SITE)/check_clocks_bad.log
	@echo "clock check rejects the spoilt clock tree, as it must"

# static IR drop per supply net on the routed partition
SITE_IR_CHECK = $(SITE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_ir.tcl IR_SDC=$(PROJECT_ROOT)/$(SITE_SDC)
fal_site-check-ir: $(SITE_STAMPS)/final.done
	rm -rf $(SITE)/ir && mkdir -p $(SITE)/ir
	$(SITE_IR_CHECK) RUN_LOG_NAME_STEM=6_check_ir IR_ODB=$(SITE_FINAL_ODB) IR_DIR=$(SITE)/ir > $(SITE)/check_ir.log 2>&1 || true
	grep -E '^(FAULT|VDD|VSS|[0-9]+ faults)' $(SITE)/check_ir.log
	grep -q '^0 faults$$' $(SITE)/check_ir.log

# The check must reject the partition fed over one stripe per net (tests/cases).
fal_site-check-ir-bad: $(SITE_STAMPS)/final.done
	rm -rf $(SITE)/ir_bad && mkdir -p $(SITE)/ir_bad
	$(SITE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/tests/cases/fal_site_bad_ir.tcl RUN_LOG_NAME_STEM=6_bad_ir \
	    ODB_FILE=$(SITE_FINAL_ODB) BAD_ODB=$(SITE)/ir_bad/bad_ir.odb > $(SITE)/ir_bad/bad_ir.log 2>&1
	-$(SITE_IR_CHECK) RUN_LOG_NAME_STEM=6_check_ir_bad IR_ODB=$(SITE)/ir_bad/bad_ir.odb IR_DIR=$(SITE)/ir_bad \
	    > $(SITE)/check_ir_bad.log 2>&1
	grep -E '^(FAULT|VDD|VSS|[0-9]+ faults)' $(SITE)/check_ir_bad.log
	grep -q 'FAULT VDD drops' $(SITE)/check_ir_bad.log
	grep -q 'FAULT VSS drops' $(SITE)/check_ir_bad.log
	@echo "IR check rejects the partition fed over one stripe, as it must"

# CI gate on the placed partition: unconstrained endpoints, constraints that match nothing, illegal
# SRAMs, open supplies
SITE_ASYNC_INPUTS = site_rst_n
# The joint reset takes site_rst_n as data at its first synchroniser flop, bounded by set_max_delay alone.
SITE_UNTIMED_ENDPOINTS = u_joint_reset.u_site_sync.stage1*/D
fal_site-gate: $(SITE_STAMPS)/place.done
	mkdir -p $(SITE)/gate
	$(SITE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/ci_checks.tcl RUN_LOG_NAME_STEM=3_gate \
	    CHECK_ODB=$(SITE_RESULTS)/3_place.odb CHECK_DIR=$(SITE)/gate CHECK_ASYNC_INPUTS="$(SITE_ASYNC_INPUTS)" \
	    CHECK_UNTIMED_ENDPOINTS="$(SITE_UNTIMED_ENDPOINTS)" > $(SITE)/gate/gate.log 2>&1 || true
	grep -E '^(FAULT|[0-9]+ faults)|STA-03[0-9][0-9]|STA-04[0-9][0-9]' $(SITE)/gate/gate.log || true
	! grep -qE '\[WARNING STA-0(36[0-9]|47[0-9])\]' $(SITE)/gate/gate.log
	grep -q '^0 faults$$' $(SITE)/gate/gate.log

# equivalence of the placed netlist against the RTL, scan held off and its outputs left out
SITE_EQ = $(realpath $(SITE))/eqcheck
SITE_EQ_LIBS = $(STDCELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(SITE_SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
space := $(subst ,, )
comma := ,
fal_site-eqcheck: $(SITE_STAMPS)/place.done
	rm -rf $(SITE_EQ) && mkdir -p $(SITE_EQ)/in
	ODB_FILE=$(SITE_RESULTS)/3_place.odb NETLIST_FILE=$(SITE_EQ)/in/net.v DROP_PORTS='scan_out*' \
	$(LAYPNR) -exit -no_init flow/common/write_netlist.tcl > $(SITE_EQ)/write_netlist.log 2>&1
	cp $(SITE_EQ_LIBS) $(SITE_EQ)/in/
	cp -r $(SITE)/synth/stages $(SITE_EQ)/in/stages
	cd $(SITE_EQ) && $(GATESYN) ref --top fal_site $(foreach lib,$(SITE_EQ_LIBS),--lib in/$(notdir $(lib))) \
	    --remove-port scan_out --findings findings.txt -o in/ref.v $(abspath $(SITE_RTL)) > ref.log 2>&1
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'fal_site'" \
	    "verilog_design2_top: 'fal_site'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SITE_EQ_LIBS),'in/$(notdir $(lib))'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['site_clk', 'fab_clk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "budget_wall_s: 900" \
	    "report_json: report.json" > $(SITE_EQ)/job.yaml
	cd $(SITE_EQ) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status

# views for the top level, from the routed database with extracted parasitics, their capacitance
# scaled for each corner as sign-off's corners are derived
CAP_SCALE_slow := 1.12
CAP_SCALE_fast := 0.88
SITE_VIEW_SDC := $(SITE_VIEWS)/fal_site_view.sdc
SITE_VIEW_ARGS = VIEW_ODB=$(SITE_RESULTS)/6_final.odb VIEW_SDC=$(SITE_VIEW_SDC) VIEW_CLOCK_TREE=1 VIEW_EXTRACT=1
$(SITE_STAMPS)/abstract.inputs: $(SITE_STAMPS)/eco.inputs FORCE
	$(call content_stamp,$@,$(SITE_STAMPS)/eco.inputs flow/common/views.tcl scripts/scale_spef.py,$(CAP_SCALE_slow) $(CAP_SCALE_fast))

$(SITE_STAMPS)/abstract.done: $(SITE_STAMPS)/abstract.inputs $(SITE_STAMPS)/final.done
	rm -f $(FAL_SITE_LEF) $(FAL_SITE_LIB_SLOW) $(FAL_SITE_LIB_FAST) $(FAL_SITE_LIB_TYP) $(SITE_VIEW_SDC)
	mkdir -p $(SITE_VIEWS)
	grep -v '^set_driving_cell' $(SITE_SDC) > $(SITE_VIEW_SDC)
	$(SITE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_slow \
	    VIEW_CORNER=slow VIEW_CAP_SCALE=$(CAP_SCALE_slow) $(SITE_VIEW_ARGS) VIEW_LIB=$(FAL_SITE_LIB_SLOW) \
	    VIEW_LEF=$(FAL_SITE_LEF)
	$(SITE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_fast \
	    VIEW_CORNER=fast VIEW_CAP_SCALE=$(CAP_SCALE_fast) $(SITE_VIEW_ARGS) VIEW_LIB=$(FAL_SITE_LIB_FAST)
	$(SITE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_typ \
	    VIEW_CORNER=typ VIEW_CAP_SCALE=1 $(SITE_VIEW_ARGS) VIEW_LIB=$(FAL_SITE_LIB_TYP)
	test -s $(FAL_SITE_LEF) && test -s $(FAL_SITE_LIB_SLOW) && test -s $(FAL_SITE_LIB_FAST) && test -s $(FAL_SITE_LIB_TYP)
	touch $@

# the rest of the hand-off beside the views: routed netlist, its parasitics at nominal RC with the
# slow and fast copies that sign-off's corners derive from it, and the constraints of both modes
fal_site-handoff: $(SITE_STAMPS)/abstract.done
	cp $(SITE_RESULTS)/6_final.v $(SITE_VIEWS)/fal_site.v
	cp $(SITE_RESULTS)/6_final.spef $(SITE_VIEWS)/fal_site.spef
	scripts/scale_spef.py $(CAP_SCALE_slow) $(SITE_VIEWS)/fal_site.spef $(SITE_VIEWS)/fal_site_slow.spef
	scripts/scale_spef.py $(CAP_SCALE_fast) $(SITE_VIEWS)/fal_site.spef $(SITE_VIEWS)/fal_site_fast.spef
	cp $(SITE_SDC) $(SITE_VIEWS)/fal_site_func.sdc
	cp constraints/fal_site_shift.sdc $(SITE_VIEWS)/fal_site_shift.sdc

# early sign-off of the placed partition
fal_site-early: $(SITE_STAMPS)/place.done
	signoff run signoff/fal_site.toml --early $(SITE_PLACED_DEF) --out $(SITE)/so_early

# CI: the flow through global placement and everything that judges it
ci-site: fal_site-place fal_site-gate fal_site-check-layout fal_site-check-layout-bad fal_site-eqcheck fal_site-early

# Figures of the partition's ports from its routed netlist at each corner's scaled parasitics, under
# the views' constraints, one laypnr run a corner, for the comparison with the partition's views
SITE_FIGURES := $(SITE)/port_figures

$(SITE_FIGURES)/fal_site.spef: $(SITE_STAMPS)/final.done scripts/flat_inputs.tcl
	mkdir -p $(SITE_FIGURES)
	ODB_FILE=$(SITE_FINAL_ODB) RCX_RULES=$(FLAT_RCX_RULES) SPEF_FILE=$@ NETLIST_FILE=$(SITE_FIGURES)/fal_site_final.v \
	$(LAYPNR) -exit -no_init -threads $(THREADS) scripts/flat_inputs.tcl > $(SITE_FIGURES)/inputs.log 2>&1

SITE_FIGURES_RUN = rm -rf $(SITE_FIGURES)/$(1) && \
    FIGURES_DESIGN=fal_site FLAT_LIBS="$(FLAT_CORNER_LIBS_$(1))" FLAT_NETLISTS=$(SITE_FIGURES)/fal_site_final.v \
    FLAT_SITE_SPEF=$(SITE_FIGURES)/fal_site_$(1).spef FLAT_SDC=$(SITE_VIEW_SDC) FIGURES_DIR=$(SITE_FIGURES)/$(1) \
    $(LAYPNR) -exit -no_init -threads $(THREADS) scripts/flat_port_figures.tcl > $(SITE_FIGURES)/$(1).log 2>&1 && \
    grep '^FIGURES written' $(SITE_FIGURES)/$(1).log

.PHONY: fal_site-port-figures
fal_site-port-figures: $(SITE_STAMPS)/abstract.done scripts/flat_port_figures.tcl \
    $(SITE_FIGURES)/fal_site_slow.spef $(SITE_FIGURES)/fal_site_fast.spef
	$(call SITE_FIGURES_RUN,slow)
	$(call SITE_FIGURES_RUN,fast)
