# ===========================================================================
# liberty.tcl : Liberty timing view of a level at one corner
# ===========================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] port_clocks.tcl]

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# write_timing_model counts a clock port's driving cell into every arc,
# which makes hold at the parent look better than it is, and it adds the
# SDC's output loads to every clock-to-output table on top of the parent's
# own load. The session reads the mode's SDC with its input driver kept off
# the clock ports and without output loads. The loads are dropped from the
# text because a load changed after the mean clock arrival has been found
# keeps its old delays until the parasitics are read again.
set sdc_file [open $::env(VIEW_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
regsub -all -line {^(set_driving_cell .*)\[all_inputs\]} $sdc_text \
  {\1[all_inputs -no_clocks]} sdc_text
regsub -all -line {^set_load .*$} $sdc_text {} sdc_text
set session_sdc $::env(VIEW_OUT).sdc
set sdc_file [open $session_sdc w]
puts -nonewline $sdc_file $sdc_text
close $sdc_file
read_sdc $session_sdc

# Scan enable is left free, so the view also carries the shift arcs
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# The constraints as the model sees them
write_sdc -no_timestamp $session_sdc
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set sdc_file [open $session_sdc]
foreach line [split [read $sdc_file] \n] {
  if {[regexp {^set_driving_cell .*\[get_ports \{(.*)\}\]$} $line -> port]
      && $port in $clock_ports} {
    error "constraints: clock port $port keeps a driving cell"
  }
  if {[regexp {^set_load .*-pin_load ([-0-9.e]+) } $line -> load] && $load != 0} {
    error "constraints: output load left in: $line"
  }
}
close $sdc_file

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(VIEW_DESIGN) \
  $::env(VIEW_OUT)

# ---------------------------------------------------------------------------
# Clock tree arcs
# ---------------------------------------------------------------------------
# write_timing_model spans its clock tree arcs over every register and
# macro clock pin. It ranks a lane's clock pin with the lane's own clock
# tree arc added but writes the arrival at the pin alone, which gave the
# top's fast view a max arc of 0.871 ns (u_lane0/clk) where the registers
# behind that pin arrive at 1.433 ns. The arcs are set again to the span of
# the port registers, with a lane's own arcs added at its clock pin. The
# model holds no derates, and neither do the arrivals.
unset_timing_derate
set port_clocks [port_clock_arrivals]
write_port_clock_table $::env(VIEW_OUT).clocks $port_clocks
write_port_clock_arcs $::env(VIEW_OUT) $::env(VIEW_DESIGN) $port_clocks
