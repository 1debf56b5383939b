# ===========================================================================
# clock_slew.tcl : clock network slew against the SDC limit
# ===========================================================================

proc fail {message} {
  puts "CLOCK SLEW FAIL: $message"
  exit 1
}

proc setting {name args} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {[llength $args]} {
    return [lindex $args 0]
  }
  fail "setting $name not given"
}

proc require {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing or empty input: $path"
  }
  return $path
}

# Runs a step with its messages captured, writes them to the step's log and
# fails on any message that matches the pattern. Tcl output is captured
# too, so the verdict is printed only after the capture has ended.
proc guarded {step pattern body} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $body} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set log [open $::out/$step.log w]
  puts -nonewline $log $text
  close $log
  if {$failed} {
    fail "$step: $message"
  }
  set hits [regexp -all -inline -line "^.*(?:$pattern).*\$" $text]
  if {[llength $hits]} {
    fail "$step: [llength $hits] messages match '$pattern', the first: [lindex $hits 0]"
  }
}

set design [setting CLOCK_SLEW_DESIGN]
set mode   [setting CLOCK_SLEW_MODE]
set corner [setting CLOCK_SLEW_CORNER]
set out    [setting CLOCK_SLEW_OUT]
set blocks [setting CLOCK_SLEW_BLOCKS {}]
file mkdir $out
file delete $out/row.txt

puts "Clock slew of $design, mode $mode, corner $corner"

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
# A session reads the libraries of its own corner and nothing else, because
# with two corners loaded the propagated clock mixes their delays
set libs [setting CLOCK_SLEW_LIBS]
foreach lib $libs {
  if {![string match "*_${corner}_*" [file tail $lib]]} {
    fail "corners: $lib is not a library of the $corner corner"
  }
  require $lib
}
set netlist [require [setting CLOCK_SLEW_NETLIST]]
set spef    [require [setting CLOCK_SLEW_SPEF]]
set sdc     [require [setting CLOCK_SLEW_SDC]]
if {[llength $blocks]} {
  set block_netlist [require [setting CLOCK_SLEW_BLOCK_NETLIST]]
  set block_spef    [require [setting CLOCK_SLEW_BLOCK_SPEF]]
}

# ---------------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------------
guarded liberty {Warning|Error} {
  foreach lib $libs {
    read_liberty $lib
  }
}

guarded link {Warning|Error} {
  read_verilog $netlist
  if {[llength $blocks]} {
    read_verilog $block_netlist
  }
  link_design $design
}

foreach block $blocks {
  set instance [get_cells -quiet $block]
  if {![llength $instance] || ![get_property $instance is_hierarchical]} {
    fail "link: $block is not a hierarchical instance of $design"
  }
}

# ---------------------------------------------------------------------------
# Parasitics and constraints
# ---------------------------------------------------------------------------
# Each lane reads the lane's own SPEF under its instance path
guarded parasitics {Warning|Error} {
  read_spef $spef
  foreach block $blocks {
    read_spef -path $block $block_spef
  }
}

# The project's SDCs place their port budgets at the mean clock arrival,
# which they find only with clock_tree_built set and the SPEF already read
set ::clock_tree_built 1
guarded constraints {Warning|Error} {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------
# The timer stores set_max_transition -clock_path, but report_check_types
# does not apply it at clock pins. The limit is read back from the SDC that
# the timer writes, so it is found however the source SDC states it.
write_sdc -no_timestamp $out/session.sdc
set file [open $out/session.sdc]
set session_sdc [read $file]
close $file

set sdc_limits {}
foreach line [split $session_sdc \n] {
  if {![regexp {^set_max_transition (.*-clock_path.*) \[get_clocks \{(.*)\}\]$} $line -> options names]} {
    continue
  }
  set value [lsearch -inline -regexp $options {^[0-9.]+$}]
  if {$value eq ""} {
    fail "limits: no value in '$line'"
  }
  foreach name $names {
    if {![dict exists $sdc_limits $name] || $value < [dict get $sdc_limits $name]} {
      dict set sdc_limits $name $value
    }
  }
}

# CLOCK_SLEW_LIMIT (ns) stands in for a missing limit. Where the SDC sets
# one, the override can only tighten it.
set override [setting CLOCK_SLEW_LIMIT {}]
if {$override ne "" && !([string is double -strict $override] && $override > 0)} {
  fail "CLOCK_SLEW_LIMIT must be a positive number of ns, not '$override'"
}
set limits {}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  if {[dict exists $sdc_limits $name]} {
    set limit [dict get $sdc_limits $name]
    set origin "the SDC"
    if {$override ne "" && $override < $limit} {
      set limit $override
      set origin "CLOCK_SLEW_LIMIT, below the SDC's [dict get $sdc_limits $name] ns"
    }
  } elseif {$override ne ""} {
    set limit $override
    set origin "CLOCK_SLEW_LIMIT, the SDC sets none"
  } else {
    fail "limits: the SDC sets no clock slew limit for $name and CLOCK_SLEW_LIMIT is not given"
  }
  dict set limits $name $limit
  puts [format "Limit of %-8s %.4f ns, from %s" $name $limit $origin]
}

# ---------------------------------------------------------------------------
# Clock network
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] clock_pin_slew.tcl]
set network [clock_network_pins]
if {![llength $network]} {
  fail "network: no pin is reached by a clock"
}

