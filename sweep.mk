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
