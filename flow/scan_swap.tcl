source flow/libs.tcl
source flow/settings.tcl

read_kit_lefs
read_db $::env(BUILD)/5_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set twin [dict create {*}$scan_twins]
set scan_en [[$block findBTerm scan_en] getNet]

# every flop becomes its scan twin with scan_en on SCE, SCD is connected by the stitching
# swapMaster refuses masters with more pins, so the twin is a new instance under the same name
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twin $master_name]} continue
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $twin $master_name]] $name.scan_twin]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan_flop findITerm SCE] connect $scan_en
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
global_connect

set report [open $::env(BUILD)/6_scan_swap.rpt w]
puts $report "flops swapped to scan twins: $swapped"
close $report

write_db $::env(BUILD)/6_scan_swap.odb
