# metal-only ECO of the derivative: the guard bypass on spare cells of its routed database
ECO1 = build/ete_compact_eco1
ECO1_PATCHES = $(COMPACT_PATCHES) eco/compact_eco1_rtl.patch eco/compact_eco1_model.patch eco/compact_eco1_tb.patch
ECO1_RTL = $(patsubst $(COMPACT)/%,$(ECO1)/%,$(COMPACT_RTL))
ECO1_SOURCES = $(ECO1_RTL) $(ECO1)/model/ete_model.sv $(ECO1)/tb/ete_tb.sv
ECO1_CONFIG = signoff/$(TOP)_compact_eco1.toml

.PHONY: compact-eco1-sources compact-eco1-synth compact-eco1-ci compact-eco1-check-function

# patched copies, rewritten only where their content changes
.PRECIOUS: $(ECO1)/hash/%.sha
$(ECO1)/hash/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ 2>/dev/null || sha256sum $* > $@

compact-eco1-sources: $(ECO1)/sources.stamp
$(ECO1)/sources.stamp: $(foreach file,$(FROZEN_RTL) model/ete_model.sv tb/ete_tb.sv $(ECO1_PATCHES),$(ECO1)/hash/$(file).sha)
	rm -rf $(ECO1)/patched && mkdir -p $(ECO1)/patched
	cp -r rtl model tb $(ECO1)/patched/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1)/patched < $$patch || exit 1; done
	for folder in rtl model tb; do \
	    mkdir -p $(ECO1)/$$folder; \
	    for file in $(ECO1)/patched/$$folder/*; do \
	        cmp -s $$file $(ECO1)/$$folder/$${file##*/} || cp $$file $(ECO1)/$$folder/ || exit 1; \
	    done; \
	done
	touch $@
$(ECO1_SOURCES): | $(ECO1)/sources.stamp

# the patched RTL synthesized again, the reference of the ECO's equivalence
compact-eco1-synth: $(ECO1)/synth.v
$(ECO1)/synth.v: $(call hashes,$(ECO1_RTL) $(SYNTH_SCRIPT) $(FUNC_SDC) $(BUILD)/parameters) | $(ECO1)/sources.stamp
	@mkdir -p $(ECO1)/logs
	$(SYNTH) $(SYNTH_SCRIPT) $(ECO1) $(N_PHASES) $(TOP) $(ECO1_RTL) > $(ECO1)/logs/synth.log 2>&1

compact-eco1-check-function: compact-eco1-sources
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(ECO1)/function

# CI: the ECO's lock, design and bench on its patched RTL, the first planned bypass failing, and
# the compare mutant's proof
compact-eco1-ci: compact-eco1-sources
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out $(ECO1)/ci
	@mkdir -p $(ECO1)/logs
	! $(MAKE) compact-eco1-sm2-bad > $(ECO1)/logs/sm2_bad.log 2>&1
	grep -q 'slot 0 of head 0 still holds row 0' $(ECO1)/sm2_bad/run.log
	$(MAKE) compact-eco1-check-compare-mutant

# the ECO stage on the derivative's routed database, with the derivative's settings
eco1_make = $(MAKE) BUILD=$(ECO1) RTL="$(ECO1_RTL)" GRADE_SETTINGS=$(COMPACT_SETTINGS_FILE) \
    FLOW_COMMON="$(FLOW_COMMON) $(COMPACT_SETTINGS_FILE)" SIGNOFF_CONFIG=$(ECO1_CONFIG) \
    MEASURE_SETTINGS=checks/measure_settings_compact.tcl MEASURE_BAD=_compact REVISION=17

.PHONY: compact-eco1-layout compact-eco1-signoff compact-eco1-own-checks compact-eco1-seeds compact-eco1-masks \
    compact-eco1-handoff compact-eco1-layout-picture

