# compact derivative: rev B's function at 137.5 MHz in a 2,200 x 1,120 um slot, a new layout from
# the 160 MHz grade's rev B RTL, synthesized whole with the release's clock and scripts
COMPACT = build/ete_compact
COMPACT_PATCHES = grade/rtl.patch grade/revb_rtl.patch eco/tb.patch compact/rtl.patch compact/model.patch compact/tb.patch
COMPACT_SETTINGS_FILE = flow/compact.tcl
SPARE_FLOW = flow/spares.tcl flow/spare_grid.tcl flow/spare_targets.tcl
COMPACT_RTL = $(sort $(addprefix $(COMPACT)/rtl/,$(notdir $(FROZEN_RTL)) underrun_guard.sv revision_code.sv))
COMPACT_SOURCES = $(COMPACT_RTL) $(COMPACT)/model/ete_model.sv $(COMPACT)/tb/ete_tb.sv

.PHONY: compact-sources compact-synth compact-place compact-cts compact-route compact-layout compact-reports \
    compact-routed-reports compact-check-function compact-ci compact-equiv compact-signoff compact-own-checks \
    compact-seeds compact-handoff compact-layout-picture compact-groups compact-check-floorplan \
    compact-check-floorplan-bad compact-drc-extra compact-check-compare-mutant compact-check-loops-placed compact-check-loops-placed-bad compact-sram-window compact-figures \
    compact-check-spares compact-check-spares-routed compact-check-spares-bad compact-spare-list

# patched copies, rewritten only where their content changes
.PRECIOUS: $(COMPACT)/hash/%.sha
$(COMPACT)/hash/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ 2>/dev/null || sha256sum $* > $@

compact-sources: $(COMPACT)/sources.stamp
$(COMPACT)/sources.stamp: $(foreach file,$(FROZEN_RTL) model/ete_model.sv tb/ete_tb.sv $(COMPACT_PATCHES),$(COMPACT)/hash/$(file).sha)
	rm -rf $(COMPACT)/patched && mkdir -p $(COMPACT)/patched
	cp -r rtl model tb $(COMPACT)/patched/
	for patch in $(COMPACT_PATCHES); do patch -p1 -s -d $(COMPACT)/patched < $$patch || exit 1; done
	for folder in rtl model tb; do \
	    mkdir -p $(COMPACT)/$$folder; \
	    for file in $(COMPACT)/patched/$$folder/*; do \
	        cmp -s $$file $(COMPACT)/$$folder/$${file##*/} || cp $$file $(COMPACT)/$$folder/ || exit 1; \
	    done; \
	done
	touch $@
$(COMPACT_SOURCES): | $(COMPACT)/sources.stamp

# the release's stage rules on the derivative's folder, sources and settings
compact_make = $(MAKE) BUILD=$(COMPACT) RTL="$(COMPACT_RTL)" GRADE_SETTINGS=$(COMPACT_SETTINGS_FILE) \
    FLOW_COMMON="$(FLOW_COMMON) $(COMPACT_SETTINGS_FILE) $(SPARE_FLOW)" SIGNOFF_CONFIG=signoff/$(TOP)_compact.toml \
    MEASURE_SETTINGS=checks/measure_settings_compact.tcl MEASURE_BAD=_compact REVISION=16 ROUTED_STAGE=14_route_eco

compact-synth: compact-sources
	$(compact_make) synth
compact-place: compact-sources
	$(compact_make) place reports
compact-cts: compact-sources
	$(compact_make) cts
compact-route: compact-sources
	$(compact_make) route routed-reports
compact-layout: compact-sources
	$(compact_make) layout
compact-layout-picture: compact-sources
	$(compact_make) layout-picture LAYOUT_PICTURE=doc/ete_compact_layout.png
compact-groups: compact-sources
	$(compact_make) groups
compact-drc-extra: compact-sources
	$(compact_make) drc-extra
# the phase compare's mutant that only the sign bit hides, proved on the derivative's trigger generator
compact-check-compare-mutant: compact-sources
	$(compact_make) check-compare-mutant COMPARE_RTL=$(COMPACT)/rtl/trigger_generator.sv \
	    COMPARE_MODULES=$(COMPACT)/rtl/underrun_guard.sv
	mkdir -p $(COMPACT)/logs
	! $(compact_make) check-compare-mutant-bad COMPARE_RTL=$(COMPACT)/rtl/trigger_generator.sv \
	    COMPARE_MODULES=$(COMPACT)/rtl/underrun_guard.sv > $(COMPACT)/logs/check_compare_mutant_bad.log 2>&1
	grep -q 'Found 4 unproven' $(COMPACT)/checks/bad/compare_mutant/proof.log
compact-equiv: compact-sources
	$(compact_make) equiv
compact-handoff: compact-sources
	$(compact_make) handoff
compact-check-floorplan: compact-sources
	$(compact_make) check-floorplan
compact-check-floorplan-bad: compact-sources
	$(compact_make) check-floorplan-bad

compact-check-function: compact-sources
	signoff run signoff/$(TOP)_compact.toml --only lock,design,bench,coverage,mutants

# every loop and the SRAM reads at the first placement, on placement parasitics
compact-check-loops-placed: compact-sources
	$(compact_make) check-loops MEASURE_DB=$(COMPACT)/9_place_detail.odb MEASURE_PARASITICS=placement \
	    MEASURE_SETTINGS=checks/measure_settings_compact_placed.tcl LOOPS_REPORT=loops_placed

