# Held nets for the ECO's detailed route

# The patches (DEF RECT) of a routed wire, in order, as offsets from their path's point. The decoder gives a
# patch's offsets only through references that Tcl can't pass, so they are read from the wire's records: a patch
# is opcode 14 with the first offset, followed by three operands (opcode 11) with the others.
proc wire_patches {wire} {
  set patches {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      set offsets [list [$wire getData $index]]
      for {set operand 1} {$operand <= 3} {incr operand} {
        if {([$wire getOpcode [expr {$index + $operand}]] & 31) != 11} {
          error "hold: net [[$wire getNet] getName] has a patch without its three operands"
        }
        lappend offsets [$wire getData [expr {$index + $operand}]]
      }
      lappend patches $offsets
      incr index 3
    }
  }
  return $patches
}

# Copy each routed net's wire into special shapes of one extra net and detach the wire, so that the router routes only
# the touched nets and leaves every other wire where it is. The router repairs its violations by moving neighbours,
# which in trial E15 changed 54 nets besides the 24 touched ones. The shapes go on a net of their own because the
# router, given the nets themselves as special, crashed while writing their pins' access points (trial E17). The
# held nets' guides are set aside while the router runs, since it would route a net that has guides and no wire, and
# they are given back with the wires.
proc hold_routed_nets {block {guards {}}} {
  set held {}
  set dummy [odb::dbNet_create $block eco_hold]
  $dummy setSpecial
  $dummy setSigType SIGNAL
  set boxes 0
  if {[llength $guards]} {
    set guard_net [odb::dbNet_create $block eco_guard]
    $guard_net setSpecial
    $guard_net setSigType SIGNAL
    set swire [odb::dbSWire_create $guard_net ROUTED]
    set tech [$block getTech]
    foreach guard $guards {
      lassign $guard layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    }
    puts "hold: [llength $guards] guard shapes"
  }
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set rule [$net getNonDefaultRule]
    set patches [wire_patches $wire]
    set patch 0
    set swire [odb::dbSWire_create $dummy ROUTED]
    $decoder begin $wire
    set layer ""
    set previous ""
    set width 0
    while {1} {
      set op [$decoder next]
      if {$op == 12} {
        break
      }
      switch $op {
        0 - 1 {
          set layer [$decoder getLayer]
          set width [$layer getWidth]
          if {$rule ne "NULL"} {
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule ne "NULL"} {
              set width [$layer_rule getWidth]
            }
          }
          set previous ""
          if {$op == 1} {
            set previous [list {*}[$decoder getPoint] [expr {$width / 2}]]
          }
        }
        4 - 5 {
          if {$op == 4} {
            lassign [$decoder getPoint] x y
            set extension [expr {$width / 2}]
          } else {
            lassign [$decoder getPoint_ext] x y extension
          }
          if {$previous ne ""} {
            lassign $previous px py pext
            set half [expr {$width / 2}]
            if {$py == $y} {
              set left [expr {min($px, $x)}]
              set right [expr {max($px, $x)}]
              set left_ext [expr {$px < $x ? $pext : $extension}]
              set right_ext [expr {$px < $x ? $extension : $pext}]
              odb::dbSBox_create $swire $layer [expr {$left - $left_ext}] [expr {$y - $half}] \
                [expr {$right + $right_ext}] [expr {$y + $half}] NONE
            } else {
              set bottom [expr {min($py, $y)}]
              set top [expr {max($py, $y)}]
              set bottom_ext [expr {$py < $y ? $pext : $extension}]
              set top_ext [expr {$py < $y ? $extension : $pext}]
              odb::dbSBox_create $swire $layer [expr {$x - $half}] [expr {$bottom - $bottom_ext}] \
                [expr {$x + $half}] [expr {$top + $top_ext}] NONE
            }
            incr boxes
          }
          set previous [list $x $y $extension]
        }
        6 - 7 {
          set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
          lassign [lrange $previous 0 1] x y
          odb::dbSBox_create $swire $via $x $y NONE
          incr boxes
          set layer [$decoder getLayer]
          set width [$layer getWidth]
          if {$rule ne "NULL"} {
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule ne "NULL"} {
              set width [$layer_rule getWidth]
            }
          }
          set previous [list $x $y [expr {$width / 2}]]
        }
        8 {
          # A patch: its offsets from the path's point come from the wire's own records, in the decoder's order
          lassign [lrange $previous 0 1] x y
          lassign [lindex $patches $patch] dx1 dy1 dx2 dy2
          incr patch
          odb::dbSBox_create $swire $layer [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
            [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}] NONE
          incr boxes
        }
      }
    }
    if {$patch != [llength $patches]} {
      error "hold: net [$net getName] has [llength $patches] patches in its records and $patch in its path"
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested]]
    }
    $wire detach
    $net clearGuides
    lappend held [list $net $wire $swire $guides]
  }
  puts "hold: [llength $held] routed nets held as $boxes special shapes"
  return $held
}