# edits and the touched nets' routing in one session, spliced into the edited layout, which a
# second session reads as the ECO's database; a spare whose pins the router could not reach
# cleanly is passed over in the next of up to three attempts
$(ECO1)/final.odb: $(call hashes,flow/eco_compact.tcl flow/eco_splice.py flow/eco_final.tcl flow/split_nets.tcl \
        $(FLOW_COMMON) $(COMPACT_SETTINGS_FILE) $(FUNC_SDC) $(SHIFT_SDC) $(COMPACT)/final.odb)
	@mkdir -p $(ECO1)/logs $(ECO1)/route_eco
	rm -f $(ECO1)/route_eco/avoid $(ECO1)/logs/eco_*.log
	for attempt in 1 2 3; do \
	    START_BUILD=$(COMPACT) BUILD=$(ECO1) GRADE_SETTINGS=$(COMPACT_SETTINGS_FILE) \
	        ECO_AVOID="$$(cat $(ECO1)/route_eco/avoid 2>/dev/null)" $(PNR) flow/eco_compact.tcl \
	        > $(ECO1)/logs/eco_$$attempt.log 2>&1 && cp $(ECO1)/logs/eco_$$attempt.log $(ECO1)/logs/eco.log && break; \
	    test -s $(ECO1)/route_eco/avoid && test $$attempt -lt 3 || exit 1; \
	done
	python3 flow/eco_splice.py --edited $(ECO1)/route_eco/edited.def --routed $(ECO1)/route_eco/routed.def \
	    --held $(ECO1)/route_eco/held.nets --out $(ECO1)/route_eco/eco.def > $(ECO1)/logs/eco_splice.log 2>&1
	BUILD=$(ECO1) GRADE_SETTINGS=$(COMPACT_SETTINGS_FILE) $(PNR) flow/eco_final.tcl > $(ECO1)/logs/eco_final.log 2>&1
$(ECO1)/final.def $(ECO1)/final.v: $(ECO1)/final.odb

$(ECO1)/klayout.lyt: $(call hashes,$(PLATFORM_DIR)/sg13g2.lyt)
	@mkdir -p $(ECO1)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt --output $@ \
	    --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef) \
	    --reference-dir $(ECO1) --map-files $(PLATFORM_DIR)/sg13g2.map

$(ECO1)/final.gds: $(call hashes,$(ECO1)/final.def $(ECO1)/klayout.lyt)
	klayout -zz -rd design_name=$(TOP) -rd in_def=$(ECO1)/final.def -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(ECO1)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ECO1)/logs/gds.log 2>&1

# the derivative's routed database first, through its own rules
compact-eco1-layout: compact-eco1-sources
	$(MAKE) compact-layout
	$(MAKE) $(ECO1)/final.gds $(ECO1)/synth.v

# masks changed, layer by layer, from the two GDS files
compact-eco1-masks: compact-eco1-layout
	$(PYTHON_EXE) checks/gds_layers.py $(COMPACT)/final.gds $(ECO1)/final.gds --top $(TOP) \
	    --report $(ECO1)/reports/masks.rpt > $(ECO1)/logs/masks.log 2>&1

compact-eco1-signoff: compact-eco1-layout
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) -D build=$(ECO1) -D base=$(COMPACT) --out $(ECO1)/signoff \
	    $(SIGNOFF_FLAGS) > $(ECO1)/logs/signoff.log 2>&1
	$(MAKE) compact-eco1-own-checks compact-eco1-masks
	$(MAKE) compact-eco1-seeds

compact-eco1-own-checks: compact-eco1-sources
	$(eco1_make) check-scan check-reset-x check-routed check-loops check-reset-spread RESET_SPREAD_SPEF=$(ECO1)/signoff/parasitics

compact-eco1-seeds: compact-eco1-sources
	@mkdir -p $(ECO1)/logs
	signoff run $(ECO1_CONFIG) --only lock,design,bench,gatesim -j 4 -D runs=seeds -D build=$(ECO1) -D base=$(COMPACT) \
	    --out $(ECO1)/seeds > $(ECO1)/logs/seeds.log 2>&1

compact-eco1-layout-picture: compact-eco1-layout
	PICTURE=doc/ete_compact_eco1_layout.png PICTURE_DEF=$(ECO1)/final.def QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/picture.tcl > $(ECO1)/logs/layout_picture.log 2>&1

compact-eco1-handoff: compact-eco1-sources
	$(eco1_make) handoff

# the phase compare's mutant that only the sign bit hides, proved on the ECO's trigger generator
.PHONY: compact-eco1-check-compare-mutant
compact-eco1-check-compare-mutant: compact-eco1-sources
	$(eco1_make) check-compare-mutant COMPARE_RTL=$(ECO1)/rtl/trigger_generator.sv \
	    COMPARE_MODULES=$(ECO1)/rtl/underrun_guard.sv
	@mkdir -p $(ECO1)/logs
	! $(eco1_make) check-compare-mutant-bad COMPARE_RTL=$(ECO1)/rtl/trigger_generator.sv \
	    COMPARE_MODULES=$(ECO1)/rtl/underrun_guard.sv > $(ECO1)/logs/check_compare_mutant_bad.log 2>&1
	grep -q 'Found 4 unproven' $(ECO1)/checks/bad/compare_mutant/proof.log
