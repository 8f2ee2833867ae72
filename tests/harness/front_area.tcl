source flow/common.tcl
set build $::env(HARNESS_BUILD)
set unit $::env(HARNESS_UNIT)
read_views SS
read_verilog $build/$unit.v
link_design $unit

# registers by instance name, and logic to the registers whose inputs it feeds
set groups {
  skid {skid.*}
  words {g_stage*}
  classes {classes_*}
  lines {lines.*}
  first {first.*}
  nodes {blocks.*}
  keep {keep_register.*}
  input {word_register.*}
  later {later_register.*}
  loop {loop.*}
  lanes {pass_register.* lane_register.*}
}

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

set block [ord::get_db_block]
set names {}
foreach {name patterns} $groups {
    lappend names $name
}
lappend names control stage6 writes

foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {![is_flop $inst] && ![is_gate $inst]} {
        continue
    }
    set owner control
    foreach {name patterns} $groups {
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                set owner $name
            }
        }
    }
    set register($inst_name) $owner
    lappend members($owner) $inst_name
}

# each cone is traced once, then every logic cell is charged to the one group it
# feeds or else counted as shared
foreach name $names {
    set sinks {}
    if {$name eq "stage6"} {
        set sinks [get_ports -quiet seg_* -filter "direction == output"]
    } elseif {$name eq "writes"} {
        foreach port [get_ports -quiet * -filter "direction == output"] {
            if {![string match seg_* [get_full_name $port]]} {
                lappend sinks $port
            }
        }
    } elseif {[info exists members($name)]} {
        foreach inst_name $members($name) {
            foreach pin [get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction == input"] {
                lappend sinks $pin
            }
        }
    }
    if {[llength $sinks] == 0} {
        continue
    }
    foreach cell [get_fanin -to $sinks -flat -only_cells] {
        set cell_name [get_full_name $cell]
        if {[info exists register($cell_name)]} {
            continue
        }
        lappend feeds($cell_name) $name
    }
}

set scan_port [$block findBTerm scan_en]
replace_with_scan_flops $block [$scan_port getNet] {}

foreach name [concat $names shared] {
    set flops($name) 0
    set flop_area($name) 0.0
    set gate_area($name) 0.0
    set cells($name) 0
    set logic_area($name) 0.0
}
set total_cells 0
set total_area 0.0
set total_flops 0
foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    set area [master_area [$inst getMaster]]
    incr total_cells
    set total_area [expr {$total_area + $area}]
    if {[info exists register($inst_name)]} {
        set owner $register($inst_name)
        if {[is_gate $inst]} {
            set gate_area($owner) [expr {$gate_area($owner) + $area}]
        } else {
            incr flops($owner)
            incr total_flops
            set flop_area($owner) [expr {$flop_area($owner) + $area}]
        }
        continue
    }
    set owner shared
    if {[info exists feeds($inst_name)]} {
        set fed [lsort -unique $feeds($inst_name)]
        if {[llength $fed] == 1} {
            set owner [lindex $fed 0]
        } else {
            set key [join $fed +]
            if {![info exists shared_area($key)]} {
                set shared_area($key) 0.0
            }
            set shared_area($key) [expr {$shared_area($key) + $area}]
        }
    }
    incr cells($owner)
    set logic_area($owner) [expr {$logic_area($owner) + $area}]
}

puts [format "area: %-8s %7s %10s %9s %8s %10s %10s" group flops flop_um2 gate_um2 cells logic_um2 total_um2]
foreach name [concat $names shared] {
    set sum [expr {$flop_area($name) + $gate_area($name) + $logic_area($name)}]
    puts [format "area: %-8s %7d %10.1f %9.1f %8d %10.1f %10.1f" $name $flops($name) $flop_area($name) \
        $gate_area($name) $cells($name) $logic_area($name) $sum]
}
set sharing {}
foreach key [array names shared_area] {
    lappend sharing [list $shared_area($key) $key]
}
foreach item [lsort -real -decreasing -index 0 $sharing] {
    lassign $item area key
    if {$area >= 20.0} {
        puts [format "area: shared by %s %.1f um2" $key $area]
    }
}
puts [format "area: total %d cells, %d flops, %.1f um2 with scan flops" $total_cells $total_flops $total_area]
