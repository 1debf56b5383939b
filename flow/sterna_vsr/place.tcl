# ===========================================================================
# place.tcl : regions, placement and design repair of the top
# ===========================================================================

read_db $::env(TOP_BUILD)/2_pdn.odb
source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] timing.tcl]

source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER)

# Synthesis leaves one tie cell per constant and module, with up to some
# thousand loads (reset pins, SRAM mask and test pins). Each load gets a
# tie cell of its own, placed beside it.
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  lassign [split $tie /] cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------
# Each fence holds its group's cells. The bank controllers fill the half of
# their channel along their macro's pin edge, the first stream registers
# the west I/O strip, the streamer's output FIFO the east one, and the
# other units the centre square. Without the centre fence the placer pulls
# the distributor toward its input registers into the narrow channels
# beside the west lanes, and its wires then cross the lanes. Fences are
# inclusive, so cells of no group (top-level glue, clock gates, reset
# registers) may share them.
proc make_fence {name box insts} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  return $group
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

set fence_report {}
proc note_fence {name box insts} {
  lassign $box x0 y0 x1 y1
  set area [expr {[microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
  set used [cell_area $insts]
  lappend ::fence_report [format "%-12s %6d cells %10.0f um2 in %10.0f um2  %5.1f%%" \
    $name [llength $insts] $used $area [expr {100.0 * $used / $area}]]
}

# Database handles print as memory addresses, so a list or array of them
# sorted or walked as text comes out in a different order in each run. Every
# walk whose order matters goes by the database id instead, so that the
# fences and the placement repeat at a fixed thread count.
proc by_id {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [$inst getId] $inst]
  }
  set sorted {}
  foreach pair [lsort -integer -unique -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# Sequential cells at a set of ports, with the port buffers in front of them
proc port_registers {ports} {
  set insts {}
  set inputs  [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  set cells {}
  if {[llength $inputs]} {
    set cells [concat $cells [get_fanout -from $inputs -endpoints_only -only_cells -flat]]
    set cells [concat $cells [get_fanout -from $inputs -levels 1 -only_cells -flat]]
  }
  if {[llength $outputs]} {
    set cells [concat $cells [get_fanin -to $outputs -startpoints_only -only_cells -flat]]
    set cells [concat $cells [get_fanin -to $outputs -levels 1 -only_cells -flat]]
  }
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst != "NULL" && ![[$inst getMaster] isBlock]} {
      lappend insts $inst
    }
  }
  return [by_id $insts]
}

foreach cell [all_registers -cells] {
  set register([sta::sta_to_db_inst $cell]) 1
}
proc is_register {inst} {
  return [expr {[info exists ::register($inst)] || [[$inst getMaster] isBlock]}]
}

# Fences of the cells on one side of an instance's pins, or nothing when
# one of them has no fence or a port is among them
proc neighbour_owners {inst direction} {
  set owners {}
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    if {($direction == "out") != [$iterm isOutputSignal]} {
      continue
    }
    if {[$net getBTermCount] > 0} {
      return {}
    }
    foreach other [$net getITerms] {
      if {[$other getInst] == $inst || [$other isOutputSignal] == ($direction == "out")} {
        continue
      }
      incr count
      set cell [$other getInst]
      if {![info exists ::owner($cell)]} {
        return {}
      }
      lappend owners $::owner($cell)
    }
  }
  return [expr {$count ? [lsort -unique $owners] : {}}]
}

proc neighbours {inst} {
  set cells {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [$net getITermCount] > 64} {
      continue
    }
    foreach other [$net getITerms] {
      lappend cells [$other getInst]
    }
  }
  return $cells
}

# Seeds: bank cells by name, u_bankN/... or u_bank[N]...., strip registers
# by their ports, and the streamer's FIFO by name
bank_macros macro
foreach inst [$block getInsts] {
  set bank [instance_index u_bank [$inst getName]]
  if {$bank >= 0} {
    set owner($inst) bank$bank
  }
}

