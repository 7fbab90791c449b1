# measurement checks, run on whatever routed database the build folder holds, which they never rebuild
measure_goal := $(.DEFAULT_GOAL)
MEASURE_THREADS = 4
MEASURE_PNR = $(subst -threads 8,-threads $(MEASURE_THREADS),$(PNR))
MEASURE_OUT = $(BUILD)/checks
MEASURE_DB = $(BUILD)/final.odb
MEASURE_SETTINGS = checks/measure_settings.tcl
MEASURE_BAD = 
MEASURE_PARASITICS = routed
LOOPS_REPORT = loops
MEASURE_RUN = $(if $(findstring -threads $(MEASURE_THREADS),$(MEASURE_PNR)),,$(error the place-and-route command sets no thread count of $(MEASURE_THREADS))) \
    mkdir -p $(MEASURE_OUT) && CHECK_DB=$(MEASURE_DB) CHECK_PARASITICS=$(MEASURE_PARASITICS) SDC=$(FUNC_SDC)

.PHONY: check-routed check-loops check-revb check-routed-bad check-loops-bad check-revb-bad

check-routed:
	$(MEASURE_RUN) CHECK_SETTINGS=$(MEASURE_SETTINGS) REPORT=$(MEASURE_OUT)/routed.rpt \
	    $(MEASURE_PNR) checks/routed_report.tcl > $(MEASURE_OUT)/routed.log 2>&1

check-loops:
	$(MEASURE_RUN) CHECK_SETTINGS=$(MEASURE_SETTINGS) REPORT=$(MEASURE_OUT)/$(LOOPS_REPORT).rpt \
	    $(MEASURE_PNR) checks/loop_slack.tcl > $(MEASURE_OUT)/$(LOOPS_REPORT).log 2>&1

check-revb:
	$(MEASURE_RUN) CHECK_SETTINGS=$(MEASURE_SETTINGS) REPORT=$(MEASURE_OUT)/revb.rpt \
	    $(MEASURE_PNR) checks/revb_design_in.tcl > $(MEASURE_OUT)/revb.log 2>&1

# expected to fail, the case asks for an SRAM clock offset within 0.01 ns
check-routed-bad:
	$(MEASURE_RUN) CHECK_SETTINGS=tests/cases/sram_offset_tight$(MEASURE_BAD).tcl REPORT=$(MEASURE_OUT)/routed_bad.rpt \
	    $(MEASURE_PNR) checks/routed_report.tcl > $(MEASURE_OUT)/routed_bad.log 2>&1

# expected to fail, the case asks every loop for a whole period of slack
check-loops-bad:
	$(MEASURE_RUN) CHECK_SETTINGS=tests/cases/loop_slack_period$(MEASURE_BAD).tcl REPORT=$(MEASURE_OUT)/loops_bad.rpt \
	    $(MEASURE_PNR) checks/loop_slack.tcl > $(MEASURE_OUT)/loops_bad.log 2>&1

# expected to fail on each of its five items, the case tightens every rev B rule past reach
check-revb-bad:
	$(MEASURE_RUN) CHECK_SETTINGS=tests/cases/revb_out_of_reach$(MEASURE_BAD).tcl REPORT=$(MEASURE_OUT)/revb_bad.rpt \
	    $(MEASURE_PNR) checks/revb_design_in.tcl > $(MEASURE_OUT)/revb_bad.log 2>&1

# the spread of the rst_n paths on sign-off's parasitics, against the bridge's refusal edge
RESET_SPREAD_TIMER = openroad -no_splash -exit -threads $(MEASURE_THREADS)
RESET_SPREAD_SPEF = $(BUILD)/signoff/parasitics
RESET_SPREAD_RUN = mkdir -p $(MEASURE_OUT) && NETLIST=$(BUILD)/final.v SPEF_DIR=$(RESET_SPREAD_SPEF) SDC=$(FUNC_SDC) TOP=$(TOP)
.PHONY: check-reset-spread check-reset-spread-bad
check-reset-spread:
	$(RESET_SPREAD_RUN) CHECK_SETTINGS=$(MEASURE_SETTINGS) REPORT=$(MEASURE_OUT)/reset_spread.rpt \
	    $(RESET_SPREAD_TIMER) checks/reset_spread.tcl > $(MEASURE_OUT)/reset_spread.log 2>&1

# expected to fail, the case shortens the pclk period to 8 ns
check-reset-spread-bad:
	$(RESET_SPREAD_RUN) CHECK_SETTINGS=tests/cases/reset_spread_pclk.tcl REPORT=$(MEASURE_OUT)/reset_spread_bad.rpt \
	    $(RESET_SPREAD_TIMER) checks/reset_spread.tcl > $(MEASURE_OUT)/reset_spread_bad.log 2>&1

# the including makefile keeps its own default goal
.DEFAULT_GOAL := $(measure_goal)
