source [file join [file dirname [info script]] common.tcl]

load_stage

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the block's supply pins; TopMetal2 is left to the level above.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width [setting PDN_TOP_WIDTH] \
  -spacing [setting PDN_TOP_SPACING] -pitch [setting PDN_TOP_PITCH] -offset [setting PDN_TOP_OFFSET]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRID
# The SRAM supplies are upright Metal4 pins that the core grid never reaches, so Metal5 straps cross them.
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width [setting PDN_MACRO_WIDTH] \
  -spacing [setting PDN_MACRO_SPACING] -pitch [setting PDN_MACRO_PITCH] -offset [setting PDN_MACRO_OFFSET]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage
report_stage 2_pdn
