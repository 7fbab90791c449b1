# 160 MHz grade: the frozen RTL with the grade's patch applied in a copy, laid out on its own from
# synthesis, and its rev B as an ECO on the grade's routed base, both with the release's scripts
GRADE = build/ete_160
GRADE_REVB = build/ete_160_revb
GRADE_PATCHES ?= grade/rtl.patch
GRADE_REVB_PATCHES = grade/revb_rtl.patch eco/tb.patch
GRADE_SDC = constraints/ete_160_func.sdc
GRADE_SETTINGS_FILE = flow/grade_160.tcl
FROZEN_RTL = $(sort $(wildcard rtl/*.sv))
GRADE_RTL = $(addprefix $(GRADE)/rtl/,$(notdir $(FROZEN_RTL)))
GRADE_PERIOD = +period_ns=6.25

.PHONY: grade-sources grade-synth grade-place grade-cts grade-route grade-layout grade-reports grade-routed-reports \
    grade-check-function grade-ci grade-equiv grade-signoff grade-own-checks grade-revb-sources grade-revb-layout \
    grade-revb-check-function grade-revb-signoff grade-revb-own-checks grade-revb-frozen-except grade-handoff grade-layout-picture grade-groups grade-revb-handoff grade-check-compare-mutant grade-revb-check-compare-mutant grade-revb-phase-runs grade-bench-sweep grade-revb-bench-sweep

# patched copy, rewritten only where its content changes
# its stamps lie in the grade's own folder, so that the release's stages never see them rewritten
# while make -j 2 signoff runs both
.PRECIOUS: $(GRADE)/hash/%.sha
$(GRADE)/hash/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ 2>/dev/null || sha256sum $* > $@

grade-sources: $(GRADE)/sources.stamp
$(GRADE)/sources.stamp: $(foreach file,$(FROZEN_RTL) $(GRADE_PATCHES),$(GRADE)/hash/$(file).sha)
	rm -rf $(GRADE)/patched && mkdir -p $(GRADE)/patched $(GRADE)/rtl
	cp -r rtl $(GRADE)/patched/
	for patch in $(GRADE_PATCHES); do patch -p1 -s -d $(GRADE)/patched < $$patch || exit 1; done
	for file in $(GRADE)/patched/rtl/*; do \
	    cmp -s $$file $(GRADE)/rtl/$${file##*/} || cp $$file $(GRADE)/rtl/ || exit 1; \
	done
	touch $@
$(GRADE_RTL): | $(GRADE)/sources.stamp

# the release's targets on the grade's build folder, sources, clock and settings
# The rev B patch keeps the gates of rev B's netlist, which synthesis built at 6.25 ns with the
# guard's inputs in registers. Mapped again for depth, as the release's patch is, it grew from 152
# to 164 cells and left the worst path after the patch at -0.34 ns instead of -0.16 ns (H5).
grade_make = $(MAKE) BUILD=$(GRADE) RTL="$(GRADE_RTL)" FUNC_SDC=$(GRADE_SDC) GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) \
    FLOW_COMMON="$(FLOW_COMMON) $(GRADE_SETTINGS_FILE)" SIGNOFF_CONFIG=signoff/$(TOP)_160.toml \
    REVB=$(GRADE_REVB) REVB_FROM=$(GRADE)/rtl REVB_PATCHES="$(GRADE_REVB_PATCHES)" \
    REVB_SIGNOFF_CONFIG=signoff/$(TOP)_160_revb.toml REVB_PERIOD=$(GRADE_PERIOD) \
    MEASURE_SETTINGS=checks/measure_settings_160.tcl MEASURE_BAD=_160 ECO_REMAP=

grade-synth: grade-sources
	$(grade_make) synth
grade-place: grade-sources
	$(grade_make) place reports
grade-cts: grade-sources
	$(grade_make) cts
grade-route: grade-sources
	$(grade_make) route routed-reports
grade-layout: grade-sources
	$(grade_make) layout
grade-layout-picture: grade-sources
	$(grade_make) layout-picture LAYOUT_PICTURE=doc/ete_160_layout.png
grade-signoff: grade-sources
	$(grade_make) signoff-base own-checks
grade-own-checks: grade-sources
	$(grade_make) own-checks
grade-check-function: grade-sources
	signoff run signoff/$(TOP)_160.toml --only lock,design,bench,coverage,mutants
grade-equiv: grade-sources
	$(grade_make) equiv
# CI: the grade's RTL checks on both revisions, then its flow through global placement with the early
# check and equivalence, and the compare mutant's proof on the grade's trigger generators of both revisions
grade-ci: grade-sources grade-revb-sources
	signoff run signoff/$(TOP)_160.toml --only lock,design,bench
	signoff run signoff/$(TOP)_160_revb.toml --only lock,design,bench
	$(grade_make) ci-flow
	$(MAKE) grade-check-compare-mutant
	$(MAKE) grade-revb-check-compare-mutant

grade-check-compare-mutant: grade-sources
	$(grade_make) check-compare-mutant COMPARE_RTL=$(GRADE)/rtl/trigger_generator.sv
	! $(grade_make) check-compare-mutant-bad COMPARE_RTL=$(GRADE)/rtl/trigger_generator.sv \
	    > $(GRADE)/logs/check_compare_mutant_bad.log 2>&1
# the same proof on the grade's rev B trigger generator, which counts the unreleased rows
GRADE_REVB_COMPARE = BUILD=$(GRADE_REVB) COMPARE_RTL=$(GRADE_REVB)/rtl/trigger_generator.sv \
    COMPARE_MODULES=$(GRADE_REVB)/rtl/underrun_guard.sv
grade-revb-check-compare-mutant: grade-revb-sources
	$(MAKE) check-compare-mutant $(GRADE_REVB_COMPARE)
	mkdir -p $(GRADE_REVB)/logs
	! $(MAKE) check-compare-mutant-bad $(GRADE_REVB_COMPARE) > $(GRADE_REVB)/logs/check_compare_mutant_bad.log 2>&1
	grep -q 'Found 4 unproven' $(GRADE_REVB)/checks/bad/compare_mutant/proof.log

grade-revb-sources: grade-sources
	$(grade_make) revb-sources
grade-revb-layout: grade-sources
	$(grade_make) revb-layout
grade-revb-check-function: grade-sources
	$(grade_make) revb-check-function
grade-revb-signoff: grade-sources
	$(grade_make) revb-signoff
grade-revb-own-checks: grade-sources
	$(grade_make) revb-own-checks
grade-revb-frozen-except: grade-sources
	$(grade_make) revb-frozen-except FROZEN_EXCEPT_TARGET=grade-revb-frozen-except
grade-groups: grade-sources
	$(grade_make) groups
grade-revb-phase-runs: grade-sources
	$(grade_make) revb-phase-runs
grade-bench-sweep: grade-sources
	$(grade_make) bench-sweep SWEEP_PERIODS=6.25
grade-revb-bench-sweep: grade-sources
	$(grade_make) revb-bench-sweep SWEEP_PERIODS=6.25

# hand-off views of the grade's base and rev B
grade-handoff: grade-sources
	$(grade_make) handoff
grade-revb-handoff: grade-sources
	$(grade_make) handoff BUILD=$(GRADE_REVB)
