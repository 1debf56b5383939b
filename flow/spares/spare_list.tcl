# ===========================================================================
# spare_list.tcl : list of the spare cells of a final database
# ===========================================================================

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set work $::env(VIEW_WORK)
file mkdir $work

proc microns {value} {
  return [expr {double($value) / $::units}]
}

# ---------------------------------------------------------------------------
# Clock of a spare register
# ---------------------------------------------------------------------------
# The leaf buffer that drives its clock pin, the first group root above it
# and the clock gate or port at the top of the branch
proc clock_branch {iterm} {
  set net [$iterm getNet]
  set leaf ""
  set root ""
  for {set depth 0} {$depth < 200} {incr depth} {
    if {$net == "NULL"} {
      error "spare register [[$iterm getInst] getName] has an open clock pin"
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      set bterms [$net getBTerms]
      if {![llength $bterms]} {
        error "clock net [$net getName] of [[$iterm getInst] getName] has no driver"
      }
      return [list $leaf $root [[lindex $bterms 0] getName]]
    }
    set inst [$driver getInst]
    if {$leaf eq ""} {
      set leaf [$inst getName]
    }
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      return [list $leaf $root [$inst getName]]
    }
    if {$root eq "" && [regexp {^(arm|strip|clk|lite|lane)_root_} [$inst getName]]} {
      set root [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input == "NULL"} {
      error "clock path of [[$iterm getInst] getName] ends at [$inst getName]"
    }
    set net [$input getNet]
  }
  error "clock path of [[$iterm getInst] getName] does not end"
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
set rows {}
set groups {}
set area 0.0
set cell_area 0.0
set centres [open $work/cells.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} continue
  set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set name [$inst getName]
  if {![string match spare_g\[0-9\]* $name]} {
    set cell_area [expr {$cell_area + $size}]
    set box [$inst getBBox]
    puts $centres [format "%.2f %.2f" [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                      [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    continue
  }
  set property [odb::dbStringProperty_find $inst spare_group]
  if {$property == "NULL"} {
    error "$name has no spare_group property"
  }
  set group [$property getValue]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    error "$name is [$inst getPlacementStatus], not fixed"
  }
  set area [expr {$area + $size}]
  set box [$inst getBBox]
  dict lappend groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set leaf "-"
  set root "-"
  set gate "-"
  set clock [$inst findITerm CLK]
  if {$clock != "NULL"} {
    lassign [clock_branch $clock] leaf root gate
    if {$root eq ""} {
      set root "-"
    }
  }
  lappend rows [list $name [$master getName] $group [microns [$box xMin]] [microns [$box yMin]] \
                     [$inst getOrient] $gate $root $leaf]
}
close $centres
if {![llength $rows]} {
  error "no spare cell (spare_g*) in $::env(VIEW_ODB)"
}

set boxes [open $work/groups.txt w]
dict for {group list} $groups {
  set x0 [tcl::mathfunc::min {*}[lmap box $list {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $list {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $list {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $list {lindex $box 3}]]
  puts $boxes [format "%.2f %.2f %.2f %.2f" [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}
close $boxes
set reach [exec python3 [file join [file dirname [info script]] spare_distance.py] \
             $work/cells.txt $work/groups.txt]

# ---------------------------------------------------------------------------
# List and summary
# ---------------------------------------------------------------------------
set out [open $::env(VIEW_OUT) w]
puts $out "# Spare cells of [$block getName], written by flow/spares/spare_list.tcl from the final database"
puts $out "# Locations are the lower-left corners in um. Registers name their clock gate (or port), group root and leaf driver."
puts $out "instance,cell,group,x_um,y_um,orient,clock_gate,clock_root,clock_leaf"
foreach row [lsort -dictionary -index 0 $rows] {
  lassign $row name cell group x y orient gate root leaf
  puts $out [format "%s,%s,%s,%.2f,%.2f,%s,%s,%s,%s" $name $cell $group $x $y $orient $gate $root $leaf]
}
close $out

set summary [open $::env(VIEW_SUMMARY) w]
puts $summary [format "%-36s %d" "Spare groups" [dict size $groups]]
puts $summary [format "%-36s %d" "Spare cells" [llength $rows]]
puts $summary [format "%-36s %d" "Spare registers" [llength [lsearch -all -index 1 $rows sg13g2_sdfrbpq_1]]]
puts $summary [format "%-36s %.1f um2" "Spare area" $area]
puts $summary [format "%-36s %.1f um2" "Other standard cells (fill aside)" $cell_area]
puts $summary [format "%-36s %.2f%%" "Spare share of standard-cell area" [expr {100.0 * $area / ($area + $cell_area)}]]
puts $summary [format "%-36s %s" "Largest distance from a cell" $reach]
close $summary
puts [exec cat $::env(VIEW_SUMMARY)]
