# revisions A1 and B1: the bridge fix as an ECO on each released layout, A1 on the base's routed
# database and B1 on rev B's, from patched copies of each revision's sources; the grade's run the
# same rules through grade_make, with its base and rev B as their starts
FIX_PATCHES = eco/bridge_rtl.patch eco/bridge_model.patch eco/bridge_tb.patch
# rev B's testbench already holds the switch of the model comparison that the base's patch adds
FIX_REVB_PATCHES = eco/bridge_rtl.patch eco/bridge_model.patch eco/bridge_tb_revb.patch
FIX_ECO_SCRIPT = flow/eco_bridge.tcl
FIX_ROLES = eco_bridge_roles
REVA1 = $(BUILD)_reva1
REVB1 = $(BUILD)_revb1
REVA1_BUDGET = 20
REVB1_BUDGET = 20
FIX_BUDGET_BAD = 2
# the revision that a fix folder holds, as the ECO budget check names it
fix_revision = $(if $(findstring _revb1,$(1)),B1,A1)

.PHONY: fix-sources fix-synth fix-layout fix-signoff fix-own-checks fix-check-function fix-ci fix-pulse-bad \
    fix-bench-sweep fix-handoff

# fix_rules folder, start, sources' folder, patches, new RTL files, ID revision, budget, swept tests
define fix_rules
$(1)_RTL = $$(sort $$(addprefix $(1)/rtl/,$$(notdir $$(RTL)) $(5)))
$(1)_SOURCES = $$($(1)_RTL) $(1)/model/ete_model.sv $(1)/tb/ete_tb.sv

$(1)/sources.stamp: $$(call hashes,$$(RTL) model/ete_model.sv tb/ete_tb.sv $(4))
	rm -rf $(1)/patched && mkdir -p $(1)/patched/rtl
	cp -r model tb $(1)/patched/
	cp $(3)/*.sv $(1)/patched/rtl/
	for patch in $(4); do patch -p1 -s -d $(1)/patched < $$$$patch || exit 1; done
	for folder in rtl model tb; do \
	    mkdir -p $(1)/$$$$folder; \
	    for file in $(1)/patched/$$$$folder/*; do \
	        cmp -s $$$$file $(1)/$$$$folder/$$$${file##*/} || cp $$$$file $(1)/$$$$folder/ || exit 1; \
	    done; \
	done
	touch $$@
$$($(1)_SOURCES): | $(1)/sources.stamp

$(1)/synth.v: $$(call hashes,$$($(1)_RTL) $$(SYNTH_SCRIPT) $$(FUNC_SDC) $$(BUILD)/parameters)
	@mkdir -p $(1)/logs
	$$(SYNTH) $$(SYNTH_SCRIPT) $(1) $$(N_PHASES) $$(TOP) $$($(1)_RTL) > $(1)/logs/synth.log 2>&1

# the fix's gates that the start does not hold, as edits of its database
$(1)/eco_edits.tcl: $$(call hashes,$(1)/synth.v $(2)/final.v flow/eco_match.py flow/$$(FIX_ROLES).py)
	@mkdir -p $(1)/logs $(1)/reports
	PYTHONPATH=flow python3 flow/eco_match.py --roles $$(FIX_ROLES) --prefix eco_bridge --base $(2)/final.v \
	    --revised $(1)/synth.v --liberty $$(KIT_LIBERTY) --remap "" --work $(1)/patch \
	    --mend --tcl $$@ --summary $(1)/reports/eco_patch.rpt > $(1)/logs/eco_patch.log 2>&1

$(1)/final.odb: $$(call hashes,$(1)/eco_edits.tcl $(2)/final.odb $$(FIX_ECO_SCRIPT) $$(FLOW_COMMON) $$(FUNC_SDC) $$(SHIFT_SDC))
	START_BUILD=$(2) BUILD=$(1) ECO_EDITS=$(1)/eco_edits.tcl $$(PNR) $$(FIX_ECO_SCRIPT) > $(1)/logs/eco.log 2>&1
