# Functional ECO on the frozen routed block
source flow/load.tcl
source flow/corners.tcl
source $::env(ECO_SETTINGS)
set eco_dir $::env(ECO_DIR)
set frozen_dir $::env(FLOW_DIR)
set ::flow_dir $eco_dir
set report_dir $eco_dir/reports
file mkdir $eco_dir/logs $report_dir

# Open the frozen database at both corners
read_libraries_corners
read_db $frozen_dir/6_final.odb
exclude_cells
set ::clock_tree_built 1
read_mode_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the patch that eco_patch.py wrote
source $::env(ECO_PLAN)
puts "eco1: [llength $eco_gates] new cells for [llength $eco_rewires] endpoints"

# Find the net that a reference of the plan names
# An input port is taken after its input buffer, so that the port keeps one load.
proc plan_net {reference} {
  global block
  set kind [lindex $reference 0]
  switch $kind {
    cell {
      lassign $reference kind name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco1: no cell $name in the frozen block"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      set bterm [$block findBTerm [lindex $reference 1]]
      if {$bterm eq "NULL"} {
        error "eco1: no port [lindex $reference 1]"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[lindex $loads 0] getInst] findITerm Y]
        set net [$net getNet]
      }
    }
    new {
      set net [$block findNet [lindex $reference 1]]
    }
    constant {
      set value [lindex $reference 1]
      set tie [expr {$value eq "1'b1" ? "TIEHI" : "TIELO"}]
      set net NULL
      foreach inst [$block getInsts] {
        if {[string match ${tie}* [[$inst getMaster] getName]]} {
          set net [[$inst findITerm [expr {$tie eq "TIEHI" ? "H" : "L"}]] getNet]
          break
        }
      }
    }
    default {
      error "eco1: unknown reference {$reference}"
    }
  }
  if {$net eq "NULL" || $net eq ""} {
    error "eco1: reference {$reference} has no net"
  }
  return $net
}

# Note every net's pins, to find the nets that the change touches
proc net_pins {} {
  global block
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
set pins_before [net_pins]
global_route -start_incremental

# Create the new cells and their output nets
set added {}
foreach gate $eco_gates {
  lassign $gate name master pin net inputs
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco1: no cell master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  [$inst findITerm $pin] connect [odb::dbNet_create $block $net]
  lappend added $inst
}
foreach gate $eco_gates {
  lassign $gate name master pin net inputs
  set inst [$block findInst $name]
  foreach connection $inputs {
    lassign $connection input reference
    [$inst findITerm $input] connect [plan_net $reference]
  }
}

# Move each changed endpoint onto its new logic
set freed {}
foreach rewire $eco_rewires {
  lassign $rewire endpoint reference
  set net [plan_net $reference]
  if {[regexp {^(.*)/([^/]+)$} $endpoint -> name pin]} {
    set iterm [[$block findInst $name] findITerm $pin]
  } else {
    set driver ""
    foreach iterm [[[$block findBTerm $endpoint] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "eco1: output $endpoint has no output buffer"
    }
    set iterm [$driver findITerm A]
  }
  lappend freed [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
}

# Remove the logic that drives nothing now
# A cell goes when none of its outputs has a load, and its inputs' nets are looked at in turn.
set removed {}
while {[llength $freed]} {
  set net [lindex $freed 0]
  set freed [lrange $freed 1 end]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq ""} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^(DFF|SDF|ICG|TIE|fake)} $master]} {
    continue
  }
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set busy 1
    }
  }
  if {$busy} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend freed [$iterm getNet]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "eco1: [llength $added] cells added, [llength $removed] cells removed: [lrange $removed 0 19]"

# Place each new cell at the centroid of the pins that it connects to, with every other cell locked
# Fill and decap are taken out only in a window around each new cell's target, so that the rest of the fill stays.
set spacers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend spacers $inst
  }
}
set windows {}
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [$peer isPlaced] && [$other isOutputSignal] != [$iterm isOutputSignal]} {
        lassign [$other getAvgXY] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
  }
  if {![llength $xs]} {
    error "eco1: [$inst getName] has no placed neighbour"
  }
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Move each new cell beside the driver of its latest input, in the order of the logic
# The late input then stays short and the cell drives the wire onward. In the first trial the cells sat at the
# centroids of their nets, and the window's late reservation crossed 140 um twice and missed setup by 25.8 ps.
estimate_parasitics -placement
set targets {}
foreach rewire $eco_rewires {
  lappend targets [lindex [lindex $rewire 1] 1]
}
foreach inst $added {
  set latest ""
  set least 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack < $least} {
      set least $slack
      set latest $iterm
    }
  }
  foreach other [[$latest getNet] getITerms] {
    if {[$other isOutputSignal]} {
      lassign [[$other getInst] getLocation] x y
      $inst setLocation $x $y
    }
  }

  # Give a cell that drives a changed endpoint a stronger output
  set output [$inst findITerm [lindex [lsearch -inline -index 0 $eco_gates [$inst getName]] 2]]
  if {[[$output getNet] getName] in $targets} {
    set stronger [[ord::get_db] findMaster [regsub {x1_ASAP7} [[$inst getMaster] getName] x2_ASAP7]]
    if {$stronger ne "NULL" && $stronger ne [$inst getMaster]} {
      $inst swapMaster $stronger
    }
  }
  puts [format "eco1: %s %s beside the driver of %s (%.1f ps)" [$inst getName] [[$inst getMaster] getName] \
    [[$latest getMTerm] getName] $least]
}
foreach inst $added {
  lassign [$inst getLocation] x y
  lappend windows [list [expr {$x - $eco_window_x_um * $dbu}] [expr {$y - $eco_window_y_um * $dbu}] \
    [expr {$x + $eco_window_x_um * $dbu}] [expr {$y + $eco_window_y_um * $dbu}]]
}
set cleared 0
foreach inst $spacers {
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window left bottom right top
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
      odb::dbInst_destroy $inst
      incr cleared
      break
    }
  }
}
puts "eco1: $cleared fill and decap cells cleared in [llength $windows] windows"
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Unroute each net whose pins changed, and route them globally again
set touched {}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend touched $name
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "eco1: [llength $touched] nets to reroute: [lrange $touched 0 19]"
global_route -end_incremental
write_db $eco_dir/5_eco1_groute.odb

