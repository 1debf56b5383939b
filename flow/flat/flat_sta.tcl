# ===========================================================================
# flat_sta.tcl : flat timing of the top with its lanes
# ===========================================================================

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out    $::env(FLAT_OUT)
set blocks $::env(FLAT_BLOCKS)
file mkdir $out

proc require {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing or empty input: $path"
  }
  return $path
}

# Runs a step with its messages captured, writes them to the step's log and
# stops on any message that matches the pattern
proc guarded {step pattern body} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $body} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set log [open $::out/$step.log w]
  puts -nonewline $log $text
  close $log
  if {$failed} {
    error "$step: $message"
  }
  set hits [regexp -all -inline -line "^.*(?:$pattern).*\$" $text]
  if {[llength $hits]} {
    error "$step: [llength $hits] messages match '$pattern', the first: [lindex $hits 0]"
  }
}

puts "Flat timing of $::env(FLAT_DESIGN), mode $mode, corner $corner"

# ---------------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------------
# With two corners loaded a generated clock's latency mixes them, so a
# session reads the libraries of its own corner and nothing else
foreach lib $::env(FLAT_LIBS) {
  if {![string match "*_${corner}_*" [file tail $lib]]} {
    error "corners: $lib is not a library of the $corner corner"
  }
  read_liberty [require $lib]
}

guarded link {not found|black box} {
  read_verilog [require $::env(FLAT_TOP_NETLIST)]
  if {[llength $blocks]} {
    read_verilog [require $::env(FLAT_BLOCK_NETLIST)]
  }
  link_design $::env(FLAT_DESIGN)
}

set leaves [get_cells -hierarchical -quiet * -filter "is_hierarchical == 0"]
puts "Linked $::env(FLAT_DESIGN) with [llength $leaves] leaf instances"

foreach block $blocks {
  set instance [get_cells -quiet $block]
  if {![llength $instance] || ![get_property $instance is_hierarchical]} {
    error "link: $block is not a hierarchical instance of the top"
  }
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# Each lane copy reads the lane's own SPEF under its instance path. The nets
# that cross the boundary are joined at the lane's pins.
guarded parasitics {not found|Error} {
  read_spef [require $::env(FLAT_TOP_SPEF)]
  foreach block $blocks {
    read_spef -path $block [require $::env(FLAT_BLOCK_SPEF)]
  }
}

# Annotation
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set report [open $out/annotation.rpt w]
puts -nonewline $report $annotation
close $report

# A driver on no net, such as a dummy load of the clock tree, has no wire
# to annotate and is left out, and so is one whose net reaches no other pin
# (the spare groups' unloaded tie cells)
set summaries 0
set section ""
set floating 0
set unannotated {}
set partial 0
set unloaded 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section driver
    incr summaries
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial
    incr summaries
  } elseif {$section eq "driver" && [regexp {^ (\S.*)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [$pin net] eq "NULL"} {
      incr floating
    } elseif {$pin ne "NULL" && [llength [get_pins -quiet -of_objects [$pin net]]] == 1
              && ![llength [get_ports -quiet -of_objects [$pin net]]]} {
      incr unloaded
    } else {
      lappend unannotated $name
    }
  }
}
if {$summaries != 2} {
  error "parasitics: no annotation summary in $out/annotation.rpt"
}
puts "Parasitics: [llength $unannotated] unannotated drivers, $partial partially\
  unannotated, $floating on no net, $unloaded on a net with no load"
if {[llength $unannotated] + $partial > 0} {
  puts [join [lrange $unannotated 0 9] "\n"]
  error "parasitics: [llength $unannotated] drivers unannotated and $partial partially,\
    listed in $out/annotation.rpt"
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, which the
# SDC finds only with clock_tree_built set and the SPEF already read
set ::clock_tree_built 1
guarded constraints {not found|no valid objects} {
  read_sdc [require $::env(FLAT_SDC)]
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} \
  -digits 3 > $out/hold.rpt
report_tns -digits 3 > $out/tns.rpt
report_worst_slack -max -digits 3 >> $out/tns.rpt
report_worst_slack -min -digits 3 >> $out/tns.rpt

# Paths that enter a lane pass one of its input pins, paths that leave it
# one of its outputs
set crossings {}
if {[llength $blocks]} {
  set lanes [get_cells $blocks]
  dict set crossings top_to_lane [get_pins -of_objects $lanes -filter "direction == input"]
  dict set crossings lane_to_top [get_pins -of_objects $lanes -filter "direction == output"]
}

# An unconstrained side reports an infinite slack
proc slack_ns {seconds} {
  if {abs($seconds) > 1e-3} {
    return "--"
  }
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# Slack, startpoint and endpoint of the worst path through the pins
proc worst_through {side pins} {
  set worst {-- "" ""}
  foreach path [find_timing_paths -path_delay $side -through $pins -group_path_count 1] {
    set slack [get_property $path slack]
    if {[lindex $worst 0] eq "--" || $slack < [lindex $worst 0]} {
      set worst [list [format %.3f $slack] \
        [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# Design figures
set row [list $mode $corner]
foreach side {max min} {
  lappend row [slack_ns [sta::worst_slack_cmd $side]] \
    [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]] \
    [sta::endpoint_violation_count $side]
}

# Crossing paths
set paths {}
foreach direction {top_to_lane lane_to_top} {
  if {![dict exists $crossings $direction]} {
    lappend row -- --
    continue
  }
  set pins [dict get $crossings $direction]
  foreach {side check} {max setup min hold} {
    lassign [worst_through $side $pins] slack start end
    lappend row $slack
    lappend paths [format "%-6s %-6s %-12s %-6s %9s  %s -> %s" \
      $mode $corner $direction $check $slack $start $end]
    report_checks -path_delay $side -through $pins -group_path_count 10 \
      -fields {slew cap fanout} -digits 3 > $out/${direction}_$check.rpt
  }
}

# Lane boundary paths of each lane's reset and clock enable, which the top
# launches from a copy register beside the lane's pin
set boundary {}
if {[llength $blocks]} {
  foreach lane [get_cells $blocks] {
    foreach pin_name {rst_n clk_en} {
      set pin [get_pins -quiet [get_full_name $lane]/$pin_name]
      if {$pin == ""} {
        error "no pin $pin_name on [get_full_name $lane]"
      }
      foreach {side check} {max setup min hold} {
        lassign [worst_through $side $pin] slack start end
        lappend boundary [format "%-6s %-6s %-16s %-6s %9s  %s -> %s" \
          $mode $corner [get_full_name $pin] $check $slack $start $end]
      }
    }
  }
}
set report [open $out/boundary.txt w]
foreach path $boundary {
  puts $report $path
}
close $report

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------
set line [format "%-6s %-6s %9s %10s %6s %9s %10s %6s %9s %9s %9s %9s" {*}$row]
set figures [open $out/figures.txt w]
puts $figures $line
close $figures

set report [open $out/crossings.txt w]
foreach path $paths {
  puts $report $path
}
close $report

puts "Worst crossing paths (ns):"
puts [join $paths "\n"]
puts "Figures (ns): mode corner setup tns failing hold tns failing\
  top-to-lane setup hold lane-to-top setup hold"
puts $line
