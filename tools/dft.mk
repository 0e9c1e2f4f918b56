# Scan shift and four-state reset checks, simulated with poppy. Outputs under build/dft.

POPPY ?= poppy
PYTHON ?= python3
DFT_SIM = $(POPPY) sim --threads $(THREADS)
DFT := $(BUILD)/dft
DFT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# This file is read before fal_site.mk and fal_top.mk, so prerequisites name the stamps
# directly. Recipes use those files' variables.
DFT_SITE_PLACED := $(BUILD)/fal_site/stamps/place.done
# The chains are simulated on the placed netlists; the ECO levels give their routed ones.
DFT_SITE_ODB ?= $(SITE_RESULTS)/3_place.odb
DFT_TOP_ODB ?= $(TOP_RESULTS)/3_place.odb
DFT_TOP_PLACED := $(BUILD)/fal_top/stamps/place.done

.PHONY: dft fal_site-scan fal_top-scan scan-case fal_top-xcheck xcheck-case
dft: fal_site-scan fal_top-scan scan-case fal_top-xcheck xcheck-case

# cell models
# The kit's models have no delay once specify is off, so a flop behind the clock gate
# could take the new value of an ungated neighbour in the same time step. Flop and
# latch outputs get 100 ps in a run-time copy.
DFT_CELLS := $(DFT)/models/sg13g2_stdcell.v
$(DFT_CELLS): $(DFT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	mkdir -p $(dir $@)
	sed -e 's/\bbuf (\(Q\|Q_N\), /buf #(0.1) (\1, /' $< > $@.new
	test $$(grep -c 'buf #(0.1) (Q, ' $@.new) -ge 10
	mv $@.new $@

DFT_SRAMS := RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
    RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
DFT_MODELS = +define+FUNCTIONAL -nospecify $(DFT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(foreach m,$(DFT_SRAMS),$(DFT_KIT)/sg13g2_sram/verilog/$(m).v)

# scan shift, partition
# The netlist and the stitch report are taken together, so that both come from one placement.
DFT_SITE := $(DFT)/fal_site
fal_site-scan: $(DFT_SITE_PLACED) $(DFT_CELLS)
	rm -rf $(DFT_SITE) && mkdir -p $(DFT_SITE)
	cp $(SITE_REPORTS)/scan_chains.txt $(DFT_SITE)/scan_chains.txt
	ODB_FILE=$(DFT_SITE_ODB) NETLIST_FILE=$(DFT_SITE)/fal_site_placed.v \
	$(LAYPNR) -exit -no_init -threads $(THREADS) flow/common/write_netlist.tcl > $(DFT_SITE)/write_netlist.log 2>&1
	$(PYTHON) tests/scan/chain_lengths.py --site $(DFT_SITE)/scan_chains.txt \
	    --site-netlist $(DFT_SITE)/fal_site_placed.v -o $(DFT_SITE)/lengths.f > $(DFT_SITE)/chains.txt; \
	status=$$?; cat $(DFT_SITE)/chains.txt; test $$status -eq 0
	$(DFT_SIM) $(DFT_MODELS) $(DFT_CELLS) $(DFT_SITE)/fal_site_placed.v tests/scan/scan_shifter.sv \
	    tests/scan/fal_site_scan_tb.sv --top fal_site_scan_tb -f $(DFT_SITE)/lengths.f > $(DFT_SITE)/scan.log 2>&1; \
	status=$$?; grep -E '^(chain|SCAN|ERROR)' $(DFT_SITE)/scan.log; test $$status -eq 0
	grep -q '^SCAN PASS' $(DFT_SITE)/scan.log

# scan shift, top with the partition's placed netlist in each of its four places
DFT_TOP := $(DFT)/fal_top
fal_top-scan: fal_site-scan $(DFT_TOP_PLACED)
	rm -rf $(DFT_TOP) && mkdir -p $(DFT_TOP)
	cp $(TOP_WORK)/reports/ihp-sg13g2/fal_top/base/scan_chains.txt $(DFT_TOP)/scan_chains.txt
	ODB_FILE=$(DFT_TOP_ODB) NETLIST_FILE=$(DFT_TOP)/fal_top_placed.v \
	$(LAYPNR) -exit -no_init -threads $(THREADS) flow/common/write_netlist.tcl > $(DFT_TOP)/write_netlist.log 2>&1
	$(PYTHON) tests/scan/chain_lengths.py --site $(DFT_SITE)/scan_chains.txt \
	    --site-netlist $(DFT_SITE)/fal_site_placed.v --top $(DFT_TOP)/scan_chains.txt \
	    --top-netlist $(DFT_TOP)/fal_top_placed.v -o $(DFT_TOP)/lengths.f > $(DFT_TOP)/chains.txt; \
	status=$$?; cat $(DFT_TOP)/chains.txt; test $$status -eq 0
	$(DFT_SIM) $(DFT_MODELS) $(DFT_CELLS) $(DFT_SITE)/fal_site_placed.v $(DFT_TOP)/fal_top_placed.v \
	    tests/scan/scan_shifter.sv tests/scan/fal_top_scan_tb.sv --top fal_top_scan_tb \
	    -f $(DFT_TOP)/lengths.f > $(DFT_TOP)/scan.log 2>&1; \
	status=$$?; grep -E '^(chain|SCAN|ERROR)' $(DFT_TOP)/scan.log; test $$status -eq 0
	grep -q '^SCAN PASS' $(DFT_TOP)/scan.log

# The scan bench must reject the spoilt partition netlist with exactly the faults of tests/cases.
DFT_SCAN_CASE := $(DFT)/scan_case
scan-case: fal_site-scan
	rm -rf $(DFT_SCAN_CASE) && mkdir -p $(DFT_SCAN_CASE)
	$(PYTHON) tests/cases/scan_broken_chains.py $(DFT_SITE)/scan_chains.txt $(DFT_SITE)/fal_site_placed.v \
	    $(DFT_SCAN_CASE)/fal_site_broken.v
	! $(DFT_SIM) $(DFT_MODELS) $(DFT_CELLS) $(DFT_SCAN_CASE)/fal_site_broken.v tests/scan/scan_shifter.sv \
	    tests/scan/fal_site_scan_tb.sv --top fal_site_scan_tb -f $(DFT_SITE)/lengths.f > $(DFT_SCAN_CASE)/scan.log 2>&1
	grep -E '^(chain|SCAN)' $(DFT_SCAN_CASE)/scan.log
	! grep -q '^SCAN PASS' $(DFT_SCAN_CASE)/scan.log
	while read -r line; do grep -qE "$$line" $(DFT_SCAN_CASE)/scan.log || { echo "missing: $$line"; exit 1; }; \
	    done < tests/cases/scan_broken_chains.expected
	@echo "scan bench rejects the broken chains, as it must"

# four-state reset check of the top RTL
DFT_XCHECK := $(DFT)/xcheck
DFT_XCHECK_RUN = $(DFT_SIM) $(DFT_MODELS) $(DFT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    tests/xcheck/fal_top_xcheck_tb.sv --top fal_top_xcheck_tb
fal_top-xcheck:
	rm -rf $(DFT_XCHECK) && mkdir -p $(DFT_XCHECK)
	$(DFT_XCHECK_RUN) -f rtl/fal_top.f > $(DFT_XCHECK)/xcheck.log 2>&1; \
	status=$$?; grep -E '^(reset|XCHECK|ERROR)' $(DFT_XCHECK)/xcheck.log; test $$status -eq 0
	grep -q '^XCHECK PASS' $(DFT_XCHECK)/xcheck.log

# The x-check must fail on the RTL without the stop bits' reset, and when it looks
# before the gate control has settled in the power-up reset.
DFT_XCHECK_CASE := $(DFT)/xcheck_case
xcheck-case:
	rm -rf $(DFT_XCHECK_CASE) && mkdir -p $(DFT_XCHECK_CASE)
	$(PYTHON) tests/cases/xcheck_ctrl_reset.py rtl/fal_top.f $(DFT_XCHECK_CASE)
	! $(DFT_XCHECK_RUN) -f $(DFT_XCHECK_CASE)/fal_top.f > $(DFT_XCHECK_CASE)/no_reset.log 2>&1
	! $(DFT_XCHECK_RUN) -f rtl/fal_top.f +check_from=-7 > $(DFT_XCHECK_CASE)/early.log 2>&1
	grep -E '^XCHECK FAIL [a-z]' $(DFT_XCHECK_CASE)/no_reset.log $(DFT_XCHECK_CASE)/early.log
	while read -r log line; do grep -qE "$$line" $(DFT_XCHECK_CASE)/$$log.log || { echo "missing in $$log: $$line"; exit 1; }; \
	    done < tests/cases/xcheck_ctrl_reset.expected
	@echo "x-check rejects both cases, as it must"
