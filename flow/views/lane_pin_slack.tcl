# ===========================================================================
# lane_pin_slack.tcl : setup slack at each lane port or lane pin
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

set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $::env(SLACK_SDC)
set messages [sta::redirect_string_end]
if {[regexp -line {^.*(not found|no valid objects).*$} $messages line]} {
  error "constraints: $line"
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Slack by pin
# ---------------------------------------------------------------------------
# In the lane, a port's own paths. At the top, the paths into a lane input
# pin, which the view's setup arc ends, and the paths through an output pin.
proc worst {args} {
  set slack --
  foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "--" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

set table [open $out.new w]
if {$::env(SLACK_LEVEL) eq "lane"} {
  foreach port [all_inputs -no_clocks] {
    puts $table [join [list [get_name $port] in [worst -from $port]] \t]
  }
  foreach port [all_outputs] {
    puts $table [join [list [get_name $port] out [worst -to $port]] \t]
  }
} else {
  foreach instance [get_cells $::env(SLACK_INSTANCES)] {
    foreach pin [get_pins -of_objects $instance] {
      set name [get_full_name $pin]
      set port [get_property $pin lib_pin_name]
      set direction [get_property $pin direction]
      if {$port in {clk VDD VSS}} {
        continue
      }
      if {$direction eq "input"} {
        puts $table [join [list $name in [worst -to $pin]] \t]
      } elseif {$direction eq "output"} {
        puts $table [join [list $name out [worst -through $pin]] \t]
      }
    }
  }
}
close $table
file rename -force $out.new $out
