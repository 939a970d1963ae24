# Clock leaves whose routed wires slow the clock edge at their far registers, and their split
# Sign-off holds the clock-pin slew at the typical corner to 60 ps. The global router keeps the clock layers (M4 and
# up) only for clock nets above the leaves, and routes a leaf, whose loads are register clock pins, on the signal
# layers. In trial G2 a lookup way's leaf, a BUFx12f and 16 registers over 15 x 26 um, was routed as one chain on
# M3 and M2 of about 3 kohm and reached 72.8 ps at its far registers with 16.7 ps at its buffer. That slew is the
# wire's, and nearly the same at every corner (76.1 ps at SS, 72.4 at FF).

# The clock nets with a register clock pin over limit_ps of slew, in the mode read last, as a dict of net name to
# the worst slew in ps. Macros' clock pins are left out: their slew is their driver's, and sign-off reads them at
# the typical corner, where they stay under 50 ps.
proc slow_clock_leaves {limit_ps} {
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [[[$db_pin getInst] getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    set net [$db_pin getNet]
    if {$slew > $limit_ps && $net ne "NULL"} {
      set name [$net getName]
      if {![dict exists $leaves $name] || $slew > [dict get $leaves $name]} {
        dict set leaves $name $slew
      }
    }
  }
  return $leaves
}

# Split a leaf in two: a second buffer of its driver's type, driven by the driver's own input net and placed at
# the centre of the half of the registers on the far side of the leaf's longer extent, takes that half. Both halves
# then keep the driver's insertion delay. The new cell is named NAME and its net NAME_net; the caller legalizes the
# cell and routes the changed nets. Returns the number of registers moved, 0 where the leaf's driver is not a
# buffer.
proc split_clock_leaf {block net_name name} {
  set net [$block findNet $net_name]
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] < 2} {
    puts "clock_leaves: $net_name has no single driver and two loads, left as built"
    return 0
  }
  set buffer [$driver getInst]
  set master [$buffer getMaster]
  set input [$buffer findITerm A]
  if {![string match BUF* [$master getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
    puts "clock_leaves: $net_name is driven by [$master getName], not a buffer, left as built"
    return 0
  }

  # Order the loads along the longer extent and take the half away from the driver
  set points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set low [lrange $points 0 [expr {$half - 1}]]
  set high [lrange $points $half end]
  lassign [$driver getAvgXY] found driver_x driver_y
  set driver_at [expr {$axis == 1 ? $driver_x : $driver_y}]
  set low_mean [expr {[tcl::mathop::+ {*}[lmap point $low {lindex $point $axis}]] / double([llength $low])}]
  set high_mean [expr {[tcl::mathop::+ {*}[lmap point $high {lindex $point $axis}]] / double([llength $high])}]
  set far [expr {abs($high_mean - $driver_at) >= abs($low_mean - $driver_at) ? $high : $low}]

  # The new buffer at the far half's centre, beside its registers
  set x [expr {round([tcl::mathop::+ {*}[lmap point $far {lindex $point 1}]] / double([llength $far])) \
                 - [$master getWidth] / 2}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $far {lindex $point 2}]] / double([llength $far])) \
                 - [$master getHeight] / 2}]
  set clone [odb::dbInst_create $block $master $name]
  set clone_net [odb::dbNet_create $block ${name}_net]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [$input getNet]
  [$clone findITerm Y] connect $clone_net
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  foreach point $far {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $clone_net
  }
  puts "clock_leaves: $net_name, [llength $far] of [llength $sinks] registers moved to $name\
    ([$master getName]) at ([format %.2f [expr {double($x) / [$block getDbUnitsPerMicron]}]],\
    [format %.2f [expr {double($y) / [$block getDbUnitsPerMicron]}]])"
  return [llength $far]
}
