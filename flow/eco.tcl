source flow/common.tcl
read_views {SS FF}
read_db $build/7_route.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_layer_parasitics
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDFL*}
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]

set block [ord::get_db_block]
set reports $build/reports/eco
file mkdir $reports

# parasitics of the routed wires; the kit has one set of extraction rules, so
# both corners take the same
proc extract {name} {
    global platform build
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/$name.spef
    read_spef -corner SS $build/$name.spef
    read_spef -corner FF $build/$name.spef
}
define_process_corner -ext_model_index 0 X
extract 7_route

proc figures {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    puts [format "eco: %s wns %.1f ps, tns %.1f ps, hold %.1f ps" $label $setup $tns $hold]
    return $hold
}
set hold [figures "routed"]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_before.txt

# every cell as routed, so that only new and resized cells move afterwards
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# hold with the delay cells. Setup repair is left out while the parser front
# misses the clock by nanoseconds (see the tree stage), and electrical repair
# too, since on global routes it covered under a tenth of the nets in 13
# minutes; the reports before and after give its misses
unset_dont_use $hold_cells
if {$hold < 0} {
    repair_timing -hold -hold_margin 5 -allow_setup_violations -max_buffer_percent 10 -verbose
}
set_dont_use $hold_cells

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        incr changed
    }
}
puts "eco: $changed cells new or resized"

if {$changed > 0} {
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose
    global_connect

    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.15
    global_route -start_incremental
    global_route -end_incremental -congestion_report_file $reports/congestion.rpt
    detailed_route \
        -output_drc $reports/drc.rpt \
        -verbose 1
    if {![design_is_routed]} {
        error "unrouted nets remain"
    }
    extract 7_2_eco
    figures "after the change"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_after.txt
report_design_area

write_db $build/7_2_eco.odb
