source flow/common.tcl
read_views SS
read_db $build/7_2_eco.odb

# filler cells carry only the rails, so they go in after routing. Each gap takes
# the threshold implant of its neighbours, so every flavour is offered
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}

write_db $build/8_final.odb
write_def $build/8_final.def
