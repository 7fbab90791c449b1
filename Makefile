include tools/tools.mk
include checks/checks.mk
include checks/measure.mk

TOP = ete
N_PHASES ?= $(shell sed -n "s/.*parameter int N_PHASES = \([0-9]*\).*/\1/p" rtl/ete.sv)
BUILD = build/ete
HASH = $(BUILD)/hash
RTL = $(sort $(wildcard rtl/*.sv))
FUNC_SDC = constraints/ete_func.sdc
SHIFT_SDC = constraints/ete_shift.sdc
FLOW_COMMON = flow/libs.tcl flow/settings.tcl
SIGNOFF_CONFIG = signoff/$(TOP).toml

export BUILD
export SDC = $(FUNC_SDC)
export SHIFT_SDC

hashes = $(foreach file,$(1),$(HASH)/$(file).sha)

.PHONY: all synth floorplan place reports picture check-floorplan check-floorplan-bad check-function own-checks ci ci-flow equiv handoff \
    drc-extra decap-trial signoff signoff-base signoff-release signoff-grade signoff-compact layout-picture groups clean FORCE
.PRECIOUS: $(HASH)/%.sha
.DELETE_ON_ERROR:

all: reports check-floorplan

# a stage reruns only when the content of an input changes
$(HASH)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ 2>/dev/null || sha256sum $* > $@

$(BUILD)/parameters: FORCE
	@mkdir -p $(@D)
	@echo "N_PHASES=$(N_PHASES)" | cmp -s - $@ 2>/dev/null || echo "N_PHASES=$(N_PHASES)" > $@

# synthesis
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(call hashes,$(SYNTH_SCRIPT) $(RTL) $(FUNC_SDC) $(BUILD)/parameters)
	@mkdir -p $(BUILD)/logs
	$(SYNTH) $(SYNTH_SCRIPT) $(BUILD) $(N_PHASES) $(TOP) $(RTL) > $(BUILD)/logs/synth.log 2>&1

# layout stages, each from the previous database
$(BUILD)/2_floorplan.odb: $(call hashes,flow/floorplan.tcl $(FLOW_COMMON) $(FUNC_SDC) $(BUILD)/synth.v)
	$(PNR) flow/floorplan.tcl > $(BUILD)/logs/2_floorplan.log 2>&1
$(BUILD)/3_macros.odb: $(call hashes,flow/macros.tcl $(FLOW_COMMON) $(BUILD)/2_floorplan.odb)
	$(PNR) flow/macros.tcl > $(BUILD)/logs/3_macros.log 2>&1
$(BUILD)/4_pins.odb: $(call hashes,flow/pins.tcl $(FLOW_COMMON) $(BUILD)/3_macros.odb)
	$(PNR) flow/pins.tcl > $(BUILD)/logs/4_pins.log 2>&1
$(BUILD)/5_pdn.odb: $(call hashes,flow/pdn.tcl $(FLOW_COMMON) $(BUILD)/4_pins.odb)
	$(PNR) flow/pdn.tcl > $(BUILD)/logs/5_pdn.log 2>&1
$(BUILD)/6_scan_swap.odb: $(call hashes,flow/scan_swap.tcl $(FLOW_COMMON) $(BUILD)/5_pdn.odb)
	$(PNR) flow/scan_swap.tcl > $(BUILD)/logs/6_scan_swap.log 2>&1
$(BUILD)/7_place_gp.odb: $(call hashes,flow/place_global.tcl flow/row_complete_place.tcl $(FLOW_COMMON) $(FUNC_SDC) $(BUILD)/6_scan_swap.odb)
	$(PNR) flow/place_global.tcl > $(BUILD)/logs/7_place_gp.log 2>&1
$(BUILD)/8_scan_stitch.odb: $(call hashes,flow/scan_stitch.tcl $(FLOW_COMMON) $(BUILD)/7_place_gp.odb)
	$(PNR) flow/scan_stitch.tcl > $(BUILD)/logs/8_scan_stitch.log 2>&1
$(BUILD)/9_place_detail.odb: $(call hashes,flow/place_detail.tcl $(FLOW_COMMON) $(FUNC_SDC) $(BUILD)/8_scan_stitch.odb)
	$(PNR) flow/place_detail.tcl > $(BUILD)/logs/9_place_detail.log 2>&1
$(BUILD)/8_scan_stitch.def: $(BUILD)/8_scan_stitch.odb
$(BUILD)/9_place_detail.def: $(BUILD)/9_place_detail.odb

floorplan: $(BUILD)/5_pdn.odb
place: $(BUILD)/9_place_detail.odb

# clock tree, repair at both corners, routing and fill; the fill reads the route ECO's database in
# a build that has one
ROUTED_STAGE = 13_detailed_route
$(BUILD)/10_cts.odb: $(call hashes,flow/cts.tcl $(FLOW_COMMON) $(FUNC_SDC) $(BUILD)/9_place_detail.odb)
	$(PNR) flow/cts.tcl > $(BUILD)/logs/10_cts.log 2>&1
$(BUILD)/11_cts_repair.odb: $(call hashes,flow/cts_repair.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC) $(BUILD)/10_cts.odb)
	$(PNR) flow/cts_repair.tcl > $(BUILD)/logs/11_cts_repair.log 2>&1
$(BUILD)/12_global_route.odb: $(call hashes,flow/global_route.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC) $(BUILD)/11_cts_repair.odb)
	$(PNR) flow/global_route.tcl > $(BUILD)/logs/12_global_route.log 2>&1
$(BUILD)/13_detailed_route.odb: $(call hashes,flow/detailed_route.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC) $(BUILD)/12_global_route.odb)
	$(PNR) flow/detailed_route.tcl > $(BUILD)/logs/13_detailed_route.log 2>&1
$(BUILD)/14_route_eco.odb: $(call hashes,flow/route_eco.tcl flow/split_nets.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC) $(BUILD)/13_detailed_route.odb)
	$(PNR) flow/route_eco.tcl > $(BUILD)/logs/14_route_eco.log 2>&1
$(BUILD)/final.odb: $(call hashes,flow/final.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC) $(BUILD)/$(ROUTED_STAGE).odb)
	ROUTED_STAGE=$(ROUTED_STAGE) $(PNR) flow/final.tcl > $(BUILD)/logs/final.log 2>&1
$(BUILD)/12_global_route.guide: $(BUILD)/12_global_route.odb
$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb

cts: $(BUILD)/11_cts_repair.odb
route: $(BUILD)/final.odb

# GDS, the DEF streamed by KLayout with the kit's cell and SRAM layouts, as the stock flow does
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
GDS_CELLS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
# the SRAM LEF names bit-cell views that have no layout of their own
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# the technology file's LEF paths count from the DEF's folder, or the GDS loses its vias
$(BUILD)/klayout.lyt: $(call hashes,$(PLATFORM_DIR)/sg13g2.lyt)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt --output $@ \
	    --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef) \
	    --reference-dir $(BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map

layout: $(BUILD)/final.gds
$(BUILD)/final.gds: $(call hashes,$(BUILD)/final.def $(BUILD)/klayout.lyt)
	klayout -zz -rd design_name=$(TOP) -rd in_def=$(BUILD)/final.def -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/gds.log 2>&1

# routed reports, one session for each mode
routed-reports: $(BUILD)/reports/routed_func.rpt $(BUILD)/reports/routed_shift.rpt
$(BUILD)/reports/routed_func.rpt: $(call hashes,flow/report_routed.tcl $(FLOW_COMMON) $(FUNC_SDC) $(BUILD)/final.odb)
	@mkdir -p $(@D)
	SDC=$(FUNC_SDC) REPORT=$@ $(PNR) flow/report_routed.tcl > $(BUILD)/logs/report_routed_func.log 2>&1
$(BUILD)/reports/routed_shift.rpt: $(call hashes,flow/report_routed.tcl $(FLOW_COMMON) $(SHIFT_SDC) $(BUILD)/final.odb)
	@mkdir -p $(@D)
	SDC=$(SHIFT_SDC) REPORT=$@ $(PNR) flow/report_routed.tcl > $(BUILD)/logs/report_routed_shift.log 2>&1

include handoff.mk

# the whole sign-off, both modes and every corner, of the base and rev B, each part as soon as its
# layout stands, then the 160 MHz grade's and the compact derivative's with its ECO; make -j 3 runs the
# three side by side, and make -j 8 every part, best with SIGNOFF_JOBS=4
# SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_FLAGS =
SIGNOFF_JOBS = 8
signoff: signoff-release signoff-grade signoff-compact

signoff-release:
	$(MAKE) signoff-parts
	$(MAKE) seeds revb-seeds

signoff-grade: grade-sources
	$(grade_make) signoff-parts
	$(grade_make) seeds revb-seeds

# the derivative, then its metal-only ECO on the derivative's routed database
signoff-compact: compact-signoff
	$(MAKE) compact-eco1-signoff

# the random seeds that failed outside the configured runs, each a run of the configuration's second
# list, on the RTL and both netlists
.PHONY: seeds
seeds: $(BUILD)/final.v
	@mkdir -p $(BUILD)/logs
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,gatesim -j 4 -D runs=seeds -D build=$(BUILD) --out $(BUILD)/seeds \
	    > $(BUILD)/logs/seeds.log 2>&1

.PHONY: signoff-parts signoff-base-checks
signoff-parts: signoff-base-checks revb-signoff

signoff-base-checks: signoff-base
	$(MAKE) own-checks

signoff-base: $(BUILD)/final.gds $(BUILD)/final.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D build=$(BUILD) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	    > $(BUILD)/logs/signoff.log 2>&1

# the kit's extra DRC rules, once, from a copy of the configuration with that one setting on
drc-extra: $(BUILD)/final.gds $(BUILD)/final.def
	mkdir -p $(BUILD)/extra_rules
	sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG) > $(BUILD)/extra_rules/$(notdir $(SIGNOFF_CONFIG))
	grep -q '^extra_rules = true$$' $(BUILD)/extra_rules/$(notdir $(SIGNOFF_CONFIG))
	signoff run $(BUILD)/extra_rules/$(notdir $(SIGNOFF_CONFIG)) --only drc -D build=$(BUILD) --out $(BUILD)/extra_rules/out \
	    > $(BUILD)/extra_rules/run.log 2>&1

# decap trial: a copy of the routed base refilled with decap cells, streamed and checked by DRC alone
DECAP = build/ete_decap
decap-trial: $(DECAP)/signoff/report.json
$(DECAP)/final.def: $(call hashes,flow/decap_trial.tcl flow/settings.tcl $(BUILD)/final.odb)
	@mkdir -p $(DECAP)/logs
	BASE_BUILD=$(BUILD) BUILD=$(DECAP) $(PNR) flow/decap_trial.tcl > $(DECAP)/logs/decap_trial.log 2>&1
$(DECAP)/klayout.lyt: $(call hashes,$(PLATFORM_DIR)/sg13g2.lyt)
	@mkdir -p $(DECAP)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt --output $@ \
	    --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef) \
	    --reference-dir $(DECAP) --map-files $(PLATFORM_DIR)/sg13g2.map
$(DECAP)/final.gds: $(call hashes,$(DECAP)/final.def $(DECAP)/klayout.lyt)
	klayout -zz -rd design_name=$(TOP) -rd in_def=$(DECAP)/final.def -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(DECAP)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(DECAP)/logs/gds.log 2>&1
$(DECAP)/signoff/report.json: $(DECAP)/final.gds $(DECAP)/final.def
	cp $(BUILD)/synth.v $(DECAP)/synth.v
	signoff run signoff/$(TOP).toml --only drc -j 6 -D build=$(DECAP) --out $(DECAP)/signoff > $(DECAP)/logs/drc.log 2>&1 || true
	test -s $@

# the project's own checks on the routed layout, and each one failing on its bad case
own-checks: $(BUILD)/final.odb $(BUILD)/final.v
	$(MAKE) check-scan check-reset-x check-routed check-loops check-revb check-reset-spread
	! $(MAKE) check-scan-bad > $(BUILD)/logs/check_scan_bad.log 2>&1
	! $(MAKE) check-reset-spread-bad > $(BUILD)/logs/check_reset_spread_bad.log 2>&1
	! $(MAKE) check-reset-x-bad > $(BUILD)/logs/check_reset_x_bad.log 2>&1
	! $(MAKE) check-routed-bad > $(BUILD)/logs/check_routed_bad.log 2>&1
	! $(MAKE) check-loops-bad > $(BUILD)/logs/check_loops_bad.log 2>&1
	! $(MAKE) check-revb-bad > $(BUILD)/logs/check_revb_bad.log 2>&1

# placed reports and picture
reports: $(BUILD)/reports/placed.rpt
$(BUILD)/reports/placed.rpt: $(call hashes,flow/report_placed.tcl $(FLOW_COMMON) $(FUNC_SDC) $(BUILD)/9_place_detail.odb)
	@mkdir -p $(@D)
	$(PNR) flow/report_placed.tcl > $(BUILD)/logs/report_placed.log 2>&1

picture: doc/ete_placement.png
doc/ete_placement.png: $(call hashes,flow/picture.tcl $(BUILD)/9_place_detail.def)
	PICTURE=$@ PICTURE_DEF=$(BUILD)/9_place_detail.def QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1

LAYOUT_PICTURE = doc/ete_layout.png
layout-picture: $(LAYOUT_PICTURE)
$(LAYOUT_PICTURE): $(call hashes,flow/picture.tcl $(BUILD)/final.def)
	PICTURE=$@ PICTURE_DEF=$(BUILD)/final.def QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/picture.tcl > $(BUILD)/logs/layout_picture.log 2>&1

# floorplan and scan targets
check-floorplan: $(BUILD)/9_place_detail.odb
	CHECK_DB=$(BUILD)/9_place_detail.odb CHECK_SETTINGS=flow/settings.tcl $(PNR) flow/check_floorplan.tcl

# expected to fail on one item alone, head 1's row banks set to R0
check-floorplan-bad: $(BUILD)/9_place_detail.odb
	CHECK_DB=$(BUILD)/9_place_detail.odb CHECK_SETTINGS=tests/cases/head1_banks_r0.tcl \
	    $(PNR) flow/check_floorplan.tcl

# RTL checks: lock, design, the testbench on the RTL, coverage and mutants
check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -D build=$(BUILD)

# CI: the RTL checks, synthesis through global placement and stitching, the flow's checks, then equivalence
ci: check-function ci-flow
	$(MAKE) check-compare-mutant
	! $(MAKE) check-compare-mutant-bad > $(BUILD)/logs/check_compare_mutant_bad.log 2>&1
	$(MAKE) check-zones-bad > $(BUILD)/logs/check_zones_bad.log 2>&1
	$(MAKE) check-pulse-bad > $(BUILD)/logs/check_pulse_bad.log 2>&1
	$(MAKE) check-probes > $(BUILD)/logs/check_probes.log 2>&1
	$(MAKE) check-probes-bad > $(BUILD)/logs/check_probes_bad.log 2>&1
	$(MAKE) revb-ci
	$(MAKE) grade-ci
	$(MAKE) compact-ci
	$(MAKE) compact-eco1-ci

ci-flow: $(BUILD)/8_scan_stitch.odb
	SDC=$(FUNC_SDC) CHECK_DB=$(BUILD)/8_scan_stitch.odb $(PNR) flow/ci_checks.tcl > $(BUILD)/logs/ci_func.log 2>&1
	SDC=$(SHIFT_SDC) CHECK_DB=$(BUILD)/8_scan_stitch.odb $(PNR) flow/ci_checks.tcl > $(BUILD)/logs/ci_shift.log 2>&1
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/8_scan_stitch.def -D build=$(BUILD) --out $(BUILD)/signoff.early \
	    > $(BUILD)/logs/early.log 2>&1
	$(MAKE) equiv
	$(MAKE) check-floorplan > $(BUILD)/logs/check_floorplan.log 2>&1
	! $(MAKE) check-floorplan-bad > $(BUILD)/logs/check_floorplan_bad.log 2>&1
	grep '^FAIL' $(BUILD)/logs/check_floorplan_bad.log | cmp -s - tests/cases/head1_banks_r0.fail \
	    || { echo "the floorplan check's bad case failed on other items than its own"; exit 1; }

equiv: $(BUILD)/equivalence/report.json
$(BUILD)/equivalence/report.json: $(call hashes,$(RTL) $(BUILD)/8_scan_stitch.odb $(EQUIV_JOB) flow/equiv_netlist.tcl)
	rm -rf $(BUILD)/equivalence && mkdir -p $(BUILD)/equivalence/in
	$(EQUIV_REF) $(BUILD)/equivalence/in/ref.v $(RTL) > $(BUILD)/logs/equiv_ref.log 2>&1
	EQUIV_NETLIST=$(BUILD)/equivalence/in/net.v $(PNR) flow/equiv_netlist.tcl > $(BUILD)/logs/equiv_netlist.log 2>&1
	cp -r $(BUILD)/synth_stages $(BUILD)/equivalence/in/stages
	sed -e 's|@KIT@|$(PDK_ROOT)/ihp-sg13g2/libs.ref|g' -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
	    $(EQUIV_JOB) > $(BUILD)/equivalence/job.yaml
	cd $(BUILD)/equivalence && $(EQUIV) job.yaml > run.log 2>&1

clean:
	rm -rf $(BUILD)

include revb.mk
include sweep.mk
include grade.mk
include compact.mk
include compact_eco.mk
include compact_eco1_bad.mk

# worst path of each budgeted group, GROUP_STAGE=9_place_detail, 11_cts_repair, 12_global_route or final
GROUP_STAGE = 9_place_detail
# it reads whatever database the build folder holds, which it never rebuilds
groups:
	@test -s $(BUILD)/$(GROUP_STAGE).odb || { echo "no database $(BUILD)/$(GROUP_STAGE).odb"; exit 1; }
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	GROUP_STAGE=$(GROUP_STAGE) REPORT=$(BUILD)/reports/groups_$(GROUP_STAGE).rpt $(PNR) flow/report_groups.tcl \
	    > $(BUILD)/logs/groups_$(GROUP_STAGE).log 2>&1
