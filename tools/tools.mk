SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

PNR = laypnr -exit -no_splash -threads 8

SIM = poppy

# equivalence: reference from the RTL with the scan outputs removed, then the job
EQUIV_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_REF = gatesyn ref --threads 8 --top $(TOP) -G N_PHASES=$(N_PHASES) --remove-port scan_out \
    $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) -o
EQUIV_JOB = tools/equiv.yaml.in
EQUIV_BUDGET_S = 1800
EQUIV_THREADS = 8
EQUIV = eqcheck --config
