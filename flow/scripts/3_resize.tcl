source [file join [file dirname [info script]] common.tcl]

load_stage
# Delay cells are kept for hold repair after the tree, since repairs took them as fanout buffers on run 09.
set_dont_use [concat [setting DONT_USE_CELLS] sg13g2_dlygate*]
estimate_parasitics -placement

buffer_ports -inputs -outputs

# Functional mode holds scan_en at 0, and repair_design leaves a constant net alone, so the case is lifted
# here to give its 16,000 loads a buffer tree within Liberty's fanout limit of 8.
unset_case_analysis [get_ports scan_en]
repair_design -verbose -slew_margin [setting REPAIR_SLEW_MARGIN] -cap_margin [setting REPAIR_CAP_MARGIN]
set_case_analysis 0 [get_ports scan_en]

# Timing is repaired on a legal placement, so that legalizing afterwards moves only the cells it adds.
detailed_placement
estimate_parasitics -placement

# Hold waits for the clock tree; with ideal clocks it would only pad the SRAM inputs that the early macro clock relieves.
repair_timing -setup -verbose -setup_margin [setting SETUP_MARGIN] -repair_tns [setting TNS_END_PERCENT]
remove_rebuffer_chains
repair_timing -setup -verbose -setup_margin [setting SETUP_MARGIN] -repair_tns [setting TNS_END_PERCENT] -skip_buffering

estimate_parasitics -placement
report_floating_nets -verbose

save_stage
report_stage 3_resize
