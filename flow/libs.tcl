set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

proc read_slow_libraries {} {
    global kit
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
}

# the platform's technology and cell LEF, as sign-off reads them
proc read_kit_lefs {} {
    global kit platform
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
}

# both corners, the SRAM views at their own fast temperature
proc read_corner_libraries {} {
    global kit
    define_corners slow fast
    foreach {corner cells sram} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
        read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
        read_liberty -corner $corner $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram.lib
        read_liberty -corner $corner $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram.lib
    }
}

# both modes at both corners, a scene for each, so that hold repair sees the scan ports too
proc read_stage_scenes {name} {
    global kit
    set libraries {}
    foreach {corner cells sram} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
        foreach file [list sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib \
                          sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram.lib \
                          sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram.lib] {
            read_liberty $kit/$file
            dict lappend libraries $corner $kit/$file
        }
    }
    read_db $::env(BUILD)/$name.odb
    read_sdc -mode shift $::env(SHIFT_SDC)
    read_sdc -mode func $::env(SDC)
    foreach mode {func shift} {
        foreach corner {slow fast} {
            define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner]
        }
    }
    source $::platform/setRC.tcl
}

proc read_stage {name {corners slow}} {
    if {$corners eq "slow"} {
        read_slow_libraries
    } else {
        read_corner_libraries
    }
    read_db $::env(BUILD)/$name.odb
    read_sdc $::env(SDC)
    source $::platform/setRC.tcl
}

# strips, strip halves and spine, in database units, from the placed macros
proc floorplan_regions {block} {
    set rows {}
    set table_east 0
    set spine_x0 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[regexp {^u_head([0-9])[./].*u_bank_} [$inst getName] -> head]} {
            dict set rows $head [list [$box yMin] [$box yMax]]
            set spine_x0 [expr {max($spine_x0, [$box xMax])}]
        } else {
            set table_east [expr {max($table_east, [$box xMax])}]
        }
    }
    set core [$block getCoreArea]
    set a0 [lindex [dict get $rows 1] 1]
    set a1 [lindex [dict get $rows 0] 0]
    set b0 [lindex [dict get $rows 3] 1]
    set b1 [lindex [dict get $rows 2] 0]
    set mid_a [expr {($a0 + $a1) / 2}]
    set mid_b [expr {($b0 + $b1) / 2}]
    dict create \
        strip_a [list [$core xMin] $a0 $spine_x0 $a1] \
        strip_b [list [$core xMin] $b0 $spine_x0 $b1] \
        half [dict create 0 [list $mid_a $a1] 1 [list $a0 $mid_a] 2 [list $mid_b $b1] 3 [list $b0 $mid_b]] \
        spine [list $spine_x0 [$core yMin] [$core xMax] [$core yMax]] \
        open_x0 $table_east
}

proc sram_clock_pins {} {
    get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name =~ *_CLK && name !~ *BIST*"
}

# hold repair keeps more in hand at the SRAM inputs, whose hold needs climb steeply with slew
proc add_sram_hold_margin {} {
    set_clock_uncertainty -hold $::sram_hold_uncertainty [sram_clock_pins]
}
