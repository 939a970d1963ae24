# Liberty timing models of one mode at one corner
source flow/load.tcl
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir/work
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set name vcache_${mode}_$corner

# On-chip variation that a top applies to the models' delay arcs
set top_early 0.95
set top_late 1.05

# Read the cells and the macros at this corner alone
# A second corner loaded beside it gives the fast model the slow corner's clock-to-output delays.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [set lib_$corner] {
  read_liberty $lib
}
read_db $flow_dir/6_final.odb
read_spef $views_dir/vcache_$corner.spef

# Read the corner's standalone constraints without their input driver and port loads
# write_timing_model counts the driving cell of the clock port into every arc, which a top that drives the
# clock port itself counts again. It also sets the port loads aside, but the wires reduced at the first timing
# keep them, so the 4 fF load was counted twice in the output tables (10 ps at launch_valid).
set handle [open $views_dir/$name.sdc]
set lines [split [read $handle] \n]
close $handle
set sdc $views_dir/work/${name}_model.sdc
set handle [open $sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_load)\M}] \n]
close $handle
set ::clock_tree_built 1
set ::env(SDC_FILE) $sdc
read_constraints

# Write OpenSTA's model, which holds nominal delays and one clock-to-output arc, the longest
set raw $views_dir/work/${name}_raw.lib
write_timing_model -library_name $name -cell_name vcache $raw
puts "timing model: wrote $raw"

# Time every port against an ideal edge at the clock pin
# A port that case analysis holds has no arc. With zero port delays and no uncertainty, an input's setup slack is the period less its setup arc, its hold
# slack is the negative of its hold arc, and an output's hold slack is its shortest clock-to-output delay.
set period [get_property [get_clocks clk] period]
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
set inputs {}
foreach port [all_inputs] {
  set port_name [get_full_name $port]
  if {$port_name ne "clk" && [sta::pin_case_logic_value [sta::find_pin $port_name]] eq "X"} {
    lappend inputs $port
  }
}
set outputs [all_outputs]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs

proc port_slacks {ports} {
  set slacks {}
  foreach port $ports {
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      dict set slacks [get_full_name $port] $property [get_property $port $property]
    }
  }
  return $slacks
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Measure the ports with the block's own derates, then the outputs without them, at no load and at their own
set derated [port_slacks [concat $inputs $outputs]]
unset_timing_derate
set nominal [port_slacks $outputs]

# The raw tables' slope in load is the driver's alone. Behind a long port wire the wire's resistance adds more for
# each fF at the pin: launch_last's buffer stood 84 um from its pin in trial G2, and its model read 5.4 ps early at
# the standalone constraints' 4 fF at FF. So the outputs are timed again at those loads, with the wires read again (a
# load set after the first timing is timed wrongly until then), and the difference that the load makes corrects
# each table's slope at the port's own load.
set loads [dict create]
foreach line [lsearch -all -inline -regexp $lines {^\s*set_load\M}] {
  if {![regexp {^\s*set_load -pin_load ([0-9.]+) \[get_ports \{([^\}]+)\}\]\s*$} $line -> load port]} {
    error "timing model: unparsed load in $views_dir/$name.sdc: $line"
  }
  set_load -pin_load $load [get_ports $port]
  dict set loads $port $load
}
read_spef $views_dir/vcache_$corner.spef
set loaded [port_slacks $outputs]

# Find each arc's value for the top
# Check arcs take the derated margins as they are, since a top's derate leaves checks alone. Delay arcs are the
# derated delays divided by the top's derate, which carries the SRAMs' extra 5% each way into them. The raw
# output tables are shifted by the difference at no load, and by what the port's own load adds in timing beyond
# what it adds in the table, so that their slope stays OpenSTA's and their value at that load is the timing's.
set arcs {}
dict for {port slacks} $derated {
  foreach rf {rise fall} {
    set max [dict get $slacks slack_max_$rf]
    set min [dict get $slacks slack_min_$rf]
    if {[dict exists $nominal $port]} {
      if {![dict exists $loads $port]} {
        error "timing model: no load for output $port in $views_dir/$name.sdc"
      }
      set nominal_max [dict get $nominal $port slack_max_$rf]
      set loaded_max [dict get $loaded $port slack_max_$rf]
      if {[finite $max] && [finite $min] && [finite $nominal_max] && [finite $loaded_max]} {
        set longest [expr {$period - $nominal_max}]
        dict set arcs $port rising_edge $rf late [expr {($period - $max) / $top_late - $longest}]
        dict set arcs $port rising_edge $rf early [expr {$min / $top_early - $longest}]
        dict set arcs $port rising_edge $rf load_delay [expr {$nominal_max - $loaded_max}]
      }
    } else {
      if {[finite $max]} {
        dict set arcs $port setup_rising $rf [expr {$period - $max}]
      }
      if {[finite $min]} {
        dict set arcs $port hold_rising $rf [expr {-$min}]
      }
    }
  }
}

