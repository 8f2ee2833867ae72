source flow/common.tcl
read_views SS
read_db $build/3_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the mesh puts VDD straps at 17.1 um plus multiples of 6 um and VSS 3 um beyond,
# so every 16 um pad on the 48 um bump grid covers two whole straps of its rail
set core [$block getCoreArea]
set mesh_x [expr {fmod(17.1 - [$core xMin] / double($dbu) + 60.0, 6.0)}]
set mesh_y [expr {fmod(17.1 - [$core yMin] / double($dbu) + 60.0, 6.0)}]

# core grid: rails on M1 and M2, straps on M5 to M7, mesh on M8 and M9
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset $mesh_y
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset $mesh_x
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the deck's via spacing above M6 needs wider cut pitches than pdngen's default arrays
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid: M5 straps across the macros' M4 supply stripes
set macro_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_cells [[$inst getMaster] getName]
    }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_cells] -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# straps added by query after pdngen, each with copies of the core grid's own via
# stacks where it crosses its rail's M2 rails and M6 straps
set m2 [[$block getTech] findLayer M2]
set m5 [[$block getTech] findLayer M5]
set m6 [[$block getTech] findLayer M6]
set strap_width 120
set pair_pitch 192
set channel_offset [expr {3 * $dbu}]
set halo [expr {2 * $dbu}]

proc shapes_on {net layer} {
    set found {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $layer} {
                lappend found $sbox
            }
        }
    }
    return $found
}

# the vias above M2 whose outline holds a point
proc vias_at {net x y} {
    set found {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || [$sbox xMin] > $x || $x > [$sbox xMax] || [$sbox yMin] > $y || $y > [$sbox yMax]} {
                continue
            }
            set definition [$sbox getBlockVia]
            if {$definition eq "NULL"} {
                set definition [$sbox getTechVia]
            }
            if {[[$definition getBottomLayer] getRoutingLevel] >= 2} {
                lappend found $sbox
            }
        }
    }
    return $found
}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach layer [list $m2 $m5 $m6] {
        set shapes($net_name,[$layer getName]) [shapes_on $net $layer]
    }
}

proc copy_vias {swire vias dx dy} {
    foreach via $vias {
        lassign [$via getViaXY] x y
        set definition [$via getBlockVia]
        if {$definition eq "NULL"} {
            set definition [$via getTechVia]
        }
        odb::dbSBox_create $swire $definition [expr {$x + $dx}] [expr {$y + $dy}] [$via getWireShapeType]
    }
}

# a core strap and the via stacks on it where it crosses an M2 rail and an M6
# strap of its own net
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach strap $shapes($net_name,M5) {
        if {[$strap getDX] == $strap_width && [$strap getDY] > [$core dy] / 2} {
            break
        }
    }
    set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
    foreach {layer key} {M2 rail M6 cross} {
        foreach shape $shapes($net_name,$layer) {
            if {[$shape xMin] < $x && $x < [$shape xMax] && [$shape yMin] > [$strap yMin] && [$shape yMax] < [$strap yMax]} {
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                set reference($net_name,$key) [list $x $y [vias_at $net $x $y]]
                break
            }
        }
    }
}

proc strap_clear {x0 x1 y0 y1} {
    foreach net_name {VDD VSS} {
        foreach shape $::shapes($net_name,M5) {
            if {[$shape yMax] > $y0 && [$shape yMin] < $y1 && [$shape xMax] + 72 > $x0 && [$shape xMin] - 72 < $x1} {
                return 0
            }
        }
    }
    return 1
}

# a VDD strap and a VSS strap 0.192 um west of it, from y0 to y1, with the via
# stacks of the core grid where each crosses its rail's M2 rails and M6 straps
proc add_strap_pair {vdd_x y0 y1} {
    global block m5 shapes reference strap_width pair_pitch
    set half [expr {$strap_width / 2}]
    foreach {net_name x} [list VDD $vdd_x VSS [expr {$vdd_x - $pair_pitch}]] {
        set net [$block findNet $net_name]
        set swire [lindex [$net getSWires] 0]
        lappend shapes($net_name,M5) [odb::dbSBox_create $swire $m5 [expr {$x - $half}] $y0 [expr {$x + $half}] $y1 STRIPE]
        foreach {layer key} {M2 rail M6 cross} {
            lassign $reference($net_name,$key) reference_x reference_y vias
            foreach shape $shapes($net_name,$layer) {
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                if {[$shape xMin] < $x - $half && $x + $half < [$shape xMax] && $y0 < $y && $y < $y1} {
                    copy_vias $swire $vias [expr {$x - $reference_x}] [expr {$y - $reference_y}]
                }
            }
        }
    }
}

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}

