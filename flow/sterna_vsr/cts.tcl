# ===========================================================================
# cts.tcl : top-level clock trees and timing repair
# ===========================================================================

read_db $::env(TOP_BUILD)/3_place.odb
source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] timing.tcl]

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Fences
# ---------------------------------------------------------------------------
# The fences have done their work once every cell is legally placed in its
# own. The legaliser keeps cells of no group out of every fence, so clock,
# hold and antenna cells would be pushed far from their loads. They are
# removed, and new cells go to the nearest free sites.
foreach group [$block getGroups] {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  if {$region != "NULL"} {
    odb::dbRegion_destroy $region
  }
}
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) \
                   -clock  Metal3-$::env(TOP_MAX_LAYER)
set_wire_rc -clock  -layer Metal4
set_wire_rc -signal -layer Metal3

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------
# Each arm's bank-group gate stands at the arm's mouth, midway between its
# two channels, and the gates of the crossbar, distributor and streamer in
# the centre. The tree builder then hangs each gated tree from there.
proc move_gate {arm x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == "sg13g2_slgcp_1" &&
        [instance_index g_arm_gate [$inst getName]] == $arm} {
      $inst setLocation [um $x] [um $y]
      $inst setPlacementStatus PLACED
      utl::info FLW 70 [format "clock gate %s at %.1f %.1f" [$inst getName] $x $y]
      return
    }
  }
  utl::error FLW 71 "no clock gate for arm $arm"
}

set centre_x [expr {($centre_x0 + $centre_x1) / 2}]
set centre_y [expr {($centre_y0 + $centre_y1) / 2}]
set mouth_inset 20.0
move_gate 0 [expr {$centre_x0 + $mouth_inset}] $centre_y
move_gate 1 $centre_x [expr {$centre_y1 - $mouth_inset}]
move_gate 2 [expr {$centre_x1 - $mouth_inset}] $centre_y
move_gate 3 $centre_x [expr {$centre_y0 + $mouth_inset}]

# ---------------------------------------------------------------------------
# Channel roots
# ---------------------------------------------------------------------------
# An arm's two channels lie on either side of two macros, which no wire can
# cross: Metal2 to Metal4 are blocked over the SRAMs, the west and east
# macros leave only the horizontal Metal5, and the supply via pads over the
# turned macros leave the global router no Metal5 there. One tree for the
# whole arm had branches from one channel to the other, which the global
# route took round through the centre (setup -2.90 ns and hold -3.44 ns at
# global route, run top-groute-15). Each channel therefore gets a root
# buffer at its mouth, driven by the arm's gate, with the channel's
# registers and its two SRAM clock pins, and a tree of its own.
set root_master [[ord::get_db] findMaster sg13g2_buf_16]
bank_macros macro
proc gate_output {arm} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == "sg13g2_slgcp_1" &&
        [instance_index g_arm_gate [$inst getName]] == $arm} {
      return [[$inst findITerm GCLK] getNet]
    }
  }
  utl::error FLW 72 "no clock gate for arm $arm"
}
foreach arm {0 1 2 3} {
  set gate_net [gate_output $arm]
  foreach pair {0 1} {
    set low  [$macro([expr {4 * $arm + 2 * $pair}]) getBBox]
    set high [$macro([expr {4 * $arm + 2 * $pair + 1}]) getBBox]
    set margin [um 2]
    if {$arm == 0 || $arm == 2} {
      set box [list [$low xMin] [expr {[$low yMax] - $margin}] [$low xMax] [expr {[$high yMin] + $margin}]]
      set root_y [expr {([$low yMax] + [$high yMin]) / 2}]
      set root_x [expr {$arm == 0 ? [$low xMax] - [um $mouth_inset] : [$low xMin] + [um $mouth_inset]}]
    } else {
      set box [list [expr {[$low xMax] - $margin}] [$low yMin] [expr {[$high xMin] + $margin}] [$low yMax]]
      set root_x [expr {([$low xMax] + [$high xMin]) / 2}]
      set root_y [expr {$arm == 3 ? [$low yMax] - [um $mouth_inset] : [$low yMin] + [um $mouth_inset]}]
    }
    lassign $box x0 y0 x1 y1
    set root [odb::dbInst_create $block $root_master "arm_root_${arm}_${pair}"]
    set net  [odb::dbNet_create $block "arm_clk_${arm}_${pair}"]
    $net setSigType CLOCK
    set moved 0
    foreach iterm [$gate_net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set inst [$iterm getInst]
        set pin  [$iterm getMTerm]
        $iterm disconnect
        [$inst findITerm [$pin getName]] connect $net
        incr moved
      }
    }
    [$root findITerm A] connect $gate_net
    [$root findITerm X] connect $net
    $root setLocation $root_x $root_y
    $root setPlacementStatus PLACED
    utl::info FLW 73 "channel root arm_root_${arm}_${pair}: $moved clock pins"
    if {$moved == 0} {
      utl::error FLW 74 "no clock pins in channel $pair of arm $arm"
    }
  }
  set rest 0
  foreach iterm [$gate_net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr rest
    }
  }
  utl::info FLW 75 "arm $arm gate keeps [expr {$rest - 2}] clock pins beside its two channel roots"
}

