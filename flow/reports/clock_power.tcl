# ===========================================================================
# clock_power.tcl : clock network power of one window, raw rows
# ===========================================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "setting $name not given" }
  return $default
}

set work       [setting POWER_WORK]
set window     [setting POWER_WINDOW]
set out        [setting CLOCK_POWER_OUT]
set sdc        [setting POWER_SDC constraints/sterna_vsr.func.sdc]
set scope      [setting POWER_SCOPE vsr_power_tb/dut]
set voltage    [setting POWER_VOLTAGE 1.20]
set clock_slew [setting POWER_CLOCK_SLEW 0.1]

# ---------------------------------------------------------------------------
# Design at the typical corner
# ---------------------------------------------------------------------------
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set inputs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
              $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
              $work/netlist/sterna_vsr.v $work/netlist/vsr_lane.v \
              $work/parasitics/sterna_vsr.spef $work/parasitics/vsr_lane.spef \
              $work/$window.vcd $sdc]
foreach path $inputs {
  if {![file readable $path]} { error "$path not found" }
}
foreach library [lrange $inputs 0 1] { read_liberty $library }
read_verilog $work/netlist/sterna_vsr.v
read_verilog $work/netlist/vsr_lane.v
link_design sterna_vsr
read_sdc $sdc
read_spef $work/parasitics/sterna_vsr.spef
foreach lane {0 1 2 3} {
  read_spef -path u_lane$lane $work/parasitics/vsr_lane.spef
}

# Slow clock pins get the tree's slew, as in power.tcl
set slow_clock_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || [llength [get_property $pin clocks]] == 0} continue
  if {[get_property $pin slew_max] > $clock_slew} { lappend slow_clock_pins $pin }
}
if {[llength $slow_clock_pins] > 0} { set_assigned_transition $clock_slew $slow_clock_pins }

# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------
sta::redirect_string_begin
read_vcd -scope $scope $work/$window.vcd
set log [sta::redirect_string_end]
if {![regexp {Annotated (\d+) pin activities} $log -> annotated] || $annotated == 0} {
  error "$window window annotates no pin"
}

set scene [sta::cmd_scene]
set file  [open $out.part w]

# window: name, pins annotated, activity, constraints
puts $file [join [list window $window $annotated $work/$window.vcd [file normalize $sdc]] \t]

# ---------------------------------------------------------------------------
# Clock network
# ---------------------------------------------------------------------------
# The walk goes from the clock ports through buffers, inverters and the
# clock pins of clock gates. net_load_pins gives the leaf loads across the
# lane boundary, since get_pins has no -leaf in this version of the timer.
proc level {instance} {
  set level top
  for {set parent [$instance parent]} {[$parent parent] ne "NULL"} {set parent [$parent parent]} {
    set level [get_full_name $parent]
  }
  return $level
}

# Loads of a net: registers, macros, clock cells, other pins, register and
# macro clock pin capacitance, net, pin and wire capacitance
proc loads {net} {
  global scene registers macros
  array set count {registers 0 macros 0 cells 0 others 0 register_cap 0.0 macro_cap 0.0}
  set cells {}
  foreach pin [sta::net_load_pins $net] {
    set instance [$pin instance]
    if {[get_property $instance is_buffer] || [get_property $instance is_inverter] \
          || ([get_property $instance is_clock_gate] && [get_property $pin is_clock])} {
      incr count(cells)
      lappend cells $instance
    } elseif {[get_property $pin is_register_clock]} {
      set cap [[$pin liberty_port] capacitance $scene max]
      if {[get_property $instance is_memory]} {
        incr count(macros)
        set count(macro_cap) [expr {$count(macro_cap) + $cap}]
        lappend macros $instance
      } else {
        incr count(registers)
        set count(register_cap) [expr {$count(register_cap) + $cap}]
        lappend registers $instance
      }
    } else {
      incr count(others)
    }
  }
  set row [list $count(registers) $count(macros) $count(cells) $count(others) \
             $count(register_cap) $count(macro_cap)]
  foreach method {capacitance pin_capacitance wire_capacitance} {
    lappend row [$net $method $scene max]
  }
  return [list $row $cells]
}

set registers {}
set macros    {}

