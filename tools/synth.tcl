lassign $argv build phases top
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count 8

# libraries, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# scan flops come from the layout's swap, clock gates only from the RTL
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*}

# registers stay one to one with the RTL, same polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across

read_rtl -top $top -parameter N_PHASES=$phases {*}$sources
link_design

set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates] == 0} { error "no clock gate found" }
set_dont_touch $clock_gates
puts "clock gates held: [llength $clock_gates]"

# instantiated tie cells, open ones included
set tie_cells [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_tiehi || ref_name == sg13g2_tielo"]
if {[llength $tie_cells] > 0} {
    set_dont_touch $tie_cells
    puts "tie cells held: [llength $tie_cells]"
}

read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -stages $build/synth_stages
write_netlist -flat -paths $build/synth.v

report_results > $build/synth_results.rpt
report_cell_usage > $build/synth_cells_by_module.rpt
report_checks -path_count 20 > $build/synth_paths.rpt

# cells per unit
set counts {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[regexp {^(u_head[0-9]+)[./](u_[a-z_]+)} $name -> head unit]} {
        set key $head.$unit
    } elseif {[regexp {^(u_[a-z_]+[0-9]*)} $name -> unit]} {
        set key $unit
    } else {
        set key top
    }
    dict incr counts $key
}
set report [open $build/synth_units.rpt w]
puts $report [format "%-24s %8s" unit cells]
set total 0
foreach key [lsort [dict keys $counts]] {
    puts $report [format "%-24s %8d" $key [dict get $counts $key]]
    incr total [dict get $counts $key]
}
puts $report [format "%-24s %8d" total $total]
puts $report [format "%-24s %8d" N_PHASES $phases]
close $report
