# seed sweeps of the testbenches on the RTL: every configured test with seeds 1 to 30 at four clk
# periods, each run with the pclk that its test and seed draw; the table lists the runs that fail
# without stopping on them, since the bridge's hang on short rst_n pulses (review row P2) fails some
SWEEP_PERIODS = 6.25 6.6667 7.0 7.2727
SWEEP_SEEDS = 30
SWEEP_JOBS = 8
SWEEP_TESTS = workload reset_clk+reset_pclk disable early_hit timebase overrun shifts row_length table table_race random
REVB_SWEEP_TESTS = workload reset_clk+reset_pclk disable early_hit+underrun timebase overrun+shifts row_length table \
    table_race random underrun_reset

.PHONY: bench-sweep revb-bench-sweep
bench-sweep:
	rm -rf $(BUILD)/sweep && mkdir -p $(BUILD)/sweep
	$(call sim_bench,ete_tb,$(BUILD)/sweep,$(REVB_BENCH_MODELS) $(RTL) model/ete_model.sv tb/ete_tb.sv) > $(BUILD)/sweep/build.log 2>&1
	checks/bench_sweep.sh $(BUILD)/sweep/obj/bench $(BUILD)/sweep "$(SWEEP_PERIODS)" $(SWEEP_SEEDS) $(SWEEP_JOBS) $(SWEEP_TESTS)

revb-bench-sweep: $(REVB_SOURCES)
	rm -rf $(REVB)/sweep && mkdir -p $(REVB)/sweep
	$(call sim_bench,ete_tb,$(REVB)/sweep,$(REVB_BENCH_MODELS) $(REVB_RTL) $(REVB)/model/ete_model.sv $(REVB)/tb/ete_tb.sv) > $(REVB)/sweep/build.log 2>&1
	checks/bench_sweep.sh $(REVB)/sweep/obj/bench $(REVB)/sweep "$(SWEEP_PERIODS)" $(SWEEP_SEEDS) $(SWEEP_JOBS) $(REVB_SWEEP_TESTS)

# The testbench stops a run whose panel start reaches an offset-table zone that no access wrote
# (the tables hold no reset value). On the stimulus of release 1.2, whose traffic wrote zone 0
# only, reset_pclk must stop on that rule at its first 400-row panel (review row P9).
ZONES_BAD = $(BUILD)/zones_bad
.PHONY: check-zones-bad
check-zones-bad:
	rm -rf $(ZONES_BAD) && mkdir -p $(ZONES_BAD)/tb
	sed -f tests/cases/zones_zone0_only.sed tb/ete_tb.sv > $(ZONES_BAD)/tb/ete_tb.sv
	! cmp -s tb/ete_tb.sv $(ZONES_BAD)/tb/ete_tb.sv
	$(call sim_bench,ete_tb,$(ZONES_BAD),$(REVB_BENCH_MODELS) $(RTL) model/ete_model.sv $(ZONES_BAD)/tb/ete_tb.sv) \
	    > $(ZONES_BAD)/build.log 2>&1
	! timeout 120 $(ZONES_BAD)/obj/bench +test=reset_pclk +period_ns=7.2727 > $(ZONES_BAD)/run.log 2>&1
	grep -m1 'panel start on head 0 reaches offset-table zone 1 (row 256, zone shift 8), which no access wrote' $(ZONES_BAD)/run.log

# The configured runs of all eight configurations on the testbench of an earlier commit and on this
# one, on the RTL from zero initial values as sign-off's bench check runs them, in a table of clk
# cycles and rows checked, unchecked and skipped before and after (runs/testbench_zones.rst). OLD
# is a checkout of the earlier commit, whose patched sources this target writes in its own build.
BEFORE_AFTER = $(BUILD)/before_after
BEFORE_AFTER_CONFIGS = design.json eco/design.json eco/reva1_design.json eco/revb1_design.json grade/design.json \
    grade/revb_design.json grade/reva1_design.json grade/revb1_design.json
.PHONY: bench-before-after
bench-before-after: revb-sources fix-sources grade-sources
	test -f "$(OLD)/tb/ete_tb.sv"
	$(MAKE) revb-sources fix-sources grade-revb-sources grade-fix-sources
	$(MAKE) -C $(OLD) revb-sources fix-sources grade-sources grade-revb-sources grade-fix-sources > $(BUILD)/logs/before_after_old.log 2>&1
	rm -rf $(BEFORE_AFTER) && mkdir -p $(BEFORE_AFTER)
	for config in $(BEFORE_AFTER_CONFIGS); do \
	    name=$$(echo $${config%.json} | tr / _); \
	    for side in old new; do \
	        root=$$(if [ $$side = old ]; then echo $(OLD); else pwd; fi); \
	        sources=$$(python3 checks/bench_before_after.py files $$root $$config) || exit 1; \
	        $(call sim_bench,ete_tb,$(BEFORE_AFTER)/$$name/$$side,$(REVB_BENCH_MODELS) $$sources) \
	            > $(BEFORE_AFTER)/$${name}_$$side.log 2>&1 || exit 1; \
	    done; \
	done
	python3 checks/bench_before_after.py run $(BEFORE_AFTER) $(abspath $(OLD)) $(CURDIR) $(BEFORE_AFTER_CONFIGS) \
	    > $(BEFORE_AFTER)/table.rst
