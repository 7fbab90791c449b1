# rev B: the frozen base's RTL, model and testbench with the patches of eco/ applied in a copy,
# synthesized alike, and laid out as an ECO on the base's routed database
REVB = build/ete_revb
REVB_PATCHES ?= eco/rtl.patch eco/tb.patch
REVB_NEW_RTL = underrun_guard.sv
REVB_RTL = $(sort $(patsubst rtl/%,$(REVB)/rtl/%,$(RTL)) $(addprefix $(REVB)/rtl/,$(REVB_NEW_RTL)))
REVB_SOURCES = $(REVB_RTL) $(REVB)/model/ete_model.sv $(REVB)/tb/ete_tb.sv
KIT_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: revb-sources revb-synth revb-layout revb-signoff revb-own-checks revb-check-function revb-ci check-eco-budget check-eco-budget-bad

# patched copies, rewritten only where their content changes
revb-sources: $(REVB)/sources.stamp
$(REVB)/sources.stamp: $(call hashes,$(RTL) model/ete_model.sv tb/ete_tb.sv $(REVB_PATCHES))
	rm -rf $(REVB)/patched && mkdir -p $(REVB)/patched
	cp -r rtl model tb $(REVB)/patched/
	for patch in $(REVB_PATCHES); do patch -p1 -s -d $(REVB)/patched < $$patch || exit 1; done
	for folder in rtl model tb; do \
	    mkdir -p $(REVB)/$$folder; \
	    for file in $(REVB)/patched/$$folder/*; do \
	        cmp -s $$file $(REVB)/$$folder/$${file##*/} || cp $$file $(REVB)/$$folder/ || exit 1; \
	    done; \
	done
	touch $@
$(REVB_SOURCES): | $(REVB)/sources.stamp

revb-synth: $(REVB)/synth.v
$(REVB)/synth.v: $(call hashes,$(REVB_RTL) $(SYNTH_SCRIPT) $(FUNC_SDC) $(BUILD)/parameters)
	@mkdir -p $(REVB)/logs
	$(SYNTH) $(SYNTH_SCRIPT) $(REVB) $(N_PHASES) $(TOP) $(REVB_RTL) > $(REVB)/logs/synth.log 2>&1

# the patch: rev B logic that the routed base does not hold, as edits of its database
$(REVB)/eco_edits.tcl: $(call hashes,$(REVB)/synth.v $(BUILD)/final.v flow/eco_match.py flow/eco_roles.py)
	@mkdir -p $(REVB)/logs $(REVB)/reports
	PYTHONPATH=flow python3 flow/eco_match.py --roles eco_roles --base $(BUILD)/final.v --revised $(REVB)/synth.v \
	    --liberty $(KIT_LIBERTY) --remap "$(ECO_REMAP)" --work $(REVB)/patch \
	    --mend --tcl $@ --summary $(REVB)/reports/eco_patch.rpt > $(REVB)/logs/eco_patch.log 2>&1

# the ECO stage on the base's final database
revb-layout: $(REVB)/final.gds
$(REVB)/final.odb: $(call hashes,$(REVB)/eco_edits.tcl $(BUILD)/final.odb flow/eco_revb.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC))
	BASE_BUILD=$(BUILD) BUILD=$(REVB) ECO_EDITS=$(REVB)/eco_edits.tcl $(PNR) flow/eco_revb.tcl > $(REVB)/logs/eco.log 2>&1
$(REVB)/final.def $(REVB)/final.v: $(REVB)/final.odb

$(REVB)/klayout.lyt: $(call hashes,$(PLATFORM_DIR)/sg13g2.lyt)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt --output $@ \
	    --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef) \
	    --reference-dir $(REVB) --map-files $(PLATFORM_DIR)/sg13g2.map

$(REVB)/final.gds: $(call hashes,$(REVB)/final.def $(REVB)/klayout.lyt)
	klayout -zz -rd design_name=$(TOP) -rd in_def=$(REVB)/final.def -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(REVB)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(REVB)/logs/gds.log 2>&1

# the whole sign-off of rev B, then the project's own checks on its layout
REVB_SIGNOFF_OUT = $(REVB)/signoff
revb-signoff: $(REVB)/final.gds $(REVB)/final.def $(REVB_SOURCES)
	signoff run signoff/$(TOP)_revb.toml -j 8 -D build=$(REVB) -D base=$(BUILD) --out $(REVB_SIGNOFF_OUT) \
	    $(SIGNOFF_FLAGS) > $(REVB)/logs/signoff.log 2>&1
	$(MAKE) revb-own-checks

revb-own-checks: $(REVB)/final.odb $(REVB)/final.v $(REVB_SOURCES)
	$(MAKE) check-scan check-reset-x check-routed check-loops BUILD=$(REVB) RTL="$(REVB_RTL)" REVISION=1
	$(MAKE) check-eco-budget
	! $(MAKE) check-eco-budget-bad > $(REVB)/logs/check_eco_budget_bad.log 2>&1

# cells added, resized or moved by the patch, against the rev B budget
ECO_BUDGET = 200
check-eco-budget:
	python3 checks/eco_budget.py $(REVB)/reports/eco_patch.rpt $(BUILD)/final.def $(REVB)/final.def --budget $(ECO_BUDGET)

# expected to fail, the case gives a budget of 10 cells
check-eco-budget-bad:
	python3 checks/eco_budget.py $(REVB)/reports/eco_patch.rpt $(BUILD)/final.def $(REVB)/final.def --budget 10

# RTL checks of rev B, and its constraints on its synthesized netlist
revb-check-function: $(REVB_SOURCES)
	signoff run signoff/$(TOP)_revb.toml --only lock,design,bench,coverage,mutants -D build=$(REVB) -D base=$(BUILD)

revb-ci: revb-check-function $(REVB)/synth.v
	signoff run signoff/$(TOP)_revb.toml --early $(REVB)/synth.v -D build=$(REVB) -D base=$(BUILD) > $(REVB)/logs/early.log 2>&1
