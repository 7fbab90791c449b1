include tools/tools.mk

TOP = ete
N_PHASES ?= $(shell sed -n "s/.*parameter int N_PHASES = \([0-9]*\).*/\1/p" rtl/ete.sv)
BUILD = build/ete
HASH = $(BUILD)/hash
RTL = $(sort $(wildcard rtl/*.sv))
FUNC_SDC = constraints/ete_func.sdc
SHIFT_SDC = constraints/ete_shift.sdc
FLOW_COMMON = flow/libs.tcl flow/settings.tcl

export BUILD
export SDC = $(FUNC_SDC)

hashes = $(foreach file,$(1),$(HASH)/$(file).sha)

.PHONY: all synth floorplan place reports picture check-floorplan check-floorplan-bad check-function ci equiv clean FORCE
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
$(BUILD)/7_place_gp.odb: $(call hashes,flow/place_global.tcl $(FLOW_COMMON) $(FUNC_SDC) $(BUILD)/6_scan_swap.odb)
	$(PNR) flow/place_global.tcl > $(BUILD)/logs/7_place_gp.log 2>&1
$(BUILD)/8_scan_stitch.odb: $(call hashes,flow/scan_stitch.tcl $(FLOW_COMMON) $(BUILD)/7_place_gp.odb)
	$(PNR) flow/scan_stitch.tcl > $(BUILD)/logs/8_scan_stitch.log 2>&1
$(BUILD)/9_place_detail.odb: $(call hashes,flow/place_detail.tcl $(FLOW_COMMON) $(FUNC_SDC) $(BUILD)/8_scan_stitch.odb)
	$(PNR) flow/place_detail.tcl > $(BUILD)/logs/9_place_detail.log 2>&1
$(BUILD)/8_scan_stitch.def: $(BUILD)/8_scan_stitch.odb
$(BUILD)/9_place_detail.def: $(BUILD)/9_place_detail.odb

floorplan: $(BUILD)/5_pdn.odb
place: $(BUILD)/9_place_detail.odb

# placed reports and picture
reports: $(BUILD)/reports/placed.rpt
$(BUILD)/reports/placed.rpt: $(call hashes,flow/report_placed.tcl $(FLOW_COMMON) $(FUNC_SDC) $(BUILD)/9_place_detail.odb)
	@mkdir -p $(@D)
	$(PNR) flow/report_placed.tcl > $(BUILD)/logs/report_placed.log 2>&1

picture: doc/ete_placement.png
doc/ete_placement.png: $(call hashes,flow/picture.tcl $(BUILD)/9_place_detail.def)
	PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1

# floorplan and scan targets
check-floorplan: $(BUILD)/9_place_detail.odb
	CHECK_DB=$(BUILD)/9_place_detail.odb CHECK_SETTINGS=flow/settings.tcl $(PNR) flow/check_floorplan.tcl

# expected to fail, the case sets head 1's row banks to R0
check-floorplan-bad: $(BUILD)/9_place_detail.odb
	CHECK_DB=$(BUILD)/9_place_detail.odb CHECK_SETTINGS=tests/cases/head1_banks_r0.tcl \
	    $(PNR) flow/check_floorplan.tcl

# RTL checks: lock, design, the testbench on the RTL and its mutants
check-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants

# CI: the RTL checks, synthesis through global placement and stitching, the flow's checks, then equivalence
ci: check-function $(BUILD)/8_scan_stitch.odb
	SDC=$(FUNC_SDC) CHECK_DB=$(BUILD)/8_scan_stitch.odb $(PNR) flow/ci_checks.tcl > $(BUILD)/logs/ci_func.log 2>&1
	SDC=$(SHIFT_SDC) CHECK_DB=$(BUILD)/8_scan_stitch.odb $(PNR) flow/ci_checks.tcl > $(BUILD)/logs/ci_shift.log 2>&1
	signoff run signoff/$(TOP).toml --early $(BUILD)/8_scan_stitch.def > $(BUILD)/logs/early.log 2>&1
	$(MAKE) equiv
	! $(MAKE) check-floorplan-bad > $(BUILD)/logs/check_floorplan_bad.log 2>&1

equiv: $(BUILD)/eqcheck/report.json
$(BUILD)/eqcheck/report.json: $(call hashes,$(RTL) $(BUILD)/8_scan_stitch.odb $(EQUIV_JOB) flow/equiv_netlist.tcl)
	rm -rf $(BUILD)/eqcheck && mkdir -p $(BUILD)/eqcheck/in
	$(EQUIV_REF) $(BUILD)/eqcheck/in/ref.v $(RTL) > $(BUILD)/logs/equiv_ref.log 2>&1
	EQUIV_NETLIST=$(BUILD)/eqcheck/in/net.v $(PNR) flow/equiv_netlist.tcl > $(BUILD)/logs/equiv_netlist.log 2>&1
	cp -r $(BUILD)/synth_stages $(BUILD)/eqcheck/in/stages
	sed -e 's|@KIT@|$(PDK_ROOT)/ihp-sg13g2/libs.ref|g' -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
	    $(EQUIV_JOB) > $(BUILD)/eqcheck/job.yaml
	cd $(BUILD)/eqcheck && $(EQUIV) job.yaml > run.log 2>&1

clean:
	rm -rf $(BUILD)
