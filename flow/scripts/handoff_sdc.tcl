source [file join [file dirname [info script]] common.tcl]

# The mode's constraints as the final stage read them, written out with the reference registers of the
# port budgets resolved, so that the top level needs no helper to read them.
set ::clock_tree_built 1
load_stage
write_sdc -no_timestamp [setting HANDOFF_SDC_OUT]