# expected to fail, the case asks every loop for a whole period of slack
compact-check-loops-placed-bad: compact-sources
	$(compact_make) check-loops MEASURE_DB=$(COMPACT)/9_place_detail.odb MEASURE_PARASITICS=placement \
	    MEASURE_SETTINGS=tests/cases/loop_slack_period_compact.tcl LOOPS_REPORT=loops_placed_bad

# spare clusters: count, kinds, coverage, the guards' and the register file's clusters, and the
# spare flops on ungated leaves and in chains, on the first placement and on the routed database
SPARE_CHECK = GRADE_SETTINGS=$(COMPACT_SETTINGS_FILE) $(PNR) flow/check_spares.tcl
compact-check-spares: compact-sources
	$(compact_make) place
	CHECK_DB=$(COMPACT)/9_place_detail.odb CHECK_SETTINGS=flow/settings.tcl $(SPARE_CHECK)
compact-check-spares-routed:
	@test -s $(COMPACT)/final.odb || { echo "no database $(COMPACT)/final.odb"; exit 1; }
	CHECK_DB=$(COMPACT)/final.odb CHECK_SETTINGS=flow/settings.tcl $(SPARE_CHECK)

# expected to fail on its coverage item alone, the case asks for every row point within 60 um
compact-check-spares-bad: compact-sources
	$(compact_make) place
	CHECK_DB=$(COMPACT)/9_place_detail.odb CHECK_SETTINGS=tests/cases/spare_radius_60.tcl $(SPARE_CHECK)

# the spares and their places for the ECO scripts, from the routed database
compact-spare-list:
	@test -s $(COMPACT)/final.odb || { echo "no database $(COMPACT)/final.odb"; exit 1; }
	SPARE_DB=$(COMPACT)/final.odb SPARE_LIST=compact/spares.csv $(PNR) flow/spare_list.tcl

compact-signoff: compact-sources
	$(compact_make) signoff-base
	$(MAKE) compact-own-checks
	$(compact_make) seeds

compact-own-checks: compact-sources
	$(compact_make) check-scan check-reset-x check-routed check-loops check-reset-spread
	$(MAKE) compact-check-spares-routed > $(COMPACT)/logs/check_spares_routed.log 2>&1
	! $(compact_make) check-scan-bad > $(COMPACT)/logs/check_scan_bad.log 2>&1
	! $(compact_make) check-reset-spread-bad > $(COMPACT)/logs/check_reset_spread_bad.log 2>&1
	! $(compact_make) check-reset-x-bad > $(COMPACT)/logs/check_reset_x_bad.log 2>&1
	! $(compact_make) check-routed-bad > $(COMPACT)/logs/check_routed_bad.log 2>&1
	! $(compact_make) check-loops-bad > $(COMPACT)/logs/check_loops_bad.log 2>&1

# the SRAM clock lead's window on the derivative's own binding paths, with sign-off's parasitics
compact-sram-window: compact-sources
	@test -s $(COMPACT)/signoff/parasitics/slow_1p08V_125C.spef || { echo "no sign-off parasitics in $(COMPACT)/signoff"; exit 1; }
	mkdir -p $(COMPACT)/checks
	NETLIST=$(COMPACT)/final.v TOP=$(TOP) SPEF_DIR=$(COMPACT)/signoff/parasitics SDC=$(FUNC_SDC) \
	    REPORT=$(COMPACT)/checks/sram_window.rpt $(RESET_SPREAD_TIMER) checks/sram_window.tcl \
	    > $(COMPACT)/checks/sram_window.log 2>&1

# the derivative's figures beside rev B's and release 1.3's, from sign-off reports and routed checks;
# COMPACT_13 is a build folder of the derivative made from the release 1.3 commit
COMPACT_13 = build/ete_compact_1.3
compact-figures:
	python3 checks/figures_beside.py --column "Rev B (build/ete_revb)=$(REVB),$(BUILD)/2_floorplan.rpt" \
	    --column "Derivative, release 1.5 (build/ete_compact)=$(COMPACT),$(COMPACT)/2_floorplan.rpt" \
	    --column "Derivative, release 1.3=$(COMPACT_13),$(COMPACT_13)/2_floorplan.rpt" \
	    --title "Compact derivative beside rev B" --out runs/compact_figures.rst

# the derivative's second run list, on the RTL and both netlists
compact-seeds: compact-sources
	$(compact_make) seeds

# CI: the RTL checks, the flow through global placement and stitching with the early check and
# equivalence, the floorplan check's bad case, the loop check at the first placement, the spare
# check and its bad case, and the compare mutant's proof
compact-ci: compact-sources
	signoff run signoff/$(TOP)_compact.toml --only lock,design,bench -D build=$(COMPACT) --out $(COMPACT)/ci
	$(compact_make) ci-flow
	$(MAKE) compact-check-loops-placed
	! $(MAKE) compact-check-loops-placed-bad > $(COMPACT)/logs/check_loops_placed_bad.log 2>&1
	$(MAKE) compact-check-spares > $(COMPACT)/logs/check_spares.log 2>&1
	! $(MAKE) compact-check-spares-bad > $(COMPACT)/logs/check_spares_bad.log 2>&1
	grep '^FAIL' $(COMPACT)/logs/check_spares_bad.log | cmp -s - tests/cases/spare_radius_60.fail \
	    || { echo "the spare check's bad case failed on other items than its own"; exit 1; }
	$(MAKE) compact-check-compare-mutant
