# Scan chain stitching
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $scan_port_buffer]

# Return the net on a port, creating it if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block "${name}_net"]
  }
  return [$bterm getNet]
}

# Return the net on an output pin, creating it if the pin has none
proc pin_net {iterm name} {
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$iterm getNet]
}

# Add a buffer between two nets, at a port's pin pulled into the core
proc add_port_buffer {name input output port} {
  global block buffer_master
  set buffer [odb::dbInst_create $block $buffer_master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Keep the flops of one clock net together within each stretch of a chain
# A flop behind a clock gate is clocked later than its free neighbour, and a scan input fed straight from a flop
# on another clock net needs hold buffers. Grouping by clock net within stretches of scan_group_um keeps the chain
# short while most neighbours share a clock net.
proc group_by_clock {flops} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set stretch [expr {$::scan_group_um * $dbu}]
  set ordered {}
  set groups [dict create]
  set start ""
  foreach flop $flops {
    set x [lindex $flop 1]
    if {$start eq "" || abs($x - $start) > $stretch} {
      foreach members [dict values $groups] {
        lappend ordered {*}$members
      }
      set groups [dict create]
      set start $x
    }
    set net [[[lindex $flop 0] findITerm CLK] getNet]
    dict lappend groups [expr {$net eq "NULL" ? "" : [$net getName]}] $flop
  }
  foreach members [dict values $groups] {
    lappend ordered {*}$members
  }
  return $ordered
}

# Put a flop of the free clock at one end of a chain, where the chain meets its port
# The flops at a chain's ends sit on port paths, and sign-off holds port registers within 5% of the period of the
# mean clock arrival. The first and last flops of run N5's chains were lane 3's gated buffer registers, whose gate's
# tree came out 65 ps before the mean after routing. The nearest flop on the clock port's own net within one
# stretch of scan_group_um takes the end instead; a chain whose end stretch has none keeps its order.
proc free_flop_to_end {flops free_net at_start} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set stretch [expr {$::scan_group_um * $dbu}]
  if {$at_start} {
    set flops [lreverse $flops]
  }
  set end_x [lindex $flops end 1]
  for {set i [expr {[llength $flops] - 1}]} {$i >= 0} {incr i -1} {
    set flop [lindex $flops $i]
    if {abs([lindex $flop 1] - $end_x) > $stretch} {
      break
    }
    if {[[[lindex $flop 0] findITerm CLK] getNet] eq $free_net} {
      set flops [concat [lreplace $flops $i $i] [list $flop]]
      break
    }
  }
  return [expr {$at_start ? [lreverse $flops] : $flops}]
}

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
  error "scan stitch: only $flop_count scan flops"
}

set free_net [[$block findBTerm clk] getNet]
if {$free_net eq "NULL"} {
  error "scan stitch: the clk port has no net"
}

# Cut the flops into horizontal bands of equal count, one chain each, lowest band first
set flops [lsort -integer -index 2 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set end [expr {($chain + 1) * $flop_count / $scan_chain_count}]
  set band [lrange $flops $start [expr {$end - 1}]]
  set start $end

  # Run west along the upper half of the band and back east along the lower half
  set half [expr {[llength $band] / 2}]
  set lower [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  set ordered [concat [group_by_clock $upper] [group_by_clock $lower]]
  set ordered [free_flop_to_end [free_flop_to_end $ordered $free_net 1] $free_net 0]
  lappend chains [lmap flop $ordered {lindex $flop 0}]
}

# Check that the chains' ports rise with the chain number, as the bands do
for {set chain 1} {$chain < $scan_chain_count} {incr chain} {
  set below [[lindex [[$block findBTerm "scan_in\[[expr {$chain - 1}]\]"] getBPins] 0] getBBox]
  set here [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  if {[$here yMin] <= [$below yMin]} {
    error "scan stitch: scan_in\[$chain\] lies below scan_in\[[expr {$chain - 1}]\]"
  }
}

# Stitch each chain from its scan_in port through every flop's QN to its scan_out port
set tie_nets {}
set report_lines {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]

  # Start the chain behind an input buffer at scan_in
  set input [port_net "scan_in\[$chain\]"]
  set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
  add_port_buffer "scan_in_buffer_$chain" $input $previous "scan_in\[$chain\]"

  # Feed each flop's scan input from the flop before it
  set wire 0.0
  set last_box ""
  foreach inst $members {
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne "NULL"} {
      dict set tie_nets [$old getName] $old
      $si disconnect
    }
    $si connect $previous
    set previous [pin_net [$inst findITerm QN] "[$inst getName]_qn"]
    set box [$inst getBBox]
    if {$last_box ne ""} {
      set wire [expr {$wire + abs([$box xMin] - [$last_box xMin]) + abs([$box yMin] - [$last_box yMin])}]
    }
    set last_box $box
  }

  # End the chain behind an output buffer at scan_out, in place of the tie that the RTL left there
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set output [$output_port getNet]
  if {$output ne "NULL"} {
    $output_port disconnect
    dict set tie_nets [$output getName] $output
  }
  set output [odb::dbNet_create $block "scan_out_$chain"]
  $output_port connect $output
  add_port_buffer "scan_out_buffer_$chain" $previous $output "scan_out\[$chain\]"
  set ends_free 0
  foreach end [list [lindex $members 0] [lindex $members end]] {
    if {[[$end findITerm CLK] getNet] eq $free_net} {
      incr ends_free
    }
  }
  lappend report_lines [format "chain %2d: %4d flops, %7.1f um from flop to flop, %s to %s, %d of 2 ends on the free clock" \
    $chain [llength $members] [expr {$wire / $dbu}] [[lindex $members 0] getName] [[lindex $members end] getName] $ends_free]
}

# Remove the ties and port buffers that now drive nothing
set removed 0
set changed 1
while {$changed} {
  set changed 0
  dict for {name net} $tie_nets {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
    if {$loads == 0} {
      foreach driver $drivers {
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set tie_nets [[$iterm getNet] getName] [$iterm getNet]
          }
        }
        odb::dbInst_destroy $driver
        incr removed
      }
      odb::dbNet_destroy $net
      dict unset tie_nets $name
      set changed 1
    }
  }
}
puts "scan stitch: $flop_count flops in $scan_chain_count chains, $removed tie and buffer cells removed"
foreach line $report_lines {
  puts "scan stitch: $line"
}
