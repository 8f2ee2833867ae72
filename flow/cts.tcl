source flow/common.tcl
read_views {SS FF}
read_db $build/5_place.odb
read_sdc constraints/flow.sdc
set_layer_parasitics
set_clock_wire_rc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDFL*}

# the kit's delay cells give several buffers' delay for their area, so hold
# repair alone may use them
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports/cts
file mkdir $reports

# a clock gate whose flops lie wider apart than a leaf gets a copy for each
# group of nearby flops. Placement pulls each flop towards its data, and one
# gate drove flops up to 260 um apart through one long wire, so its flops saw
# the latest arrivals and the worst slews of the tree
set gate_span [expr {20 * $dbu}]

# each gate or copy drives its flops without a tree of its own, so a group
# holds at most as many flops as an ICGx8DC drives within 40 ps of slew at SS
set gate_loads 24
set small_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set large_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]

proc split_at_gaps {loads span most} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $loads]
    if {$count < 2 || (max($width, $height) <= $span && $count <= $most)} {
        return [list $loads]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set cut [expr {$count / 2}]
    if {max($width, $height) > $span} {
        set widest -1
        for {set i 1} {$i < $count} {incr i} {
            set gap [expr {[lindex $loads $i $axis] - [lindex $loads $i-1 $axis]}]
            if {$gap > $widest} {
                set widest $gap
                set cut $i
            }
        }
    }
    return [concat [split_at_gaps [lrange $loads 0 $cut-1] $span $most] \
        [split_at_gaps [lrange $loads $cut end] $span $most]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set copies 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$gated getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {![llength $loads]} {
        continue
    }
    set index 0
    foreach group [split_at_gaps $loads $gate_span $gate_loads] {
        set x 0
        set y 0
        foreach load $group {
            set x [expr {$x + [lindex $load 1]}]
            set y [expr {$y + [lindex $load 2]}]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        set master [expr {[llength $group] <= 8 ? $small_gate : $large_gate}]
        if {$index == 0} {
            set copy $gate
            $copy swapMaster $master
        } else {
            set copy [odb::dbInst_create $block $master "[$gate getName]_copy$index"]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach load $group {
                [lindex $load 0] disconnect
                [lindex $load 0] connect $net
            }
            incr copies
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr index
    }
}
puts "cts: [llength $gates] clock gates, $copies copies for groups over [expr {$gate_span / $dbu}] um or $gate_loads flops"

# macro clock pins leave the core clock while the tree is built, so that the
# builder does not give the macros a tree of their own
set core_clock [[$block findBTerm core_clk] getNet]
set macro_clocks {}
foreach iterm [$core_clock getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clocks $iterm
    }
}
foreach iterm $macro_clocks {
    $iterm disconnect
}
puts "cts: [llength $macro_clocks] macro clock pins taken off core_clk"

# gated nets get no tree of their own: each gate or copy drives its group
# directly, so that a gated flop sits one cell below the register tree, as an
# ungated flop does below its leaf buffer. A tree of two levels under every
# gate had put the gated flops about 60 ps behind the gates
foreach gate [$block getInsts] {
    if {[string match ICG* [[$gate getMaster] getName]]} {
        set gated [[$gate findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            cts::set_skip_clock_nets $gated
        }
    }
}

# core tree from the north-centre pin, lvt buffers; the trunk gets its own
# rule after repair. The builder takes the clock gates as macro sinks and
# by default clusters them four at a time over up to 168 um, so that one leaf
# drove gates far apart; they are clustered as compactly as the registers.
# Dummy loads are left out, since the balance on global routes takes their place
# and a dummy inverter on a tree net hid that net from the slew passes (run r16)
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40 \
    -macro_clustering_size 8 \
    -macro_clustering_max_diameter 20 \
    -dont_use_dummy_load \
    -apply_ndr none \
    -repair_clock_nets

# the ungated core tree below a net: its leaf buffers, whose loads are all
# flops, and the flops that the builder left on trunk nets. Dummy loads, buffers
# with no output net, count as neither
proc register_tree {net} {
    set leaves {}
    set strays {}
    set flops {}
    set driver NULL
    set trunk 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver $inst
        } elseif {[is_flop $inst]} {
            lappend flops $iterm
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lassign [register_tree $output] below_leaves below_strays
                lappend leaves {*}$below_leaves
                lappend strays {*}$below_strays
                set trunk 1
            }
        }
    }
    if {$trunk} {
        lappend strays {*}$flops
    } elseif {[llength $flops] && $driver ne "NULL"} {
        lappend leaves $driver
    }
    return [list $leaves $strays]
}

