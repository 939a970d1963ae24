# Abstract and netlists for chip integration
source flow/load.tcl
read_stage 6_final
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir/work
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Write the routed netlist with and without taps, fill and decap
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} && [lsearch -exact $physical [$master getName]] < 0} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $views_dir/vcache.v
write_verilog $views_dir/vcache_physical.v
puts "views: wrote vcache.v without [llength $physical] physical cell masters, and vcache_physical.v"

# Write OpenROAD's abstract with every used layer blocked
set raw $views_dir/work/vcache_raw.lef
write_abstract_lef -bloat_occupied_layers $raw
set handle [open $raw]
set text [read $handle]
close $handle

# Collect the M7 straps that reach both long edges
# The grid's pins list each strap three times (the strap and a 32 nm stub at each end), and the bloated
# obstruction covers the straps on M7, so a top sees its feed points under a blockage. Each strap is written
# once here, and the M7 blockage is cut around the straps.
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
set straps {}
foreach net {VDD VSS} {
  set boxes {}
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
        lappend boxes [list [$box xMin] [$box xMax]]
      }
    }
  }
  set boxes [lsort -unique -integer -index 0 $boxes]
  if {![llength $boxes]} {
    error "views: $net has no M7 strap from the south edge to the north edge"
  }
  dict set straps $net $boxes
}

# Write each supply pin as its straps
set supply ""
foreach {net use} {VDD POWER VSS GROUND} {
  append supply "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M7 ;\n"
  foreach box [dict get $straps $net] {
    lassign $box left right
    append supply "        RECT  [um $left] [um [$die yMin]] [um $right] [um [$die yMax]] ;\n"
  }
  append supply "    END\n  END $net\n"
}

# Block M1 to M6 whole and M7 between the straps
set obstruction "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6} {
  append obstruction "    LAYER $layer ;\n     RECT  [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] ;\n"
}
append obstruction "    LAYER M7 ;\n"
set edge [$die xMin]
foreach box [lsort -integer -index 0 [concat {*}[dict values $straps]]] {
  lassign $box left right
  if {$left > $edge} {
    append obstruction "     RECT  [um $edge] [um [$die yMin]] [um $left] [um [$die yMax]] ;\n"
  }
  set edge $right
}
if {$edge < [$die xMax]} {
  append obstruction "     RECT  [um $edge] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] ;\n"
}
append obstruction "  END\n"

# Replace the supply pins and the obstruction of the raw abstract
foreach net {VDD VSS} {
  set start [string first "  PIN $net\n" $text]
  set end [string first "  END $net\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "views: the raw abstract has no pin $net"
  }
  set text [string replace $text $start [expr {$end + [string length "  END $net\n"] - 1}]]
}
set start [string first "  OBS\n" $text]
set end [string first "END vcache\n" $text $start]
if {$start < 0 || $end < 0} {
  error "views: the raw abstract has no obstruction"
}
set text [string replace $text $start [expr {$end - 1}] "$supply$obstruction"]
set handle [open $views_dir/vcache.lef w]
puts -nonewline $handle $text
close $handle
puts "views: wrote vcache.lef, [llength [dict get $straps VDD]] VDD and [llength [dict get $straps VSS]] VSS straps"