# A lane's clk is a hierarchical pin with no slew of its own. The leaf pins
# on either side of it, the driver outside and the loads inside, stand for
# it. Every pin of the lane is looked at, so that any other clock into the
# lane is found as well.
set lane_pins {}
foreach block $blocks {
  foreach boundary [get_pins $block/*] {
    set term [$boundary term]
    set inside [expr {$term eq "NULL" ? "NULL" : [$term net]}]
    foreach {net direction} [list [$boundary net] output $inside input] {
      if {$net eq "NULL"} continue
      foreach pin [get_pins -of_objects $net] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction
            && [llength [get_property $pin clocks]]} {
          dict set lane_pins [get_full_name $pin] 1
        }
      }
    }
  }
}
if {[llength $blocks] && ![dict size $lane_pins]} {
  fail "network: no clock reaches a pin of the blocks $blocks"
}

# Slew, kind and limit of each pin, the tightest limit of its clocks
set scene [lindex [sta::scenes] 0]
set readings {}
set kind_of {}
set no_slew {}
foreach pin $network {
  set name [get_full_name $pin]
  set slew [clock_pin_slew $pin $scene]
  if {$slew eq ""} {
    lappend no_slew $name
    continue
  }
  set limit [tcl::mathfunc::min {*}[lmap clock [get_property $pin clocks] {
    dict get $limits [get_full_name $clock]
  }]]
  set kind [clock_pin_kind $pin $lane_pins]
  lappend readings [list $name $kind $slew $limit]
  dict set kind_of $name $kind
}
if {[llength $no_slew]} {
  fail "network: [llength $no_slew] clock network pins without a slew, the first: [lindex $no_slew 0]"
}

# Every driver on the clock network must carry parasitics. A driver on no
# net, such as a dummy load of the tree, has no wire to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set file [open $out/annotation.rpt w]
puts -nonewline $file $annotation
close $file

set unannotated {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
    set section drivers
  } elseif {$section eq "drivers" && [regexp {^ (\S.*)$} $line -> name]} {
    dict set unannotated $name 1
  }
}
set clock_drivers 0
set bare {}
foreach pin $network {
  set driver [expr {[get_property $pin direction] eq "output"
                    || ([$pin is_top_level_port] && [get_property $pin direction] eq "input")}]
  if {!$driver || [$pin net] eq "NULL"} {
    continue
  }
  incr clock_drivers
  if {[dict exists $unannotated [get_full_name $pin]]} {
    lappend bare [get_full_name $pin]
  }
}
set others 0
foreach name [dict keys $unannotated] {
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && [$pin net] ne "NULL"} {
    incr others
  }
}
set others [expr {$others - [llength $bare]}]
puts "Parasitics: [llength $bare] of $clock_drivers clock drivers unannotated,\
  $others other drivers on a net unannotated"
if {$clock_drivers == 0 || [llength $bare]} {
  fail "parasitics: [llength $bare] of $clock_drivers clock drivers unannotated, the first:\
    [lindex $bare 0], listed in $out/annotation.rpt"
}

# ---------------------------------------------------------------------------
# Register clock pins
# ---------------------------------------------------------------------------
# A register that no clock reaches would be missing from the tables
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $kind_of [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  fail "registers: [llength $unclocked] register clock pins reached by no clock, the first:\
    [lindex $unclocked 0]"
}

set stats [clock_kind_stats $readings]
if {[lindex [dict get $stats register] 0] == 0} {
  fail "registers: no register clock pin on the clock network"
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
set over [clock_pins_over $readings]
set verdict [expr {[llength $over] ? "FAIL" : "PASS"}]
set limit [tcl::mathfunc::min {*}[dict values $limits]]
lassign [dict get $stats all] pins over_count worst worst_pin

set columns {}
foreach kind $clock_pin_kinds {
  lassign [dict get $stats $kind] kind_pins kind_over kind_worst
  if {$kind_pins} {
    lappend columns [format %8.4f $kind_worst]
  } else {
    lappend columns [format %8s -]
  }
}
set row [format "%-10s %-5s %-6s %7.4f %s %7d %5d %-7s  %s (%s)" $design $mode $corner $limit \
  [join $columns] $pins $over_count $verdict $worst_pin [dict get $kind_of $worst_pin]]

set table [clock_kind_table $stats]
set report [open $out/clock_slew.rpt w]
puts $report "Clock slew of $design, mode $mode, corner $corner"
puts $report ""
dict for {name value} $limits {
  puts $report [format "Limit of %-10s %.4f ns" $name $value]
}
puts $report ""
puts $report $table
puts $report ""
puts $report "Pins over the limit: [llength $over]"
if {[llength $over]} {
  puts $report [clock_over_table $over]
}
close $report

set file [open $out/row.txt w]
puts $file $row
close $file

puts $table
if {[llength $over]} {
  puts [clock_over_table [lrange $over 0 9]]
}
puts $row

if {[llength $over]} {
  lassign [lindex $over 0] name kind slew
  fail [format "%d clock network pins over the limit (%s), the worst %.4f ns at %s (%s)" \
    [llength $over] [clock_kind_counts $over] $slew $name $clock_pin_label($kind)]
}
puts "CLOCK SLEW PASS"