proc nearest_leaf {leaves x y} {
    set nearest NULL
    set best 1e12
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    return [list $nearest $best]
}

# flops on trunk nets sit at the end of long wires with slow edges, so each
# moves to the nearest leaf of its own tree, the ungated one or that of its gate
set trees [list $core_clock [[$block findBTerm fabric_clk] getNet]]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
            lappend trees $output
        }
    }
}
set moved 0
foreach tree $trees {
    lassign [register_tree $tree] tree_leaves strays
    if {$tree eq $core_clock} {
        set leaves $tree_leaves
    }
    if {![llength $tree_leaves]} {
        continue
    }
    foreach iterm $strays {
        lassign [[$iterm getInst] getLocation] x y
        lassign [nearest_leaf $tree_leaves $x $y] leaf distance
        $iterm disconnect
        $iterm connect [[$leaf findITerm Y] getNet]
        incr moved
    }
}
puts "cts: [llength $leaves] leaf buffers in the ungated core tree, $moved flops moved off trunk nets"

# every ungated leaf hangs from the nearest buffer that drives clock gates, so
# that an ungated flop is one cell below a tree node as a gated flop is. The
# builder's register tree ended in branch points that fed a dozen leaves each,
# up to 146 um away, and those flops came 50 to 90 ps after the gated ones
set gate_feeds {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set input [$inst findITerm CLK]
    if {[clock_root $input] ne "core_clk"} {
        continue
    }
    foreach iterm [[$input getNet] getITerms] {
        set feed [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$feed getMaster] getName]] && $feed ni $gate_feeds} {
            lappend gate_feeds $feed
        }
    }
}

# an ungated leaf drives up to 20 flops, where a BUFx8 took 42 ps against 25
# to 30 ps for a gate, so the ungated leaves are BUFx12f
set leaf_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    lassign [nearest_leaf $gate_feeds $x $y] feed distance
    set input [$leaf findITerm A]
    $input disconnect
    $input connect [[$feed findITerm Y] getNet]
    $leaf swapMaster $leaf_buffer
}
puts "cts: [llength $leaves] ungated leaves moved onto the nearest of [llength $gate_feeds] buffers that feed gates"

# each macro gets a leaf buffer of its own beside its clock pins, driven from
# the nearest buffer that feeds gates, so that it sits at the depth of the
# flops. A macro clock pin loads 25 fF, so the buffer is a large one; joined
# to an existing leaf, the pins and their long wire slowed the leaf's flops too
set macro_pins {}
foreach iterm $macro_clocks {
    dict lappend macro_pins [$iterm getInst] $iterm
}
set macro_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set index 0
set macro_leaves {}
dict for {macro pins} $macro_pins {
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set outline [$macro getBBox]
    if {$x - [$outline xMin] < [$outline xMax] - $x} {
        set x [expr {[$outline xMin] - 3 * $dbu}]
    } else {
        set x [expr {[$outline xMax] + 3 * $dbu}]
    }
    lassign [nearest_leaf $gate_feeds $x $y] feed distance
    set parent [[$feed findITerm Y] getNet]
    set buffer [odb::dbInst_create $block $macro_buffer macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend macro_leaves $buffer
    puts [format "cts: %s on its own leaf from %s, %.1f um away" [$macro getName] \
        [$parent getName] [expr {$distance / double($dbu)}]]
    incr index
}

# gates, ungated leaves and macro leaves are dealt again among the cluster
# buffers. The builder's clusters reached 40 um across, and a gate 25 to 33 um
# from its buffer came 25 to 55 ps late on global routes (runs r17 and r24). A
# buffer that feeds gates and also drives another tree buffer is a branch point
# and keeps its loads, so that no cluster buffer ends up a level deeper
set leaf_loads {}
set clusters {}
foreach feed $gate_feeds {
    set branch 0
    foreach iterm [[[$feed findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]] || $inst in $leaves || $inst in $macro_leaves} {
            lappend leaf_loads $iterm
        } else {
            set branch 1
        }
    }
    if {!$branch} {
        lappend clusters $feed
    }
}

