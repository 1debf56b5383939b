# ===========================================================================
# delay_cells.tcl : the hold delay cells of a routed top, path by path
# ===========================================================================
# For each delay cell (sg13g2_dlygate*) of the database, the endpoints that
# it feeds are found in the timing graph, and the worst hold paths to each
# endpoint, one from each of up to eight startpoints, are reported at each
# corner in the mode of the SDC given. Two kinds of line are written:
#   cell  NAME  ENDPOINT...
#   end   ENDPOINT  corner  slack  delay_of_delay_cells  startpoint
#         start_clock_pin  endpoint_kind  launch_group  capture_group
#         common_pin  unshared_launch  unshared_capture  delay_cells_passed
# The slack without the delay cells is slack minus their delay on the path,
# the figure that hold repair had to make up. The launch and capture clock
# paths are compared pin by pin from the clock port: the common pin is the
# last one that both pass, and the unshared latencies are the arrival at
# each register's clock pin less the arrival at the common pin on that side.
# An input port launches from its reference register (the port delay is set
# at the registers' mean clock arrival), which the report names.
#
# Environment: TOP_BUILD and the TOP_* names that timing.tcl reads,
# CELL_SDC (the mode's SDC), CELL_OUT (output file), CELL_PART and
# CELL_PARTS (this process takes every CELL_PARTS-th cell from CELL_PART).

read_db $::env(TOP_BUILD)/6_final.odb
source [file join [file dirname [info script]] .. sterna_vsr timing.tcl]
source [file join [file dirname [info script]] .. sterna_vsr clock_groups.tcl]
set ::clock_tree_built 1
# read_corner_spef writes its scaled copies beside the file it reads, so
# each process reads from a copy in a folder of its own
set spef_dir $::env(CELL_OUT).spef
file mkdir $spef_dir
file copy -force $::env(TOP_BUILD)/6_final.spef $spef_dir/6_final.spef
read_corner_spef $spef_dir/6_final.spef
file delete -force $spef_dir
read_sdc $::env(CELL_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set part  $::env(CELL_PART)
set parts $::env(CELL_PARTS)
set cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    lappend cells [$inst getName]
  }
}
set cells [lsort -dictionary $cells]
utl::info FLW 200 "[llength $cells] delay cells, part $part of $parts"

proc endpoint_kind {pin} {
  if {[string first / $pin] < 0} { return "output port" }
  set iterm [db_iterm $pin]
  if {$iterm == "NULL"} { return "unknown" }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [[$iterm getMTerm] getName]
  if {[$master getName] == "vsr_lane"} { return "lane pin" }
  if {[$master isBlock]} { return "SRAM pin" }
  if {[string match sg13g2_*lgcp* [$master getName]]} { return "clock-gate enable" }
  if {$name == "SCD" || $name == "SCE"} { return "scan data pin" }
  return "register"
}

proc pin_group {pin} {
  if {$pin == "" || [string first / $pin] < 0} { return "port" }
  set iterm [db_iterm $pin]
  if {$iterm == "NULL"} { return "unknown" }
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] == "vsr_lane"} { return [$inst getName] }
  return [clock_group_root $iterm]
}

# Splits an expanded min-path report into its clock and data parts. The
# launch clock path runs from the clock port to the startpoint's clock pin
# (or, for an input port, to its reference register's clock pin, ahead of
# the external delay); the data path follows.
proc parse_path {text} {
  set result [dict create slack "" dly 0.0 start "" end "" launch {} capture {} \
              launch_pin "" data_end "" corner "" cells {}]
  set section launch
  set first {}
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> v]} { dict set result start $v; continue }
    if {[regexp {^Endpoint: (\S+)} $line -> v]} { dict set result end $v; continue }
    if {[regexp {^Corner: (\S+)} $line -> v]} { dict set result corner $v; continue }
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> v]} { dict set result slack $v; continue }
    if {[regexp {data arrival time} $line]} { set section capture_wait; continue }
    if {$section == "capture_wait" && [regexp {clock \S+ \((rise|fall) edge\)} $line]} {
      set section capture
      continue
    }
    if {$section == "launch" && [regexp {input external delay} $line]} {
      lappend first [list "<external>" 0 ""]
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) [\^v] (\S+) \((\S+)\)} $line -> incr time pin cell]} {
      if {$section == "launch"} {
        lappend first [list $pin $time $cell $incr]
      } elseif {$section == "capture"} {
        dict lappend result capture [list $pin $time]
      }
    }
  }
  set start [dict get $result start]
  set cut -1
  for {set i 0} {$i < [llength $first]} {incr i} {
    set pin [lindex $first $i 0]
    if {$pin == "<external>" || [string first "$start/" $pin] == 0} {
      set cut $i
      break
    }
  }
  if {$cut < 0} {
    set f [open $::env(CELL_OUT).unparsed a]
    puts $f $text
    close $f
    dict set result slack "unparsed"
    return $result
  }
  set launch_pin [lindex $first $cut 0]
  if {$launch_pin == "<external>"} {
    set launch [lrange $first 0 [expr {$cut - 1}]]
    set launch_pin [lindex $launch end 0]
    set data [lrange $first [expr {$cut + 1}] end]
  } else {
    set launch [lrange $first 0 $cut]
    set data [lrange $first [expr {$cut + 1}] end]
  }
  foreach item $launch {
    dict lappend result launch [lrange $item 0 1]
  }
  foreach item $data {
    if {[string match sg13g2_dlygate* [lindex $item 2]]} {
      dict set result dly [expr {[dict get $result dly] + [lindex $item 3]}]
      dict lappend result cells [file dirname [lindex $item 0]]
    }
  }
  dict set result launch_pin $launch_pin
  dict set result data_end [lindex $data end 0]
  return $result
}

