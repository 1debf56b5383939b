# ===========================================================================
# view_arcs.tcl : port register clock arrivals of a final database
# ===========================================================================

source [file join [file dirname [info script]] .. views load.tcl]
source [file join [file dirname [info script]] .. views port_clocks.tcl]

# The Liberty view's own session constraints, so that the clock ports have
# no driving cell, as the model saw them. The model holds no derates.
read_sdc $::env(VIEW_SDC)
unset_timing_derate

write_port_clock_table $::env(VIEW_OUT) [port_clock_arrivals]
