source flow/common.tcl
read_views {SS FF}
read_db $build/6_cts.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_layer_parasitics
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDFL*}
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]

set reports $build/reports/route
file mkdir $reports

# hold repair stops after a pass that does not lower the worst slack, so it runs
# in rounds until hold is met or a round gains nothing. It runs on placement
# wires, since on global routes a move took 3 s and a round over 3,000
# endpoints would take hours. Clock wires take the tree stage's values
set_clock_wire_rc
estimate_parasitics -placement
unset_dont_use $hold_cells
set hold_margin 10
for {set round 0} {$round < 4} {incr round} {
    set before [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$before >= 0} {
        break
    }
    repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 40 -verbose
    set after [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "route: hold round %d, worst hold slack %.1f ps to %.1f ps" $round $before $after]
    if {$after <= $before} {
        break
    }
}
set_dont_use $hold_cells

# a buffer at each port that still meets a cell other than a buffer, once the
# clock tree stage's hold repair has put its delay cells on the inputs, and
# before the electrical repair below sizes the nets. Sign-off found 49 such
# ports in run r28. Buffers at every port, inserted at placement, left global
# routing with overflow after 18 extra iterations where it had cleared in 7
# (run r30), most likely in the pass-through column, whose 513 pins share
# 33 um at each end
proc is_buffer {inst} {
    string match {[BI][UN][FV]*} [[$inst getMaster] getName]
}

proc bare_port {bterm} {
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![is_buffer $inst] && ![string match HB* [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports
        || ![bare_port $bterm]} {
        continue
    }
    set buffer [odb::dbInst_create $block $port_buffer port_buffer_$port_buffers]
    set inner [odb::dbNet_create $block port_buffer_net_$port_buffers]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $inner
        $inst setDoNotTouch $kept
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$port_buffer getWidth], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$port_buffer getHeight], ([$box yMin] + [$box yMax]) / 2))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr port_buffers
}
puts "route: $port_buffers port buffers"

# the new nets are stale in the placement estimate, and repair stops on them
# (EST-0104, inconsistent parasitics state) until it is made again
estimate_parasitics -placement

# electrical limits on placement wires first, then on the global routes below
repair_design
detailed_placement
global_connect

# signal routing stays on M7 and below, since M8 and M9 carry the supply mesh.
# The adjustment is below the placement estimate's 0.25, at which the overflow
# along the context banks did not clear in 18 rounds with under half the tracks used
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.15

pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_global.txt

# clock balance on the global routes. Congestion in the west half lengthens
# the tree's last levels there, so that the west gates arrived up to 48 ps
# later than the placement estimate put them and the east ones 12 ps later
# (run r24). The clock tree stage balanced the tree on placement wires
balance_clock route 1
set block [ord::get_db_block]

# electrical limits on the global routes. Synthesis buffer trees across the
# context banks route at three to four times their half-perimeter, so 3,010
# pins broke the slew limit on the global routes of run r23 where the placement
# estimate passed them. A repair over every net visited under a tenth of them
# in 13 minutes, so only the nets with a pin over a limit are open to it and
# every other net is held untouched
proc electrical_nets {file} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    set nets {}
    set lines 0
    set fh [open $file]
    while {[gets $fh line] >= 0} {
        if {![string match "*(VIOLATED)*" $line]} {
            continue
        }
        incr lines
        set name [lindex [split [string trim $line]] 0]
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            dict set nets [sta::sta_to_db_net [get_nets -of_objects $pin]] 1
            continue
        }
        set port [[ord::get_db_block] findBTerm $name]
        if {$port eq "NULL"} {
            error "electrical report pin $name not found"
        }
        dict set nets [$port getNet] 1
    }
    close $fh
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    if {$lines != $count} {
        error "electrical report lists $lines pins against $count violations"
    }
    return [dict keys $nets]
}

# routed wires come out longer than the global routes beside the banks, and
# every pin over the slew limit on run r27's routed wires had stood at 60% to
# 100% of it on the global routes, so these nets are repaired to 70% of the
# kit's limit of 320 ps (1,591 cells in a trial on r27's global routes)
set kit_slew_limit 320
set_max_transition [expr {0.7 * $kit_slew_limit}] [current_design]
foreach pass {0 1 2} {
    set nets [electrical_nets $reports/electrical_pass$pass.txt]
    puts [format "route: electrical pass %d, %d slew (70%% of the limit), %d capacitance and %d fanout violations on %d nets" \
        $pass [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count] [llength $nets]]
    if {[llength $nets] == 0 || ($pass > 0 && [llength $nets] >= $open_nets)} {
        break
    }
    set open_nets [llength $nets]
    set held {}
    foreach net [$block getNets] {
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            dict set held $net 1
        }
    }
    foreach net $nets {
        if {[dict exists $held $net]} {
            $net setDoNotTouch 0
        }
    }
    set masters [cell_masters]
    repair_design -verbose
    foreach net [dict keys $held] {
        $net setDoNotTouch 0
    }
    global_route -start_incremental
    legalize_new $masters
    global_route -end_incremental
    estimate_parasitics -placement
    estimate_parasitics -global_routing
}

set_max_transition $kit_slew_limit [current_design]

# hold again on the parasitics of the global routes, so that detailed routing
# takes the new cells; after detailed routing a repair costs a second full
# route (run r07)
set masters [cell_masters]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -allow_setup_violations -max_buffer_percent 10 -verbose
set_dont_use $hold_cells
global_route -start_incremental
legalize_new $masters
global_route -end_incremental -congestion_report_file $reports/congestion_hold.rpt
global_connect

# asap7 has no antenna rules, so this is expected to find nothing; jumpers need no
# diode cell, which the kit lacks
set antennas [check_antennas -report_file $reports/antenna_global.txt]
if {$antennas > 0} {
    repair_antennas -jumper_only -iterations 3
    check_placement -verbose
}
puts "route: $antennas antenna violations after global route"

estimate_parasitics -global_routing
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "route: global route wns %.1f ps, tns %.1f ps, hold %.1f ps" $setup $tns $hold]
electrical_nets $reports/electrical_routed.txt
puts [format "route: %d slew, %d capacitance and %d fanout violations on global routes" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
report_design_area

write_db $build/7_1_global_route.odb
