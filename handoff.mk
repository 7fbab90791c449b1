# hand-off views for chip integration, from the routed database as it stands and sign-off's own parasitics
HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
SIGNOFF_OUT ?= $(BUILD)/signoff
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef)
HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib)
handoff_per_corner = $(foreach corner,$(HANDOFF_CORNERS),$(1)$(corner)$(2))
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(call handoff_per_corner,$(HANDOFF)/$(TOP)_$(mode)_,.sdc))
HANDOFF_FILES = $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_pg.v \
    $(HANDOFF_SPEF) $(HANDOFF_LIBERTY) $(HANDOFF_SDC)
HANDOFF_TCL = flow/handoff_libs.tcl flow/libs.tcl

# the netlist against sign-off's figures, and each view against the netlist at its ports, both in ns
HANDOFF_SLACK_TOLERANCE = 0.005
HANDOFF_VIEW_TOLERANCE = 0.010

HANDOFF_THREADS = 4
HANDOFF_PNR = $(if $(findstring -threads 8,$(PNR)),$(subst -threads 8,-threads $(HANDOFF_THREADS),$(PNR)),$(error \
    the place-and-route command sets no thread count of 8 to replace))
# timing runs in the timer that sign-off runs, because the router's delay calculation and its branch of the
# sign-off helper came out up to 0.08 ns from sign-off's slack
HANDOFF_TIMER = openroad -no_splash -exit -threads $(HANDOFF_THREADS)

HANDOFF_REPORTS = $(BUILD)/reports/handoff_signoff.rpt \
    $(foreach mode,$(HANDOFF_MODES) view,$(call handoff_per_corner,$(BUILD)/reports/handoff_$(mode)_,.rpt))

# content stamps of the hand-off's inputs, kept apart from the layout's own
HANDOFF_HASH = $(BUILD)/handoff_hash
handoff_hashes = $(foreach file,$(1),$(HANDOFF_HASH)/$(file).sha)
.PRECIOUS: $(HANDOFF_HASH)/%.sha
$(HANDOFF_HASH)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ 2>/dev/null || sha256sum $* > $@

.PHONY: handoff handoff-signoff-bad handoff-sdc-bad handoff-slack-bad handoff-view-bad

handoff: $(BUILD)/reports/handoff.rpt
	! $(MAKE) handoff-signoff-bad > $(BUILD)/logs/handoff_signoff_bad.log 2>&1
	! $(MAKE) handoff-sdc-bad > $(BUILD)/logs/handoff_sdc_bad.log 2>&1
	! $(MAKE) handoff-slack-bad > $(BUILD)/logs/handoff_slack_bad.log 2>&1
	! $(MAKE) handoff-view-bad > $(BUILD)/logs/handoff_view_bad.log 2>&1

