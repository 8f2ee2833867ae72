source flow/common.tcl
read_views SS
read_db $build/7_2_eco_placed.odb

set reports $build/reports/eco
file mkdir $reports

# the changed nets are routed again with every other net, from a new global
# route. An incremental global route from the routed database was still in
# maze routing after 33 minutes (run r08), where the full one takes 10
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.15
pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose

# a session of its own, since the router with twelve threads needs most of the
# memory, and the repair session holds the extracted parasitics
detailed_route \
    -output_drc $reports/drc.rpt \
    -drc_report_iter_step 5 \
    -droute_end_iter 10 \
    -verbose 1

set antennas [check_antennas -report_file $reports/antenna.txt]
puts "eco: $antennas antenna violations after detailed route"
if {![design_is_routed]} {
    error "unrouted nets remain"
}
report_design_area

write_db $build/7_2_eco.odb
