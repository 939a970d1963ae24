# Hand-off views read back: abstract, netlists and SDC
source $::env(PLATFORM_TCL)
set views_dir $::env(VIEWS_DIR)
set abstract $views_dir/vcache.lef
if {[info exists ::env(VIEWS_LEF)]} {
  set abstract $::env(VIEWS_LEF)
}
set failures 0

# Record one check's verdict
proc check {name ok detail} {
  global failures
  set verdict [expr {$ok ? "pass" : "FAIL"}]
  if {!$ok} {
    incr failures
  }
  puts [format "check views: %-4s %-26s %s" $verdict $name $detail]
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Read the abstract beside the kit's cells and link the routed netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_lef $abstract
foreach lib $lib_ss {
  read_liberty $lib
}
read_verilog $views_dir/vcache.v
set linked [expr {![catch {link_design vcache} message]}]
check link $linked [expr {$linked ? "vcache.v links to the kit's cells and macros" : $message}]
if {!$linked} {
  error "check views: vcache.v does not link, so nothing else can be checked"
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster vcache]
if {$master eq "NULL"} {
  error "check views: vcache.lef has no macro vcache"
}

# Compare the abstract's signal pins with the netlist's ports
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [$bterm getIoType]
}
set pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies [$mterm getName] $mterm
  } else {
    dict set pins [$mterm getName] [$mterm getIoType]
  }
}
set missing {}
set turned {}
dict for {name direction} $ports {
  if {![dict exists $pins $name]} {
    lappend missing $name
  } elseif {[dict get $pins $name] ne $direction} {
    lappend turned $name
  }
}
set extra {}
foreach name [dict keys $pins] {
  if {![dict exists $ports $name]} {
    lappend extra $name
  }
}
check pin_count [expr {[dict size $pins] == [dict size $ports] && ![llength $missing] && ![llength $extra]}] \
  "[dict size $pins] signal pins in the abstract, [dict size $ports] ports in vcache.v,\
  missing {[lrange $missing 0 4]}, extra {[lrange $extra 0 4]}"
check pin_direction [expr {![llength $turned]}] "[llength $turned] pins differ in direction {[lrange $turned 0 4]}"

# Compare the M7 supply straps with the chip's feed points in the sign-off configuration
set height [$master getHeight]
set config [read_text signoff/vcache.toml]
foreach net {VDD VSS} {
  set feeds {}
  set edges {}
  set line [lsearch -inline -regexp [split $config \n] "^sources\\.$net ="]
  foreach {match x y} [regexp -all -inline {\["M7", ([0-9.]+), ([0-9.]+)\]} $line] {
    lappend feeds [expr {round($x * $dbu)}]
    lappend edges [expr {round($y * $dbu)}]
  }
  set centers {}
  set short 0
  set layers {}
  if {[dict exists $supplies $net]} {
    foreach mpin [[dict get $supplies $net] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
        lappend centers [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$box yMin] != 0 || [$box yMax] != $height} {
          incr short
        }
      }
    }
  }
  set feeds [lsort -integer -unique $feeds]
  set centers [lsort -integer -unique $centers]
  check ${net}_pin [expr {[llength $feeds] > 0 && $feeds eq $centers && $short == 0 && [lsort -unique $layers] eq "M7"
    && [lsort -integer -unique $edges] eq [list 0 $height]}] \
    "[llength $centers] straps on {[lsort -unique $layers]}, $short short of an edge,\
    [llength $feeds] feed points at y {[lsort -unique $edges]} in signoff/vcache.toml"
}

# Check that the obstructions lie on M1 to M7 and leave the supply pins open
set routing {M1 M2 M3 M4 M5 M6 M7}
set layers {}
set covered 0
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  lappend layers $layer
  if {$layer ne "M7"} {
    continue
  }
  dict for {net mterm} $supplies {
    foreach mpin [$mterm getMPins] {
      foreach pin [$mpin getGeometry] {
        if {[$box xMin] < [$pin xMax] && [$pin xMin] < [$box xMax] && [$box yMin] < [$pin yMax] && [$pin yMin] < [$box yMax]} {
          incr covered
        }
      }
    }
  }
}
set layers [lsort -unique $layers]
check obstruction_layers [expr {$layers eq $routing}] "obstructions on {$layers}"
check supply_pins_open [expr {$covered == 0}] "$covered M7 obstructions overlap a supply pin"

# Count taps, fill and decap in each netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach cell [$lib getMasters] {
    if {[$cell getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$cell getName]
    }
  }
}
proc count_cells {path physical} {
  set logic 0
  set spare 0
  foreach {match cell} [regexp -all -inline -line {^\s+([A-Za-z0-9_]+)\s+\S+\s+\(} [read_text $path]] {
    if {$cell in $physical} {
      incr spare
    } else {
      incr logic
    }
  }
  return [list $logic $spare]
}
lassign [count_cells $views_dir/vcache.v $physical] logic spare
set instances [llength [$block getInsts]]
check netlist [expr {$spare == 0 && $logic == $instances}] \
  "vcache.v: $logic cells read by name, $instances linked, $spare taps, fill or decap"
lassign [count_cells $views_dir/vcache_physical.v $physical] full_logic full_spare
check physical_netlist [expr {$full_logic == $logic && $full_spare > 0}] \
  "vcache_physical.v: $full_logic cells beside $full_spare taps, fill and decap"

# Check that each mode's SDC at each corner stands alone with plain port budgets, and names its corner and arrival
set expected [expr {2 * ([dict size $ports] - 1)}]
foreach mode {func shift} {
  foreach corner {ss tt ff} {
    set label [string toupper $corner]
    set text [read_text $views_dir/vcache_${mode}_$corner.sdc]
    set header [lrange [split $text \n] 0 1]
    set named [expr {[string match "# Vertex cache, $mode mode at the $label corner*" [lindex $header 0]]
      && [regexp "^# Port budgets count from the mean clock arrival at the registers at $label, \[0-9.\]+ ps\$" \
        [lindex $header 1]]}]
    set sourced [regexp -all -line {^\s*source\M} $text]
    set installed [regexp -all {/opt/|/usr/|\$::env|\$env\(} $text]
    set referenced [regexp -all -- {-reference_pin|at_mean_arrival|mean_clock_arrival} $text]
    set inputs [regexp -all -line {^set_input_delay -?[0-9.]+ -clock \[get_clocks \{clk\}\] -(min|max) } $text]
    set outputs [regexp -all -line {^set_output_delay -?[0-9.]+ -clock \[get_clocks \{clk\}\] -(min|max) } $text]
    check sdc_${mode}_$corner [expr {$named && !$sourced && !$installed && !$referenced && $inputs + $outputs == $expected}] \
      "header [expr {$named ? "names" : "does not name"}] $label and its arrival, $sourced sourced files,\
      $installed installed paths, $referenced reference pins, [expr {$inputs + $outputs}] plain port delays of $expected"
  }
}

if {$failures} {
  error "check views: $failures checks failed"
}
puts "check views: abstract, netlists and SDC pass"