# M5 at half the core pitch outside the pass-through column. Each clock leaf
# buffer (BUFx24, about 80 uA) draws its current along the M1 and M2 rails to the
# nearest strap, and that length gave 3 to 4 mV of the drop at every leaf buffer
# in run r23. The column keeps the base pitch for the pass-through bus's vertical
# wires on M5, and M6 stays at its pitch, since M6 over the banks is where
# global routing overflowed in run r12.
set column_x0 [$core xMax]
set column_x1 [$core xMin]
foreach bterm [$block getBTerms] {
    if {[string match pt_in_* [$bterm getName]]} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set column_x0 [expr {min($column_x0, [$box xMin])}]
                set column_x1 [expr {max($column_x1, [$box xMax])}]
            }
        }
    }
}
puts [format "pdn: pass-through column from x %.3f to %.3f" [expr {double($column_x0) / $dbu}] [expr {double($column_x1) / $dbu}]]

lassign $reference(VDD,rail) core_vdd_x
set step [expr {round(5.4 * $dbu)}]
set first [expr {$core_vdd_x + $step / 2 - $step * (($core_vdd_x - [$core xMin]) / $step + 1)}]
set dense_straps 0
for {set vdd_x $first} {$vdd_x < [$core xMax]} {incr vdd_x $step} {
    set x0 [expr {$vdd_x - $pair_pitch - $strap_width}]
    set x1 [expr {$vdd_x + $strap_width}]
    if {$x0 < [$core xMin] || $x1 > [$core xMax] || ($x1 > $column_x0 && $x0 < $column_x1)} {
        continue
    }

    # the core's height less the halo of every macro under the pair
    set cuts {}
    foreach box $macro_boxes {
        if {[$box xMin] - $halo < $x1 && $x0 < [$box xMax] + $halo} {
            lappend cuts [list [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    set y [$core yMin]
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut low high
        if {$low - $y > 2 * $dbu && [strap_clear $x0 $x1 $y $low]} {
            add_strap_pair $vdd_x $y $low
            incr dense_straps
        }
        set y [expr {max($y, $high)}]
    }
    if {[$core yMax] - $y > 2 * $dbu && [strap_clear $x0 $x1 $y [$core yMax]]} {
        add_strap_pair $vdd_x $y [$core yMax]
        incr dense_straps
    }
}
puts "pdn: $dense_straps strap pairs at half pitch"

# strap pairs beside the macros' vertical edges. The macro grid's halo keeps the
# core straps 2 um clear of every macro, so the rails beside a macro can run up to
# 5.4 um from the last strap to a dead end. A clock buffer there dropped 18.6 mV in
# run r08 (a pin channel) and 15.9 mV in run r23 (east of the data FIFO). A pair
# goes 3 um out from each pin edge, where the clock tree stage puts each macro's
# clock buffer, and just beyond the halo at each other edge that faces rows, over
# the rows beside the macro and the corner pockets where a neighbour's halo cuts
# the core straps back. One pair serves each column of stacked macros.
proc over_macro {x0 x1 y0 y1} {
    foreach box $::macro_boxes {
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            return 1
        }
    }
    return 0
}

# the distance from a halo edge to the nearest strap of a net on the rows' side
proc strap_distance {net_name edge side y0 y1} {
    set nearest 1e9
    foreach shape $::shapes($net_name,M5) {
        if {[$shape getDX] != $::strap_width || [$shape yMax] <= $y0 || [$shape yMin] >= $y1} {
            continue
        }
        set distance [expr {$side * (([$shape xMin] + [$shape xMax]) / 2 - $edge)}]
        if {$distance > 0 && $distance < $nearest} {
            set nearest $distance
        }
    }
    return $nearest
}

set columns {}
set near_strap [expr {round(1.35 * $dbu)}]
set back_offset [expr {round(0.3 * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin [$iterm getBBox]
            break
        }
    }
    set pin_side [expr {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] ? -1 : 1}]
    set y0 [expr {max([$core yMin], [$box yMin] - $halo)}]
    set y1 [expr {min([$core yMax], [$box yMax] + $halo)}]
    foreach side {-1 1} {
        set edge [expr {$side < 0 ? [$box xMin] - $halo : [$box xMax] + $halo}]
        if {$side == $pin_side} {
            set vdd_x [expr {$edge + $side * ($channel_offset - $halo)}]
        } else {
            if {[strap_distance VDD $edge $side $y0 $y1] < $near_strap && [strap_distance VSS $edge $side $y0 $y1] < $near_strap} {
                continue
            }
            set vdd_x [expr {$edge + $side * $back_offset + ($side > 0 ? $pair_pitch : 0)}]
        }
        if {[over_macro [expr {$vdd_x - $pair_pitch - $strap_width}] [expr {$vdd_x + $strap_width}] $y0 $y1]} {
            continue
        }
        set low $y0
        set high $y1
        if {[dict exists $columns $vdd_x]} {
            lassign [dict get $columns $vdd_x] other_low other_high
            set low [expr {min($low, $other_low)}]
            set high [expr {max($high, $other_high)}]
        }
        dict set columns $vdd_x [list $low $high]
    }
}

set edge_straps 0
dict for {vdd_x span} $columns {
    lassign $span y0 y1
    if {![strap_clear [expr {$vdd_x - $pair_pitch - $strap_width / 2}] [expr {$vdd_x + $strap_width / 2}] $y0 $y1]} {
        puts [format "pdn: no edge straps at x %.3f, a strap is within spacing" [expr {double($vdd_x) / $dbu}]]
        continue
    }
    add_strap_pair $vdd_x $y0 $y1
    puts [format "pdn: edge straps at x %.3f from y %.3f to %.3f" [expr {double($vdd_x) / $dbu}] \
        [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
    incr edge_straps
}
puts "pdn: $edge_straps edge strap pairs"

# bumps: 16 um pads on a 48 um checkerboard from 24 um, fed where the rail's M9 straps cross them
set pad 16.0
set pitch 48.0
set die [$block getDieArea]
set m9 [[$block getTech] findLayer M9]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    $bterm setSpecial
}
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach sbox [$swire getWires] {
        if {[$sbox getTechLayer] eq $m9} {
            lappend straps VDD $sbox
        }
    }
}
foreach swire [[$block findNet VSS] getSWires] {
    foreach sbox [$swire getWires] {
        if {[$sbox getTechLayer] eq $m9} {
            lappend straps VSS $sbox
        }
    }
}
set bumps 0
for {set column 0} {($column + 0.5) * $pitch < [$die xMax] / $dbu} {incr column} {
    for {set row 0} {($row + 0.5) * $pitch < [$die yMax] / $dbu} {incr row} {
        set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
        set x [expr {($column + 0.5) * $pitch}]
        set y [expr {($row + 0.5) * $pitch}]
        set x0 [expr {round(($x - $pad / 2) * $dbu)}]
        set x1 [expr {round(($x + $pad / 2) * $dbu)}]
        set y0 [expr {round(($y - $pad / 2) * $dbu)}]
        set y1 [expr {round(($y + $pad / 2) * $dbu)}]
        set feeds 0
        foreach {strap_net sbox} $straps {
            if {$strap_net ne $net_name} {
                continue
            }
            set left [expr {max($x0, [$sbox xMin])}]
            set right [expr {min($x1, [$sbox xMax])}]
            set bottom [expr {max($y0, [$sbox yMin])}]
            set top [expr {min($y1, [$sbox yMax])}]
            if {$left >= $right || $bottom >= $top} {
                continue
            }
            set bpin [odb::dbBPin_create [$block findBTerm $net_name]]
            odb::dbBox_create $bpin $m9 $left $bottom $right $top
            $bpin setPlacementStatus FIRM
            incr feeds
        }
        puts [format "bump %s at (%.0f, %.0f): %d straps" $net_name $x $y $feeds]
        if {$feeds < 2} {
            error "bump $net_name at ($x, $y) covers fewer than two of its straps"
        }
        incr bumps
    }
}
puts "bumps: $bumps"

foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}

write_db $build/4_pdn.odb