# ---------------------------------------------------------------------------
# SRAM clock roots
# ---------------------------------------------------------------------------
# The SRAM's input hold time is up to 1.05 ns at the slow corner and 0.41 ns
# at the fast corner (specification, section 7). With its clock pins
# balanced against the channel's registers, the short paths into the macros
# took 3,180 of release 1.0's 3,831 delay cells (hold classes of release
# 1.0, run hold-classes-1).
# Each channel's two SRAM clock pins therefore get a root of their own,
# driven by the arm's gate ahead of the channel root's delay chain, and are
# brought to a designed offset ahead of the channel's registers by the
# latency trim below (specification, section 9).
foreach arm {0 1 2 3} {
  set gate_net [gate_output $arm]
  foreach pair {0 1} {
    set arm_net [$block findNet "arm_clk_${arm}_${pair}"]
    set arm_root [$block findInst "arm_root_${arm}_${pair}"]
    set root [odb::dbInst_create $block $root_master "sram_root_${arm}_${pair}"]
    set net  [odb::dbNet_create $block "sram_clk_${arm}_${pair}"]
    $net setSigType CLOCK
    set moved 0
    foreach iterm [$arm_net getITerms] {
      if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      $iterm disconnect
      [$inst findITerm $pin] connect $net
      incr moved
    }
    if {$moved != 2} {
      utl::error FLW 130 "channel $pair of arm $arm has $moved SRAM clock pins, not 2"
    }
    [$root findITerm A] connect $gate_net
    [$root findITerm X] connect $net
    lassign [$arm_root getLocation] x y
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    utl::info FLW 131 "SRAM clock root sram_root_${arm}_${pair}: $moved clock pins"
  }
}

# ---------------------------------------------------------------------------
# Strip and centre roots
# ---------------------------------------------------------------------------
# The ungated registers stand in the west strip (the distributor's input
# registers and the window port) and in the centre. One tree for both
# crossed the west arm, and after routing its west leaves came 1.2 ns after
# every other group (4.67 ns against about 3.2, run top-signoff-2). Each
# region gets a root buffer and a tree of its own, and so do the streamer's
# registers in the east strip and the lite registers, so that each group's
# latency can be set at its root.
proc register_clock_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![$iterm isOutputSignal] && ![$master isBlock] &&
                ![string match sg13g2_*lgcp* [$master getName]] && ![string match *_root_* [[$iterm getInst] getName]]}]
}

