# Nowata-FAL build. Every level adds its stages from its include in tools/.

PROJECT_ROOT := $(CURDIR)
BUILD := $(PROJECT_ROOT)/build
# The layouts of record were built at eight threads, and a run repeats exactly only at the same
# count, so eight is the default.
THREADS ?= 8
export PROJECT_ROOT

.PHONY: all synth floorplan place cts route final abstract handoff ci FORCE
all: final abstract handoff

# A stage is redone when the content of its inputs changes. Its stamp holds one hash over the
# inputs' contents, the settings given, and the stamps of the stages before it, and is rewritten
# only when that hash changes.
#   $(call content_stamp,STAMP,FILES,SETTINGS)
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(sort $(2)); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

FORCE:

# The ECO stage of release 1.1 (tools/eco.mk) is not part of the build: the RTL now holds its
# counter rule, and the include runs at the commit that the README names.
include $(filter-out tools/eco.mk,$(wildcard tools/*.mk))

# Hand-off views of both levels, in build/*/views
handoff: fal_site-handoff fal_top-handoff

# Sign-off of the sources at both levels, coverage and mutants included, and of the top's
# constraints on its synthesized netlist. The partition's own flow adds its checks to ci from
# its include.
.PHONY: ci-sources
ci: ci-sources fal_top-early-synth

ci-sources:
	signoff run signoff/fal_site.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/fal_site
	signoff run signoff/fal_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/fal_top

# Whole sign-off of what ships: both levels from a clean checkout to GDS, the sign-off command on
# each level with --release (partition first, since the top's levels check reads its run), and the
# project's own checks. Every step runs; the target fails if any of them did.
.PHONY: signoff own-checks
signoff: fal_site-final fal_site-abstract fal_top
	@status=0; \
	signoff run signoff/fal_site.toml --release || status=1; \
	signoff run signoff/fal_top.toml --release || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

own-checks: bench bench-joint-reset-bad bench-drain-skip bench-random-start bench-drain-skip-bad \
    bench-drain-costs-bad bench-mailbox-close-bad stop-restart stop-restart-timed stop-restart-timed-bad dft \
    fal_site-check-clocks fal_site-check-clocks-bad fal_site-check-ir fal_site-check-ir-bad \
    fal_top-flat-all fal_top-flat-bad fal_top-flat-reset-bad fal_top-trunk-bad fal_top-antenna antenna-bad check-views check-views-bad \
    view-against-flat view-against-flat-bad fal_site-views-against-timing fal_site-views-against-timing-bad \
    drain-rule drain-rule-bad bench-drain-search-bad

# The drain rule of the interface's section Drain deadline, run from the ports of site 0 in traces
# of the RTL and compared with the site's own reads, record writes and loss records, on the cases
# of tests/drain_rule/cases.py with DRAIN_RULE_SEEDS random cases of each kind. Two programs read
# the rule, and every case must agree in both, with no complete unread word that the rule's drain
# passes and leaves behind. The bad case is a copy of the RTL whose late search neither moves the
# flags at an open nor takes the close's own write after END_OF_TEST, which both programs must
# reject on each of the three cases that show it.
DRAIN_RULE_DIR := $(BUILD)/drain_rule
DRAIN_RULE_SEEDS ?= 200
DRAIN_RULE_TB := tests/drain_rule/drain_rule_tb.sv
DRAIN_RULE_BAD_FAULT := tests/cases/drain_search_late.patch
DRAIN_RULE_BAD_CASES := close_group15 stale_after_close stale_open_pair

.PHONY: drain-rule drain-rule-bad
$(DRAIN_RULE_DIR)/obj/Vdrain_rule_tb: $(BENCH_RTL) tb/fal_model.sv tb/fal_bench.svh $(DRAIN_RULE_TB) rtl/fal_top.f
	@mkdir -p $(DRAIN_RULE_DIR)
	$(BENCH_VERILATOR) --top-module drain_rule_tb --Mdir $(DRAIN_RULE_DIR)/obj $(BENCH_MODELS) $(BENCH_RTL) \
	    tb/fal_model.sv $(DRAIN_RULE_TB) > $(DRAIN_RULE_DIR)/build.log 2>&1

drain-rule: $(DRAIN_RULE_DIR)/obj/Vdrain_rule_tb
	rm -rf $(DRAIN_RULE_DIR)/cases $(DRAIN_RULE_DIR)/runs
	mkdir -p $(DRAIN_RULE_DIR)/runs
	python3 tests/drain_rule/cases.py $(DRAIN_RULE_DIR)/cases $(DRAIN_RULE_SEEDS) > $(DRAIN_RULE_DIR)/cases.txt
	xargs -P $(THREADS) -I NAME tests/drain_rule/run_case.sh $< $(DRAIN_RULE_DIR)/cases $(DRAIN_RULE_DIR)/runs NAME \
	    < $(DRAIN_RULE_DIR)/cases.txt > $(DRAIN_RULE_DIR)/results.txt; true
	sort -t: -k1,1 $(DRAIN_RULE_DIR)/results.txt | grep -v '^  ' | grep -v '/random' || true
	@cases=$$(wc -l < $(DRAIN_RULE_DIR)/cases.txt); same=$$(grep -c '^SAME ' $(DRAIN_RULE_DIR)/results.txt); \
	clean=$$(grep -c '^SAME .* 0 passed by the search;' $(DRAIN_RULE_DIR)/results.txt); \
	echo "drain rule: $$same of $$cases cases agree with the site, $$clean of them pass no word"; \
	grep -v '^SAME .* 0 passed by the search;\|^  second reading: .* SAME ' $(DRAIN_RULE_DIR)/results.txt; \
	[ "$$same" -eq "$$cases" ] && [ "$$clean" -eq "$$cases" ] && [ "$$cases" -gt 0 ]

drain-rule-bad:
	rm -rf $(DRAIN_RULE_DIR)/bad
	mkdir -p $(DRAIN_RULE_DIR)/bad/runs
	cp -r rtl $(DRAIN_RULE_DIR)/bad/rtl
	patch -d $(DRAIN_RULE_DIR)/bad -p1 --no-backup-if-mismatch < $(DRAIN_RULE_BAD_FAULT)
	$(BENCH_VERILATOR) --top-module drain_rule_tb --Mdir $(DRAIN_RULE_DIR)/bad/obj $(BENCH_MODELS) \
	    $(addprefix $(DRAIN_RULE_DIR)/bad/,$(BENCH_RTL)) tb/fal_model.sv $(DRAIN_RULE_TB) \
	    > $(DRAIN_RULE_DIR)/bad/build.log 2>&1
	python3 tests/drain_rule/cases.py $(DRAIN_RULE_DIR)/bad/cases 0 > /dev/null
	@failed=0; \
	for name in $(DRAIN_RULE_BAD_CASES); do \
	    tests/drain_rule/run_case.sh $(DRAIN_RULE_DIR)/bad/obj/Vdrain_rule_tb $(DRAIN_RULE_DIR)/bad/cases \
	        $(DRAIN_RULE_DIR)/bad/runs $$name > $(DRAIN_RULE_DIR)/bad/$$name.txt; \
	    status=$$?; cat $(DRAIN_RULE_DIR)/bad/$$name.txt; \
	    [ $$status -eq 1 ] || failed=1; \
	    grep -q '^  first reading: DIFFERENT ' $(DRAIN_RULE_DIR)/bad/$$name.txt || failed=1; \
	    grep -q '^  second reading: .* DIFFERENT ' $(DRAIN_RULE_DIR)/bad/$$name.txt || failed=1; \
	done; \
	[ $$failed -eq 0 ] && echo "both programs reject the late search on all three cases, as they must"

# The hand-off views of each level checked against each other: the same pins in LEF, netlist and
# every timing view, and every delay arc shorter at fast than at typical and at typical than at
# slow. A fast view that took the slow corner's delays must fail it.
VIEW_CHECK = scripts/check_views.py --top $(1) --lef $(2)/$(1).lef --netlist $(2)/$(1).v \
    --slow $(2)/$(1)_slow.lib --typ $(2)/$(1)_typ.lib --fast $(3)
.PHONY: check-views check-views-bad
check-views: fal_site-handoff fal_top-handoff
	status=0; \
	$(call VIEW_CHECK,fal_site,$(BUILD)/fal_site/views,$(BUILD)/fal_site/views/fal_site_fast.lib) || status=1; \
	$(call VIEW_CHECK,fal_top,$(BUILD)/fal_top/views,$(BUILD)/fal_top/views/fal_top_fast.lib) || status=1; \
	exit $$status

check-views-bad: fal_site-handoff fal_top-handoff
	mkdir -p $(BUILD)/views_bad
	cp $(BUILD)/fal_top/views/fal_top_slow.lib $(BUILD)/views_bad/fal_top_fast.lib
	! $(call VIEW_CHECK,fal_top,$(BUILD)/fal_top/views,$(BUILD)/views_bad/fal_top_fast.lib) > $(BUILD)/views_bad/check.log
	grep '^arcs ' $(BUILD)/views_bad/check.log
	grep -q '^arcs .* FAIL' $(BUILD)/views_bad/check.log
	@echo "the view check rejects a fast view with the slow corner's delays, as it must"

# The top's views against flat timing of both levels, port group by port group, at slow and fast
# in func. A view whose setup at one input was cut by 0.1 ns must fail it.
VIEW_AGAINST_FLAT = scripts/compare_views.py --sdc $(TOP_VIEW_SDC) --view slow $(1) \
    --view fast $(TOP_VIEWS)/fal_top_fast.lib --flat slow $(PORT_FIGURES)/slow --flat fast $(PORT_FIGURES)/fast
.PHONY: view-against-flat view-against-flat-bad
view-against-flat: fal_top-port-figures
	$(call VIEW_AGAINST_FLAT,$(TOP_VIEWS)/fal_top_slow.lib) > $(PORT_FIGURES)/compare.log; \
	status=$$?; cat $(PORT_FIGURES)/compare.log; exit $$status

view-against-flat-bad: fal_top-port-figures
	mkdir -p $(BUILD)/views_bad
	python3 tests/cases/view_setup_reduced.py $(TOP_VIEWS)/fal_top_slow.lib site0_vec_valid 0.1 \
	    $(BUILD)/views_bad/fal_top_slow_setup.lib
	! $(call VIEW_AGAINST_FLAT,$(BUILD)/views_bad/fal_top_slow_setup.lib) > $(BUILD)/views_bad/compare.log
	grep -E '^site vectors +setup +slow' $(BUILD)/views_bad/compare.log
	grep -Eq '^site vectors +setup +slow +[0-9]+ +site0_vec_valid .* FAIL' $(BUILD)/views_bad/compare.log
	@echo "the comparison rejects a view with a reduced setup, as it must"

# The partition's views against its routed netlist at each corner's scaled parasitics, port group
# by port group, at slow and fast in func. A view whose setup at one input was cut by 0.1 ns must
# fail it.
SITE_VIEW_AGAINST_TIMING = scripts/compare_views.py --level fal_site --sdc $(SITE_VIEW_SDC) --view slow $(1) \
    --view fast $(FAL_SITE_LIB_FAST) --flat slow $(SITE_FIGURES)/slow --flat fast $(SITE_FIGURES)/fast
.PHONY: fal_site-views-against-timing fal_site-views-against-timing-bad
fal_site-views-against-timing: fal_site-port-figures
	$(call SITE_VIEW_AGAINST_TIMING,$(FAL_SITE_LIB_SLOW)) > $(SITE_FIGURES)/compare.log; \
	status=$$?; cat $(SITE_FIGURES)/compare.log; exit $$status

fal_site-views-against-timing-bad: fal_site-port-figures
	mkdir -p $(BUILD)/views_bad
	python3 tests/cases/view_setup_reduced.py $(FAL_SITE_LIB_SLOW) vec_valid 0.1 \
	    $(BUILD)/views_bad/fal_site_slow_setup.lib
	! $(call SITE_VIEW_AGAINST_TIMING,$(BUILD)/views_bad/fal_site_slow_setup.lib) > $(BUILD)/views_bad/site_compare.log
	grep -E '^site vectors +setup +slow' $(BUILD)/views_bad/site_compare.log
	grep -Eq '^site vectors +setup +slow +[0-9]+ +vec_valid .* FAIL' $(BUILD)/views_bad/site_compare.log
	@echo "the comparison rejects a partition view with a reduced setup, as it must"

# Antenna check of the top's merged layout with the stricter deck, and the same check seen to
# fail on a bad input. Sign-off's own antenna check reads the router's view, which has no antenna
# values for the partition's pins.
.PHONY: fal_top-antenna antenna-bad
fal_top-antenna: fal_top
	scripts/check_antenna.sh $(BUILD)/fal_top/fal_top.gds fal_top $(BUILD)/antenna/fal_top $(THREADS)

antenna-bad:
	mkdir -p $(BUILD)/antenna/bad
	$(PYTHON_EXE) tests/cases/antenna_bad.py $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    $(BUILD)/antenna/bad/antenna_bad.gds
	! scripts/check_antenna.sh $(BUILD)/antenna/bad/antenna_bad.gds antenna_bad $(BUILD)/antenna/bad $(THREADS) \
	    > $(BUILD)/antenna/bad/check.log
	cat $(BUILD)/antenna/bad/check.log
	grep -Eq '^ANTENNA FAIL antenna_bad: [1-9][0-9]* markers' $(BUILD)/antenna/bad/check.log
