# ===========================================================================
# port_clocks.tcl : clock arrivals at the port registers of a level
# ===========================================================================

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------
# The first register behind each input and the last one ahead of each
# output, by their clock pins. scan_en reaches every scan register, so it
# starts no search. A clock gate captures its enable but clocks no data of
# the port, and is left out.
proc port_register_clock_pins {} {
  set starts {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ne "scan_en"} {
      lappend starts $port
    }
  }
  set cells [concat [get_fanout -from $starts -endpoints_only -only_cells -flat] \
                    [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]]
  # The results hold the top instance for the ports. Its pins crash
  # get_property is_clock, so it is skipped.
  set by_name {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {$name ne ""} {
      dict set by_name $name $cell
    }
  }

  set pins {}
  foreach name [lsort -dictionary [dict keys $by_name]] {
    set clock_pins {}
    set gate 0
    foreach pin [get_pins -of_objects [dict get $by_name $name]] {
      if {[get_property $pin direction] eq "output"} {
        if {[sta::is_clock $pin]} {
          set gate 1
        }
      } elseif {[get_property $pin is_clock]} {
        lappend clock_pins $pin
      }
    }
    if {$gate || ![llength $clock_pins]} continue
    if {[llength $clock_pins] > 1} {
      error "port register $name has [llength $clock_pins] clock pins"
    }
    lappend pins [lindex $clock_pins 0]
  }
  return $pins
}

