# ===========================================================================
# clock_pin_slew.tcl : clock network slew by kind of pin
# ===========================================================================

# Kinds of clock pin, in report order
set clock_pin_kinds {port buffer gate trim lane sram register other}
array set clock_pin_label {
  port     "clock port"
  buffer   "clock buffer"
  gate     "clock gate"
  trim     "trim stage"
  lane     "lane clock pin"
  sram     "SRAM clock pin"
  register "register clock pin"
  other    "other pin"
}

# Every leaf pin and port that a clock reaches
proc clock_network_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_hierarchical] && [llength [get_property $pin clocks]]} {
      lappend pins $pin
    }
  }
  foreach port [get_ports *] {
    set pin [sta::find_pin [get_full_name $port]]
    if {[llength [get_property $pin clocks]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The first kind that fits is taken. The SRAM clock pins carry timing
# checks, so the timer counts them as register clock pins as well. A lane
# read as a hierarchical instance has no clock pin of its own, so the
# caller names the leaf pins that stand for it in lane_pins (a dict keyed
# by pin name).
proc clock_pin_kind {pin {lane_pins {}}} {
  if {[$pin is_top_level_port]} {
    return port
  }
  if {[dict exists $lane_pins [get_full_name $pin]]} {
    return lane
  }
  set inst [$pin instance]
  if {[get_property $inst ref_name] eq "vsr_lane"} {
    return lane
  }
  if {[get_property $inst is_memory]} {
    return sram
  }
  if {[get_property $inst is_clock_gate]} {
    return gate
  }
  if {[get_property $pin is_register_clock]} {
    return register
  }
  if {[string match trim_* [get_property $inst name]]} {
    return trim
  }
  if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
    return buffer
  }
  return other
}

# Worst of the rise and fall slew at a pin in one scene (ns), or "" for a
# pin with none. The pin's slew properties take the worst over all scenes
# loaded, so the scene's own slew is read from the pin's vertices.
proc clock_pin_slew {pin scene} {
  set worst ""
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set text [$vertex slew_scenes_string $transition [list $scene] max false 6]
      if {![string is double -strict $text]} continue
      set slew [expr {[sta::time_ui_sta $text] * 1e9}]
      if {$worst eq "" || $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------
# readings: a list of {pin kind slew limit}, with slew and limit in ns.
# Returns a dict of kind to {pins over worst worst_pin}, with "all" added.
proc clock_kind_stats {readings} {
  set stats {}
  foreach kind [concat $::clock_pin_kinds all] {
    dict set stats $kind [list 0 0 "" ""]
  }
  foreach reading $readings {
    lassign $reading name kind slew limit
    foreach key [list $kind all] {
      lassign [dict get $stats $key] pins over worst worst_pin
      incr pins
      if {$slew > $limit} {
        incr over
      }
      if {$worst eq "" || $slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
      dict set stats $key [list $pins $over $worst $worst_pin]
    }
  }
  return $stats
}

proc clock_kind_table {stats} {
  set lines [list [format "%-20s %7s %6s %9s  %s" kind pins over "worst ns" "worst pin"]]
  foreach kind [concat $::clock_pin_kinds all] {
    lassign [dict get $stats $kind] pins over worst worst_pin
    set label [expr {$kind eq "all" ? "all" : $::clock_pin_label($kind)}]
    if {$pins == 0} {
      lappend lines [format "%-20s %7d %6s %9s" $label 0 - -]
    } else {
      lappend lines [format "%-20s %7d %6d %9.4f  %s" $label $pins $over $worst $worst_pin]
    }
  }
  return [join $lines \n]
}

# Readings over their limit, worst first
proc clock_pins_over {readings} {
  set over {}
  foreach reading $readings {
    if {[lindex $reading 2] > [lindex $reading 3]} {
      lappend over $reading
    }
  }
  return [lsort -real -decreasing -index 2 $over]
}

proc clock_over_table {over} {
  set lines [list [format "%9s %9s  %-20s %s" "slew ns" "limit ns" kind pin]]
  foreach reading $over {
    lassign $reading name kind slew limit
    lappend lines [format "%9.4f %9.4f  %-20s %s" $slew $limit $::clock_pin_label($kind) $name]
  }
  return [join $lines \n]
}

# Count of each kind in a list of readings, as "label count, ..."
proc clock_kind_counts {readings} {
  set counts {}
  foreach kind $::clock_pin_kinds {
    set count [llength [lsearch -all -index 1 -exact $readings $kind]]
    if {$count} {
      lappend counts "$::clock_pin_label($kind) $count"
    }
  }
  return [join $counts ", "]
}

# ---------------------------------------------------------------------------
# Stage report
# ---------------------------------------------------------------------------
# Clock network slew of every scene loaded against one limit (ns), read on
# the parasitics that the stage has set. Writes the tables to file_name and
# one line to the log, and returns the count of pins over the limit.
proc report_clock_pin_slew {file_name limit} {
  set network [clock_network_pins]
  set kinds {}
  foreach pin $network {
    lappend kinds [clock_pin_kind $pin]
  }

  set out [open $file_name w]
  puts $out [format "Clock network slew against %.4f ns, %d pins" $limit [llength $network]]
  set total 0
  set summary {}
  foreach scene [sta::scenes] {
    set readings {}
    foreach pin $network kind $kinds {
      set slew [clock_pin_slew $pin $scene]
      if {$slew ne ""} {
        lappend readings [list [get_full_name $pin] $kind $slew $limit]
      }
    }
    set stats [clock_kind_stats $readings]
    set over [clock_pins_over $readings]
    puts $out ""
    puts $out "Scene $scene"
    puts $out ""
    puts $out [clock_kind_table $stats]
    puts $out ""
    puts $out "Pins over the limit: [llength $over]"
    if {[llength $over]} {
      puts $out [clock_over_table $over]
    }
    lassign [dict get $stats all] pins count worst worst_pin
    if {$pins == 0} {
      lappend summary "$scene no slew"
      continue
    }
    lappend summary [format "%s %d over, worst %.3f ns at %s" $scene $count $worst $worst_pin]
    incr total $count
  }
  close $out

  utl::info FLW 154 [format "clock slew over %.3f ns: %s (%s)" $limit [join $summary "; "] $file_name]
  return $total
}
