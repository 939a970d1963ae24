# Clock insertion delay at the port registers
source flow/settings.tcl

# Check the corner and the input files
foreach name {CLOCK_CORNER CLOCK_DB CLOCK_SPEF CLOCK_REPORT PLATFORM_TCL SDC_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_insertion: $name is not set"
  }
}
set corner $::env(CLOCK_CORNER)
if {$corner ni {SS TT FF}} {
  error "clock_insertion: corner '$corner' is not SS, TT or FF"
}
foreach name {PLATFORM_TCL CLOCK_DB CLOCK_SPEF SDC_FILE} {
  if {![file isfile $::env($name)]} {
    error "clock_insertion: $corner: $name file $::env($name) is missing"
  }
}
source $::env(PLATFORM_TCL)
set library_list lib_[string tolower $corner]
if {![info exists $library_list] || ![llength [set $library_list]]} {
  error "clock_insertion: $corner: the platform has no $library_list"
}
foreach lib [set $library_list] {
  if {![file isfile $lib]} {
    error "clock_insertion: $corner: Liberty file $lib is missing"
  }
}

# Check that the SPEF belongs to this design
set handle [open $::env(CLOCK_SPEF)]
set header [read $handle 4096]
close $handle
if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $header -> spef_design]} {
  error "clock_insertion: $corner: $::env(CLOCK_SPEF) has no *DESIGN line"
}
if {$spef_design ne $design_name} {
  error "clock_insertion: $corner: $::env(CLOCK_SPEF) is a SPEF of '$spef_design', not of $design_name"
}

# Read the corner's cells and macros, the routed block and its parasitics
puts "clock_insertion: $corner: reading [llength [set $library_list]] Liberty files and $::env(CLOCK_DB)"
suppress_message STA 1212
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [set $library_list] {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
if {[$block getName] ne $design_name} {
  error "clock_insertion: $corner: $::env(CLOCK_DB) holds [$block getName], not $design_name"
}

# Stop at any warning of the SPEF read, such as a net or an instance that the block lacks
puts "clock_insertion: $corner: reading $::env(CLOCK_SPEF)"
utl::teeStringBegin
set failed [catch {read_spef $::env(CLOCK_SPEF)} message]
set log [utl::teeStringEnd]
if {$failed} {
  error "clock_insertion: $corner: read_spef: $message"
}
set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $log]
if {[llength $warnings]} {
  error "clock_insertion: $corner: read_spef warned, the first of [llength $warnings] warnings: [lindex $warnings 0]"
}

# Check that every driver of a connected net is annotated
# The tree builder's dummy loads drive no net and have no parasitics, which is expected.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set log [sta::redirect_string_end]
set unannotated 0
foreach line [split $log \n] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $line]} {
    continue
  }
  set pin [sta::find_pin $line]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock_insertion: $corner: unparsed line of the annotation report: $line"
  }
  if {[get_nets -quiet -of_objects $pin] ni {"" NULL}} {
    incr unannotated
  }
}
if {$unannotated} {
  error "clock_insertion: $corner: $unannotated connected drivers have no parasitics in the SPEF"
}

# Time the functional mode with the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {![get_property [get_clocks clk] is_propagated]} {
  error "clock_insertion: $corner: clk is not propagated"
}

# Find the port registers as the global route stage does
# Registers reached from an input port other than the clock and the scan enable through logic only, and registers
# that reach an output port through logic only. Macros and clock gates end the search. The search is that of
# port_registers in flow/groute.tcl, copied here so that this report leaves the stage's inputs unchanged.
set registers [dict create]
set seen [dict create]
set queue {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in [list clk $scan_enable_port]} {
    continue
  }
  lappend queue [list $net [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]]
}
while {[llength $queue]} {
  lassign [lindex $queue end] net side
  set queue [lreplace $queue end end]
  if {[dict exists $seen $side,[$net getId]]} {
    continue
  }
  dict set seen $side,[$net getId] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set register [string match *DF* [$master getName]]
    if {$side eq "input" && [$iterm isInputSignal]} {
      if {$register} {
        dict set registers [$inst getName] input 1
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend queue [list [$other getNet] input]
        }
      }
    } elseif {$side eq "output" && [$iterm isOutputSignal]} {
      if {$register} {
        dict set registers [$inst getName] output 1
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
          lappend queue [list [$other getNet] output]
        }
      }
    }
  }
}
if {![dict size $registers]} {
  error "clock_insertion: $corner: no port registers found"
}

# Measure each port register's rising clock arrival, midway between early and late
# The SDC derates every delay by 5% each way, so the midpoint is the arrival without derate, which is also how the
# SDC's port budgets take a register's arrival.
puts "clock_insertion: $corner: timing the clock to [dict size $registers] port registers"
set arrivals {}
set input_count 0
set output_count 0
dict for {name sides} $registers {
  set pin [sta::find_pin [string map {\\ {}} $name]/CLK]
  if {$pin eq "" || $pin eq "NULL"} {
    error "clock_insertion: $corner: port register $name has no CLK pin"
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    error "clock_insertion: $corner: $name/CLK has no clock arrival (early '$early', late '$late')"
  }
  lappend arrivals [list [expr {($early + $late) / 2.0}] [string map {\\ {}} $name]]
  if {[dict exists $sides input]} {
    incr input_count
  }
  if {[dict exists $sides output]} {
    incr output_count
  }
}
set arrivals [lsort -real -index 0 $arrivals]
set count [llength $arrivals]
set sum 0.0
foreach entry $arrivals {
  set sum [expr {$sum + [lindex $entry 0]}]
}
set mean [expr {$sum / $count}]
lassign [lindex $arrivals 0] earliest earliest_name
lassign [lindex $arrivals end] latest latest_name

# Write the corner's lines
set lines [list \
  "corner $corner: Liberty of the platform's $library_list, SPEF $::env(CLOCK_SPEF)" \
  [format "  port registers             %d (%d from inputs, %d to outputs, some both)" $count $input_count $output_count] \
  [format "  mean arrival, ps           %.1f" $mean] \
  [format "  earliest, ps               %.1f (%.1f from the mean) at %s" $earliest [expr {$earliest - $mean}] $earliest_name] \
  [format "  latest, ps                 %.1f (+%.1f from the mean) at %s" $latest [expr {$latest - $mean}] $latest_name]]
set handle [open $::env(CLOCK_REPORT) w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
