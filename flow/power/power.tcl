# ===========================================================================
# power.tcl : idle and full-load power from two activity windows
# ===========================================================================

set passed  0
set failed  0
set summary ""

# The timer's own messages go to the log, and these lines to the summary
proc say {text} {
    global summary
    puts $text
    if {$summary ne ""} {
        set file [open $summary a]
        puts $file $text
        close $file
    }
}

proc check {ok text} {
    global passed failed
    if {$ok} {
        incr passed
        say "  pass  $text"
    } else {
        incr failed
        say "  FAIL  $text"
    }
    return $ok
}

proc finish {} {
    global passed failed
    say [expr {$failed == 0 ? "POWER PASS" : "POWER FAIL"}]
    say "$passed passed, $failed failed"
    exit [expr {$failed == 0 ? 0 : 1}]
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        check 0 "setting $name given"
        finish
    }
    return $::env($name)
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
if {[info exists ::env(POWER_SUMMARY)]} {
    set summary $::env(POWER_SUMMARY)
    file delete $summary
}
set libraries  [setting POWER_LIBS]
set netlists   [setting POWER_NETLISTS]
set top        [setting POWER_TOP]
set sdc        [setting POWER_SDC]
set scope      [setting POWER_SCOPE]
set reports    [setting POWER_REPORTS]
set limit      [setting POWER_LIMIT]
set annotation [setting POWER_ANNOTATED]
set voltage    [setting POWER_VOLTAGE]
set clock_slew [setting POWER_CLOCK_SLEW]
set windows    [list idle [setting POWER_IDLE] full [setting POWER_FULL]]
set parasitics [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set top_spef   [expr {[info exists ::env(POWER_TOP_SPEF)] ? $::env(POWER_TOP_SPEF) : ""}]

set missing 0
foreach path [concat $libraries $netlists $sdc [dict values $windows] $top_spef [dict values $parasitics]] {
    if {![file readable $path]} {
        check 0 "$path found"
        set missing 1
    }
}
if {$missing} finish
file mkdir $reports

# ---------------------------------------------------------------------------
# Design at the typical corner
# ---------------------------------------------------------------------------
foreach library $libraries {
    read_liberty $library
}
foreach netlist $netlists {
    read_verilog $netlist
}
if {[catch {link_design $top} message]} {
    check 0 "$top linked ($message)"
    finish
}
read_sdc $sdc

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The top's SPEF, and the lane's under each lane instance. Without a top
# SPEF the nets carry pin loads alone.
if {$top_spef ne ""} {
    if {[catch {read_spef $top_spef} message]} {
        check 0 "parasitics of $top read from $top_spef ($message)"
        finish
    }
}
dict for {instance path} $parasitics {
    if {[catch {read_spef -path $instance $path} message]} {
        check 0 "parasitics of $instance read from $path ($message)"
        finish
    }
}

# A driver on no net, such as a dummy load of a clock tree or an unused
# input port, has no wire and is not counted, and neither has one whose
# net reaches no other pin, such as a spare tie cell's
if {$top_spef ne ""} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set parasitic_report [sta::redirect_string_end]
    set report [open $reports/parasitics.rpt w]
    puts -nonewline $report $parasitic_report
    close $report

    set summaries 0
    set section ""
    set floating 0
    set unloaded 0
    set unannotated 0
    set partial 0
    foreach line [split $parasitic_report "\n"] {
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
                incr unannotated
            }
        }
    }
    if {$summaries != 2} {
        check 0 "parasitic annotation reported ($reports/parasitics.rpt has no summary)"
        finish
    }
    check [expr {$unannotated + $partial == 0}] \
        "parasitics annotate every driver on a net ($unannotated unannotated,\
         $partial partially, $floating on no net, $unloaded on a net with no load)"
} else {
    say "  note  no SPEF for $top, its nets carry pin loads only"
}

# ---------------------------------------------------------------------------
# Clock nets without a tree
# ---------------------------------------------------------------------------
# The timer caps the activity of every pin, annotated or not, at one
# transition per slew. Before its clock tree is built a gated clock drives
# thousands of clock pins from one cell, with a slew of 10 ns or more, so
# each clock pin slower than POWER_CLOCK_SLEW is given that transition, the
# slew that a tree would give.
set slow_clock_pins {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || [llength [get_property $pin clocks]] == 0} continue
    if {[get_property $pin slew_max] > $clock_slew} {
        lappend slow_clock_pins $pin
    }
}
if {[llength $slow_clock_pins] > 0} {
    set_assigned_transition $clock_slew $slow_clock_pins
}
set clock_note [format "%d clock pins slower than %s ns given %s ns" \
                    [llength $slow_clock_pins] $clock_slew $clock_slew]