$(1)/final.def $(1)/final.v: $(1)/final.odb

$(1)/klayout.lyt: $$(call hashes,$$(PLATFORM_DIR)/sg13g2.lyt)
	@mkdir -p $(1)
	python3 $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(PLATFORM_DIR)/sg13g2.lyt --output $$@ \
	    --lef-files $$(PLATFORM_DIR)/lef/sg13g2_tech.lef $$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $$(foreach macro,$$(MACROS),$$(KIT)/sg13g2_sram/lef/$$(macro).lef) \
	    --reference-dir $(1) --map-files $$(PLATFORM_DIR)/sg13g2.map

$(1)/final.gds: $$(call hashes,$(1)/final.def $(1)/klayout.lyt)
	klayout -zz -rd design_name=$$(TOP) -rd in_def=$(1)/final.def -rd in_files="$$(GDS_CELLS)" -rd seal_file="" \
	    -rd out_file=$$@ -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	    -r $$(FLOW_HOME)/util/def2stream.py > $(1)/logs/gds.log 2>&1

.PHONY: $(1)-signoff $(1)-own-checks $(1)-check-function $(1)-budget $(1)-budget-bad $(1)-seeds $(1)-bench-sweep
$(1)-signoff: $(1)/final.gds $(1)/final.def $$($(1)_SOURCES)
	signoff run signoff/$(notdir $(1)).toml -j $$(SIGNOFF_JOBS) -D build=$(1) -D base=$(2) --out $(1)/signoff \
	    $$(SIGNOFF_FLAGS) > $(1)/logs/signoff.log 2>&1
	$$(MAKE) $(1)-own-checks

$(1)-own-checks: $(1)/final.odb $(1)/final.v $$($(1)_SOURCES)
	$$(MAKE) check-scan check-reset-x check-routed check-loops check-reset-spread BUILD=$(1) RTL="$$($(1)_RTL)" REVISION=$(6) \
	    RESET_SPREAD_SPEF=$(1)/signoff/parasitics
	$$(MAKE) $(1)-budget
	! $$(MAKE) $(1)-budget-bad > $(1)/logs/check_eco_budget_bad.log 2>&1

$(1)-budget:
	python3 checks/eco_budget.py $(1)/reports/eco_patch.rpt $(2)/final.def $(1)/final.def --budget $(7) --revision $$(call fix_revision,$(1))

# expected to fail, the case gives a budget below the fix's cells
$(1)-budget-bad:
	python3 checks/eco_budget.py $(1)/reports/eco_patch.rpt $(2)/final.def $(1)/final.def --budget $$(FIX_BUDGET_BAD) --revision $$(call fix_revision,$(1))

# the second run list (the seeds on which the released bridge hangs and the random seeds that failed
# outside the configured runs), on the RTL and both netlists
$(1)-seeds: $(1)/final.v $$($(1)_SOURCES)
	signoff run signoff/$(notdir $(1)).toml --only lock,design,bench,gatesim -j 4 -D runs=seeds -D build=$(1) -D base=$(2) \
	    --out $(1)/seeds > $(1)/logs/seeds.log 2>&1

# every configured test with seeds 1 to 30 at the sweep's clk periods, on the RTL
$(1)-bench-sweep: $$($(1)_SOURCES)
	rm -rf $(1)/sweep && mkdir -p $(1)/sweep
	$$(call sim_bench,ete_tb,$(1)/sweep,$$(REVB_BENCH_MODELS) $$($(1)_RTL) $(1)/model/ete_model.sv $(1)/tb/ete_tb.sv) \
	    > $(1)/sweep/build.log 2>&1
	checks/bench_sweep.sh $(1)/sweep/obj/bench $(1)/sweep "$$(SWEEP_PERIODS)" $$(SWEEP_SEEDS) $$(SWEEP_JOBS) $(8) reset_pulse

