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

# the project's own simulations, with the kit's cell and SRAM models read in place
SIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS = $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(foreach model,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
        RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(SIM_KIT)/sg13g2_sram/verilog/$(model).v)
SIM_OPTIONS = sim --threads 4 --build-threads 4 --seed 1 --timescale 1ns/10ps $(addprefix -v ,$(SIM_MODELS))
sim_rtl = $(SIM) $(SIM_OPTIONS) --top $(1) $(2)
sim_gates = $(SIM) $(SIM_OPTIONS) -nospecify --top $(1) $(2)

# a testbench binary for the seed sweeps, in two states as sign-off builds its bench: top, folder, files
sim_bench = $(SIM) verilate --binary --timing -Wno-fatal -j 4 --x-initial unique --x-assign unique \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" --timescale 1ns/1ps --top-module $(1) --Mdir $(2)/obj -o bench $(3)

# the rev B patch's gates mapped again as one block, for depth, without delay or scan cells
ECO_REMAP = gatesyn --top eco_patch --lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    --sdc constraints/eco_patch.sdc --dont-use 'sg13g2_dly*' --dont-use 'sg13g2_sdf*' --dont-use 'sg13g2_dl*' \
    --threads 1 -o {out} {source}

# settings of the place-and-route tool's own for the repair in the rev B ECO stage
export ECO_REPAIR_HOOK = tools/eco_repair.tcl
