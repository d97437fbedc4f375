source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage

set violations [check_placement -verbose -report_file_name [setting REPORT_DIR]/6_final.placement]
if {$violations ne "" && $violations != 0} {
  error "$violations placement violations"
}

# NAMES
# Verilog allows no wire and cell of one name, so a net that shares a cell's name is renamed.
set renamed 0
foreach net [[block] getNets] {
  set name [$net getName]
  if {[[block] findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "$renamed nets renamed away from cell names"

# VIEWS
# The database and DEF are written before extraction, which drops the router's patches.
set final [file join [file dirname [setting STAGE_OUT]] 6_final]
global_connect
write_def $final.def
write_verilog $final.v
write_verilog -include_pwr_gnd $final.pwr.v
write_sdc -no_timestamp $final.sdc
save_stage

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [setting PLATFORM_DIR]/IHP_rcx_patterns.rules
write_spef $final.spef
read_spef -corner slow $final.spef
read_spef -corner fast $final.spef
report_stage 6_final
