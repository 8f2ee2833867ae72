set_layer_parasitics
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDFL*}
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]

set block [ord::get_db_block]
set reports $build/reports/eco
file mkdir $reports

# parasitics of the routed wires; the kit has one set of extraction rules, so
# both corners take the same
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_route.spef
read_spef -corner SS $build/7_route.spef
read_spef -corner FF $build/7_route.spef

proc figures {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    puts [format "eco: %s wns %.1f ps, tns %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
        $label $setup $tns $hold $slew $cap]
    return $hold
}
set hold [figures "routed"]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_before.txt

# the router keeps its routes in memory, so that after the repair it routes
# only the nets that the repair and the legalizer changed
global_route -start_incremental

# every cell as routed, so that only new and resized cells move afterwards
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# slew and capacitance on the extracted wires. The placement estimate is below
# the extracted load on long nets of small drivers, so 980 nets broke the slew
# limit after routing (run r07) although the global route stage repaired them
repair_design -verbose
figures "after electrical repair"

# hold with the delay cells. Setup repair is left out while the parser front
# misses the clock by nanoseconds
unset_dont_use $hold_cells
for {set round 0} {$round < 3} {incr round} {
    set start [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$start >= 0} {
        break
    }
    repair_timing -hold -hold_margin 5 -allow_setup_violations -max_buffer_percent 10 -verbose
    set end [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "eco: hold round %d, worst hold slack %.1f ps to %.1f ps" $round $start $end]
    if {$end <= $start} {
        break
    }
}
set_dont_use $hold_cells

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] cells new or resized"

detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# wires of every net on a new or resized cell are removed and routed again from
# the incremental guides. Left in place, they no longer reached the moved pins,
# and the router's first pass ran at the pace of a full route with 15,284
# markers at half way (run r27)
set ripped 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr ripped
        }
    }
}
puts "eco: wires of $ripped nets removed for routing again"
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# the router's first two passes cover the whole die and later ones only the
# markers, at 1 to 3 minutes each; ten passes left 65 markers, still falling
# slowly (run r28), so the last stage of routing gets up to thirty
if {[llength $changed]} {
    detailed_route \
        -output_drc $reports/drc.rpt \
        -drc_report_iter_step 5 \
        -droute_end_iter 30 \
        -verbose 1
} else {
    puts "eco: no cell changed, so the routes stand"
}

set antennas [check_antennas -report_file $reports/antenna.txt]
puts "eco: $antennas antenna violations after detailed route"
if {![design_is_routed]} {
    error "unrouted nets remain"
}
report_design_area

write_db $build/7_2_eco.odb
