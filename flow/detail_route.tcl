source flow/common.tcl
read_views {SS FF}
read_db $build/7_1_global_route.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc

set reports $build/reports/route
file mkdir $reports

# the trunk keeps the spacing that global routing reserved, but is routed at
# the default rule: with double width, every marker left after ten passes (269)
# lay on trunk nets, 243 of them rect-only shapes on M4 and M5
set trunk 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr trunk
    }
}
puts "route: $trunk trunk nets back to the default rule"

# the layers as in global routing; pins on M1 are reached from M2. The passes
# are bounded so that the database is saved in a known time; what is left
# stands in the marker report and the ECO stage routes again
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -output_drc $reports/drc.rpt \
    -drc_report_iter_step 5 \
    -droute_end_iter 10 \
    -verbose 1

set antennas [check_antennas -report_file $reports/antenna_detail.txt]
puts "route: $antennas antenna violations after detailed route"
if {![design_is_routed]} {
    error "unrouted nets remain"
}
report_design_area

write_db $build/7_route.odb

# the ECO stage runs in this session, on the routes just written; a full route
# again took 1 h 44 min (run r23)
source flow/eco.tcl
