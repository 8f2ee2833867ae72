# copies of the final design with one planted fault each, which the checks must refuse
source flow/common.tcl
set_thread_count 2
read_db $::env(DESIGN)
set block [ord::get_db_block]
set db [ord::get_db]
set fault $::env(FAULT)

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# the first scan flop behind a port, through any repair buffers
proc first_scan_flop {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set flop [first_scan_flop [[$inst findITerm Y] getNet]]
            if {$flop ne "NULL"} {
                return $flop
            }
        }
    }
    return NULL
}

if {$fault eq "netlist"} {
    # chain 3: the first flop's scan enable held low, so shifting passes it by
    set first [first_scan_flop [[$block findBTerm "scan_in\[3\]"] getNet]]
    if {$first eq "NULL"} {
        error "no scan flop found behind scan_in\[3\]"
    }
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] planted_scan_enable_tie]
    set low [odb::dbNet_create $block planted_scan_enable_low]
    [$tie findITerm L] connect $low
    [$first findITerm SE] disconnect
    [$first findITerm SE] connect $low
    puts "scan enable of [$first getName] held low"

    # bist_done: the register behind the port loses its data input, so reset cannot settle it
    set driver [driver_of [[$block findBTerm bist_done] getNet]]
    while {![is_flop [$driver getInst]]} {
        set input [[$driver getInst] findITerm A]
        set driver [driver_of [$input getNet]]
    }
    [[$driver getInst] findITerm D] disconnect
    puts "data input of [[$driver getInst] getName] left open"
    write_verilog $::env(BAD)
    exit
}

if {$fault eq "utilization"} {
    # the core cut to its lower half, with every cell still on it
    set core [$block getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $middle]
}

if {$fault eq "slvt"} {
    # every cell with an slvt twin takes it
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
            set twin [$db findMaster ${stem}SL]
            if {$twin ne "NULL" && ![string match TAPCELL* $name]} {
                $inst setDoNotTouch 0
                $inst swapMaster $twin
            }
        }
    }
}

if {$fault eq "clock"} {
    # ten buffers in front of one register clock pin
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set flop $inst
            break
        }
    }
    set pin [$flop findITerm CLK]
    set net [$pin getNet]
    lassign [$flop getLocation] x y
    for {set index 0} {$index < 10} {incr index} {
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] planted_clock_delay_$index]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block planted_clock_delay_$index]
        [$buffer findITerm Y] connect $net
    }
    $pin disconnect
    $pin connect $net
    puts "ten buffers in front of [$flop getName]/CLK"
}

write_db $::env(BAD)
