source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] eco.tcl]

# SHIFT MODE ECO
# The func constraints time no hold or removal from dsp_rst_n, which test mode takes around its reset
# synchronizer, and leave the nets that only shift switches unrepaired. On run 09 that left a removal miss of
# 0.022 ns at the fast corner and a scan net at 780.6 fF with 9 loads. This pass reads the shift constraints
# alone and repairs the routed design against them, ahead of the func repairs.
set ::clock_tree_built 1
set ::env(FLOW_SDC) [setting SHIFT_SDC]
load_stage
set_dont_use [concat [setting DONT_USE_CELLS] sg13g2_buf_1 sg13g2_buf_2]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} [setting GRT_ADJUSTMENTS] {
  set_global_routing_layer_adjustment $layer $adjustment
}
set scratch [file join [file dirname [setting STAGE_OUT]] 5_eco_scratch]
file mkdir $scratch

extract_routed $scratch/shift.spef
report_electrical "shift before ECO"
report_check_types -violators -max_slew -max_capacitance -max_fanout -max_count 1000 \
  > [setting REPORT_DIR]/5_eco_shift_before.electrical
report_check_types -violators -min_delay -removal -max_count 1000 > [setting REPORT_DIR]/5_eco_shift_before.hold

remove_fillers
set snapshot [eco_snapshot]

# REPAIRS
global_route -start_incremental
set_dont_use [concat [setting DONT_USE_CELLS] sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*]
repair_design -verbose -slew_margin [setting REPAIR_SLEW_MARGIN] -cap_margin [setting REPAIR_CAP_MARGIN]
unset_dont_use sg13g2_dlygate*
repair_timing -hold -verbose -hold_margin [setting HOLD_MARGIN] -max_buffer_percent [setting HOLD_BUFFER_PERCENT]
report_electrical "shift after ECO"
report_check_types -violators -min_delay -removal -max_count 1000 > [setting REPORT_DIR]/5_eco_shift.hold

legalize_changed [lindex $snapshot 0] "shift ECO repairs"
eco_reroute_changed $snapshot 5_eco_shift
save_stage