# Annotated pins whose activity the timer still caps at 1/slew. The cap is
# found from the pin's own slew, which differs slightly from the timer's, so
# a pin within 10% of it counts as capped.
proc capped_pins {} {
    set capped 0
    foreach pin [get_pins -hierarchical *] {
        set activity [get_property $pin activity]
        if {[lindex $activity 2] ne "vcd" || [lindex $activity 0] <= 0.0} continue
        set slew [expr {1e-9 * min([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > 0.0 && [lindex $activity 0] * $slew > 0.9} {
            incr capped
        }
    }
    return $capped
}

# Power by unit, taken from the first part of each cell's path name so
# that flat netlists from layout divide as the hierarchical ones do
proc unit_power {} {
    set scene [sta::cmd_scene]
    set units {}
    foreach instance [get_cells -hierarchical *] {
        if {[get_property $instance is_hierarchical]} continue
        if {[string match RM_* [get_property $instance ref_name]]} {
            set unit "SRAM macros"
        } elseif {![regexp {^([A-Za-z0-9_]+)[^/]*/} [get_full_name $instance] -> unit]} {
            set unit "top level"
        }
        if {![dict exists $units $unit]} {
            dict set units $unit 0.0
        }
        dict set units $unit [expr {[dict get $units $unit] \
                                    + [lindex [sta::instance_power $instance $scene] 3]}]
    }
    return $units
}

# Nets driven from the input pins, clk among them, have no driving cell in
# the netlist, so the timer gives them no switching power. It is added here
# as C V^2 / 2 for each annotated transition, with the load of the net (its
# wire too when the SPEF is read).
proc pin_net_power {} {
    global voltage
    set scene [sta::cmd_scene]
    set power 0.0
    foreach port [all_inputs] {
        set net [get_nets -quiet [get_full_name $port]]
        if {$net eq ""} continue
        set density [lindex [get_property $port activity] 0]
        set load [$net capacitance $scene max]
        set power [expr {$power + 0.5 * $load * $voltage * $voltage * $density}]
    }
    return $power
}

# ---------------------------------------------------------------------------
# Windows
# ---------------------------------------------------------------------------
# A later read_vcd keeps the activity of any pin that its file leaves out,
# so both windows must annotate the same number of pins.
proc window_power {name path} {
    global scope reports annotation
    sta::redirect_string_begin
    set status [catch {read_vcd -scope $scope $path} message]
    set log [sta::redirect_string_end]
    if {$status} {
        check 0 "$name window read ($message)"
        return {}
    }
    if {![regexp {Annotated (\d+) pin activities} $log -> read]} {
        check 0 "$name window read (no annotation count in the reader's output)"
        return {}
    }

    sta::redirect_string_begin
    report_activity_annotation
    set counts [sta::redirect_string_end]
    set annotated 0
    set unannotated 0
    regexp {vcd\s+(\d+)} $counts -> annotated
    regexp {unannotated\s+(\d+)} $counts -> unannotated
    set pins [expr {$annotated + $unannotated}]
    set fraction [expr {$pins > 0 ? 100.0 * $read / $pins : 0.0}]
    check [expr {$fraction >= $annotation}] \
        [format "%s window annotates %d of %d pins (%.1f%%, at least %s%%)" \
             $name $read $pins $fraction $annotation]
    set capped [capped_pins]
    check [expr {$capped == 0}] "$name window keeps the annotated activity of every pin ($capped capped by slew)"

    report_power -digits 4 > $reports/power_$name.rpt

    # total, sequential, combinational, clock, macro, pad; each internal,
    # switching, leakage, total
    set result [sta::design_power [sta::cmd_scene]]
    set total  [lindex $result 3]
    set macro  [lindex $result 19]
    set pin_nets [pin_net_power]
    return [dict create annotated $read \
                cells      [expr {$total - $macro + $pin_nets}] \
                registers  [lindex $result 7] \
                logic      [lindex $result 11] \
                clock      [lindex $result 15] \
                pin_nets   $pin_nets \
                macros     $macro \
                units      [unit_power]]
}

say "  note  $clock_note"
set power {}
dict for {name path} $windows {
    dict set power $name [window_power $name $path]
}
if {[dict get $power idle] eq {} || [dict get $power full] eq {}} finish

set idle_pins [dict get $power idle annotated]
set full_pins [dict get $power full annotated]
check [expr {$idle_pins == $full_pins}] \
    "both windows annotate the same pins ($idle_pins and $full_pins)"

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------
proc mw {watts} {
    return [format "%8.3f" [expr {1e3 * $watts}]]
}

say ""
say "Window  Std cells  Registers  Logic     Clock     Pin nets  SRAM (mW)"
dict for {name figures} $power {
    say [format "%-6s  %s  %s   %s  %s  %s  %s" $name \
              [mw [dict get $figures cells]] [mw [dict get $figures registers]] \
              [mw [dict get $figures logic]] [mw [dict get $figures clock]] \
              [mw [dict get $figures pin_nets]] [mw [dict get $figures macros]]]
}
say ""

set idle_units [dict get $power idle units]
set full_units [dict get $power full units]
say "Unit               Idle      Full (mW)"
foreach unit [lsort [dict keys $full_units]] {
    say [format "%-16s  %s  %s" $unit [mw [dict get $idle_units $unit]] [mw [dict get $full_units $unit]]]
}
say ""

set idle [dict get $power idle cells]
set full [dict get $power full cells]
if {[check [expr {$full > 0.0}] "full-load standard-cell power above zero"]} {
    set ratio [expr {100.0 * $idle / $full}]
    check [expr {$ratio < $limit}] \
        [format "idle / full load = %.2f / %.2f mW = %.1f%% (below %s%%)" \
             [expr {1e3 * $idle}] [expr {1e3 * $full}] $ratio $limit]
}
finish