proc unshared {path} {
  set launch [dict get $path launch]
  set capture [dict get $path capture]
  set common ""
  set common_launch 0.0
  set common_capture 0.0
  set n [expr {min([llength $launch], [llength $capture])}]
  for {set i 0} {$i < $n} {incr i} {
    lassign [lindex $launch $i] lp lt
    lassign [lindex $capture $i] cp ct
    if {$lp != $cp} break
    set common $lp
    set common_launch $lt
    set common_capture $ct
  }
  set launch_end [lindex $launch end 1]
  set capture_end [lindex $capture end 1]
  if {$launch_end == ""} { set launch_end $common_launch }
  if {$capture_end == ""} { set capture_end $common_capture }
  return [list $common [expr {$launch_end - $common_launch}] [expr {$capture_end - $common_capture}]]
}

# The endpoints that each delay cell feeds, found in the timing graph
proc db_iterm {name} {
  set pin [get_pins -quiet $name]
  if {$pin == ""} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {$pin == ""} { return "NULL" }
  return [sta::sta_to_db_pin $pin]
}

set out [open $::env(CELL_OUT) w]
set index 0
set endpoints {}
foreach cell $cells {
  if {$index % $parts != $part} { incr index; continue }
  incr index
  set pin [get_pins -quiet $cell/X]
  if {$pin == ""} {
    utl::error FLW 201 "no output pin on delay cell $cell"
  }
  set ends {}
  foreach end [get_fanout -from $pin -endpoints_only -flat] {
    lappend ends [get_full_name $end]
  }
  if {[llength $ends] == 0} {
    utl::error FLW 204 "delay cell $cell feeds no endpoint"
  }
  puts $out [join [concat cell $cell [lsort -unique $ends]] \t]
  lappend endpoints {*}$ends
}

# The worst hold paths to each endpoint at each corner, one from each of up
# to eight startpoints, each with the delay cells that it passes
set tmp $::env(CELL_OUT).rpt
foreach end [lsort -unique $endpoints] {
  foreach corner $top_corners {
    set target [get_pins -quiet $end]
    if {$target == ""} { set target [get_ports -quiet $end] }
    report_checks -to $target -path_delay min -corner $corner -format full_clock_expanded \
      -group_path_count 8 -endpoint_path_count 8 -unique_paths_to_endpoint \
      -digits 3 -fields {} > $tmp
    set f [open $tmp]
    set text [read $f]
    close $f
    if {[string first "Startpoint:" $text] < 0} {
      puts $out [join [list end $end $corner unconstrained] \t]
      continue
    }
    set starts {}
    set index [string first "Startpoint:" $text]
    while {$index >= 0} {
      lappend starts $index
      set index [string first "Startpoint:" $text [expr {$index + 1}]]
    }
    lappend starts [string length $text]
    for {set i 0} {$i < [llength $starts] - 1} {incr i} {
      set piece [string range $text [lindex $starts $i] [expr {[lindex $starts [expr {$i + 1}]] - 1}]]
      set path [parse_path $piece]
      if {[dict get $path slack] == "" || [dict get $path slack] == "unparsed"} {
        utl::error FLW 205 "a path to $end at the $corner corner does not parse"
      }
      lassign [unshared $path] common ul uc
      set start [dict get $path start]
      set launch_pin [dict get $path launch_pin]
      set end_pin [lindex [dict get $path capture] end 0]
      set data_end [dict get $path data_end]
      puts $out [join [list end $end $corner [dict get $path slack] [format %.3f [dict get $path dly]] \
        $start $launch_pin [endpoint_kind $data_end] \
        [expr {[$block findBTerm $start] != "NULL" ? "port" : [pin_group $launch_pin]}] \
        [pin_group $end_pin] [expr {$common == "" ? "-" : $common}] \
        [format %.3f $ul] [format %.3f $uc] [join [dict get $path cells] ,]] \t]
    }
  }
}
file delete -force $tmp
close $out
utl::info FLW 202 "delay cells written to $::env(CELL_OUT)"
