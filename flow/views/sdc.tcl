# ===========================================================================
# sdc.tcl : hand-off constraints of a level in one mode
# ===========================================================================

source [file join [file dirname [info script]] load.tcl]

read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The budgets are written against the register that the SDC found nearest
# the mean clock arrival, so the file needs no helper of the project
write_sdc -no_timestamp $::env(VIEW_OUT)