# Time the paths through the change, with placement and then with global-route parasitics
proc change_slack {delay corner} {
  global added
  set worst 1e30
  foreach inst $added {
    foreach path [find_timing_paths -through [get_pins [$inst getName]/*] -path_delay $delay -scenes $corner] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
foreach parasitics {placement global_routing} {
  estimate_parasitics -$parasitics
  foreach mode {func shift} {
    read_mode_constraints $mode
    puts [format "eco1: %s mode, %s parasitics, setup through the new cells %.1f ps at SS, hold %.1f ps at FF" \
      $mode $parasitics [change_slack max slow] [change_slack min fast]]
  }
  read_mode_constraints func
  set through {}
  foreach inst $added {
    lappend through [get_pins [$inst getName]/*]
  }
  report_checks -through [concat {*}$through] -path_delay max -scenes slow -format full_clock_expanded \
    -fields {cap slew fanout} -digits 1 > $report_dir/eco1_${parasitics}_paths.txt
}
if {$::env(ECO_STOP) eq "groute"} {
  exit
}

# Fill the rows, route the touched nets and save the database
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

# Route the touched nets with every other routed net held in place, so that the router moves no neighbour, and guard
# a held shape wherever the router's check finds a new wire too close to it, in trial rounds of their own
source flow/eco1_hold.tcl
set guards [route_touched_nets $block $touched $eco_dir $report_dir $route_end_iteration $eco_route_rounds \
  [expr {round($eco_guard_margin_um * $dbu)}]]
puts "eco1: the touched nets routed clean with $guards guards"

# Time the paths through the change with the routed wires, extracted in a session of their own
# extract_parasitics drops the router's patches from the wires that it reads, so this session only reads the SPEF.
set ::env(EXTRACT_STAGE) 5_eco1_route
set ::env(EXTRACT_SPEF) $eco_dir/5_eco1_route.spef
set ::env(FLOW_DIR) $eco_dir
exec openroad -no_init -no_splash -threads $::env(NUM_THREADS) -exit flow/extract.tcl > $eco_dir/logs/extract.log 2>@1
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/5_eco1_route.spef
}
set short {}
foreach mode {func shift} {
  read_mode_constraints $mode
  set setup [change_slack max slow]
  set hold [change_slack min fast]
  puts [format "eco1: %s mode routed, setup through the new cells %.1f ps at SS, hold %.1f ps at FF" $mode $setup $hold]
  if {$setup < $eco_setup_target_ps} {
    lappend short "$mode setup [format %.1f $setup] ps"
  }
  if {$hold < $eco_hold_target_ps} {
    lappend short "$mode hold [format %.1f $hold] ps"
  }
}
read_mode_constraints func

# Swap the new cells to SLVT where setup through them falls short
# The twins keep every pin and the outline, so the wires stay.
if {[llength $short]} {
  puts "eco1: short of the targets through the change: $short"
  set swapped 0
  foreach inst $added {
    set master [[$inst getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
      $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
      incr swapped
    }
  }
  puts "eco1: $swapped new cells swapped to SLVT"
  foreach mode {func shift} {
    read_mode_constraints $mode
    set setup [change_slack max slow]
    set hold [change_slack min fast]
    puts [format "eco1: %s mode after the swaps, setup %.1f ps at SS, hold %.1f ps at FF" $mode $setup $hold]
    if {$setup < $eco_setup_target_ps || $hold < $eco_hold_target_ps} {
      error "eco1: the change misses the targets in $mode mode after the swaps"
    }
  }
  read_mode_constraints func
}

# Save the database, the DEF and the netlist
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v
puts "eco1: wrote $eco_dir/6_final.odb, [llength $added] cells added, [llength $removed] removed, [llength $touched] nets rerouted"