# ---------------------------------------------------------------------------
# Liberty clock tree arcs
# ---------------------------------------------------------------------------
# The values of the clock tree arcs of one cell in a Liberty text, as
# {line pin side edge value}, side min or max and edge rise or fall. The
# walk follows the layout that write_timing_model writes and stops at any
# other, since a value it misses would be kept unchecked.
proc clock_tree_values {lines cell_name} {
  set found {}
  set stack {}
  set index -1
  foreach line $lines {
    incr index
    if {[regexp {^\s*([A-Za-z_0-9]+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $line -> kind name]} {
      lappend stack [list $kind $name]
      switch $kind {
        cell   { set cell $name }
        pin    { set pin $name }
        timing { set sense ""; set side "" }
      }
      continue
    }
    if {[string first "\{" $line] >= 0} {
      error "Liberty line [expr {$index + 1}] not understood: $line"
    }
    if {[regexp {^\s*\}\s*$} $line]} {
      if {![llength $stack]} {
        error "Liberty line [expr {$index + 1}] closes no group"
      }
      set stack [lrange $stack 0 end-1]
      continue
    }
    if {[string first "\}" $line] >= 0} {
      error "Liberty line [expr {$index + 1}] not understood: $line"
    }
    set kinds [lmap group $stack { lindex $group 0 }]
    if {[lrange $kinds 0 2] ne {library cell pin} || $cell ne $cell_name
        || [lindex $kinds 3] ne "timing"} continue

    regexp {^\s*timing_sense\s*:\s*(\w+)\s*;} $line -> sense
    if {[regexp {^\s*timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $line -> side]} {
      if {$sense ne "positive_unate"} {
        error "$cell_name/$pin: $side clock tree arc is $sense, which is not rewritten"
      }
    }
    if {$side eq "" || ![regexp {^\s*values\(} $line]} continue
    if {[lrange $kinds 4 end] ni {cell_rise cell_fall}
        || [lindex $stack 4 1] ne "scalar"
        || ![regexp {^\s*values\("([-0-9.eE+]+)"\);\s*$} $line -> value]} {
      error "$cell_name/$pin: $side clock tree value not understood: $line"
    }
    set edge [string range [lindex $kinds 4] 5 end]
    lappend found [list $index $pin $side $edge $value]
  }
  if {[llength $stack]} {
    error "Liberty text ends inside [lindex $stack end 0]"
  }
  return $found
}

# A macro's clock tree arcs at its clock pin, from the Liberty file that
# the session read, as a dict of side and edge. Empty for a macro without
# them (the SRAMs).
proc macro_clock_tree {pin} {
  set lib_cell [[$pin instance] liberty_cell]
  set file_name [get_property [$lib_cell liberty_library] filename]
  set channel [open $file_name]
  set lines [split [read $channel] \n]
  close $channel
  set arcs {}
  foreach item [clock_tree_values $lines [get_name $lib_cell]] {
    lassign $item index name side edge value
    if {$name eq [get_property $pin lib_pin_name]} {
      dict set arcs $side $edge $value
    }
  }
  return $arcs
}

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------
# One row a port register: clock, clock pin, master, and the rise and fall
# arrivals (min, max) in ns after the clock's edge at its source. A lane's
# registers lie behind its clock pin by the lane view's own clock tree
# arcs, which are added.
proc port_clock_arrivals {} {
  if {abs([sta::time_sta_ui 1e-9] - 1.0) > 1e-6} {
    error "the session's time unit is not 1 ns"
  }
  set rows {}
  foreach pin [port_register_clock_pins] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    if {[llength $clocks] > 1} {
      error "[get_full_name $pin] is clocked by [llength $clocks] clocks"
    }
    set clock [lindex $clocks 0]
    set master [get_property [$pin instance] ref_name]
    set inner {}
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      set inner [macro_clock_tree $pin]
    }
    set row [list [get_name $clock] [get_full_name $pin] $master]
    foreach edge {rise fall} {
      set origin [sta::time_sta_ui [$clock time $edge]]
      foreach side {min max} {
        set arrival [get_property $pin arrival_${side}_$edge]
        if {$arrival eq "" || abs($arrival) > 1e6} {
          error "[get_full_name $pin] has no $side $edge clock arrival"
        }
        set latency [expr {$arrival - $origin}]
        if {[dict exists $inner $side $edge]} {
          set latency [expr {$latency + [dict get $inner $side $edge]}]
        }
        lappend row [format %.6f $latency]
      }
    }
    lappend rows $row
  }
  return $rows
}

proc write_port_clock_table {file_name rows} {
  set channel [open $file_name w]
  puts $channel [join {clock pin master rise_min rise_max fall_min fall_max} \t]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
}

# ---------------------------------------------------------------------------
# Model rewrite
# ---------------------------------------------------------------------------
# Sets the min and max clock tree arcs of each clock pin of a model to the
# earliest and latest of its port registers. Fails unless every clock pin
# of the model carries both arcs, rise and fall, and every arc belongs to
# a clock with port registers.
proc write_port_clock_arcs {file_name cell_name rows} {
  set channel [open $file_name]
  set lines [split [read $channel] \n]
  close $channel
  if {![regexp {time_unit\s*:\s*"1ns"} [join $lines \n]]} {
    error "$file_name: time unit is not 1 ns"
  }

  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set clock_of([get_full_name $source]) [get_name $clock]
    }
  }
  set span {}
  foreach row $rows {
    lassign $row clock pin master rise_min rise_max fall_min fall_max
    foreach {side edge value} [list min rise $rise_min max rise $rise_max \
                                    min fall $fall_min max fall $fall_max] {
      if {![dict exists $span $clock $side $edge]} {
        dict set span $clock $side $edge $value
      } else {
        dict set span $clock $side $edge \
          [tcl::mathfunc::$side [dict get $span $clock $side $edge] $value]
      }
    }
    dict incr count $clock
  }

  set written {}
  foreach item [clock_tree_values $lines $cell_name] {
    lassign $item index pin side edge value
    if {![info exists clock_of($pin)] || ![dict exists $span $clock_of($pin)]} {
      error "$file_name: clock tree arcs on $pin, which clocks no port register"
    }
    if {[dict exists $written $pin $side $edge]} {
      error "$file_name: two $side $edge clock tree values on $pin"
    }
    set new [format %.5f [dict get $span $clock_of($pin) $side $edge]]
    lset lines $index [regsub {values\("[^"]*"\)} [lindex $lines $index] "values(\"$new\")"]
    dict set written $pin $side $edge $new
    puts [format "clock tree %-8s %s %s %9.5f -> %9.5f ns, %d port registers" \
            $pin $side $edge $value $new [dict get $count $clock_of($pin)]]
  }
  foreach {pin clock} [array get clock_of] {
    foreach side {min max} {
      foreach edge {rise fall} {
        if {![dict exists $written $pin $side $edge]} {
          error "$file_name: $pin has no $side $edge clock tree arc to rewrite"
        }
      }
    }
  }

  set channel [open $file_name w]
  puts -nonewline $channel [join $lines \n]
  close $channel
}