# each load goes to the nearest driver that still has room for its pin, and each
# driver then moves to the middle of its loads, three times over; a load that
# finds no room goes to the nearest driver
proc deal_to_nearest {loads drivers room} {
    set pin_load {}
    foreach iterm $loads {
        set master [[[$iterm getInst] getMaster] getName]
        if {![dict exists $pin_load $master]} {
            set lib_pin [lindex [get_lib_pins */$master/[[$iterm getMTerm] getName]] 0]
            dict set pin_load $master [get_property $lib_pin capacitance]
        }
    }
    for {set round 0} {$round < 3} {incr round} {
        set pairs {}
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            foreach driver $drivers {
                lassign [$driver getLocation] driver_x driver_y
                lappend pairs [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $iterm $driver]
            }
        }
        set owner {}
        set nearest {}
        set used {}
        foreach pair [lsort -integer -index 0 $pairs] {
            lassign $pair distance iterm driver
            if {![dict exists $nearest $iterm]} {
                dict set nearest $iterm $driver
            }
            if {[dict exists $owner $iterm]} {
                continue
            }
            set pin [dict get $pin_load [[[$iterm getInst] getMaster] getName]]
            set load [expr {[dict exists $used $driver] ? [dict get $used $driver] : 0.0}]
            if {$load + $pin > $room} {
                continue
            }
            dict set owner $iterm $driver
            dict set used $driver [expr {$load + $pin}]
        }
        dict for {iterm driver} $nearest {
            if {![dict exists $owner $iterm]} {
                dict set owner $iterm $driver
            }
        }
        set boxes {}
        dict for {iterm driver} $owner {
            lassign [[$iterm getInst] getLocation] x y
            if {[dict exists $boxes $driver]} {
                lassign [dict get $boxes $driver] x0 y0 x1 y1
                set x0 [expr {min($x0, $x)}]
                set y0 [expr {min($y0, $y)}]
                set x1 [expr {max($x1, $x)}]
                set y1 [expr {max($y1, $y)}]
                dict set boxes $driver [list $x0 $y0 $x1 $y1]
            } else {
                dict set boxes $driver [list $x $y $x $y]
            }
        }
        dict for {driver box} $boxes {
            lassign $box x0 y0 x1 y1
            $driver setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
            $driver setPlacementStatus PLACED
        }
    }
    set moved 0
    set farthest 0
    dict for {iterm driver} $owner {
        lassign [[$iterm getInst] getLocation] x y
        lassign [$driver getLocation] driver_x driver_y
        set farthest [expr {max($farthest, abs($driver_x - $x) + abs($driver_y - $y))}]
        set net [[$driver findITerm Y] getNet]
        if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
            incr moved
        }
    }
    return [list $moved $farthest]
}

# a cluster buffer takes at most 40 fF of clock pins. The builder counts loads,
# and twelve ICGx8DC (5.7 fF each) with their wire had slowed a BUFx24 to 75 to
# 115 ps of slew however compact the cluster
lassign [deal_to_nearest $leaf_loads $clusters 40.0] moved farthest
puts [format "cts: %d of %d leaf loads moved among %d cluster buffers, farthest %.1f um from its buffer" \
    $moved [llength $leaf_loads] [llength $clusters] [expr {$farthest / double($dbu)}]]

