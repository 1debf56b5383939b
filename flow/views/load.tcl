# ===========================================================================
# load.tcl : one corner of a level with its parasitics
# ===========================================================================

# A session holds one corner only. With several corners loaded the fast
# Liberty view gets the slow corner's clock-to-output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

sta::redirect_string_begin
read_spef $::env(VIEW_SPEF)
set spef_messages [sta::redirect_string_end]
puts -nonewline $spef_messages
if {[regexp -line {^.*(not found|Error).*$} $spef_messages line]} {
  error "parasitics: $line"
}

# The port budgets count from the registers' mean clock arrival, which the
# SDC finds only with the tree built and the parasitics read
set ::clock_tree_built 1
