set platform $::env(FLOW_HOME)/platforms/asap7
set build build/flow
set macro_masters {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64}

# first stages of the synchronizers, by the register name in the wrappers;
# the stages after each are found by connectivity
set synchronizer_first {*.first$* *.first}

# with more than one corner each gets its own name and Liberty set
proc read_views {corners} {
    global platform build macro_masters
    source $platform/liberty_suppressions.tcl
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform/lef/$macro.lef
    }
    set named {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    set dir $platform/lib/NLDM
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set named [list -corner $corner]
        }
        foreach vt {LVT RVT SLVT} {
            read_liberty {*}$named $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
            read_liberty {*}$named $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
            read_liberty {*}$named $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
            read_liberty {*}$named $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
            read_liberty {*}$named $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        }
        foreach macro $macro_masters {
            read_liberty {*}$named $build/lib/$macro.lib
        }
    }
}

proc set_layer_parasitics {} {
    global platform
    source $platform/setRC.tcl
    # the platform leaves the power-only layers without resistance (PSM-0021),
    # so they take the extraction rules' values
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# clock wires as extraction found them on the clock nets over 60 um long of the
# routed tree of run r09 (15,387 um at 0.202 fF and 28.8 ohm per um). The
# builder sized the tree for M5 alone (0.172 fF and 19.3 ohm per um), and its
# last levels then slowed on routed wires. Over all clock nets extraction gave
# 40.3 ohm per um, most of it in the vias of short nets, and sized for that the
# trunk could not meet its slew and was split without end
proc set_clock_wire_rc {} {
    set_wire_rc -clock -resistance 0.0288 -capacitance 0.202
}

# the one load of a net, followed through single-fanout gates such as the
# reset gating between synchronizer stages, or NULL
proc sole_load {net {depth 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
        return NULL
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[is_flop $inst] || [[$inst getMaster] isBlock] || $depth >= 3} {
        return $load
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [sole_load [$iterm getNet] [expr {$depth + 1}]]
        }
    }
    return NULL
}

# every stage of every synchronizer, as a dict of instance names
proc synchronizers {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {![is_flop $inst]} {
            continue
        }
        set name [$inst getName]
        set first 0
        foreach pattern $::synchronizer_first {
            if {[string match $pattern $name]} {
                set first 1
            }
        }
        if {!$first} {
            continue
        }
        dict set found $name first
        set output [$inst findITerm QN]
        set load [sole_load [$output getNet]]
        if {$load ne "NULL" && [is_flop [$load getInst]] && [[$load getMTerm] getName] eq "D"} {
            dict set found [[$load getInst] getName] last
        }
    }
    return $found
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc is_flop {inst} {
    string match {[DS][FD]F*} [[$inst getMaster] getName]
}

proc scan_master {flop_master} {
    # the kit has no scan flop with an asynchronous set or reset
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $flop_master -> drive vt]} {
        return ""
    }
    return SDFHx${drive}_ASAP7_75t_$vt
}

# swap every flop but the named ones for its scan twin, with scan enable on SE; scan
# in stays open until stitching
proc replace_with_scan_flops {block scan_enable keep} {
    set db [ord::get_db]
    set replaced 0
    foreach inst [$block getInsts] {
        if {![is_flop $inst] || [dict exists $keep [$inst getName]]} {
            continue
        }
        set name [$inst getName]
        set twin [scan_master [[$inst getMaster] getName]]
        if {$twin eq ""} {
            error "$name ([[$inst getMaster] getName]) is no synchronizer and has no scan twin"
        }
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $scan_enable
        incr replaced
    }
    return $replaced
}
# only new and resized cells are legalized. A neighbour that the legalizer
# moved had its nets routed again, and in the crowded channels of the context
# banks a route that changed shape lost up to 52 ps of the delay that the
# hold repair had counted on, on paths that the repair had not touched (run r11)
proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters $inst [[$inst getMaster] getName]
    }
    return $masters
}

proc legalize_new {masters} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $inst]
            && [dict get $masters $inst] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# clock balance. Every core clock pin hangs from one leaf driver, a gate or a buffer, judged
