# ===========================================================================
# macros.tcl : SRAM arms, lane corners and keep-outs
# ===========================================================================

read_db $::env(TOP_BUILD)/2_floorplan.odb
source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]

proc place_fixed {inst orient x y} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# SRAM macros
# ---------------------------------------------------------------------------
# Bank b lies in arm b>>2. Banks 2m and 2m+1 of an arm face each other across
# channel m, with their pin edges on the channel. Channel 0 is the south one
# of the west and east arms and the west one of the north and south arms.
set pair_pitch [expr {2 * $macro_width + $channel_width + $pair_gap}]
set placed_banks {}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $sram_master} {
    continue
  }
  set bank [instance_index u_bank [$inst getName]]
  if {$bank < 0 || $bank > 15 || [lsearch $placed_banks $bank] >= 0} {
    utl::error FLW 20 "no free bank number in SRAM instance [$inst getName]"
  }
  lappend placed_banks $bank

  set arm   [expr {$bank >> 2}]
  set pair  [expr {($bank >> 1) & 1}]
  set upper [expr {$bank & 1}]
  set offset [expr {$pair * $pair_pitch + $upper * ($macro_width + $channel_width)}]
  lassign $arm_origin($arm) arm_x arm_y

  # West and east arms stack unrotated macros, pins on the south edge (R0)
  # or mirrored to the north edge (MX). North and south arms turn them, pins
  # east (R90) or west (R270).
  if {$arm == 0 || $arm == 2} {
    set orient [expr {$upper ? "R0" : "MX"}]
    place_fixed $inst $orient $arm_x [expr {$arm_y + $offset}]
  } else {
    set orient [expr {$upper ? "R270" : "R90"}]
    place_fixed $inst $orient [expr {$arm_x + $offset}] $arm_y
  }
  set bank_inst($bank) $inst
}

# Every signal pin of the macro is a Metal2 square in one strip along its
# pin edge, at no common pitch. On a turned macro the strip runs north to
# south, and only the pins that a Metal3 track happened to cross had an
# access point (DRT-0418, about 130 a macro). Each turned macro therefore
# moves by less than a pitch so that a Metal2 track runs along its strip.
# It moves away from the arm's middle, so that the lane channels beside the
# arm never grow past 50 um. The unrotated macros reach every pin from the
# Metal2 tracks already.
set track_pitch [um 0.48]
set arm_middle  [um [expr {($centre_x0 + $centre_x1) / 2}]]
foreach bank [array names bank_inst] {
  set inst $bank_inst($bank)
  if {![string match *90* [$inst getOrient]] && ![string match *270* [$inst getOrient]]} {
    continue
  }
  set box [[$inst findITerm {A_ADDR[0]}] getBBox]
  lassign [$inst getLocation] x y
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[[$inst getBBox] xMin] < $arm_middle} {
    set shift [expr {int(floor(double($centre) / $track_pitch)) * $track_pitch - $centre}]
  } else {
    set shift [expr {int(ceil(double($centre) / $track_pitch)) * $track_pitch - $centre}]
  }
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus FIRM
}

if {[llength $placed_banks] != 16} {
  utl::error FLW 21 "found [llength $placed_banks] SRAM macros, expected 16"
}

# ---------------------------------------------------------------------------
# Lanes
# ---------------------------------------------------------------------------
# Each lane's pins lie near its north-east corner, so the orientation turns
# that corner toward the centre. A lane stands exactly lane_gap from the two
# arms beside it, and what is left of its quadrant lies along the die edges.
set lane_low_x  [expr {$centre_x0 + $centre_margin - $lane_gap - $lane_width}]
set lane_low_y  [expr {$centre_y0 + $centre_margin - $lane_gap - $lane_height}]
set lane_high_x [expr {$centre_x1 - $centre_margin + $lane_gap}]
set lane_high_y [expr {$centre_y1 - $centre_margin + $lane_gap}]
set lane_place(0) [list R0   $lane_low_x  $lane_low_y]
set lane_place(1) [list MY   $lane_high_x $lane_low_y]
set lane_place(2) [list MX   $lane_low_x  $lane_high_y]
set lane_place(3) [list R180 $lane_high_x $lane_high_y]
set placed_lanes {}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $lane_master} {
    continue
  }
  set lane [instance_index u_lane [$inst getName]]
  if {$lane < 0 || $lane > 3 || [lsearch $placed_lanes $lane] >= 0} {
    utl::error FLW 22 "no free lane number in instance [$inst getName]"
  }
  lappend placed_lanes $lane
  place_fixed $inst {*}$lane_place($lane)
}

if {[llength $placed_lanes] != 4} {
  utl::error FLW 23 "found [llength $placed_lanes] lanes, expected 4"
}

# ---------------------------------------------------------------------------
# Rows and keep-outs
# ---------------------------------------------------------------------------
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The gap between the two pairs of an arm is a routing channel only: its
# rows are removed so that neither cells nor rails enter it.
proc remove_rows_in {block x0 y0 x1 y1} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    set site   [$row getSite]
    set width  [$site getWidth]
    set name   [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] row_x row_y
    set left  [expr {($x0 - $row_x) / $width}]
    set right [expr {($row_x + [$row getSiteCount] * $width - $x1 + $width - 1) / $width}]
    set end_x [expr {$row_x + [$row getSiteCount] * $width}]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block ${name}_a $site $row_x $row_y $orient HORIZONTAL $left $width
    }
    if {$right > 0} {
      odb::dbRow_create $block ${name}_b $site [expr {$end_x - $right * $width}] $row_y $orient HORIZONTAL $right $width
    }
  }
}

# The slack of a lane's quadrant lies between the lane and the die edges,
# where rows could not reach the grid past the lane, so it gets no rows.
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $lane_master} {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [$die xMin] < [$die xMax] - [$box xMax] ? [$die xMin] : [$box xMin]}]
    set x1 [expr {$x0 == [$die xMin] ? [$box xMax] : [$die xMax]}]
    set y0 [expr {[$box yMin] - [$die yMin] < [$die yMax] - [$box yMax] ? [$die yMin] : [$box yMin]}]
    set y1 [expr {$y0 == [$die yMin] ? [$box yMax] : [$die yMax]}]
    remove_rows_in $block $x0 $y0 $x1 $y1
  }
}

set gap_count 0
foreach arm {0 1 2 3} {
  set lower [$bank_inst([expr {4 * $arm + 1}]) getBBox]
  set upper [$bank_inst([expr {4 * $arm + 2}]) getBBox]
  if {$arm == 0 || $arm == 2} {
    set gap [list [$lower xMin] [$lower yMax] [$upper xMax] [$upper yMin]]
  } else {
    set gap [list [$lower xMax] [$lower yMin] [$upper xMin] [$upper yMax]]
  }
  remove_rows_in $block {*}$gap
  incr gap_count
}

utl::info FLW 24 "placed 16 SRAMs and 4 lanes, rows removed from $gap_count pair gaps"

write_db $::env(TOP_BUILD)/2_macros.odb
