# Timing repair on the routed block
source flow/load.tcl
source flow/corners.tcl
source flow/clock_leaves.tcl
read_stage_corners 5_route
set ::clock_tree_built 1
read_mode_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extract the routed wires in a session of their own and time both corners with them
# The resizer drops annotated parasitics at its first change and falls back to wire loads (EST-0027), which hid
# a 4.8 ps setup miss in a trial. So the repairs here are explicit edits, judged on the extracted wires alone.
# extract_parasitics also drops the router's patches from the wires, which left 22,670 V1 enclosure markers in run
# N4's GDS, so this session only reads the SPEF that a separate session writes (flow/extract.tcl).
proc extract_routed {stage name} {
  set ::env(EXTRACT_STAGE) $stage
  set ::env(EXTRACT_SPEF) $::flow_dir/$name.spef
  exec openroad -no_init -no_splash -threads $::env(NUM_THREADS) -exit flow/extract.tcl \
    > $::flow_dir/logs/${name}_extract.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $::flow_dir/$name.spef
  }
}
extract_routed 5_route 5_eco_start
set start [report_stage_timing 5_eco_start]
set start [hold_summary $start]
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $report_dir/5_eco_start_hold.txt

# Find a pin or port by name
proc endpoint {name} {
  set object [get_pins -quiet $name]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $name]
  }
  if {[llength $object] != 1} {
    error "eco: no single pin or port $name"
  }
  return $object
}

# List the endpoints below a slack, with their slack, worst first
proc endpoints_below {delay corner slack} {
  set ends {}
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -slack_max $slack \
                  -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $ends
}

# Worst setup slack at the slow corner in functional mode through an endpoint, in ps
proc setup_slack {name} {
  set paths [find_timing_paths -to [endpoint $name] -path_delay max -scenes slow]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# Worst hold slack at the fast corner into an endpoint, in ps, in the mode read last
proc hold_slack {name} {
  set paths [find_timing_paths -to [endpoint $name] -path_delay min -scenes fast]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# Worst setup slack at the slow corner through a pin, in ps, in the mode read last
proc pin_setup_slack {name} {
  set paths [find_timing_paths -through [get_pins $name] -path_delay max -scenes slow]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# Worst setup slack of the block at the slow corner, in ps, in the mode read last
# A swapped register also changes the setup time at its own inputs, which a check through its output misses.
proc setup_worst {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

# The cells on the worst hold path into an endpoint that have an RVT twin, nearest the endpoint first, each as
# {instance twin output-pin}. The twin has the same outline and pins, so a swap needs no new wires. Scan flops keep
# their flavour, as in the setup swaps.
proc hold_candidates {name} {
  set path [lindex [find_timing_paths -to [endpoint $name] -path_delay min -scenes fast] 0]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)L$} $master -> stem] || [string match ICG* $master] || [string match SDF* $master]} {
      continue
    }
    set twin [[ord::get_db] findMaster ${stem}R]
    if {$twin ne "NULL"} {
      set cells [linsert $cells 0 [list $inst $twin [get_full_name $pin]]]
    }
  }
  return $cells
}

# Swap cells on the worst setup paths to SLVT, which keeps every pin and the wires
# The SLVT twin of a cell has the same outline and pins, so the swap needs no new routing. Returns each swapped
# instance with its master before the swap.
proc setup_swaps {} {
  set swaps {}
  for {set round 0} {$round < $::eco_setup_rounds} {incr round} {
    set ends [endpoints_below max slow $::eco_setup_target_ps]
    if {[llength $ends] == 0} {
      break
    }
    set progress 0
    foreach {name slack} [lrange $ends 0 39] {
      set path [lindex [find_timing_paths -to [endpoint $name] -path_delay max -scenes slow] 0]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
          continue
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set master [$inst getMaster]
        if {[regexp {^(.*_ASAP7_75t_)L$} [$master getName] -> stem] && ![string match SDF* [$master getName]] &&
            ![string match ICG* [$master getName]]} {
          set twin [[ord::get_db] findMaster ${stem}SL]
          if {$twin ne "NULL" && [$inst swapMaster $twin]} {
            lappend swaps $inst $master
            incr progress
          }
        }
      }
    }
    if {$progress == 0} {
      break
    }
  }
  return $swaps
}
set swapped [expr {[llength [setup_swaps]] / 2}]
puts "eco: $swapped cells swapped to SLVT on setup paths"