source [file join [file dirname [info script]] pin_sides.tcl]
foreach inst [port_registers [lsearch -all -inline -not -regexp $west_ports {^(clk|lite_clk)$}]] {
  set owner($inst) west_strip
}
foreach inst [port_registers $east_ports] {
  set owner($inst) east_strip
}
set fifo_count 0
foreach inst [$block getInsts] {
  if {[regexp {^u_stream[^./]*[./].*(fifo|write_pointer|read_pointer|beat_count)} [$inst getName]]} {
    set owner($inst) east_strip
    incr fifo_count
  }
}
if {$fifo_count == 0} {
  utl::error FLW 43 "no streamer FIFO cells (u_stream*/...fifo...) found"
}

# The AXI4-Lite registers sit whole in the west strip beside their pins,
# since their 7.5 ns budgets leave no time to cross the arm. The centre
# holds the registers of the distributor, crossbar, window controller and
# the rest of the streamer, by unit name. Their logic follows below.
set centre_units {^(u_dist|u_xbar|u_win|u_stream)}
foreach inst [$block getInsts] {
  if {[info exists owner($inst)] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^u_regs} [$inst getName]]} {
    set owner($inst) west_strip
  } elseif {[regexp $centre_units [$inst getName]] && [is_register $inst]} {
    set owner($inst) centre
  }
}

# A flat netlist names only the registers, so a fence also takes each logic
# cell whose loads all belong to it, or whose drivers all do.
set work {}
foreach inst [by_id [array names owner]] {
  lappend work {*}[neighbours $inst]
}
while {[llength $work]} {
  set next {}
  foreach inst [by_id $work] {
    if {[info exists owner($inst)] || [is_register $inst]} {
      continue
    }
    # The read-return select of a channel is driven by both of its banks
    # and stays in the channel, on the side of the lower bank.
    set owners [neighbour_owners $inst in]
    if {[llength $owners] == 2 && [regexp {^bank([0-9]+) bank([0-9]+)$} [lsort -dictionary $owners] -> low high]
        && $high == $low + 1 && $low % 2 == 0} {
      set owners [list bank$low]
    } else {
      set owners [neighbour_owners $inst out]
      if {[llength $owners] != 1} {
        set owners [neighbour_owners $inst in]
      }
    }
    if {[llength $owners] == 1} {
      set owner($inst) [lindex $owners 0]
      lappend next {*}[neighbours $inst]
    }
  }
  set work $next
}

# Logic of the centre's units that joins no fence by its neighbours, such
# as a select between two fences, stays in the centre
foreach inst [$block getInsts] {
  if {![info exists owner($inst)] && ![[$inst getMaster] isBlock] &&
      [regexp $centre_units [$inst getName]]} {
    set owner($inst) centre
  }
}

foreach inst [by_id [array names owner]] {
  if {![[$inst getMaster] isBlock]} {
    lappend members($owner($inst)) $inst
  }
}

# Fence boxes: half a channel per bank, and the strips beside the arms
for {set bank 0} {$bank < 16} {incr bank} {
  set own     [$macro($bank) getBBox]
  set partner [$macro([expr {$bank ^ 1}]) getBBox]
  set arm [expr {$bank >> 2}]
  if {$arm == 0 || $arm == 2} {
    if {[$own yMax] <= [$partner yMin]} {
      set middle [expr {([$own yMax] + [$partner yMin]) / 2}]
      set fence_box(bank$bank) [list [$own xMin] [$own yMax] [$own xMax] $middle]
    } else {
      set middle [expr {([$partner yMax] + [$own yMin]) / 2}]
      set fence_box(bank$bank) [list [$own xMin] $middle [$own xMax] [$own yMin]]
    }
  } else {
    if {[$own xMax] <= [$partner xMin]} {
      set middle [expr {([$own xMax] + [$partner xMin]) / 2}]
      set fence_box(bank$bank) [list [$own xMax] [$own yMin] $middle [$own yMax]]
    } else {
      set middle [expr {([$partner xMax] + [$own xMin]) / 2}]
      set fence_box(bank$bank) [list $middle [$own yMin] [$own xMin] [$own yMax]]
    }
  }
}
set die [$block getDieArea]
lassign [arm_box 0] x0 y0 x1 y1
set fence_box(west_strip) [list [$die xMin] $y0 $x0 $y1]
lassign [arm_box 2] x0 y0 x1 y1
set fence_box(east_strip) [list $x1 $y0 [$die xMax] $y1]

