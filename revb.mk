# rev B: the frozen base's RTL, model and testbench with the patches of eco/ applied in a copy,
# synthesized alike, and laid out as an ECO on the base's routed database
REVB = build/ete_revb
REVB_PATCHES ?= eco/rtl.patch eco/tb.patch
REVB_FROM = rtl
REVB_SIGNOFF_CONFIG = signoff/$(TOP)_revb.toml
REVB_NEW_RTL = underrun_guard.sv
REVB_RTL = $(sort $(addprefix $(REVB)/rtl/,$(notdir $(RTL)) $(REVB_NEW_RTL)))
REVB_SOURCES = $(REVB_RTL) $(REVB)/model/ete_model.sv $(REVB)/tb/ete_tb.sv
KIT_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: revb-sources revb-synth revb-layout revb-signoff revb-own-checks revb-check-function revb-ci check-eco-budget check-eco-budget-bad \
    revb-guard-mutants check-revb-bypass-bad

# patched copies, rewritten only where their content changes
revb-sources: $(REVB)/sources.stamp
$(REVB)/sources.stamp: $(call hashes,$(RTL) model/ete_model.sv tb/ete_tb.sv $(REVB_PATCHES))
	rm -rf $(REVB)/patched && mkdir -p $(REVB)/patched/rtl
	cp -r model tb $(REVB)/patched/
	cp $(REVB_FROM)/*.sv $(REVB)/patched/rtl/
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
	@mkdir -p $(REVB)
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
	signoff run $(REVB_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D build=$(REVB) -D base=$(BUILD) --out $(REVB_SIGNOFF_OUT) \
	    $(SIGNOFF_FLAGS) > $(REVB)/logs/signoff.log 2>&1
	$(MAKE) revb-own-checks

revb-own-checks: $(REVB)/final.odb $(REVB)/final.v $(REVB_SOURCES)
	$(MAKE) check-scan check-reset-x check-routed check-loops check-reset-spread BUILD=$(REVB) RTL="$(REVB_RTL)" REVISION=1 \
	    RESET_SPREAD_SPEF=$(REVB_SIGNOFF_OUT)/parasitics
	$(MAKE) check-eco-budget
	! $(MAKE) check-eco-budget-bad > $(REVB)/logs/check_eco_budget_bad.log 2>&1

# the except list of the configuration's [frozen] table, from the ECO's DEF against the base's and
# the patch summary, written again after every new base layout
FROZEN_EXCEPT_TARGET = revb-frozen-except
.PHONY: revb-frozen-except
revb-frozen-except: $(REVB)/final.def $(BUILD)/final.def
	python3 flow/eco_except.py --start $(BUILD)/final.def --final $(REVB)/final.def --summary $(REVB)/reports/eco_patch.rpt \
	    --config $(REVB_SIGNOFF_CONFIG) --target $(FROZEN_EXCEPT_TARGET)

# cells added, resized or moved by the patch, against the rev B budget
ECO_BUDGET = 200
check-eco-budget:
	python3 checks/eco_budget.py $(REVB)/reports/eco_patch.rpt $(BUILD)/final.def $(REVB)/final.def --budget $(ECO_BUDGET) --revision 'rev B'

# expected to fail, the case gives a budget of 10 cells
check-eco-budget-bad:
	python3 checks/eco_budget.py $(REVB)/reports/eco_patch.rpt $(BUILD)/final.def $(REVB)/final.def --budget 10 --revision 'rev B'

# the random seeds that failed outside the configured runs, on the RTL and both netlists
.PHONY: revb-seeds
revb-seeds: $(REVB)/final.v $(REVB_SOURCES)
	@mkdir -p $(REVB)/logs
	signoff run $(REVB_SIGNOFF_CONFIG) --only lock,design,bench,gatesim -j 4 -D runs=seeds -D build=$(REVB) -D base=$(BUILD) \
	    --out $(REVB)/seeds > $(REVB)/logs/seeds.log 2>&1

# RTL checks of rev B, and its constraints on its synthesized netlist
revb-check-function: $(REVB_SOURCES)
	signoff run $(REVB_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -D build=$(REVB) -D base=$(BUILD)

REVB_COMPARE = BUILD=$(REVB) COMPARE_RTL=$(REVB)/rtl/trigger_generator.sv COMPARE_MODULES=$(REVB)/rtl/underrun_guard.sv
revb-ci: revb-check-function $(REVB)/synth.v
	signoff run $(REVB_SIGNOFF_CONFIG) --early $(REVB)/synth.v -D build=$(REVB) -D base=$(BUILD) --out $(REVB)/signoff.early \
	    > $(REVB)/logs/early.log 2>&1
	$(MAKE) check-revb-bypass-bad > $(REVB)/logs/check_revb_bypass_bad.log 2>&1
	$(MAKE) check-compare-mutant $(REVB_COMPARE)
	! $(MAKE) check-compare-mutant-bad $(REVB_COMPARE) > $(REVB)/logs/check_compare_mutant_bad.log 2>&1

# the rev B bench on an RTL copy in folder $(1), built as sign-off builds it but without optimization,
# because its runs take seconds and its build minutes
REVB_BENCH_MODELS = $(foreach model,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
        RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(KIT)/sg13g2_sram/verilog/$(model).v) \
    tests/cases/revb_guard/sg13g2_slgcp_1.sv
revb_bench = verilator --binary --timing -Wno-fatal -j 1 --x-initial unique --x-assign unique \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --timescale 1ns/1ps --top-module ete_tb --Mdir $(1)/obj -o bench \
    $(REVB_BENCH_MODELS) $(addprefix $(1)/rtl/,$(notdir $(REVB_RTL))) $(REVB)/model/ete_model.sv $(REVB)/tb/ete_tb.sv
REVB_PERIOD = +period_ns=7.2727

# Hand-made faults of the guard, the release rule and the underrun flags, one patch each on the rev B RTL.
# The directed runs go without the comparison against the model, so only the bench's own checks and the
# RTL's assertions can catch them. Run with make -j 4.
GUARD = $(REVB)/guard
GUARD_MUTANTS = abort_clears bits_rotated clear_wins flag_never flag_on_fire flag_reset_lost guard_inverted \
    guard_removed heads_1_2_swapped irq_en_reversed overrun_on_hit rel4_dropped rel4_off_by_one release_base_rule \
    release_skipped_after_window release_skipped_at_once strobe_on_hit underrun_at_bit_20
GUARD_RUNS = $(shell python3 -c 'import json; print(" ".join(entry for entry in json.load(open("eco/design.json"))["bench"]["plusargs"] if "seed=" not in entry))')

# one line a run: mutant, run, pass or FAIL, and the first failure line
define guard_runs
rm -rf $(GUARD)/$(1) && mkdir -p $(GUARD)/$(1)
cp -r $(REVB)/rtl $(GUARD)/$(1)/rtl
$(if $(2),patch -p1 -s -d $(GUARD)/$(1) < $(2))
if $(call revb_bench,$(GUARD)/$(1)) > $(GUARD)/$(1)/build.log 2>&1; then \
    for run in $(GUARD_RUNS); do \
        log=$(GUARD)/$(1)/$${run#+test=}.log; \
        timeout 120 $(GUARD)/$(1)/obj/bench $$run +model_compare=0 $(REVB_PERIOD) > $$log 2>&1; \
        status=$$?; \
        if [ $$status = 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' $$log; then \
            printf '%s\t%s\tpass\t\n' $(1) $${run#+test=}; \
        else \
            first=$$(grep -m1 '%Error\|%Fatal' $$log | cut -c 1-160); \
            printf '%s\t%s\tFAIL\t%s\n' $(1) $${run#+test=} "$${first:-exit status $$status}"; \
        fi; \
    done; \
else \
    printf '%s\tbuild\tFAIL\t%s\n' $(1) "$$(grep -m1 '%Error' $(GUARD)/$(1)/build.log | cut -c 1-160)"; \
fi > $@
endef

$(GUARD)/unpatched/runs.txt: $(REVB_SOURCES) $(REVB_BENCH_MODELS)
	$(call guard_runs,unpatched,)
$(GUARD)/%/runs.txt: tests/cases/revb_guard/%.patch $(REVB_SOURCES) $(REVB_BENCH_MODELS)
	$(call guard_runs,$*,$<)

# fails on a build failure, a failing run without a mutant, or a mutant that passes every run
GUARD_TABLE = $(REVB)/reports/guard_mutants.txt
revb-guard-mutants: $(GUARD)/unpatched/runs.txt $(foreach name,$(GUARD_MUTANTS),$(GUARD)/$(name)/runs.txt)
	@mkdir -p $(REVB)/reports
	awk -F '\t' 'BEGIN { printf "%-30s %-24s %-5s %s\n", "mutant", "run", "result", "first failure line" } \
	    { printf "%-30s %-24s %-5s %s\n", $$1, $$2, $$3, $$4 } \
	    $$1 != "unpatched" && !($$1 in seen) { seen[$$1] = 1; total++ } \
	    $$1 != "unpatched" && $$3 == "FAIL" && !($$1 in caught) { caught[$$1] = 1; count++ } \
	    $$1 == "unpatched" && $$3 == "FAIL" { clean++ } \
	    $$2 == "build" { builds++ } \
	    END { for (name in seen) if (!(name in caught)) printf "survivor: %s\n", name; \
	          printf "mutants caught: %d of %d, unpatched runs failing: %d, builds failing: %d\n", count, total, clean, builds }' \
	    $^ > $(GUARD_TABLE)
	@tail -n 1 $(GUARD_TABLE)
	grep -q '^mutants caught: $(words $(GUARD_MUTANTS)) of $(words $(GUARD_MUTANTS)), unpatched runs failing: 0, builds failing: 0$$' $(GUARD_TABLE)

# The guard releases a fired row's slot in the cycle after its hit, so the writer fills the slot while
# the formatter reads it. Passes only when the bypass assertion fails, since a fault that the
# testbench catches otherwise proves nothing about the assertion. The run goes without the model
# comparison, which would stop it at the first early rs_ready.
REVB_BYPASS_BAD = $(REVB)/bypass_bad
REVB_BYPASS_RUN = +test=workload
check-revb-bypass-bad: tests/cases/revb_release_at_once.patch $(REVB_SOURCES) $(REVB_BENCH_MODELS)
	rm -rf $(REVB_BYPASS_BAD) && mkdir -p $(REVB_BYPASS_BAD)
	cp -r $(REVB)/rtl $(REVB_BYPASS_BAD)/rtl
	patch -p1 -s -d $(REVB_BYPASS_BAD) < $<
	$(call revb_bench,$(REVB_BYPASS_BAD)) > $(REVB_BYPASS_BAD)/build.log 2>&1
	! timeout 120 $(REVB_BYPASS_BAD)/obj/bench $(REVB_BYPASS_RUN) +model_compare=0 $(REVB_PERIOD) > $(REVB_BYPASS_BAD)/run.log 2>&1
	grep -m1 'Assertion failed in .*\.write_read_apart' $(REVB_BYPASS_BAD)/run.log

# early_hit+underrun at four clk periods, each with pclk held at 20 ns and drawn from eight seeds;
# a line a run gives its clocks, the pitch of the hits that the clears aim at and the tries of each clear
PHASES = $(REVB)/phases
PHASE_PERIODS = 6.25 6.6667 7.0 7.2727
PHASE_SEEDS = 1 2 3 4 5 6 7 8
PHASE_TABLE = $(REVB)/reports/phase_runs.txt
.PHONY: revb-phase-runs
revb-phase-runs: $(REVB_SOURCES) $(REVB_BENCH_MODELS)
	rm -rf $(PHASES) && mkdir -p $(PHASES) $(REVB)/reports
	cp -r $(REVB)/rtl $(PHASES)/rtl
	$(call revb_bench,$(PHASES)) > $(PHASES)/build.log 2>&1
	for period in $(PHASE_PERIODS); do for seed in $(PHASE_SEEDS); do for pclk in held drawn; do \
	    log=$(PHASES)/$$period-$$seed-$$pclk.log; \
	    hold=$$( [ $$pclk = held ] && echo +pclk_ns=20 ); \
	    timeout 120 $(PHASES)/obj/bench +test=early_hit+underrun +seed=$$seed $$hold +period_ns=$$period > $$log 2>&1; \
	    status=$$?; \
	    result=FAIL; \
	    if [ $$status = 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' $$log; then result=pass; fi; \
	    clocks=$$(grep -m1 '^run underrun' $$log | sed -n 's/.*clk period \([0-9.]*\) ns, pclk period \([0-9.]*\) ns, pclk offset \([0-9.]*\) ns.*/\1 \2 \3/p'); \
	    pitch=$$(sed -n 's/^clears aimed at hits \([0-9]*\) cycles apart, \([0-9]*\) tries at most/\1 \2/p' $$log); \
	    tries=$$(sed -n 's/^clear of underrun\[0\] aimed at cycle [0-9]* after \([0-9]*\) tries.*/\1/p' $$log | paste -sd, -); \
	    printf '%-7s %-5s %-6s %-26s %-7s %-12s %s\n' $$period $$seed $$pclk "$${clocks:-none}" "$${pitch:-none}" "$${tries:-none}" $$result; \
	done; done; done > $(PHASE_TABLE)
	cat $(PHASE_TABLE)
	! grep -q 'FAIL$$' $(PHASE_TABLE)