# Give the held nets their wires back
proc release_routed_nets {held} {
  foreach entry $held {
    lassign $entry net wire swire guides
    odb::dbSWire_destroy $swire
    $wire attach $net
  }
  odb::dbNet_destroy [[ord::get_db_block] findNet eco_hold]
  set guard_net [[ord::get_db_block] findNet eco_guard]
  if {$guard_net ne "NULL"} {
    odb::dbNet_destroy $guard_net
  }
  puts "hold: [llength $held] nets released"
}

# Give the held nets their guides back
proc restore_held_guides {held} {
  foreach entry $held {
    lassign $entry net wire swire guides
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
    }
  }
}

# Count the violations in a router report, which the router writes on every run
proc drc_violations {report} {
  if {![file exists $report]} {
    error "hold: the router wrote no report $report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  return [regexp -all -line {^\s*violation type} $text]
}

# The router's own check on a routed database, in one box around the rerouted nets' cells: the violations that touch
# one of those nets, each as a list of its type, layer, nets and box in um. The router misses some rules against the
# held shapes (corner spacing on M3 in trial E20), so its check runs on the database with the wires back on their
# nets, in a session of its own (flow/eco1_check.tcl).
proc rerouted_violations {block rerouted margin db report log} {
  set xlo 1e12
  set ylo 1e12
  set xhi -1e12
  set yhi -1e12
  foreach name $rerouted {
    foreach iterm [[$block findNet $name] getITerms] {
      set box [[$iterm getInst] getBBox]
      set xlo [expr {min($xlo, [$box xMin])}]
      set ylo [expr {min($ylo, [$box yMin])}]
      set xhi [expr {max($xhi, [$box xMax])}]
      set yhi [expr {max($yhi, [$box yMax])}]
    }
  }
  file delete -force $report
  set ::env(ECO_CHECK_DB) $db
  set ::env(ECO_CHECK_REPORT) $report
  set ::env(ECO_CHECK_BOX) [list [expr {int($xlo - $margin)}] [expr {int($ylo - $margin)}] [expr {int($xhi + $margin)}] \
    [expr {int($yhi + $margin)}]]
  exec openroad -no_init -no_splash -threads $::env(NUM_THREADS) -exit flow/eco1_check.tcl > $log 2>@1
  if {![file exists $report]} {
    error "hold: the router's check wrote no report $report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set entries [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = ([^\n]*) on Layer (\S+)} $text]
  if {[llength $entries] / 5 != [regexp -all -line {^\s*violation type} $text]} {
    error "hold: a violation in $report was not parsed"
  }
  # The check writes at most 10,000 violations of a type, so a full type may hide one on a rerouted net.
  set counts {}
  foreach {match type srcs bbox layer} $entries {
    dict incr counts $type
  }
  dict for {type count} $counts {
    if {$count >= 10000} {
      error "hold: the router's check stopped listing $type at $count violations in $report"
    }
  }
  set violations {}
  foreach {match type srcs bbox layer} $entries {
    set nets {}
    foreach src $srcs {
      if {[string match net:* $src]} {
        lappend nets [string range $src 4 end]
      }
    }
    foreach net $nets {
      if {$net in $rerouted} {
        if {![regexp {^\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)$} $bbox -> x1 y1 x2 y2]} {
          error "hold: a violation's box in $report was not parsed: $bbox"
        }
        lappend violations [list $type $layer $nets [list $x1 $y1 $x2 $y2]]
        break
      }
    }
  }
  puts "hold: the router's check lists [expr {[llength $entries] / 5}] violations in its box, [llength $violations] on\
    the rerouted nets"
  return $violations
}

# Route the touched nets with every other routed net held, and check the result with the wires back on their nets.
# Each trial round routes the placed database in a session of its own (flow/eco1_round.tcl). Where a rerouted net
# breaks a rule against a held one, the next round holds a guard over the violation's box, grown by the given margin,
# so that the held net stays where it is. The guards are shapes of a second extra net and go with it. Once a round is
# clean, this session routes with its guards, once, and the result is checked again. Returns the number of guards.
proc route_touched_nets {block touched eco_dir report_dir iterations rounds guard_margin} {
  set dbu [$block getDbUnitsPerMicron]
  set placed $eco_dir/5_eco1_placed.odb
  write_db $placed
  set guards {}
  set clean 0
  for {set round 1} {$round <= $rounds && !$clean} {incr round} {
    set ::env(ECO_ROUND_DB_IN) $placed
    set ::env(ECO_ROUND_DB_OUT) $eco_dir/5_eco1_round$round.odb
    set ::env(ECO_ROUND_GUARDS) $guards
    set ::env(ECO_ROUND_REPORT) $report_dir/6_eco1_drc_round$round.rpt
    exec openroad -no_init -no_splash -threads $::env(NUM_THREADS) -exit flow/eco1_round.tcl \
      > $eco_dir/logs/route_round$round.log 2>@1
    set left [drc_violations $::env(ECO_ROUND_REPORT)]
    set violations [rerouted_violations $block $touched [expr {2 * $dbu}] $::env(ECO_ROUND_DB_OUT) \
      $report_dir/6_eco1_check_round$round.rpt $eco_dir/logs/check_round$round.log]
    puts "eco1: round $round routed [llength $touched] nets with [llength $guards] guards, the router left $left\
      violations and its check finds [llength $violations] on them"
    set added 0
    foreach violation $violations {
      lassign $violation type layer nets box
      puts "eco1:   $type on $layer at $box um: $nets"
      set others 0
      foreach name $nets {
        if {$name ni $touched} {
          incr others
        }
      }
      if {$others} {
        lassign $box x1 y1 x2 y2
        lappend guards [list $layer [expr {round($x1 * $dbu) - $guard_margin}] [expr {round($y1 * $dbu) - $guard_margin}] \
          [expr {round($x2 * $dbu) + $guard_margin}] [expr {round($y2 * $dbu) + $guard_margin}]]
        incr added
      }
    }
    if {$left == 0 && [llength $violations] == 0} {
      set clean 1
    } elseif {$added == 0} {
      error "eco1: round $round left violations among the touched nets alone"
    } else {
      puts "eco1: round $round adds $added guards"
    }
  }
  if {!$clean} {
    error "eco1: the detailed route left violations after $rounds rounds"
  }

  # Route in this session with the clean round's guards, and check the result as the rounds were checked
  set held [hold_routed_nets $block $guards]
  set report $report_dir/6_eco1_drc.rpt
  file delete -force $report
  detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
  release_routed_nets $held
  restore_held_guides $held
  set left [drc_violations $report]
  write_db $eco_dir/5_eco1_route.odb
  set violations [rerouted_violations $block $touched [expr {2 * $dbu}] $eco_dir/5_eco1_route.odb \
    $report_dir/6_eco1_check.rpt $eco_dir/logs/check.log]
  puts "eco1: the stage's route with [llength $guards] guards left $left violations, and its check finds\
    [llength $violations] on the touched nets"
  if {$left > 0 || [llength $violations] > 0} {
    error "eco1: the stage's own route is not clean"
  }
  return [llength $guards]
}