proc add_region_root {net name box} {
  set block [ord::get_db_block]
  lassign $box x0 y0 x1 y1
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![register_clock_pin $iterm]} continue
    lassign [$iterm getAvgXY] ok x y
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      lappend pins $iterm
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $pins] == 0} {
    utl::error FLW 76 "no clock pins of [$net getName] for root $name"
  }
  set root [odb::dbInst_create $block $::root_master $name]
  set root_net [odb::dbNet_create $block "${name}_clk"]
  $root_net setSigType CLOCK
  foreach iterm $pins {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    $iterm disconnect
    [$inst findITerm $pin] connect $root_net
  }
  [$root findITerm A] connect $net
  [$root findITerm X] connect $root_net
  set count [llength $pins]
  $root setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $root setPlacementStatus PLACED
  utl::info FLW 77 "clock root $name: $count clock pins of [$net getName]"
}

proc gate_net {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
      return [[$inst findITerm GCLK] getNet]
    }
  }
  utl::error FLW 78 "no clock gate $pattern"
}

set die [$block getDieArea]
lassign [arm_box 0] west_x0 west_y0 west_x1 west_y1
lassign [arm_box 2] east_x0 east_y0 east_x1 east_y1
lassign [arm_box 1] north_x0 north_y0 north_x1 north_y1
lassign [arm_box 3] south_x0 south_y0 south_x1 south_y1
set west_box   [list [$die xMin] [$die yMin] $west_x0 [$die yMax]]
set east_box   [list $east_x1 [$die yMin] [$die xMax] [$die yMax]]
set centre_box [list $west_x1 $south_y1 $east_x0 $north_y0]

set clock_net [[$block findBTerm clk] getNet]
add_region_root $clock_net clk_root_west   $west_box
add_region_root $clock_net clk_root_centre $centre_box
add_region_root [gate_net u_stream*] strip_root_east $east_box
add_region_root [[$block findBTerm lite_clk] getNet] lite_root_west $west_box

# The reset and enable copies of each lane stand beside the lane's rst_n and
# clk_en pins (place.tcl), outside every box above. Each lane's copies get a
# root of their own, trimmed below to the lanes' mean arrival like every
# other group: left on the port's net they launched some tenths of a
# nanosecond before the lane's registers, below the lane's 0.0 ns minimum
# input budget.
foreach lane {0 1 2 3} {
  set inst [$block findInst u_lane$lane]
  set xs {}
  set ys {}
  foreach pin {rst_n clk_en} {
    lassign [[$inst findITerm $pin] getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set reach [um 60]
  set box [list [expr {[tcl::mathfunc::min {*}$xs] - $reach}] [expr {[tcl::mathfunc::min {*}$ys] - $reach}] \
                [expr {[tcl::mathfunc::max {*}$xs] + $reach}] [expr {[tcl::mathfunc::max {*}$ys] + $reach}]]
  add_region_root $clock_net lane_root_$lane $box
}

# ---------------------------------------------------------------------------
# Lone registers
# ---------------------------------------------------------------------------
# A register outside every root's box, such as each arm's reset copy at the
# arm's gate or the reset synchronizer just outside the west strip, stayed
# on the gate's or the port's net as a group of one, which the trim passes
# over: the synchronizer arrived 1.6 ns before the groups (release 1.2).
# Each such register joins the root of the same clock whose sinks lie
# nearest, so that the tree builder gives it a short branch.
proc hang_lone_registers {net roots} {
  set block [ord::get_db_block]
  set sinks {}
  foreach name $roots {
    set root [$block findInst $name]
    set points {}
    foreach iterm [[[$root findITerm X] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend points {*}[lrange [$iterm getAvgXY] 1 2]
    }
    lappend sinks $root $points
  }
  set moved 0
  foreach iterm [$net getITerms] {
    if {![register_clock_pin $iterm]} continue
    lassign [$iterm getAvgXY] ok x y
    set best "NULL"
    set best_distance {}
    foreach {root points} $sinks {
      foreach {sx sy} $points {
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $root
          set best_distance $distance
        }
      }
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$inst findITerm $pin] connect [[$best findITerm X] getNet]
    utl::info FLW 155 [format "%s joins %s, %.1f um from its nearest sink" [$inst getName] \
      [$best getName] [expr {$best_distance / 1000.0}]]
    incr moved
  }
  return $moved
}

foreach arm {0 1 2 3} {
  hang_lone_registers [gate_output $arm] [list arm_root_${arm}_0 arm_root_${arm}_1]
}
hang_lone_registers $clock_net {clk_root_west clk_root_centre lane_root_0 lane_root_1 lane_root_2 lane_root_3}
hang_lone_registers [[$block findBTerm lite_clk] getNet] {lite_root_west}

global_connect
detailed_placement

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
# The kit limits every net to a fanout of 8, clock nets included. Each level
# is sized for its load: sg13g2_buf_16 at each tree's root, sg13g2_buf_8 in
# the H-trees and sg13g2_buf_4 at the leaves. Dummy loads are left out,
# because the tree builder finds no master for its sg13g2_inv_16 dummy in
# this database (CTS-0118). The clock nets keep the default spacing, since
# global routing spent most of its time taking the tree's wider rule off
# congested nets (GRT-0273).
# The tree builder's own latency balancing is turned off. It took every
# gated tree's latency from its own estimate and padded the ungated trunk
# with 163 sg13g2_buf_16 in chains of up to 29, up to 2.2 ns on the path to
# the latest group, after which the latency trim below still padded the
# streamer's gate by 1.4 ns (run clock-trace-1). The trim alone balances
# the groups, on the timer's latencies.
set cluster_size    8
set buffer_distance 200
clock_tree_synthesis -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_4 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size $cluster_size \
  -distance_between_buffers $buffer_distance -repair_clock_nets \
  -dont_use_dummy_load -apply_ndr none -no_insertion_delay

# The tree builder gives each H-tree's last level the root's master. Those
# buffers drive a few leaf buffers each and take the tree's master.
set tree_master [[ord::get_db] findMaster sg13g2_buf_8]
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} continue
  if {![string match clkbuf_* $name] || [string match clkbuf_0_* $name]} continue
  $inst swapMaster $tree_master
  incr resized
}
utl::info FLW 141 "$resized tree buffers below the roots set to sg13g2_buf_8"

