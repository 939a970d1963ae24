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
# held nets' guides are dropped, since the router would route a net that has guides and no wire, and no later stage
# reads them.
proc hold_routed_nets {block} {
  set held {}
  set dummy [odb::dbNet_create $block eco_hold]
  $dummy setSpecial
  $dummy setSigType SIGNAL
  set boxes 0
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
    $wire detach
    $net clearGuides
    lappend held [list $net $wire $swire]
  }
  puts "hold: [llength $held] routed nets held as $boxes special shapes"
  return $held
}

# Give the held nets their wires back
proc release_routed_nets {held} {
  foreach entry $held {
    lassign $entry net wire swire
    odb::dbSWire_destroy $swire
    $wire attach $net
  }
  odb::dbNet_destroy [[ord::get_db_block] findNet eco_hold]
  puts "hold: [llength $held] nets released"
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
