# chains reordered once the tree is built: inside each chain the flops go by
# clock leaf net, latest leaf first, and by location inside a leaf. A shift
# path then joins two flops of one leaf, or runs from a later clock to an
# earlier one, and needs no hold buffer. Chain membership, both ends and so
# the port connections stay as stitched after placement

set block [ord::get_db_block]

# the scan flop whose SI hangs on a net, through repair buffers, or NULL
proc next_scan_flop {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return $inst
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                set found [next_scan_flop $output]
                if {$found ne "NULL"} {
                    return $found
                }
            }
        }
    }
    return NULL
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

set links_before 0
set links_after 0
set chain 0
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set order {}
    set flop [next_scan_flop [$scan_in getNet]]
    while {$flop ne "NULL"} {
        lappend order $flop
        set flop [next_scan_flop [[$flop findITerm QN] getNet]]
    }
    if {[llength $order] < 4} {
        error "scan chain $chain: [llength $order] flops found from its input"
    }
    set first [lindex $order 0]
    set last [lindex $order end]
    set inner [lrange $order 1 end-1]

    # leaf nets with their mean clock arrival
    set leaves {}
    foreach flop $order {
        set net [[$flop findITerm CLK] getNet]
        dict lappend leaves $net $flop
    }
    set arrival {}
    dict for {net flops} $leaves {
        set sum 0.0
        foreach flop $flops {
            set pin [get_pins "[$flop getName]/CLK"]
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        }
        dict set arrival $net [expr {$sum / [llength $flops]}]
    }

    # links between leaves before the change
    for {set index 1} {$index < [llength $order]} {incr index} {
        set launch [[[lindex $order [expr {$index - 1}]] findITerm CLK] getNet]
        set capture [[[lindex $order $index] findITerm CLK] getNet]
        if {$launch ne $capture && [dict get $arrival $capture] > [dict get $arrival $launch]} {
            incr links_before
        }
    }

    # inner flops by leaf, latest first, each leaf walked to its nearest flop
    set groups {}
    foreach flop $inner {
        dict lappend groups [[$flop findITerm CLK] getNet] $flop
    }
    set by_arrival {}
    foreach net [dict keys $groups] {
        lappend by_arrival [list [dict get $arrival $net] $net]
    }
    set nets {}
    foreach entry [lsort -real -decreasing -index 0 $by_arrival] {
        lappend nets [lindex $entry 1]
    }
    set new_order [list $first]
    foreach net $nets {
        set pending [dict get $groups $net]
        while {[llength $pending]} {
            set previous [lindex $new_order end]
            set best 0
            set best_distance [distance $previous [lindex $pending 0]]
            for {set index 1} {$index < [llength $pending]} {incr index} {
                set candidate [distance $previous [lindex $pending $index]]
                if {$candidate < $best_distance} {
                    set best $index
                    set best_distance $candidate
                }
            }
            lappend new_order [lindex $pending $best]
            set pending [lreplace $pending $best $best]
        }
    }
    lappend new_order $last

    # stitch again from each flop's own output net
    for {set index 1} {$index < [llength $new_order]} {incr index} {
        set previous [lindex $new_order [expr {$index - 1}]]
        set flop [lindex $new_order $index]
        set input [$flop findITerm SI]
        $input disconnect
        $input connect [[$previous findITerm QN] getNet]

        set launch [[$previous findITerm CLK] getNet]
        set capture [[$flop findITerm CLK] getNet]
        if {$launch ne $capture && [dict get $arrival $capture] > [dict get $arrival $launch]} {
            incr links_after
        }
    }
    incr chain
}

# repair buffers that fed only scan inputs are left without loads
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        set input [[$inst findITerm A] getNet]
        if {$output eq "NULL" || $input eq "NULL" || [$input getSigType] eq "CLOCK"} {
            continue
        }
        if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
            odb::dbNet_destroy $output
            odb::dbInst_destroy $inst
            incr removed
            set found 1
        }
    }
}
puts "scan order: $chain chains, links from an earlier to a later leaf $links_before before and $links_after after, $removed buffers removed"