lassign [arm_box 3] x0 y0 x1 y1
set fence_y0 $y1
lassign [arm_box 1] x0 y0 x1 y1
set fence_y1 $y0
set fence_box(centre) [list [lindex [arm_box 0] 2] $fence_y0 [lindex [arm_box 2] 0] $fence_y1]

foreach name [lsort -dictionary [array names fence_box]] {
  if {![info exists members($name)]} {
    utl::error FLW 41 "no cells found for fence $name"
  }
  make_fence $name $fence_box($name) $members($name)
  note_fence $name $fence_box($name) $members($name)
}

# ---------------------------------------------------------------------------
# Registers at the macro pins
# ---------------------------------------------------------------------------
# The read data register stands at each A_DOUT pin and the forwarding
# register at each A_DIN pin (specification, bank pipeline). Left to the
# placer, these registers of the turned macros in the north and south arms
# drifted along their channel, 165 um from their pins on average, the merge
# logic went with them, and about 470 nets crossed the middle of a north
# channel against 290 in a west one (global placement of run top-groute-8).
# Each of them is fixed beside its pin for both global placements, in the
# first free place going away from the macro, and released for
# legalisation. In the west and east arms the placer already keeps them
# within 35 um of their pins, and fixing them there as well made the
# legaliser push the rest of the channel up to 60 um along it, which
# overflowed the west and east channels (runs top-groute-9 and -10), so
# only the turned macros get this.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_origin [microns [lindex [[lindex [$block getRows] 0] getOrigin] 1]]
set anchored {}

# First free slot of a cell of width w: along the row from x (step dx) on
# a vertical pin edge, or from row to row (step dy) on a horizontal one
proc anchor_slot {x y w dx dy} {
  for {set step 0} {$step < 40} {incr step} {
    set cx [expr {$x + $step * $dx}]
    set cy [expr {$y + $step * $dy}]
    set key [format %.2f $cy]
    set free 1
    if {[info exists ::anchor_row($key)]} {
      foreach span $::anchor_row($key) {
        lassign $span a b
        if {$cx < $b && $cx + $w > $a} {
          set free 0
          break
        }
      }
    }
    if {$free} {
      lappend ::anchor_row($key) [list $cx [expr {$cx + $w}]]
      return [list $cx $cy]
    }
  }
  return {}
}

# Place of a cell beside a pin at (px, py) on the edge of a macro whose box
# is mx0 my0 mx1 my1; the pin edge is the one nearest the pin
proc anchor_place {inst px py mx0 my0 mx1 my1} {
  set w [microns [[$inst getMaster] getWidth]]
  set halo $::macro_halo
  set edges [list [list [expr {abs($px - $mx1)}] east] [list [expr {abs($px - $mx0)}] west] \
                  [list [expr {abs($py - $my1)}] north] [list [expr {abs($py - $my0)}] south]]
  set side [lindex [lsort -real -index 0 $edges] 0 1]
  set h  $::row_height
  set y0 $::row_origin
  set sw $::site_width
  # Along the edge the cell stays within the macro's extent, which is also
  # its fence's
  set row_y [expr {$y0 + floor(($py - $y0) / $h) * $h}]
  set row_y [expr {max($row_y, $y0 + ceil(($my0 - $y0) / $h) * $h)}]
  set row_y [expr {min($row_y, $y0 + floor(($my1 - $h - $y0) / $h) * $h)}]
  set col_x [expr {$sw * round(($px - $w / 2) / $sw)}]
  set col_x [expr {max($col_x, $sw * ceil($mx0 / $sw))}]
  set col_x [expr {min($col_x, $sw * floor(($mx1 - $w) / $sw))}]
  switch $side {
    east  { set slot [anchor_slot [expr {$sw * ceil(($mx1 + $halo) / $sw)}] $row_y $w $w 0] }
    west  { set slot [anchor_slot [expr {$sw * floor(($mx0 - $halo - $w) / $sw)}] $row_y $w [expr {-$w}] 0] }
    north { set slot [anchor_slot $col_x [expr {$y0 + ceil(($my1 + $halo - $y0) / $h) * $h}] $w 0 $h] }
    south { set slot [anchor_slot $col_x [expr {$y0 + floor(($my0 - $halo - $y0) / $h - 1) * $h}] $w 0 [expr {-$h}]] }
  }
  if {$slot == {}} {
    utl::error FLW 47 "no free place for [$inst getName] beside its SRAM pin at $px $py"
  }
  return $slot
}

