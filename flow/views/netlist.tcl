# ===========================================================================
# netlist.tcl : hand-off netlist and port list of a level
# ===========================================================================

read_db $::env(VIEW_ODB)

write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
  $::env(VIEW_OUT)

# ---------------------------------------------------------------------------
# Ports and routed nets
# ---------------------------------------------------------------------------
# The checks of the other views compare their pins and nets with these
set block [ord::get_db_block]
set ports [open $::env(VIEW_PORTS) w]
foreach bterm [$block getBTerms] {
  puts $ports [format "%-24s %-8s %s" [$bterm getName] \
    [string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]]]
}
close $ports

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
set nets [open $::env(VIEW_NETS) w]
puts $nets $routed
close $nets
