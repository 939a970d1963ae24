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

# Measure the ports with the block's own derates, then the outputs without them
set derated [port_slacks [concat $inputs $outputs]]
unset_timing_derate
set nominal [port_slacks $outputs]

# Find each arc's value for the top
# Check arcs take the derated margins as they are, since a top's derate leaves checks alone. Delay arcs are the
# derated delays divided by the top's derate, which carries the SRAMs' extra 5% each way into them. The raw
# output tables are shifted by the difference at the port's own load, so their slope stays OpenSTA's.
set arcs {}
dict for {port slacks} $derated {
  foreach rf {rise fall} {
    set max [dict get $slacks slack_max_$rf]
    set min [dict get $slacks slack_min_$rf]
    if {[dict exists $nominal $port]} {
      set nominal_max [dict get $nominal $port slack_max_$rf]
      if {[finite $max] && [finite $min] && [finite $nominal_max]} {
        set longest [expr {$period - $nominal_max}]
        dict set arcs $port rising_edge $rf late [expr {($period - $max) / $top_late - $longest}]
        dict set arcs $port rising_edge $rf early [expr {$min / $top_early - $longest}]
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
proc rewrite {text arcs side} {
  set pin ""
  set type ""
  set table ""
  set used {}
  set written {}
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> table]} {
    } elseif {[regexp {^\s*(rise_transition|fall_transition)\(} $line]} {
      set table ""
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
        set shift [dict get $arcs $pin $type $rf $side]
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
set late_text [rewrite $text $arcs late]
set early_text [rewrite $text $arcs early]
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