proc anchor_bank {sram} {
  return [expr {[string match *90* [$sram getOrient]] || [string match *270* [$sram getOrient]]}]
}
foreach bank [lsort -integer [array names macro]] {
  set sram $macro($bank)
  if {![anchor_bank $sram]} continue
  set box  [$sram getBBox]
  lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] mx0 my0 mx1 my1
  foreach iterm [$sram getITerms] {
    if {![regexp {^A_(DOUT|DIN)\[[0-9]+\]$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL"} {
      continue
    }
    set register_inst ""
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell != $sram && [info exists ::register($cell)] && [[$other getMTerm] getName] == "D"} {
        set register_inst $cell
        break
      }
    }
    if {$register_inst == ""} {
      utl::error FLW 46 "no register at [$sram getName]/[[$iterm getMTerm] getName]"
    }
    lassign [$iterm getAvgXY] ok px py
    lassign [anchor_place $register_inst [microns $px] [microns $py] $mx0 $my0 $mx1 $my1] x y
    $register_inst setLocation [um $x] [um $y]
    $register_inst setPlacementStatus FIRM
    lappend anchored $register_inst
  }
}
utl::info FLW 48 "[llength $anchored] registers fixed beside their SRAM pins"

# The address select and the enables of a turned macro drive pins with a
# slew limit of 0.595 ns from across the channel. Left free, the address
# select of bank 4 stood so far away that its pin saw 2.06 ns after routing
# (run top-signoff-2), so each of these drivers is fixed beside its pin too.
set control_count 0
foreach bank [lsort -integer [array names macro]] {
  set sram $macro($bank)
  if {![anchor_bank $sram]} continue
  set box  [$sram getBBox]
  lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] mx0 my0 mx1 my1
  foreach iterm [$sram getITerms] {
    if {![regexp {^A_(ADDR\[[0-9]+\]|MEN|WEN|REN)$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > 6} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      continue
    }
    set cell [$driver getInst]
    if {[string match sg13g2_tie* [[$cell getMaster] getName]] || [$cell getPlacementStatus] == "FIRM"} {
      continue
    }
    lassign [$iterm getAvgXY] ok px py
    lassign [anchor_place $cell [microns $px] [microns $py] $mx0 $my0 $mx1 $my1] x y
    $cell setLocation [um $x] [um $y]
    $cell setPlacementStatus FIRM
    lappend anchored $cell
    incr control_count
  }
}
utl::info FLW 50 "$control_count address and enable drivers fixed beside their SRAM pins"