# the routed files as they stand, stamped apart from the layout's rules, so that the hand-off never rebuilds them
routed_hashes = $(foreach file,$(1),$(HANDOFF_HASH)/routed/$(file).sha)
$(HANDOFF_HASH)/routed/%.sha: FORCE
	@test -f $(BUILD)/$* || { echo "no $(BUILD)/$*, and the hand-off never builds the layout"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(BUILD)/$* | cmp -s - $@ 2>/dev/null || sha256sum $(BUILD)/$* > $@

# layout, netlists and abstract
$(HANDOFF)/$(TOP).gds: $(call routed_hashes,final.gds)
	@mkdir -p $(@D)
	cp $(BUILD)/final.gds $@
$(HANDOFF)/$(TOP).v: $(call routed_hashes,final.v)
	@mkdir -p $(@D)
	cp $(BUILD)/final.v $@

$(HANDOFF)/$(TOP).lef: $(call handoff_hashes,flow/handoff_abstract.tcl $(FLOW_COMMON)) $(call routed_hashes,final.odb)
	@mkdir -p $(@D) $(BUILD)/logs
	HANDOFF=$(HANDOFF) TOP=$(TOP) $(HANDOFF_PNR) flow/handoff_abstract.tcl > $(BUILD)/logs/handoff_abstract.log 2>&1
$(HANDOFF)/$(TOP)_pg.v: $(HANDOFF)/$(TOP).lef

# sign-off's parasitics of each corner, once its report shows that it read this layout's DEF
$(BUILD)/reports/handoff_signoff.rpt: $(call handoff_hashes,flow/handoff_signoff.tcl $(SIGNOFF_OUT)/report.json) \
        $(call routed_hashes,final.def)
	@mkdir -p $(@D)
	tclsh flow/handoff_signoff.tcl $(SIGNOFF_OUT)/report.json $(BUILD)/final.def > $@ || { cat $@; rm $@; exit 1; }

$(HANDOFF_SPEF): $(HANDOFF)/$(TOP)_%.spef: $(call handoff_hashes,$(SIGNOFF_OUT)/parasitics/%.spef) $(BUILD)/reports/handoff_signoff.rpt
	@mkdir -p $(@D)
	cp $(SIGNOFF_OUT)/parasitics/$*.spef $@

# constraints for each mode and corner, with the port budgets counted from the clock port
handoff_sdc = CORNER=$(2) SDC=$(1) NETLIST=$(HANDOFF)/$(TOP).v TOP=$(TOP) SPEF=$(HANDOFF)/$(TOP)_$(2).spef OUT=$(3) \
    $(HANDOFF_TIMER) flow/handoff_sdc.tcl > $(BUILD)/logs/handoff_sdc_$(notdir $(basename $(3))).log 2>&1
$(call handoff_per_corner,$(HANDOFF)/$(TOP)_func_,.sdc): $(HANDOFF)/$(TOP)_func_%.sdc: \
        $(call handoff_hashes,flow/handoff_sdc.tcl $(HANDOFF_TCL) $(FUNC_SDC) $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_%.spef)
	@mkdir -p $(@D) $(BUILD)/logs
	$(call handoff_sdc,$(FUNC_SDC),$*,$@)
$(call handoff_per_corner,$(HANDOFF)/$(TOP)_shift_,.sdc): $(HANDOFF)/$(TOP)_shift_%.sdc: \
        $(call handoff_hashes,flow/handoff_sdc.tcl $(HANDOFF_TCL) $(SHIFT_SDC) $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_%.spef)
	@mkdir -p $(@D) $(BUILD)/logs
	$(call handoff_sdc,$(SHIFT_SDC),$*,$@)

# func mode, one corner to a session, because with several loaded every view gets the slow clock-to-output
$(HANDOFF_LIBERTY): $(HANDOFF)/$(TOP)_%.lib: $(call handoff_hashes,flow/handoff_timing.tcl $(HANDOFF_TCL) \
        $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_%.spef $(HANDOFF)/$(TOP)_func_%.sdc)
	CORNER=$* NETLIST=$(HANDOFF)/$(TOP).v SDC=$(HANDOFF)/$(TOP)_func_$*.sdc SPEF=$(HANDOFF)/$(TOP)_$*.spef \
	    WORK=$(HANDOFF_WORK) LIBERTY=$@ TOP=$(TOP) $(HANDOFF_PNR) flow/handoff_timing.tcl > $(BUILD)/logs/handoff_timing_$*.log 2>&1

# the netlist with each corner's SPEF and SDC in a fresh session, against sign-off's slack
handoff_slack = MODE=$(1) CORNER=$(2) VIEW=$(3) SDC=$(HANDOFF)/$(TOP)_$(1)_$(2).sdc \
    HANDOFF=$(HANDOFF) TOP=$(TOP) WORK=$(HANDOFF_WORK) REPORT=$@ SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json \
    TOLERANCE=$(HANDOFF_SLACK_TOLERANCE) VIEW_TOLERANCE=$(HANDOFF_VIEW_TOLERANCE) \
    $(HANDOFF_TIMER) flow/handoff_slack.tcl > $(BUILD)/logs/$(notdir $(basename $@)).log 2>&1
handoff_slack_inputs = $(call handoff_hashes,flow/handoff_slack.tcl $(HANDOFF_TCL) $(SIGNOFF_OUT)/report.json \
    $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_%.spef $(HANDOFF)/$(TOP)_$(1)_%.sdc)
$(call handoff_per_corner,$(BUILD)/reports/handoff_func_,.rpt): $(BUILD)/reports/handoff_func_%.rpt: \
        $(call handoff_slack_inputs,func)
	@mkdir -p $(@D) $(BUILD)/logs
	$(call handoff_slack,func,$*,netlist)
$(call handoff_per_corner,$(BUILD)/reports/handoff_shift_,.rpt): $(BUILD)/reports/handoff_shift_%.rpt: \
        $(call handoff_slack_inputs,shift)
	@mkdir -p $(@D) $(BUILD)/logs
	$(call handoff_slack,shift,$*,netlist)

# each Liberty view in a top of one instance, against the netlist's slack at every port
$(call handoff_per_corner,$(BUILD)/reports/handoff_view_,.rpt): $(BUILD)/reports/handoff_view_%.rpt: \
        $(call handoff_hashes,flow/handoff_slack.tcl $(HANDOFF_TCL) $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).lef \
        $(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/$(TOP)_func_%.sdc) $(BUILD)/reports/handoff_func_%.rpt
	@mkdir -p $(@D) $(BUILD)/logs
	$(call handoff_slack,func,$*,liberty)

# LEF, Liberty and netlist pins read back in a fresh session, with the timing reports gathered
$(BUILD)/reports/handoff.rpt: $(call handoff_hashes,flow/handoff_check.tcl flow/libs.tcl $(HANDOFF_FILES)) $(HANDOFF_REPORTS)
	@mkdir -p $(@D)
	HANDOFF=$(HANDOFF) TOP=$(TOP) CORNERS="$(HANDOFF_CORNERS)" FILES="$(HANDOFF_FILES)" REPORTS="$(HANDOFF_REPORTS)" \
	    WORK=$(HANDOFF_WORK) REPORT=$@ $(HANDOFF_PNR) flow/handoff_check.tcl > $(BUILD)/logs/handoff_check.log 2>&1 \
	    || { cat $@; exit 1; }

# expected to fail, the case doctors sign-off's report so that it names another DEF
handoff-signoff-bad:
	@mkdir -p $(HANDOFF_WORK)/bad
	sed -f tests/cases/handoff_signoff_stale.sed $(SIGNOFF_OUT)/report.json > $(HANDOFF_WORK)/bad/report.json
	@! cmp -s $(SIGNOFF_OUT)/report.json $(HANDOFF_WORK)/bad/report.json || { echo "the case matches nothing in the report"; exit 2; }
	tclsh flow/handoff_signoff.tcl $(HANDOFF_WORK)/bad/report.json $(BUILD)/final.def

# expected to fail, the case names an APB strobe port that the block lacks
HANDOFF_BAD_CORNER = fast_1p32V_m40C
handoff-sdc-bad: $(HANDOFF)/$(TOP)_func_$(HANDOFF_BAD_CORNER).sdc
	@mkdir -p $(HANDOFF_WORK)/bad
	sed -f tests/cases/handoff_sdc_missing_port.sed $< > $(HANDOFF_WORK)/bad/$(notdir $<)
	@! cmp -s $< $(HANDOFF_WORK)/bad/$(notdir $<) || { echo "the case matches nothing in the SDC"; exit 2; }
	MODE=func CORNER=$(HANDOFF_BAD_CORNER) VIEW=netlist SDC=$(HANDOFF_WORK)/bad/$(notdir $<) HANDOFF=$(HANDOFF) TOP=$(TOP) \
	    WORK=$(HANDOFF_WORK)/bad REPORT=$(BUILD)/reports/handoff_sdc_bad.rpt SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json \
	    TOLERANCE=$(HANDOFF_SLACK_TOLERANCE) $(HANDOFF_TIMER) flow/handoff_slack.tcl

# expected to fail, the case counts the east outputs' budget from the clock port, not from the mean arrival
handoff-slack-bad: $(HANDOFF)/$(TOP)_func_$(HANDOFF_BAD_CORNER).sdc
	@mkdir -p $(HANDOFF_WORK)/bad
	sed -f tests/cases/handoff_budget_from_port.sed $< > $(HANDOFF_WORK)/bad/$(notdir $<)
	@! cmp -s $< $(HANDOFF_WORK)/bad/$(notdir $<) || { echo "the case matches nothing in the SDC"; exit 2; }
	MODE=func CORNER=$(HANDOFF_BAD_CORNER) VIEW=netlist SDC=$(HANDOFF_WORK)/bad/$(notdir $<) HANDOFF=$(HANDOFF) TOP=$(TOP) \
	    WORK=$(HANDOFF_WORK)/bad REPORT=$(BUILD)/reports/handoff_slack_bad.rpt SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json \
	    TOLERANCE=$(HANDOFF_SLACK_TOLERANCE) $(HANDOFF_TIMER) flow/handoff_slack.tcl

# expected to fail, the case labels the slow view as the fast one
BAD_VIEW = $(HANDOFF_WORK)/bad/views/$(TOP)_$(HANDOFF_BAD_CORNER).lib
handoff-view-bad: $(BUILD)/reports/handoff_func_$(HANDOFF_BAD_CORNER).rpt $(HANDOFF_FILES)
	@mkdir -p $(HANDOFF_WORK)/bad/views
	ln -sf $(abspath $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).lef) $(HANDOFF_WORK)/bad/views/
	sed -f tests/cases/handoff_view_corner.sed $(HANDOFF)/$(TOP)_slow_1p08V_125C.lib > $(BAD_VIEW)
	@! cmp -s $(HANDOFF)/$(TOP)_slow_1p08V_125C.lib $(BAD_VIEW) || { echo "the case matches nothing in the view"; exit 2; }
	MODE=func CORNER=$(HANDOFF_BAD_CORNER) VIEW=liberty SDC=$(HANDOFF)/$(TOP)_func_$(HANDOFF_BAD_CORNER).sdc \
	    HANDOFF=$(HANDOFF_WORK)/bad/views TOP=$(TOP) WORK=$(HANDOFF_WORK) REPORT=$(BUILD)/reports/handoff_view_bad.rpt \
	    VIEW_TOLERANCE=$(HANDOFF_VIEW_TOLERANCE) $(HANDOFF_TIMER) flow/handoff_slack.tcl
