CHECKS = $(BUILD)/checks

.PHONY: check-scan check-scan-bad check-reset-x check-reset-x-bad

# trace the chains of netlist $(1), shift through them, results in folder $(2)
define scan_shift
	@test -s $(1) || { echo "no netlist $(1)"; exit 1; }
	@mkdir -p $(2)
	python3 checks/scan_chains.py trace $(1) --report $(2)/scan_chains.rpt --package $(2)/scan_chains.sv
	$(call sim_gates,scan_shift_tb,$(2)/scan_chains.sv $(1) checks/scan_shift_tb.sv) > $(2)/scan_shift.log 2>&1; \
	    status=$$?; python3 checks/scan_chains.py judge --report $(2)/scan_chains.rpt --log $(2)/scan_shift.log \
	    && exit $$status
endef

check-scan:
	$(call scan_shift,$(BUILD)/final.v,$(CHECKS))

# expected to fail, the case takes the scan enable off one flop of the pclk chain
check-scan-bad:
	@test -s $(BUILD)/final.v || { echo "no netlist $(BUILD)/final.v"; exit 1; }
	@mkdir -p $(CHECKS)/bad
	sed -f tests/cases/scan_sce_tied_low.sed $(BUILD)/final.v > $(CHECKS)/bad/final.v
	@! cmp -s $(BUILD)/final.v $(CHECKS)/bad/final.v || { echo "the case matches nothing in the netlist"; exit 2; }
	$(call scan_shift,$(CHECKS)/bad/final.v,$(CHECKS)/bad)

# REVISION=1 for rev B, whose ID register reads revision 1, 16 and 17 for the derivative and its ECO
REVISION = 0
check-reset-x:
	@mkdir -p $(CHECKS)
	$(call sim_rtl,reset_x_tb,$(RTL) checks/reset_x_tb.sv +revision=$(REVISION)) > $(CHECKS)/reset_x_rtl.log 2>&1 \
	    && grep -q '^reset x PASS$$' $(CHECKS)/reset_x_rtl.log || { tail -n 16 $(CHECKS)/reset_x_rtl.log; exit 1; }
	@test -s $(BUILD)/final.v || { echo "no netlist $(BUILD)/final.v"; exit 1; }
	$(call sim_gates,reset_x_tb,$(BUILD)/final.v checks/reset_x_tb.sv +revision=$(REVISION)) > $(CHECKS)/reset_x_netlist.log 2>&1 \
	    && grep -q '^reset x PASS$$' $(CHECKS)/reset_x_netlist.log || { tail -n 16 $(CHECKS)/reset_x_netlist.log; exit 1; }

# expected to fail, the case leaves rst_n floating
check-reset-x-bad:
	@mkdir -p $(CHECKS)/bad
	$(call sim_rtl,reset_x_tb,$(RTL) checks/reset_x_tb.sv tests/cases/reset_x_rst_n_floating.sv) \
	    > $(CHECKS)/bad/reset_x_rtl.log 2>&1 \
	    && grep -q '^reset x PASS$$' $(CHECKS)/bad/reset_x_rtl.log || { tail -n 16 $(CHECKS)/bad/reset_x_rtl.log; exit 1; }

# The surviving mutant of the phase compare (bit 36 of the difference stuck at 1) proved equivalent on
# the trigger generator alone, since only the sign bit of the difference is read. Sign-off's own proof
# runs on the whole block and does not finish. The bad case forces the sign bit and must fail.
.PHONY: check-compare-mutant check-compare-mutant-bad
COMPARE_LINE = reached[k] = signed'(phase_position[k] - target) >= 48'sd0;
COMPARE_RTL = rtl/trigger_generator.sv
COMPARE_MODULES =
compare_proof = mkdir -p $(2) && python3 checks/compare_copy.py $(1) trigger_generator "$(COMPARE_LINE)" \
    "reached[k] = signed'((phase_position[k] - target) | 48'h$(3)) >= 48'sd0;" --out $(2) && \
    cd $(2) && yosys -q -l proof.log -p 'read_slang --top gold --top gate -G N_PHASES=$(N_PHASES) gold.sv gate.sv $(abspath $(COMPARE_MODULES)); \
    proc; flatten gold gate; opt_clean; async2sync; equiv_make gold gate equiv; hierarchy -top equiv; \
    equiv_simple -seq 2; equiv_induct -seq 2; equiv_status -assert' > /dev/null
check-compare-mutant:
	$(call compare_proof,$(COMPARE_RTL),$(CHECKS)/compare_mutant,0010_0000_0000)
	grep -q 'Equivalence successfully proven' $(CHECKS)/compare_mutant/proof.log

check-compare-mutant-bad:
	$(call compare_proof,$(COMPARE_RTL),$(CHECKS)/bad/compare_mutant,8000_0000_0000)