# ---------------------------------------------------------------------------
# Trunk buffers out of the arms
# ---------------------------------------------------------------------------
# The tree builder places the ungated trunk's branch points by geometry
# alone, and two of them stood in the west arm's channels, one above the
# other with two SRAMs between them. Their wire ran round the arm through
# the centre: 1,620 um routed against 449 um estimated, 0.468 ns of slew at
# the slow corner on the global route (run top-groute-43), and the worst
# clock pins at sign-off on the branch below (release 1.5). With every
# buffer of the trunk outside the arms and the cells below placed along
# paths round the macros, the global route read 0.157 ns at worst, at an
# arm gate's output (run top-groute-45). Every buffer of the trunk that
# stands inside an arm moves to the nearest point of the centre square,
# from which each of its loads is reached without crossing a macro.
proc trunk_out_of_arms {} {
  set block [ord::get_db_block]
  set arms {}
  foreach arm {0 1 2 3} {
    lappend arms [arm_box $arm]
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_[0-9]+(_[0-9]+_[0-9]+)?_clk$} [$inst getName]]} continue
    lassign [[$inst findITerm A] getAvgXY] ok x y
    foreach box $arms {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        lassign [row_point {*}[centre_point $x $y]] nx ny
        $inst setLocation $nx $ny
        $inst setPlacementStatus PLACED
        utl::info FLW 216 [format "trunk buffer %s moved from %.1f %.1f to %.1f %.1f" [$inst getName] \
          [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$nx / 1000.0}] [expr {$ny / 1000.0}]]
        incr moved
        break
      }
    }
  }
  utl::info FLW 217 "$moved trunk buffers moved out of the arms"
}
source [file join [file dirname [info script]] clock_groups.tcl]
trunk_out_of_arms