# The tie cells of the turned macros' test and mask pins. repair_tie_fanout
# puts them where the pins would lie on an unturned macro, 250 um along the
# channel from them on average, and the placer leaves them there, so each
# one beside its pin is fixed here too.
set tie_count 0
foreach bank [lsort -integer [array names macro]] {
  set sram $macro($bank)
  if {![anchor_bank $sram]} continue
  set box  [$sram getBBox]
  lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] mx0 my0 mx1 my1
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]
        || [llength [$net getITerms]] != 2} {
      continue
    }
    set tie [$driver getInst]
    lassign [$iterm getAvgXY] ok px py
    lassign [anchor_place $tie [microns $px] [microns $py] $mx0 $my0 $mx1 $my1] x y
    $tie setLocation [um $x] [um $y]
    $tie setPlacementStatus FIRM
    lappend anchored $tie
    incr tie_count
  }
}
utl::info FLW 49 "$tie_count tie cells fixed beside their SRAM pins"

# ---------------------------------------------------------------------------
# Reset and enable copies
# ---------------------------------------------------------------------------
# Each lane's reset and enable registers (lane_rst_n[i], lane_en[i]) stand
# beside the lane's rst_n and clk_en pins, fixed for both global placements
# like the registers at the SRAM pins. The clock tree stage gives them a
# root of their own, trimmed to the lanes' mean arrival.
proc pin_driver {iterm} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    return "NULL"
  }
  set driver [$net getFirstOutput]
  if {$driver == "NULL"} {
    return "NULL"
  }
  return [$driver getInst]
}
set copy_count 0
foreach lane {0 1 2 3} {
  set inst [$block findInst u_lane$lane]
  if {$inst == "NULL"} {
    utl::error FLW 51 "no lane u_lane$lane"
  }
  set box [$inst getBBox]
  lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] lx0 ly0 lx1 ly1
  foreach pin {rst_n clk_en} prefix [list "lane_rst_n\[$lane\]" "lane_en\[$lane\]"] {
    set iterm [$inst findITerm $pin]
    set copy [pin_driver $iterm]
    if {$copy == "NULL" || [string first $prefix [string map {\\ {}} [$copy getName]]] != 0} {
      utl::error FLW 52 "u_lane$lane/$pin is not driven by its copy register ([expr {$copy == "NULL" ? "none" : [$copy getName]}])"
    }
    lassign [$iterm getAvgXY] ok px py
    lassign [anchor_place $copy [microns $px] [microns $py] $lx0 $ly0 $lx1 $ly1] x y
    $copy setLocation [um $x] [um $y]
    $copy setPlacementStatus FIRM
    lappend anchored $copy
    incr copy_count
    utl::info FLW 53 [format "%s fixed at %.2f %.2f beside u_lane%d/%s" [$copy getName] $x $y $lane $pin]
  }
}

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
# A first pass without the pins gives the pin placer real cell positions.
global_placement -skip_io -density 0.60

# The distributor's reset copy (dist_rst_n) stands at the centre of the
# reset pins that it drives, fixed for the second pass
set dist_copy [$block findInst {dist_rst_n$_DFF_P_}]
if {$dist_copy == "NULL"} {
  utl::error FLW 54 "no register dist_rst_n"
}
set sum_x 0
set sum_y 0
set loads 0
foreach iterm [[[$dist_copy findITerm Q] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr loads
  }
}
if {$loads == 0} {
  utl::error FLW 55 "dist_rst_n drives no pin"
}
$dist_copy setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
$dist_copy setPlacementStatus FIRM
lappend anchored $dist_copy
utl::info FLW 56 [format "dist_rst_n fixed at %.2f %.2f, the centre of its %d loads" \
  [microns [expr {$sum_x / $loads}]] [microns [expr {$sum_y / $loads}]] $loads]

# ---------------------------------------------------------------------------
# Scan chains and port buffers
# ---------------------------------------------------------------------------
# The chains follow the first placement, and the port buffers come after
# them, so that the scan ports are buffered like the rest.
stitch_top_chains

# Scan enable is held by case analysis in both modes, and buffer_ports and
# repair_design pass over a constant input, which left one net of 7,466
# loads with a slew of 180 ns at the SCE pins. It is freed for both, and
# held again before setup repair.
unset_case_analysis [get_ports scan_en]
buffer_ports

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 3