# Repair hold by swapping LVT cells on the hold paths to their slower RVT twins, within the functional setup slack
# The swaps keep every pin and wire. Functional misses are repaired in functional mode, judging setup through each
# swapped cell's output; shift misses in shift mode, on cells whose functional setup slack, read beforehand, holds the
# reserve, and every shift swap is judged again in functional mode afterwards and undone if setup fell short.
set hold_swaps {}
read_mode_constraints func
set setup_floor [expr {min($eco_setup_target_ps, [setup_worst])}]
foreach {name slack} [endpoints_below min fast $eco_hold_target_ps] {
  foreach candidate [hold_candidates $name] {
    if {[hold_slack $name] >= $eco_hold_target_ps} {
      break
    }
    lassign $candidate inst twin pin
    if {[$inst getMaster] eq $twin || [pin_setup_slack $pin] < $eco_setup_target_ps + $eco_swap_setup_reserve_ps} {
      continue
    }
    set master [$inst getMaster]
    $inst swapMaster $twin
    if {[pin_setup_slack $pin] < $eco_setup_target_ps || [setup_worst] < $setup_floor} {
      $inst swapMaster $master
    } else {
      lappend hold_swaps [list $inst $master $pin]
    }
  }
}
read_mode_constraints shift
set shift_candidates [dict create]
foreach {name slack} [endpoints_below min fast $eco_hold_target_ps] {
  dict set shift_candidates $name [hold_candidates $name]
}
read_mode_constraints func
set func_slack [dict create]
dict for {name candidates} $shift_candidates {
  foreach candidate $candidates {
    set pin [lindex $candidate 2]
    if {![dict exists $func_slack $pin]} {
      dict set func_slack $pin [pin_setup_slack $pin]
    }
  }
}
read_mode_constraints shift
set shift_swaps {}
dict for {name candidates} $shift_candidates {
  foreach candidate $candidates {
    if {[hold_slack $name] >= $eco_hold_target_ps} {
      break
    }
    lassign $candidate inst twin pin
    if {[$inst getMaster] eq $twin || [dict get $func_slack $pin] < $eco_setup_target_ps + $eco_swap_setup_reserve_ps} {
      continue
    }
    lappend shift_swaps [list $inst [$inst getMaster] $pin]
    $inst swapMaster $twin
  }
}
read_mode_constraints func
foreach swap [lreverse $shift_swaps] {
  lassign $swap inst master pin
  if {[pin_setup_slack $pin] < $eco_setup_target_ps || [setup_worst] < $setup_floor} {
    $inst swapMaster $master
  } else {
    lappend hold_swaps $swap
  }
}
puts "eco: [llength $hold_swaps] cells swapped to RVT on hold paths"

# Collect the hold misses at the fast corner of each mode
proc hold_misses {} {
  set misses [dict create func {} shift {}]
  foreach mode {func shift} {
    read_mode_constraints $mode
    dict set misses $mode [endpoints_below min fast $::eco_hold_target_ps]
  }
  read_mode_constraints func
  return $misses
}

# Note every net's pins, to find the nets that an edit touched
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# The net on a pin written "instance/pin" as the router names it, with or without its escapes
proc pin_net {block name} {
  set slash [string last / $name]
  set pin [string range $name [expr {$slash + 1}] end]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set plain [string map {\\ {}} $inst_name]
  foreach candidate [list $inst_name $plain [string map {[ \\[ ] \\]} $plain]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
  }
  error "eco: no net on pin $name"
}

# Put a delay cell in front of a load, beside it, and return the new cell
proc insert_delay_cell {cell load} {
  if {[get_property $load is_port]} {
    set box [[sta::sta_to_db_port $load] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
  }
  set buffer_name eco_hold_[llength $::inserted]
  insert_buffer -buffer_cell [lindex [get_lib_cells $cell] 0] -load_pins $load -location [list \
    [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] -buffer_name $buffer_name -net_name ${buffer_name}_net

  # Find the new cell, which the command names with a number appended, as the load's driver
  set net [expr {[get_property $load is_port] ? [[sta::sta_to_db_port $load] getNet] : [[sta::sta_to_db_pin $load] getNet]}]
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match ${buffer_name}* [$buffer getName]]} {
    error "eco: the cell inserted before [get_full_name $load] is not on its net"
  }
  lappend ::inserted [$buffer getName]
  puts "eco: [$buffer getName] ($cell) before [get_full_name $load]"
  return $buffer
}

