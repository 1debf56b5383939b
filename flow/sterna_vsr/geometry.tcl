# ===========================================================================
# geometry.tcl : floorplan dimensions and object queries
# ===========================================================================

# ---------------------------------------------------------------------------
# Helpers and queries
# ---------------------------------------------------------------------------
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master == "NULL"} {
    utl::error FLW 10 "master $name is not loaded"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] \
               [ord::dbu_to_microns [$master getHeight]]]
}

proc snap {value} {
  return [expr {round($value * 200.0) / 200.0}]
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Bank and lane numbers from flat or hierarchical names:
# u_bank3/..., u_bank3.u_sram..., u_bank[3]/..., u_bank\[3\].u_sram...
proc instance_index {prefix name} {
  set pattern [string cat ^ $prefix {\\?\[?([0-9]+)\\?\]?([./]|$)}]
  if {[regexp $pattern $name -> index]} {
    return $index
  }
  return -1
}

# Placed SRAM of each bank, as an array bank -> dbInst
proc bank_macros {array_name} {
  upvar 1 $array_name macro
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $::sram_master} {
      set macro([instance_index u_bank [$inst getName]]) $inst
    }
  }
}

# Bounding box {x0 y0 x1 y1} in DBU of the four macros of an arm
proc arm_box {arm} {
  bank_macros macro
  set box {}
  foreach bank [list [expr {4 * $arm}] [expr {4 * $arm + 1}] [expr {4 * $arm + 2}] [expr {4 * $arm + 3}]] {
    set bbox [$macro($bank) getBBox]
    if {$box == {}} {
      set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
                    [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
    }
  }
  return $box
}

# ---------------------------------------------------------------------------
# Outlines
# ---------------------------------------------------------------------------
# Sizes in um. The macro and lane outlines come from their LEFs, the rest
# from the floorplan rules of the specification.
set sram_master  RM_IHPSG13_1P_512x64_c2_bm_bist
set lane_master  vsr_lane

lassign [master_size $sram_master] macro_length macro_width
lassign [master_size $lane_master] lane_width lane_height

# ---------------------------------------------------------------------------
# Arms and centre
# ---------------------------------------------------------------------------
set channel_width  [expr {double($::env(BANK_CHANNEL))}]
set pair_gap       15.0
set centre_margin  50.0
set lane_gap       50.0

set arm_width   [snap [expr {4 * $macro_width + 2 * $channel_width + $pair_gap}]]
set arm_length  $macro_length
set centre_size [snap [expr {$arm_width + 2 * $centre_margin}]]

# ---------------------------------------------------------------------------
# Set-backs from the die edge
# ---------------------------------------------------------------------------
# A lane keeps lane_gap from the two arms beside it, in the outer corner of
# its quadrant, so a large lane pushes the arms away from the die edges.
set lane_fit_x [expr {$lane_width + $lane_gap - $centre_margin - $arm_length}]
set lane_fit_y [expr {$lane_height + $lane_gap - $centre_margin - $arm_length}]

set west_setback  [snap [expr {max(double($::env(WEST_STRIP)), $lane_fit_x)}]]
set east_setback  [snap [expr {max(double($::env(EAST_STRIP)), $lane_fit_x)}]]
set south_setback [snap [expr {max(0.0, $lane_fit_y)}]]
set north_setback $south_setback

set die_width  [snap [expr {$west_setback + 2 * $arm_length + $centre_size + $east_setback}]]
set die_height [snap [expr {$south_setback + 2 * $arm_length + $centre_size + $north_setback}]]

set centre_x0 [expr {$west_setback + $arm_length}]
set centre_y0 [expr {$south_setback + $arm_length}]
set centre_x1 [expr {$centre_x0 + $centre_size}]
set centre_y1 [expr {$centre_y0 + $centre_size}]

# Lower-left corner of each arm; arms are numbered 0 west, 1 north, 2 east, 3 south
set arm_origin(0) [list $west_setback [expr {$centre_y0 + $centre_margin}]]
set arm_origin(1) [list [expr {$centre_x0 + $centre_margin}] $centre_y1]
set arm_origin(2) [list $centre_x1 [expr {$centre_y0 + $centre_margin}]]
set arm_origin(3) [list [expr {$centre_x0 + $centre_margin}] $south_setback]

# ---------------------------------------------------------------------------
# Core inset and macro keep-out
# ---------------------------------------------------------------------------
# The core lies one row and eight sites inside the die, so that the edge rows'
# supply rails and their vias stay inside the die and clear of the edge pins,
# which reach 0.72 um in. Both are multiples of the Metal1 to Metal5 track
# pitches, so the cells' pins stay on tracks.
set site_width  0.48
set row_height  3.78
set core_inset_x [expr {8 * $site_width}]
set core_inset_y $row_height

# The SRAM's n-well reaches 0.225 um past its outline and a cell's n-well
# 0.39 um past its own. The rule deck asks for 3.2 um of p-well between
# nBuLay regions of different nets (NBL.c), the widest of NW.b1 (1.8),
# NBL.d (2.2) and NBL.c, so the keep-out is their sum rounded up to sites.
set well_spacing        3.2
set macro_well_overhang 0.225
set cell_well_overhang  0.39
set macro_halo [expr {$site_width * ceil(($well_spacing + $macro_well_overhang + $cell_well_overhang) / $site_width)}]

proc report_geometry {file_name} {
  set rows [list \
    [list "SRAM macro (length x width)"     "$::macro_length x $::macro_width"] \
    [list "lane outline"                    "$::lane_width x $::lane_height"] \
    [list "bank channel"                    $::channel_width] \
    [list "gap between macro pairs"         $::pair_gap] \
    [list "arm width"                       $::arm_width] \
    [list "arm length"                      $::arm_length] \
    [list "centre square"                   $::centre_size] \
    [list "centre margin beside an arm"     $::centre_margin] \
    [list "west set-back (I/O strip)"       $::west_setback] \
    [list "east set-back (I/O strip)"       $::east_setback] \
    [list "south and north set-back"        $::south_setback] \
    [list "minimum lane channel"            $::lane_gap] \
    [list "die (width x height)"            "$::die_width x $::die_height"] \
    [list "core inset (x, y)"               "$::core_inset_x $::core_inset_y"] \
    [list "macro keep-out"                  $::macro_halo] \
    [list "die aspect"                      [format %.3f [expr {$::die_width / $::die_height}]]] \
    [list "centre square origin"            "$::centre_x0 $::centre_y0"]]
  set out [open $file_name w]
  foreach row $rows {
    puts $out [format "%-32s %s" {*}$row]
    puts [format "%-32s %s" {*}$row]
  }
  close $out
}