$(1)-check-function: $$($(1)_SOURCES)
	signoff run signoff/$(notdir $(1)).toml --only lock,design,bench,coverage,mutants -D build=$(1) -D base=$(2) \
	    --out $(1)/function
endef

$(eval $(call fix_rules,$(REVA1),$(BUILD),$(REVB_FROM),$(FIX_PATCHES),,0,$(REVA1_BUDGET),$(SWEEP_TESTS)))
$(eval $(call fix_rules,$(REVB1),$(REVB),$(REVB_FROM),$(REVB_PATCHES) $(FIX_REVB_PATCHES),$(REVB_NEW_RTL),1,$(REVB1_BUDGET),$(REVB_SWEEP_TESTS)))

fix-sources: $(REVA1)/sources.stamp $(REVB1)/sources.stamp
fix-synth: $(REVA1)/synth.v $(REVB1)/synth.v
fix-layout: $(REVA1)/final.gds $(REVB1)/final.gds
fix-signoff: $(REVA1)-signoff $(REVB1)-signoff
fix-own-checks: $(REVA1)-own-checks $(REVB1)-own-checks
fix-check-function: $(REVA1)-check-function $(REVB1)-check-function
fix-seeds: $(REVA1)-seeds $(REVB1)-seeds
fix-bench-sweep: $(REVA1)-bench-sweep $(REVB1)-bench-sweep

# hand-off views of A1 and B1, from their layouts and sign-off output
fix-handoff:
	$(MAKE) handoff BUILD=$(REVA1)
	$(MAKE) handoff BUILD=$(REVB1)

# The new run on the base RTL, without the model comparison, must stop on the APB bound, since the
# released bridge hangs a waiting access across a pulse that holds no pclk edge.
PULSE_BAD = $(BUILD)/pulse_bad
fix-pulse-bad: $(call hashes,$(RTL) model/ete_model.sv tb/ete_tb.sv $(FIX_PATCHES))
	rm -rf $(PULSE_BAD) && mkdir -p $(PULSE_BAD)/rtl
	cp -r model tb $(PULSE_BAD)/
	cp $(RTL) $(PULSE_BAD)/rtl/
	patch -p1 -s -d $(PULSE_BAD) < eco/bridge_model.patch
	patch -p1 -s -d $(PULSE_BAD) < eco/bridge_tb.patch
	verilator --binary --timing -Wno-fatal -j 1 --x-initial unique --x-assign unique \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --timescale 1ns/1ps --top-module ete_tb --Mdir $(PULSE_BAD)/obj \
	    -o bench $(REVB_BENCH_MODELS) $(addprefix $(PULSE_BAD)/rtl/,$(notdir $(RTL))) $(PULSE_BAD)/model/ete_model.sv \
	    $(PULSE_BAD)/tb/ete_tb.sv > $(PULSE_BAD)/build.log 2>&1
	! timeout 120 $(PULSE_BAD)/obj/bench +test=reset_pulse +model_compare=0 $(REVB_PERIOD) > $(PULSE_BAD)/run.log 2>&1
	grep -m1 'no pready within 8 pclk cycles of rst_n rising' $(PULSE_BAD)/run.log

# CI: the lock, design and bench of A1 and B1, and the new run's bad case on the base
fix-ci: $($(REVA1)_SOURCES) $($(REVB1)_SOURCES)
	signoff run signoff/$(notdir $(REVA1)).toml --only lock,design,bench -D build=$(REVA1) --out $(REVA1)/ci
	signoff run signoff/$(notdir $(REVB1)).toml --only lock,design,bench -D build=$(REVB1) --out $(REVB1)/ci
	$(MAKE) fix-pulse-bad > $(BUILD)/logs/fix_pulse_bad.log 2>&1

# the grade's A1 and B1, whose B1 keeps within rev B's 200 cells against the grade's base
GRADE_REVB1_BUDGET = 18
grade-fix-%: grade-sources
	$(grade_make) REVB1_BUDGET=$(GRADE_REVB1_BUDGET) SWEEP_PERIODS=6.25 fix-$*