set_propagated_clock [all_clocks]

# The SDC is read again, now that the port delays find their reference pins
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Clock gate outputs
# ---------------------------------------------------------------------------
# The scan clock gate comes in one drive strength (sg13g2_slgcp_1). The
# streamer's gate drove the wire to its two tree roots with 376.6 fF against
# the 300 fF bar and 2.36 ns of slew at the slow corner (run top-signoff-3).
# Each gate therefore drives a sg13g2_buf_16 beside it, which drives the
# tree; the latency trim below balances the groups again.
proc buffer_gate_outputs {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net == "NULL"} continue
    set name [string map {/ _ [ _ ] _ . _ \\ {}} [$inst getName]]
    set buffer [odb::dbInst_create $block $master "gate_buf_$name"]
    set gate_net [odb::dbNet_create $block "gate_clk_$name"]
    $gate_net setSigType CLOCK
    $output disconnect
    $output connect $gate_net
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm X] connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  utl::info FLW 107 "$count clock gates drive a buffer beside them"
  if {$count == 0} {
    utl::error FLW 108 "no clock gate found for an output buffer"
  }
}
buffer_gate_outputs

# ---------------------------------------------------------------------------
# West root from the port
# ---------------------------------------------------------------------------
# The clock port lies on the west edge beside the west root, but the tree
# builder feeds that root from the centre, across the west arm, and the
# global route took the branch round the arm: 0.8 ns later than every other
# group (run top-groute-18). The branch is removed, and the root is fed from
# the port through a delay chain that the latency trim below sizes.
proc feed_from_port {root_name port_name} {
  set block [ord::get_db_block]
  set input [[$block findInst $root_name] findITerm A]
  set net [$input getNet]
  $input disconnect
  $input connect [[$block findBTerm $port_name] getNet]
  set removed 0
  while {$net != "NULL" && [$net getBTermCount] == 0 && [llength [$net getITerms]] == 1} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} break
    set inst [$driver getInst]
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
  utl::info FLW 79 "$root_name fed from port $port_name, $removed tree buffers removed"
}
feed_from_port clk_root_west clk

