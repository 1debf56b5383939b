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
# Every leaf pin and port that the timer propagates a clock to. A lane's
# clk is a hierarchical pin with no slew of its own, so the leaf pins on
# both sides of it stand for it.
set network {}
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_hierarchical] && [llength [get_property $pin clocks]]} {
    lappend network $pin
  }
}
foreach port [get_ports *] {
  set pin [sta::find_pin [get_full_name $port]]
  if {[llength [get_property $pin clocks]]} {
    lappend network $pin
  }
}
if {![llength $network]} {
  fail "network: no pin is reached by a clock"
}

set slews {}
set over {}
foreach pin $network {
  set name  [get_full_name $pin]
  set slew  [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set limit [tcl::mathfunc::min {*}[lmap clock [get_property $pin clocks] {
    dict get $limits [get_full_name $clock]
  }]]
  dict set slews $name $slew
  if {$slew > $limit} {
    lappend over [list $name $slew $limit]
  }
}
set over [lsort -real -decreasing -index 1 $over]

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
# The SRAM clock pins count with the network, not with the registers
set registers {}
set own_registers {}
set macro_pins 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {![dict exists $slews $name]} {
    lappend unclocked $name
    continue
  }
  if {[get_property [$pin instance] is_memory]} {
    incr macro_pins
    continue
  }
  lappend registers $name
  set inside 0
  foreach block $blocks {
    if {[string match "$block/*" $name]} {
      set inside 1
    }
  }
  if {!$inside} {
    lappend own_registers $name
  }
}
if {[llength $unclocked]} {
  fail "registers: [llength $unclocked] register clock pins reached by no clock, the first:\
    [lindex $unclocked 0]"
}
if {![llength $registers]} {
  fail "registers: no register clock pin on the clock network"
}

proc worst {names} {
  set worst [list "" -1]
  foreach name $names {
    set slew [dict get $::slews $name]
    if {$slew > [lindex $worst 1]} {
      set worst [list $name $slew]
    }
  }
  return $worst
}

lassign [worst $registers] register_pin register_slew
lassign [worst [dict keys $slews]] network_pin network_slew
lassign [worst $own_registers] own_pin own_slew

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
# The limit binds at the register clock pins, where smaller leaves add skew
# between two leaves. The rest of the network is reported against it.
set network_over [llength $over]
set register_set [dict create]
foreach name $registers {
  dict set register_set $name 1
}
set over [lmap entry $over {
  if {![dict exists $register_set [lindex $entry 0]]} continue
  set entry
}]
set verdict [expr {[llength $over] ? "FAIL" : "PASS"}]
set limit [tcl::mathfunc::min {*}[dict values $limits]]
set row [format "%-10s %-5s %-6s %9.4f %9d %9.4f %9d %9.4f %9d %-7s  %s  %s" \
  $design $mode $corner $limit [llength $registers] $register_slew [llength $network] \
  $network_slew [llength $over] $verdict $register_pin $network_pin]

set report [open $out/clock_slew.rpt w]
puts $report "Clock slew of $design, mode $mode, corner $corner (ns)"
puts $report ""
dict for {name value} $limits {
  puts $report [format "Limit of %-25s %.4f" $name $value]
}
puts $report [format "%-34s %6d" "Clock network pins" [llength $network]]
puts $report [format "%-34s %6d" "Register clock pins" [llength $registers]]
puts $report [format "%-34s %6d" "  of which outside the blocks" [llength $own_registers]]
puts $report [format "%-34s %6d" "SRAM clock pins" $macro_pins]
puts $report [format "%-34s %7.5f  %s" "Worst at register clock pins" $register_slew $register_pin]
if {[llength $blocks]} {
  puts $report [format "%-34s %7.5f  %s" "  outside the blocks" $own_slew $own_pin]
}
puts $report [format "%-34s %7.5f  %s" "Worst on the clock network" $network_slew $network_pin]
puts $report [format "%-34s %6d" "Network pins over the limit" $network_over]
puts $report [format "%-34s %6d" "Register clock pins over the limit" [llength $over]]
puts $report ""
foreach entry $over {
  puts $report [format "%8.4f %8.4f  %s" [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
}
close $report

set file [open $out/row.txt w]
puts $file $row
close $file

puts [format "Clock network pins %d, register clock pins %d (%d outside the blocks), SRAM clock pins %d" \
  [llength $network] [llength $registers] [llength $own_registers] $macro_pins]
puts [format "Worst at register clock pins %.5f ns, %s" $register_slew $register_pin]
if {[llength $blocks]} {
  puts [format "Worst at register clock pins outside the blocks %.5f ns, %s" $own_slew $own_pin]
}
puts [format "Worst on the clock network %.5f ns, %s" $network_slew $network_pin]
foreach entry [lrange $over 0 9] {
  puts [format "  over %.4f ns (limit %.4f)  %s" [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
}
puts $row

if {[llength $over]} {
  lassign [lindex $over 0] name slew
  fail [format "%d register clock pins over the limit, the worst %.4f ns at %s" [llength $over] $slew $name]
}
puts "CLOCK SLEW PASS"