# port: name, period, density, power, loads
set queue {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set name [get_full_name $port]
    lassign [loads [get_nets $name]] row cells
    set density [lindex [get_property $port activity] 0]
    set power [expr {0.5 * [lindex $row 6] * $voltage * $voltage * $density}]
    puts $file [join [list port $name [get_property $clock period] $density $power {*}$row] \t]
    foreach cell $cells { lappend queue [list $cell $name 1] }
  }
}

# cell: level, name, type, kind, driver, depth, internal, switching,
# leakage, total, loads
for {set next 0} {$next < [llength $queue]} {incr next} {
  lassign [lindex $queue $next] instance driver depth
  set output [get_pins -of_objects $instance -filter "direction==output"]
  if {[llength $output] != 1} { error "[get_full_name $instance] has [llength $output] outputs" }
  set net [$output net]
  if {$net eq "NULL"} {
    set kind  dummy
    set row   {0 0 0 0 0.0 0.0 0.0 0.0 0.0}
    set cells {}
  } else {
    set kind [expr {[get_property $instance is_clock_gate] ? "gate" \
                      : [get_property $instance is_inverter] ? "inverter" : "buffer"}]
    lassign [loads $net] row cells
  }
  set name [get_full_name $instance]
  puts $file [join [list cell [level $instance] $name [get_property $instance ref_name] $kind \
                      $driver $depth {*}[sta::instance_power $instance $scene] {*}$row] \t]
  foreach cell $cells { lappend queue [list $cell $name [expr {$depth + 1}]] }
}
if {[llength $queue] == 0 || [llength $registers] == 0} {
  error "the walk from the clock ports found no clock cell or no register"
}

# ---------------------------------------------------------------------------
# Design figures
# ---------------------------------------------------------------------------
# design: nets from the input ports, then total, sequential, combinational,
# clock, macro and pad, each internal, switching, leakage and total
set input_nets 0.0
foreach port [all_inputs] {
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq ""} continue
  set density [lindex [get_property $port activity] 0]
  set input_nets [expr {$input_nets + 0.5 * [$net capacitance $scene max] * $voltage * $voltage * $density}]
}
puts $file [join [list design $input_nets {*}[sta::design_power $scene]] \t]

# ---------------------------------------------------------------------------
# Clock pins of registers and macros
# ---------------------------------------------------------------------------
proc internal_by_type {instances} {
  global scene
  set sums {}
  foreach instance $instances {
    set kind [expr {[get_property $instance is_memory] ? "macro" : "register"}]
    set key  [list [level $instance] $kind [get_property $instance ref_name]]
    dict lappend sums $key [lindex [sta::instance_power $instance $scene] 0]
  }
  return $sums
}

set sinks  [concat $registers $macros]
set before [internal_by_type $sinks]

# Every other pin is held at its own duty from the window, because the
# default duty of 0.5 would reweigh the clock pin's state-dependent
# energies. All duties are read before the first override: reading an
# activity after one propagates the whole design again.
set held {}
set held_density 0.0
foreach instance $sinks {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin direction] ni {input output} || [get_property $pin is_register_clock]} continue
    lassign [get_property $pin activity] density duty
    lappend held $pin $duty
    set held_density [expr {$held_density + $density}]
  }
}
foreach {pin duty} $held {
  set_power_activity -pins $pin -activity 0 -duty $duty
}
set held [expr {[llength $held] / 2}]

set after [internal_by_type $sinks]

# sinks: level, kind, type, count, internal as read, internal held
set total_before 0.0
set total_after  0.0
dict for {key values} $before {
  set sum_before [tcl::mathop::+ {*}$values]
  set sum_after  [tcl::mathop::+ {*}[dict get $after $key]]
  puts $file [join [list sinks {*}$key [llength $values] $sum_before $sum_after] \t]
  set total_before [expr {$total_before + $sum_before}]
  set total_after  [expr {$total_after + $sum_after}]
}
puts $file [join [list held $held $held_density] \t]
close $file

# Held pins that switched must lower the figure
if {$held == 0 || ($held_density > 0.0 && $total_after >= $total_before)} {
  error "holding $held pins left the clock sinks' internal power at [format %.6e $total_after] W"
}
file rename -force $out.part $out
puts [format "clock_power: %s window, %d pins annotated, %d clock cells, %d pins held,\
              sinks' internal %.3f mW as read and %.3f mW held, %s written" \
        $window $annotated [llength $queue] $held \
        [expr {1e3 * $total_before}] [expr {1e3 * $total_after}] $out]