# ---------------------------------------------------------------------------
# Clock port buffers
# ---------------------------------------------------------------------------
# The port's driver drove the wires to the west root and to the trunk's
# root with 0.27 ns of slew at the typical corner (release 1.1). A
# sg13g2_buf_16 beside each clock pin drives them instead, so that the pin
# sees one input.
proc buffer_clock_port {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set port_net [$port getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] ${port_name}_pin_buf]
  set net [odb::dbNet_create $block ${port_name}_pin]
  $net setSigType CLOCK
  set loads {}
  foreach iterm [$port_net getITerms] {
    lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
  foreach load $loads {
    lassign $load inst pin
    [$inst findITerm $pin] connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  set box [$port getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$box xMin], [$core xMin] + [um 5])}]
  set y [expr {max([$core yMin], min([$box yMin], [$core yMax] - [um 5]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 150 "$port_name drives [$buffer getName] beside its pin, [llength $loads] loads moved"
}
foreach port {clk lite_clk} {
  buffer_clock_port $port
}

# ---------------------------------------------------------------------------
# SRAM roots at the gate
# ---------------------------------------------------------------------------
# The tree builder balances each SRAM root against its channel root: it put
# a chain of three buffers ahead of the SRAM root and two levels of tree
# below it, which left the SRAM clock pins between 0.02 and 0.48 ns ahead of
# the channel's registers (run top-cts-19), short of the designed offset.
# Each SRAM root is therefore fed straight from the buffer at its arm's
# gate, drives its two SRAM clock pins itself from the middle of the
# channel, and the buffers that the tree builder put ahead of and below it
# are removed. The latency trim below then pads it to its offset.
proc remove_unloaded_chain {net} {
  set block [ord::get_db_block]
  set removed 0
  while {$net != "NULL" && [$net getBTermCount] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} break
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      odb::dbNet_destroy $net
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input == "NULL"} {
      utl::error FLW 132 "clock net [$net getName] ends at [$inst getName], which is no buffer"
    }
    set next [$input getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
  return $removed
}

proc feed_sram_roots {} {
  set block [ord::get_db_block]
  foreach arm {0 1 2 3} {
    set gate_net "NULL"
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] == "sg13g2_slgcp_1" &&
          [instance_index g_arm_gate [$inst getName]] == $arm} {
        set gate_net [[$inst findITerm GCLK] getNet]
      }
    }
    set gate_buffer "NULL"
    foreach iterm [$gate_net getITerms] {
      if {![$iterm isOutputSignal] && [string match gate_buf_* [[$iterm getInst] getName]]} {
        set gate_buffer [$iterm getInst]
      }
    }
    if {$gate_buffer == "NULL"} {
      utl::error FLW 133 "no buffer at the gate of arm $arm"
    }
    set feed [[$gate_buffer findITerm X] getNet]
    foreach pair {0 1} {
      set root [$block findInst "sram_root_${arm}_${pair}"]
      set input [$root findITerm A]
      set old [$input getNet]
      $input disconnect
      $input connect $feed
      set ahead [remove_unloaded_chain $old]

      # The tree below the root, down to the SRAM clock pins
      set output_net [[$root findITerm X] getNet]
      set pins {}
      set buffers {}
      set nets {}
      set stack [list $output_net]
      while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock]} {
            lappend pins $iterm
          } else {
            lappend buffers $inst
            lappend stack [[$inst findITerm X] getNet]
          }
        }
        if {$net != $output_net} {
          lappend nets $net
        }
      }
      if {[llength $pins] != 2} {
        utl::error FLW 134 "sram_root_${arm}_${pair} reaches [llength $pins] SRAM clock pins, not 2"
      }
      set sum_x 0
      set sum_y 0
      set moved {}
      foreach iterm $pins {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        lassign [$iterm getAvgXY] ok x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        lappend moved [list $inst $pin]
      }
      foreach inst $buffers {
        odb::dbInst_destroy $inst
      }
      foreach net $nets {
        odb::dbNet_destroy $net
      }
      foreach item $moved {
        lassign $item inst pin
        [$inst findITerm $pin] connect $output_net
      }
      $root setLocation [expr {$sum_x / 2}] [expr {$sum_y / 2}]
      utl::info FLW 135 [format "sram_root_%d_%d fed from %s: %d buffers ahead and %d below removed" \
        $arm $pair [$gate_buffer getName] $ahead [llength $buffers]]
    }
  }
}
feed_sram_roots