# Timing-driven mode stops in its virtual buffering (RSZ-2008) and the
# routability mode diverges with the fences (GPL-0307), so the second pass
# is driven by wirelength.
global_placement -density 0.60
write_db $::env(TOP_BUILD)/3_global_place.odb
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------------------
# Repair and legalisation
# ---------------------------------------------------------------------------
# Repair cells join no group, and the legaliser keeps every cell of no group
# out of the fences, so a buffer inside a channel would be pushed into a lane
# channel hundreds of microns away. Each new cell joins the fence that holds
# it, or else the fence of the cell that drives it.
set fences {}
foreach group [$block getGroups] {
  foreach box [[$group getRegion] getBoundaries] {
    lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc driver_group {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getSigType] != "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver != "NULL" && [[$driver getInst] getGroup] != "NULL"} {
      return [[$driver getInst] getGroup]
    }
  }
  return "NULL"
}

proc join_fences {} {
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] != "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set target "NULL"
    foreach fence $::fences {
      lassign $fence group x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set target $group
        break
      }
    }
    if {$target == "NULL" && ![info exists ::free_cell([$inst getName])]} {
      set target [driver_group $inst]
    }
    if {$target != "NULL"} {
      $target addInst $inst
      incr joined
    }
  }
  return $joined
}

# Cells that the placer left outside every fence stay free, and so do the
# buffers that they drive
foreach inst [$block getInsts] {
  if {[$inst getGroup] == "NULL"} {
    lassign [$inst getLocation] x y
    set inside 0
    foreach fence $fences {
      lassign $fence group x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      set free_cell([$inst getName]) 1
    }
  }
}
# Liberty's limits are the sign-off bars, and routed wires come out longer
# than the placement's estimate, so repair keeps a margin below them.
set slew_margin 20
set cap_margin  20
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
utl::info FLW 42 "[join_fences] repair cells joined a fence"
foreach group [$block getGroups] {
  set name [$group getName]
  note_fence $name $fence_box($name) [$group getInsts]
}

detailed_placement -max_displacement {600 600}

# Setup repair on the legal placement. The wirelength-driven placer leaves
# long select and reset nets that repair_design buffers only for slew.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100
utl::info FLW 44 "[join_fences] setup repair cells joined a fence"
detailed_placement -max_displacement {600 600}
optimize_mirroring

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Groups of two registers and a few gates for metal-only changes, within
# 135 um of every legal cell, after the chains so that no chain takes them.
# A group with no gated tree within 150 um (beside the lanes) clocks its
# registers from clk. The groups join no fence, and the cells that they
# cover move aside in one more legalisation.
source [file join [file dirname [info script]] .. spares spares.tcl]
insert_spares 2 135 * $::env(TOP_BUILD)/spares $::env(TOP_REPORTS)/3_spares.rpt clk 150
detailed_placement -max_displacement {600 600}
if {[catch {check_placement -verbose} message]} {
  write_db $::env(TOP_BUILD)/3_place_failed.odb
  utl::error FLW 45 "placement is not legal, see 3_place_failed.odb: $message"
}

# Every cell in a fence's box after legalisation, members or not
foreach name [lsort -dictionary [array names fence_box]] {
  lassign $fence_box($name) x0 y0 x1 y1
  set inside {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 && ![[$inst getMaster] isBlock]} {
      lappend inside $inst
    }
  }
  note_fence $name $fence_box($name) $inside
}

set out [open $::env(TOP_REPORTS)/fences.rpt w]
set count [array size fence_box]
foreach title {"Members before placement" "Members after repair" "All cells after legalisation"} \
        first [list 0 $count [expr {2 * $count}]] {
  puts $out $title
  foreach line [lrange $fence_report $first [expr {$first + $count - 1}]] {
    puts $out "  $line"
  }
}
close $out

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $::env(TOP_REPORTS)/place_timing.rpt

write_db $::env(TOP_BUILD)/3_place.odb
