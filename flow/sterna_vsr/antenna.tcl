# ===========================================================================
# antenna.tcl : antenna limits with a margin, for the route and ECO stages
# ===========================================================================
# The kit's deck waives a gate's cumulative metal ratio once any diffusion
# joins its net, also on a higher metal; the project's stricter reading
# (make antenna-strict) counts the ratio up to the step where a diffusion
# joins, as OpenROAD's check does, and reads the same per-layer ratios as
# that check plus the gate's Metal1: 200.54 against 199.82 on release 1.0's
# net19049 (runs antenna-strict-3 and antenna-car-1). The route and ECO
# stages therefore check and repair antennas with the cumulative limits a
# margin below the rules', and put the rules' limits back before they write
# their database. A margin of 10% in the ECO stage alone put diodes on 44
# nets and more, whose reroutes made new violations over 200 as fast as the
# diodes removed old ones (candidate-make-1); the route stage repairs with
# OpenROAD's own diode insertion before any ECO change, and 2% covers the
# difference of the gate's Metal1.
set antenna_margin 0.02

# The cumulative area limit (CAR) of every layer that has one, lowered by
# a fraction; returns the layers with their limits, for the restore below
proc tighten_cumulative_limits {fraction} {
  set limits {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {![$layer hasDefaultAntennaRule]} continue
    set rule [$layer getDefaultAntennaRule]
    set car [$rule getCAR]
    if {$car > 0} {
      lappend limits [$layer getName] $car
      $rule setCAR [expr {$car * (1.0 - $fraction)}]
    }
  }
  if {[llength $limits] == 0} {
    utl::error FLW 136 "no layer with a cumulative antenna limit"
  }
  utl::info FLW 137 "cumulative antenna limits lowered by [expr {100 * $fraction}]% on [expr {[llength $limits] / 2}] layers"
  return $limits
}

proc restore_cumulative_limits {limits} {
  foreach {name car} $limits {
    [[[ord::get_db_tech] findLayer $name] getDefaultAntennaRule] setCAR $car
  }
  utl::info FLW 138 "cumulative antenna limits restored on [expr {[llength $limits] / 2}] layers"
}