# cluster buffers are dealt the same way among the fourth-level buffers, those
# of the commonest depth only. The fourth level stands on a fixed grid, and with
# the smaller clusters its nets reached 120 um and 118 ps of slew. Cluster
# buffers are counted as the BUFx24 that the slew passes make of nearly all
set depths {}
foreach cluster $clusters {
    set depth 0
    set net [[$cluster findITerm A] getNet]
    while {[llength [$net getBTerms]] == 0 && [$net getFirstOutput] ne "NULL"} {
        set input [[[$net getFirstOutput] getInst] findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
        incr depth
    }
    dict lappend depths $depth $cluster
}
set cluster_level {}
dict for {depth members} $depths {
    if {[llength $members] > [llength $cluster_level]} {
        set cluster_level $members
    }
}
set parents {}
set cluster_inputs {}
foreach cluster $cluster_level {
    set input [$cluster findITerm A]
    lappend cluster_inputs $input
    set parent [[[$input getNet] getFirstOutput] getInst]
    if {$parent ni $parents} {
        lappend parents $parent
    }
}
set cluster_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
foreach cluster $clusters {
    $cluster swapMaster $cluster_buffer
}

# at 36 fF the 16 fourth-level buffers left clusters in crowded places up to
# 105 um from a driver with room, so each gets a copy on the same input; a copy
# that draws no loads is removed below
foreach parent $parents {
    set copy [odb::dbInst_create $block [$parent getMaster] "[$parent getName]_copy"]
    set net [odb::dbNet_create $block "[[[$parent findITerm Y] getNet] getName]_copy"]
    $net setSigType CLOCK
    [$copy findITerm A] connect [[$parent findITerm A] getNet]
    [$copy findITerm Y] connect $net
    $copy setLocation {*}[$parent getLocation]
    $copy setPlacementStatus PLACED
    lappend parents $copy
}
lassign [deal_to_nearest $cluster_inputs $parents 36.0] moved farthest
puts [format "cts: %d of %d cluster buffers moved among %d fourth-level buffers, farthest %.1f um from its driver" \
    $moved [llength $cluster_inputs] [llength $parents] [expr {$farthest / double($dbu)}]]

# the register tree above its leaves is left without loads and is removed
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
            continue
        }
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        odb::dbInst_destroy $inst
        incr removed
        set found 1
    }
}
puts "cts: $removed clock buffers without loads removed"

# the first level of the tree is removed and the root, now a BUFx24, drives
# the second level directly. Each first-level buffer stood 35 um from the root
# and drove 12.7 fF, for 31 ps a stage on global routes (run r16)
foreach iterm [$core_clock getITerms] {
    if {[$iterm isInputSignal]} {
        set root [$iterm getInst]
    }
}
set root_net [[$root findITerm Y] getNet]
set first_level {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend first_level [$iterm getInst]
    }
}
foreach inst $first_level {
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $root_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
$root swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
puts "cts: [llength $first_level] first-level buffers removed below [$root getName]"

# the second-level buffers stood at the far ends of the root net, 70 um from the
# root, and their inputs read 61 to 64 ps of slew on global routes. Each buffer
# of the second and third levels moves halfway from its driver towards the
# middle of its own loads, top down, which also takes up the third-level wires
# that grew when the fourth level moved to its clusters
set drivers [list $root]
for {set level 2} {$level <= 3} {incr level} {
    set branches {}
    foreach driver $drivers {
        lassign [$driver getLocation] driver_x driver_y
        foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set branch [$iterm getInst]
            set output [$branch findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            set xs {}
            set ys {}
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lassign [[$load getInst] getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            set x [expr {(2 * $driver_x + [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 4}]
            set y [expr {(2 * $driver_y + [tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 4}]
            $branch setLocation $x $y
            $branch setPlacementStatus PLACED
            lappend branches $branch
        }
    }
    set drivers $branches
}

# a buffer halfway from the core_clk pin to the root splits the 90 um between
# them. Through the port's own driver the root's input had 78 ps of slew on
# global routes, and a BUFx16f at the pin still left 71 ps on the placement
# estimate with the routed wires' resistance
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
lassign [$root getLocation] root_x root_y
set input_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] clock_input_buffer]
set trunk [odb::dbNet_create $block clock_input]
$trunk setSigType CLOCK
[$root findITerm A] disconnect
[$root findITerm A] connect $trunk
[$input_buffer findITerm A] connect $core_clock
[$input_buffer findITerm Y] connect $trunk
$input_buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + $root_y) / 2}]
$input_buffer setPlacementStatus PLACED

# port budgets follow the built tree, so the constraints are read again; clocks
# are propagated from here on
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement

# every net of a clock tree with a flag that is set where it drives flops or
# macros
proc clock_tree_nets {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_flop $inst] || [[$inst getMaster] isBlock]} {
                set leaf 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
        lappend found $net $leaf
    }
    return $found
}

set larger {
    ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L
    ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L
    ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
    ICGx4_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
}
# the drivers of tree nets that are slower than their target at SS
proc slow_clock_drivers {roots leaf_slew branch_slew} {
    set slow {}
    foreach root $roots {
        foreach {net leaf} [clock_tree_nets $root] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set limit [expr {$leaf ? $leaf_slew : $branch_slew}]
            foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
                if {[get_property $pin slew_max] > $limit} {
                    lappend slow [$driver getInst]
                    break
                }
            }
        }
    }
    return $slow
}

