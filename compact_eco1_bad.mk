# The guard bypass as first planned, ORed into each guard's whole complete term, fires a hit whose
# slot still holds an unreleased row, and the slot-based release then keeps that row past the
# specification's release (Design review, row SM2). Expected to fail: bypass_held runs on that guard without
# the comparison against the model and stops at a SLOT_STATUS read with the message
# 'slot 0 of head 0 still holds row 0' in $(ECO1_SM2_BAD)/run.log.
ECO1_SM2_BAD = $(ECO1)/sm2_bad

.PHONY: compact-eco1-sm2-bad
compact-eco1-sm2-bad: compact-eco1-sources
	rm -rf $(ECO1_SM2_BAD) && mkdir -p $(ECO1_SM2_BAD)/rtl
	cp $(ECO1_RTL) $(ECO1_SM2_BAD)/rtl/
	sed -i 's/assign complete_now = (slot_complete\[hit_slot\] | bypass) & \(.*\);/assign complete_now = (slot_complete[hit_slot] \& \1) | bypass;/' \
	    $(ECO1_SM2_BAD)/rtl/underrun_guard.sv
	! cmp -s $(ECO1)/rtl/underrun_guard.sv $(ECO1_SM2_BAD)/rtl/underrun_guard.sv
	verilator --binary --timing -Wno-fatal -j 4 --x-initial unique --x-assign unique \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --timescale 1ns/1ps --top-module ete_tb --Mdir $(ECO1_SM2_BAD)/obj \
	    -o bench $(REVB_BENCH_MODELS) $(addprefix -v $(KIT)/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v) \
	    $(addprefix $(ECO1_SM2_BAD)/rtl/,$(notdir $(ECO1_RTL))) $(ECO1)/model/ete_model.sv $(ECO1)/tb/ete_tb.sv \
	    > $(ECO1_SM2_BAD)/build.log 2>&1
	timeout 120 $(ECO1_SM2_BAD)/obj/bench +test=bypass_held +model_compare=0 +period_ns=7.2727 > $(ECO1_SM2_BAD)/run.log 2>&1