# by the mean arrival at its pins. A driver that is early against the arrival
# of the latest 1% of the pins gets BUFx4 delay buffers in front, in three
# passes against the same goal. The first pass counts 30 ps a buffer and each
# later pass the delay that the buffers of the pass before it gave on average,
# since a BUFx4 beside its load gave 23 to 27 ps on global routes (run r24)
proc clock_leaves {} {
    set sums {}
    set arrivals {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        lappend arrivals $arrival
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        dict lappend sums [sta::sta_to_db_inst [get_cells -of_objects $driver]] $arrival
    }
    set leaves {}
    dict for {inst values} $sums {
        dict set leaves $inst [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    set arrivals [lsort -real $arrivals]
    return [list $leaves [lindex $arrivals [expr {int(0.99 * [llength $arrivals])}]]]
}

# delay buffers and their nets are named by the stage, so that the builder's
# two passes can be told apart. On global routes the incremental router takes
# the new nets and the estimate is read from the routes
proc balance_clock {stage routed} {
    set block [ord::get_db_block]
    set delays 0
    set delay_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set delay_step 30.0
    foreach pass {0 1 2} {
        lassign [clock_leaves] leaves target
        if {$pass == 0} {
            set goal $target
            set means [lsort -real [dict values $leaves]]
            puts [format "%s: before the balance, leaf drivers %.1f to %.1f ps, 99%% of clock pins by %.1f ps" \
                $stage [lindex $means 0] [lindex $means end] $goal]
        }
        set masters [cell_masters]
        set counts {}
        if {$routed} {
            global_route -start_incremental
        }
        dict for {leaf arrival} $leaves {
            set count [expr {int(($goal - $arrival + $delay_step / 3.0) / $delay_step)}]
            if {$count > 0} {
                dict set counts $leaf $count
            }
            set input [$leaf findITerm [expr {[string match ICG* [[$leaf getMaster] getName]] ? "CLK" : "A"}]]
            lassign [$leaf getLocation] x y
            for {set i 0} {$i < $count} {incr i} {
                set buffer [odb::dbInst_create $block $delay_buffer ${stage}_clock_delay_buffer_$delays]
                set net [odb::dbNet_create $block ${stage}_clock_delay_$delays]
                $net setSigType CLOCK
                [$buffer findITerm A] connect [$input getNet]
                $input disconnect
                $input connect $net
                [$buffer findITerm Y] connect $net
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                set input [$buffer findITerm A]
                incr delays
            }
        }
        legalize_new $masters
        if {$routed} {
            global_route -end_incremental
        }

        # the estimate from global routes leaves the nets that these edits touched
        # marked as stale, and the hold repair then stopped with EST-0104
        # (inconsistent parasitics state); the placement estimate clears the marks
        estimate_parasitics -placement
        if {$routed} {
            estimate_parasitics -global_routing
        }
        set before $leaves
        set leaves [lindex [clock_leaves] 0]
        set means [lsort -real [dict values $leaves]]
        puts [format "%s: balance pass %d, %d clock delay buffers for %.1f ps at %.1f ps each, leaf drivers %.1f to %.1f ps" \
            $stage $pass $delays $goal $delay_step [lindex $means 0] [lindex $means end]]

        # a buffer's delay is what its leaf gained beyond the drift of the leaves
        # that got none, since legalization and the incremental route also move those
        set gained 0.0
        set added 0
        set drift 0.0
        set still 0
        dict for {leaf arrival} $leaves {
            if {![dict exists $before $leaf]} {
                continue
            }
            set change [expr {$arrival - [dict get $before $leaf]}]
            if {[dict exists $counts $leaf]} {
                set gained [expr {$gained + $change}]
                incr added [dict get $counts $leaf]
            } else {
                set drift [expr {$drift + $change}]
                incr still
            }
        }
        if {$still > 0} {
            set gained [expr {$gained - $drift / $still * [dict size $counts]}]
        }
        if {$added > 0 && $gained > 5.0 * $added} {
            set delay_step [expr {$gained / $added}]
        }
    }
    return $delays
}