# every tree net is held to a slew target at SS by sizing alone. Nets that
# drive flops and macros get 50 ps, which leaves room below the sign-off limit,
# and the nets above them 40 ps. A slow buffer becomes a BUFx24, whose input
# loads its parent no more than a BUFx12f does, and a slow gate goes up one
# size. Loads are not split: a split buffer hung among the far half of the
# loads lengthened its parent net, whose far inputs then had 74 to 126 ps on
# global routes (run r16), and split in every pass the leaves of a slow branch
# doubled in number without getting faster
set leaf_slew 50
set branch_slew 40
set fabric_clock [[$block findBTerm fabric_clk] getNet]
for {set pass 0} {$pass < 4} {incr pass} {
    set slow [slow_clock_drivers [list $core_clock $fabric_clock] $leaf_slew $branch_slew]
    set resized 0
    foreach inst $slow {
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] && $master ne "BUFx24_ASAP7_75t_L"} {
            $inst swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
            incr resized
        } elseif {[dict exists $larger $master]} {
            $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
            incr resized
        }
    }
    puts "cts: slew pass $pass, [llength $slow] clock drivers too slow, $resized resized"
    if {!$resized} {
        break
    }
    estimate_parasitics -placement
}

detailed_placement
estimate_parasitics -placement

# the first balance runs before hold repair. Balanced only on global routes,
# after the repair, the tree moved its mean arrival later, and the hold cells
# that the repair had put on input paths against the early leaves became surplus:
# three delay cells on pt_in_data[155] gave 662 ps at SS and 220 ps of spare
# hold at FF, and 552 input paths missed setup (run r28)
balance_clock cts 0
estimate_parasitics -placement

report_clock_skew -setup -digits 1 > $reports/skew.txt
report_clock_skew -hold -digits 1 >> $reports/skew.txt
report_clock_latency -digits 1 > $reports/latency.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

source flow/scan_order.tcl
estimate_parasitics -placement

# setup repair runs in full once the worst path is within a tenth of the period.
# While the front misses by nanoseconds it is left out: a bounded repair, on the
# worst endpoint alone for 100 moves, took 25 s a move on this netlist and then
# aborted in the resizer's journal (commitEco)
set period [get_property [get_clocks core_clk] period]
set setup_reach [expr {-0.1 * $period}]
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst >= $setup_reach} {
    repair_timing -setup -verbose
} else {
    puts [format "cts: setup repair left out, worst slack %.1f ps is beyond %.1f ps" $worst $setup_reach]
}

# one pass of hold repair at both corners, with margin for the routed wires; a
# hold miss is a silicon failure whatever the setup slack of the path. The pass
# stops short of a full repair, and the rounds before global routing finish it
set hold_margin 15
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 30 -verbose

set_dont_use $hold_cells

detailed_placement
check_placement -verbose
optimize_mirroring
global_connect

# trunk nets, those that drive only clock buffers, at double width and spacing
create_ndr -name clock_trunk -spacing {*2} -width {*2}
set trunk 0
foreach clock_port {core_clk fabric_clk} {
    set pending [list [[$block findBTerm $clock_port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set buffers {}
        set others 0
        set delay 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers $inst
            } else {
                incr others
            }
            if {[string match *_clock_delay_buffer_* [$inst getName]]} {
                set delay 1
            }
        }

        # a delay chain in front of a leaf drives only buffers but is no trunk
        if {[llength $buffers] && $others == 0 && !$delay} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr trunk
        }
        foreach inst $buffers {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend pending $output
            }
        }
    }
}
puts "cts: $trunk trunk nets at double width and spacing"

estimate_parasitics -placement
report_clock_skew -setup -digits 1 >> $reports/skew.txt
report_clock_skew -hold -digits 1 >> $reports/skew.txt

# slew at every pin of both trees at the worst corner
set worst 0.0
set worst_pin ""
foreach {net leaf} [concat [clock_tree_nets $core_clock] [clock_tree_nets $fabric_clock]] {
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
}
puts [format "cts: clock tree slew at most %.1f ps (%s)" $worst $worst_pin]

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "cts: wns %.1f ps, tns %.1f ps, hold %.1f ps (slow and fast corners)" $setup $tns $hold]
report_design_area

write_db $build/6_cts.odb