# Repair one hold miss with delay cells timed in place, in the mode read last
# The settings' table of delays at a light load picks the first cell and bounds the setup budget. Each cell is then
# timed where it stands, with the endpoint's hold slack read again after every insertion or step up, until the target
# holds or the setup budget, judged at the slow corner in functional mode beforehand, is spent. In trial E11 a cell
# chosen from the table alone fell 0.2 ps short of its target.
proc repair_hold_miss {name budget} {
  set cells {}
  set slow_delays {}
  foreach {cell fast slow} $::eco_delay_cells {
    lappend cells $cell
    lappend slow_delays [expr {$slow * $::eco_slow_delay_factor}]
  }
  set load [endpoint $name]
  set buffer ""
  set rank 0
  while {[hold_slack $name] < $::eco_hold_target_ps} {
    if {$buffer ne "" && $rank < [llength $cells] - 1 &&
        [lindex $slow_delays [expr {$rank + 1}]] - [lindex $slow_delays $rank] <= $budget} {
      set budget [expr {$budget - [lindex $slow_delays [expr {$rank + 1}]] + [lindex $slow_delays $rank]}]
      incr rank
      $buffer swapMaster [[ord::get_db] findMaster [lindex $cells $rank]]
    } elseif {[lindex $slow_delays 0] <= $budget} {
      if {$buffer ne ""} {
        set load [get_pins [$buffer getName]/A]
      }
      set rank 0
      set budget [expr {$budget - [lindex $slow_delays 0]}]
      set buffer [insert_delay_cell [lindex $cells 0] $load]
    } else {
      return 0
    }
  }
  return 1
}

# Delay cells for the hold misses that the swaps left, in rounds of insertion, rerouting and extraction
# In trial E6 the detailed router, run again on a routed block after such an insertion, reported 2.8 million
# violations in its first pass; that session had extracted the wires itself, which drops the router's patches. With
# the extraction in a session of its own (trial E11), one delay cell and two rerouted nets converged to no violation
# in six passes. Each round judges the cells with the wires extracted again, since the cells' own wires change
# their delays.
set inserted {}
set short {}
set touched {}
set hold_rounds 0
set misses [hold_misses]
puts "eco: [llength [dict get $misses func]] and [llength [dict get $misses shift]] endpoints (functional, shift)\
  below $eco_hold_target_ps ps of hold slack after the swaps"