# ---------------------------------------------------------------------------
# Lane copies' roots at the lane's clock pin
# ---------------------------------------------------------------------------
# Fed from the ungated trunk, each lane's reset and enable copies' root took
# a chain of padding that serves only nine registers and toggles in every
# cycle, idle included (run idle-trace-1). Each root is fed from the net
# that drives its lane's clock pin instead, so that the copies share the
# lane's clock path up to the pin, and the chain ahead is removed. The trim
# below pads the root by about the lane's insertion delay.
proc feed_lane_roots {} {
  set block [ord::get_db_block]
  foreach lane {0 1 2 3} {
    set lane_net [[[$block findInst u_lane$lane] findITerm clk] getNet]
    set loads 0
    foreach iterm [$lane_net getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads >= 8} {
      utl::error FLW 139 "the clock net [$lane_net getName] of u_lane$lane has $loads loads already"
    }
    set input [[$block findInst lane_root_$lane] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $lane_net
    set removed [remove_unloaded_chain $old]
    utl::info FLW 142 "lane_root_$lane fed from [$lane_net getName] at u_lane$lane/clk, $removed buffers ahead removed"
  }
}
feed_lane_roots

# ---------------------------------------------------------------------------
# East strip root at the streamer's gate
# ---------------------------------------------------------------------------
# The east strip's registers lie 950 um east of the streamer's gate. As a
# sink of the gate's tree the strip root came 0.8 ns after the gate's own
# registers, the latest group of all, and the trim then padded the gate
# ahead of it (run top-cts-23). The root is fed straight from the buffer at
# the gate, and the tree builder's branch to it is removed.
proc feed_strip_root {} {
  set block [ord::get_db_block]
  set gate_buffer "NULL"
  foreach inst [$block getInsts] {
    if {[string match gate_buf_u_stream* [$inst getName]]} {
      set gate_buffer $inst
    }
  }
  if {$gate_buffer == "NULL"} {
    utl::error FLW 143 "no buffer at the streamer's clock gate"
  }
  set input [[$block findInst strip_root_east] findITerm A]
  set old [$input getNet]
  $input disconnect
  $input connect [[$gate_buffer findITerm X] getNet]
  set removed [remove_unloaded_chain $old]
  utl::info FLW 144 "strip_root_east fed from [$gate_buffer getName], $removed buffers ahead removed"
}
feed_strip_root

# ---------------------------------------------------------------------------
# Clock slew
# ---------------------------------------------------------------------------
# Clock buffers are sized up ahead of the trim, so that the trim sees the
# final drivers, and once more after it for the chains
set clock_slew_target 0.11
set resized [repair_clock_slew $clock_slew_target]
utl::info FLW 152 "$resized clock buffers sized up for slew"

# ---------------------------------------------------------------------------
# Group latencies
# ---------------------------------------------------------------------------
# The tree builder balances the trees below one clock net, but not the lite
# clock against the core clock, nor the region roots against each other.
# Every group is brought to the latest one's mean latency, a lane's with its
# Liberty insertion delay, from its own root, on placement parasitics.
set repeaters [repair_clock_wires 0.10]
utl::info FLW 156 "$repeaters clock repeaters on long wires"
set lane_insertion [liberty_insertion $::env(LANE_LIB) clk]
set clock_tolerance 0.1
estimate_parasitics -placement

report_clock_groups $::env(TOP_REPORTS)/4_cts_groups_before.rpt $lane_insertion
# The SRAM roots are trimmed to the target less the designed offset, 0.8 ns
# at the slow corner (specification, section 9)
set sram_clock_offset 0.8
set trim_count [trim_clock_groups $lane_insertion $clock_tolerance cts [list sram_root_* $sram_clock_offset]]
utl::info FLW 106 "$trim_count clock delay buffers at the group roots"
set resized [repair_clock_slew $clock_slew_target]
utl::info FLW 153 "$resized clock buffers sized up for slew after the trim"

global_connect
report_clock_groups $::env(TOP_REPORTS)/4_cts_groups.rpt $lane_insertion

detailed_placement -max_displacement {600 600}
estimate_parasitics -placement
puts "Before repair"
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
# Setup aims past zero, since global routing reads worse than placement on
# this kit. Hold is repaired at both corners, with a small margin for the
# routed wires.
set setup_margin 0.2
set hold_margin  0.05
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

# Shift mode holds scan_en at 1, which times the chains' SCD pins that the
# functional case analysis leaves out. Their hold is repaired from the
# shift SDC, and the functional constraints are read back afterwards.
read_sdc $::env(TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $hold_margin
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

detailed_placement -max_displacement {600 600}
optimize_mirroring
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
set reports $::env(TOP_REPORTS)
source [file join [file dirname [info script]] .. reports clock_pin_slew.tcl]
report_clock_pin_slew $reports/4_cts_clock_slew.rpt 0.15
puts "After repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner $top_corners {
  report_clock_skew -scenes $corner > $reports/4_cts_skew_$corner.rpt
  report_clock_latency -scenes $corner > $reports/4_cts_latency_$corner.rpt
}
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -digits 3 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} \
  -digits 3 > $reports/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/4_cts_electrical.rpt
report_design_area

write_db $::env(TOP_BUILD)/4_cts.odb
