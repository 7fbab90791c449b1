# routed clock tree
# lead of the SRAM clock pins over the mean flop arrival at the slow corner, between the read setup
# and the SRAM input setup bounds, with the planned lead inside
set sram_offset_min -0.72
set sram_offset_max 1.80
set sram_offset_plan 0.4

# single-cycle loops at the slow corner
set loop_slack_min 0.0

# rev B fire path
set fire_reserve 0.3

# rev B row-complete registers
# a drive-1 gate pays about 0.75 ps per um of signal wire at the slow corner (4.35 kohm in the
# and2_1 table, 0.173 fF/um in the platform's wire RC), so 130 um costs a third of the reserve
set row_complete_distance 130.0

# rev B whitespace
# the 200 cells of rev B are taken as 40 in each of the five windows, and the legalizer
# needs about twice their area free to place them without moving the base cells
set window_side 100.0
set revb_cells_per_window 40
set whitespace_factor 2.0

# rev B flops
# an estimate of 4 per head, one skip mark per slot, because a row can only be released early
# once it is known to be skipped
# the status count repeats the 4 underrun flags, although the base netlist already holds them
set status_underrun_bits {16 17 18 19}
set revb_flops_per_head 4
set revb_flops_status 4

# bridge refusal edge
# the constraints' bound on rst_n, the last clk edge that can perform an access in clk periods after
# rst_n falls, the pclk edge that must capture its ack in pclk periods after it, and the shortest pclk
# period that the bridge allows
set reset_port_bound 5.0
set reset_perform_periods 3
set reset_capture_pclk_periods 2
set reset_pclk_period 20.0