# Clock leaves to split in the first round (flow/clock_leaves.tcl), found in functional mode with the routed wires,
# and again after a first round that routed the whole block
set leaves [dict create]
if {$eco_clock_leaf_slew_ps > 0} {
  set leaves [slow_clock_leaves $eco_clock_leaf_slew_ps]
  puts "eco: [dict size $leaves] clock leaves with a register clock pin over $eco_clock_leaf_slew_ps ps of slew"
}
set leaves_split 0
while {$eco_insert_delay_cells && ([llength [concat {*}[dict values $misses]]] > 0 || [dict size $leaves] > 0) &&
       $hold_rounds < $eco_hold_rounds} {
  incr hold_rounds
  remove_fillers
  set pins_before [net_pins $block]
  global_route -start_incremental
  dict for {name slew} $leaves {
    puts "eco: round $hold_rounds, clock leaf $name at [format %.1f $slew] ps"
    if {[split_clock_leaf $block $name eco_clock_leaf_$leaves_split]} {
      incr leaves_split
    }
  }
  set leaves [dict create]

  # Read the functional setup budget of every miss, then repair each mode's misses in that mode
  set budgets [dict create]
  foreach mode {func shift} {
    foreach {name slack} [dict get $misses $mode] {
      dict set budgets $name [expr {[setup_slack $name] - $eco_setup_target_ps}]
    }
  }
  set short {}
  set count [llength $inserted]
  set timed [dict create]
  foreach mode {func shift} {
    read_mode_constraints $mode
    foreach {name slack} [dict get $misses $mode] {
      set before [llength $inserted]
      if {![repair_hold_miss $name [dict get $budgets $name]]} {
        lappend short $name
      }
      if {[llength $inserted] > $before} {
        dict set timed $name [hold_slack $name]
      }
    }
  }
  read_mode_constraints func
  puts "eco: round $hold_rounds, [expr {[llength $inserted] - $count}] delay cells inserted,\
    [llength $short] endpoints without setup slack for a full repair"
  foreach name $short {
    puts "eco: hold left short at $name"
  }

  # Legalize the new cells alone, leaving every other cell where it is
  # The new cells keep the placement's padding, as every other cell does
  set_placement_padding -global -left $legalize_padding_sites -right $legalize_padding_sites
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [string match eco_* [$inst getName]] == 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Unroute each net whose pins changed, and route them again with the fill back in place
  set unrouted 0
  dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend touched $name
      incr unrouted
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  if {$eco_reroute_all && $hold_rounds == 1} {
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {![$net isSpecial] && $wire ne "NULL"} {
        lappend touched [$net getName]
        incr unrouted
        odb::dbWire_destroy $wire
      }
    }
  }
  puts "eco: round $hold_rounds, $unrouted nets unrouted for rerouting"
  global_route -end_incremental
  set fillers {}
  foreach cell $fill_cells {
    foreach flavour {L R SL} {
      lappend fillers [regsub {_L$} $cell _$flavour]
    }
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $report_dir/5_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {$failed} {
    foreach {line pin} [regexp -all -inline -line {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $log] {
      puts "eco: round $hold_rounds, the router found no access point at $pin, on net [[pin_net $block $pin] getName];\
        set eco_reroute_all to route the block again"
    }
    error "eco: detailed_route stopped in round $hold_rounds: $message"
  }

  # Time the round with its own wires extracted
  write_stage 5_eco
  extract_routed 5_eco 5_eco
  set misses [hold_misses]
  puts "eco: round $hold_rounds, [llength [dict get $misses func]] and [llength [dict get $misses shift]] endpoints\
    (functional, shift) below $eco_hold_target_ps ps of hold slack with the rerouted wires"
  foreach mode {func shift} {
    foreach {name slack} [dict get $misses $mode] {
      puts [format "eco: round %d, %s miss at %s, %.1f ps, %s" $hold_rounds $mode $name $slack \
        [expr {[dict exists $timed $name] ? "[format %.1f [dict get $timed $name]] ps timed in place" : "no cell"}]]
    }
  }

  # A round that routed the whole block again gave every leaf new wires, so the leaves are read again on them and
  # those over the mark split in the next round. In run N27 the leaf of u_lookup.g_set[20].g_way[1], read at 80.4 ps
  # and split once, kept 63.7 ps at TT in sign-off on its driver's half once the whole block was routed again.
  if {$eco_clock_leaf_slew_ps > 0 && $eco_reroute_all && $hold_rounds == 1} {
    set leaves [slow_clock_leaves $eco_clock_leaf_slew_ps]
    puts "eco: round $hold_rounds, [dict size $leaves] clock leaves with a register clock pin over\
      $eco_clock_leaf_slew_ps ps of slew on the rerouted wires"
  }
}

# Setup after the rounds: rerouted wires can slow a path that met the target before them, most of all where the first
# round routed the whole block again. The same swaps to SLVT follow, and each is undone where hold through the cell's
# output falls under the target in either mode. The swaps keep every wire, so the extracted wires still hold.
set late_swaps 0
set late_undone 0
read_mode_constraints func
if {$hold_rounds > 0 && [setup_worst] < $eco_setup_target_ps} {
  puts [format "eco: setup at %.1f ps after the rounds" [setup_worst]]
  set late [setup_swaps]
  set late_swaps [expr {[llength $late] / 2}]
  foreach mode {func shift} {
    read_mode_constraints $mode
    foreach {inst master} $late {
      if {[[$inst getMaster] getName] eq [$master getName]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
          set paths [find_timing_paths -through $pin -path_delay min -scenes fast]
          if {[llength $paths] && [get_property [lindex $paths 0] slack] < $eco_hold_target_ps} {
            $inst swapMaster $master
            incr late_undone
            puts "eco: SLVT swap of [$inst getName] undone for hold in $mode mode"
          }
        }
      }
    }
  }
  read_mode_constraints func
  puts [format "eco: %d cells swapped to SLVT after the rounds, %d undone for hold; setup at %.1f ps" \
    $late_swaps $late_undone [setup_worst]]
  write_stage 5_eco
}
incr swapped [expr {$late_swaps - $late_undone}]
set misses [hold_misses]

set short [lsort -unique [concat {*}[lmap {name slack} [concat {*}[dict values $misses]] {set name}]]]
set touched [lsort -unique $touched]

# Report with the wires extracted again
if {$hold_rounds == 0} {
  write_stage 5_eco
  extract_routed 5_eco 5_eco
}
set violations 0
if {[file exists $report_dir/5_eco_drc.rpt]} {
  set handle [open $report_dir/5_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
set values [report_stage_timing 5_eco]
set values [hold_summary $values]
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $report_dir/5_eco_hold.txt
read_mode_constraints shift
dict set values shift_hold_worst_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
read_mode_constraints func
dict set values wns_before_repair_ps [dict get $start wns_ps]
dict set values hold_worst_before_repair_ps [dict get $start hold_worst_ps]
dict set values slew_violations_before_repair [dict get $start slew_violations]
dict set values cells_swapped_to_rvt [llength $hold_swaps]
dict set values delay_cells_inserted [llength $inserted]
dict set values clock_leaves_split $leaves_split
dict set values hold_rounds $hold_rounds
dict set values hold_endpoints_short [llength $short]
dict set values cells_swapped_to_slvt $swapped
dict set values cells_swapped_to_slvt_after_rounds [expr {$late_swaps - $late_undone}]
dict set values nets_rerouted [llength $touched]
dict set values router_violations $violations
write_report 5_eco $values