# Rewrite the raw model's arcs for the late and the early model
# Every arc that OpenSTA wrote must have a measured value, and every measured value must find its arc.
set handle [open $raw]
set text [read $handle]
close $handle
# A table's value at a load, linear between its points and beyond its ends
proc table_at {index values load} {
  set index [lmap value [split $index ,] {string trim $value}]
  set values [lmap value [split $values ,] {string trim $value}]
  if {[llength $index] < 2 || [llength $index] != [llength $values]} {
    error "timing model: a clock-to-output table of [llength $values] values on [llength $index] loads"
  }
  set segment 0
  while {$segment < [llength $index] - 2 && $load > [lindex $index [expr {$segment + 1}]]} {
    incr segment
  }
  lassign [lrange $index $segment [expr {$segment + 1}]] x0 x1
  lassign [lrange $values $segment [expr {$segment + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc rewrite {text arcs side loads} {
  set pin ""
  set type ""
  set table ""
  set index ""
  set used {}
  set written {}
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> table]} {
      set index ""
    } elseif {[regexp {^\s*(rise_transition|fall_transition)\(} $line]} {
      set table ""
    } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]*)"\)} $line -> index]} {
    } elseif {$table ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
      set rf [expr {$table in {cell_rise rise_constraint} ? "rise" : "fall"}]
      if {$type in {setup_rising hold_rising}} {
        if {![dict exists $arcs $pin $type $rf]} {
          error "timing model: no measured $type $rf margin at $pin"
        }
        set line $head[format %.5f [dict get $arcs $pin $type $rf]]$tail
        dict set used $pin,$type,$rf 1
      } elseif {$type eq "rising_edge"} {
        if {![dict exists $arcs $pin $type $rf]} {
          error "timing model: no measured clock-to-output delay $rf at $pin"
        }
        if {$index eq "" || ![dict exists $loads $pin]} {
          error "timing model: no load index or no load for the clock-to-output table $rf at $pin"
        }
        set table_load_delay [expr {[table_at $index $values [dict get $loads $pin]] - [table_at $index $values 0]}]
        set shift [expr {[dict get $arcs $pin $type $rf $side] + [dict get $arcs $pin $type $rf load_delay] \
                           - $table_load_delay}]
        set shifted {}
        foreach value [split $values ,] {
          lappend shifted [format %.5f [expr {$value + $shift}]]
        }
        set line $head[join $shifted ,]$tail
        dict set used $pin,$type,$rf 1
      }
      set table ""
    }
    lappend written $line
  }
  dict for {pin types} $arcs {
    dict for {type rfs} $types {
      foreach rf [dict keys $rfs] {
        if {![dict exists $used $pin,$type,$rf]} {
          error "timing model: the raw model has no $type $rf arc at $pin"
        }
      }
    }
  }
  return [join $written \n]
}
set late_text [rewrite $text $arcs late $loads]
set early_text [rewrite $text $arcs early $loads]
regsub {^library \(([^)]*)\)} $early_text {library (\1_early)} early_text

# Write the late and the early model
foreach {file body} [list $views_dir/$name.lib $late_text $views_dir/${name}_early.lib $early_text] {
  set handle [open $file w]
  puts -nonewline $handle $body
  close $handle
}
set counts [dict create setup_rising 0 hold_rising 0 rising_edge 0]
dict for {pin types} $arcs {
  dict for {type rfs} $types {
    dict incr counts $type [dict size $rfs]
  }
}
puts "timing model: wrote $views_dir/$name.lib and ${name}_early.lib, [dict get $counts setup_rising] setup,\
  [dict get $counts hold_rising] hold and [dict get $counts rising_edge] clock-to-output arcs from derated timing"
