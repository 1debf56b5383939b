# ===========================================================================
# port_slack.tcl : worst slack of each port group
# ===========================================================================

set out $::env(SLACK_OUT)

foreach path [concat $::env(SLACK_LIBS) $::env(SLACK_ODB) $::env(SLACK_SPEF) $::env(SLACK_SDC)] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing or empty input: $path"
  }
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_db $::env(SLACK_ODB)

sta::redirect_string_begin
read_spef $::env(SLACK_SPEF)
set messages [sta::redirect_string_end]
if {[regexp -line {^.*(not found|Error).*$} $messages line]} {
  error "parasitics: $line"
}

# The budgets count from the registers' mean clock arrival, which the SDC
# finds only with the tree built and the parasitics read
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $::env(SLACK_SDC)
set messages [sta::redirect_string_end]
if {[regexp -line {^.*(not found|no valid objects).*$} $messages line]} {
  error "constraints: $line"
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out.sdc

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------
# One line a group: name, in or out, and the port patterns. Paths start at
# an input group and end at an output group.
proc worst {side direction ports} {
  set from [expr {$direction eq "in" ? "-from" : "-to"}]
  set result {-- --}
  foreach path [find_timing_paths $from $ports -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {[lindex $result 0] eq "--" || $slack < [lindex $result 0]} {
      set pin [get_property $path [expr {$direction eq "in" ? "startpoint" : "endpoint"}]]
      set result [list $slack [get_full_name $pin]]
    }
  }
  return $result
}

set groups [open $::env(SLACK_GROUPS)]
set table [open $out.new w]
foreach line [split [read $groups] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  set name      [lindex $line 0]
  set direction [lindex $line 1]
  set ports     [get_ports [lrange $line 2 end]]
  lassign [worst max $direction $ports] setup setup_port
  lassign [worst min $direction $ports] hold hold_port
  puts $table [join [list $name $direction [llength $ports] $setup $setup_port $hold $hold_port] \t]
}
close $groups

# ---------------------------------------------------------------------------
# Crossings between clocks
# ---------------------------------------------------------------------------
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {$launch eq $capture} {
      continue
    }
    set name "[get_name $launch]->[get_name $capture]"
    set row [list $name cross 0]
    foreach side {max min} {
      set result {-- --}
      foreach path [find_timing_paths -from $launch -to $capture -path_delay $side -group_path_count 1] {
        set result [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      }
      lappend row {*}$result
    }
    puts $table [join $row \t]
  }
}
close $table
file rename -force $out.new $out
