# ===========================================================================
# instance_power.tcl : power of each top-level cell in one activity window
# ===========================================================================
# A diagnostic beside power.tcl. Reads the netlists, parasitics and one VCD
# window that `make power` left in its work folder, the same way power.tcl
# does (typical corner, clock pins slower than 0.1 ns given 0.1 ns), and
# writes one line per cell of the top level, lanes left out:
# name, cell, total power in W. Fails on a missing input or a VCD that
# annotates no pin.
#
#   POWER_WORK=build/power/routed POWER_WINDOW=idle INSTANCE_OUT=FILE \
#     sta -no_init -no_splash -exit flow/reports/instance_power.tcl
# ===========================================================================

set work   $::env(POWER_WORK)
set window $::env(POWER_WINDOW)
set out    $::env(INSTANCE_OUT)
set sdc    [expr {[info exists ::env(POWER_SDC)] ? $::env(POWER_SDC) : "constraints/sterna_vsr.func.sdc"}]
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

set slow_clock_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || [llength [get_property $pin clocks]] == 0} continue
  if {[get_property $pin slew_max] > 0.1} { lappend slow_clock_pins $pin }
}
if {[llength $slow_clock_pins] > 0} { set_assigned_transition 0.1 $slow_clock_pins }

sta::redirect_string_begin
read_vcd -scope vsr_power_tb/dut $work/$window.vcd
set log [sta::redirect_string_end]
if {![regexp {Annotated (\d+) pin activities} $log -> annotated] || $annotated == 0} {
  error "$window window annotates no pin"
}

set scene [sta::cmd_scene]
set file [open $out w]
foreach instance [get_cells *] {
  if {[get_property $instance is_hierarchical]} continue
  puts $file [format "%s\t%s\t%.6e" [get_full_name $instance] \
                [get_property $instance ref_name] \
                [lindex [sta::instance_power $instance $scene] 3]]
}
close $file
puts "instance_power: $annotated pins annotated, [file tail $out] written"
