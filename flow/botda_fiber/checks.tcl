# ------------------------------------------------------------------------------
# checks.tcl : constraint, macro and supply checks of a stage
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures {}
set mode     [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "layout"}]

# ------------------------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------------------------
# The object queries are wrapped while the constraints are read, so that a
# pattern that matches nothing fails here instead of passing with a warning.
set ::unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks}

foreach query $queries {
  rename $query ::checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {"-quiet" ni $args && "-of_objects" ni $args} {
      foreach pattern [lindex $args end] {
        if {![llength [::checked_QUERY -quiet $pattern]]} {
          lappend ::unmatched "QUERY $pattern"
        }
      }
    }
    return $found
  }]
}

read_sdc $::env(SDC_FILE)

foreach query $queries {
  rename $query {}
  rename ::checked_$query $query
}
foreach item $::unmatched {
  lappend failures "constraints ($mode): $item matches nothing"
}

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------
# Spare flops and latches have their clock pins tied low until a fix uses
# them, so an unclocked pin on a tie cell's net is counted apart.
proc tied {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

with_output_to_variable setup_report { check_setup -verbose }
set gaps {}
set tied_pins 0
set unclocked 0
foreach line [split $setup_report "\n"] {
  if {[regexp {unclocked register/latch pins} $line]} {
    set unclocked 1
    continue
  }
  if {$unclocked && [regexp {^  (\S+)$} $line -> name]} {
    if {[tied $name]} {
      incr tied_pins
      continue
    }
    lappend gaps "unclocked $name"
    continue
  }
  set unclocked 0
  if {[string trim $line] ne ""} {
    lappend gaps $line
  }
}
if {$tied_pins} {
  puts "check_setup ($mode): $tied_pins register clock pins tied low (spares)"
}
if {[llength $gaps]} {
  puts [join $gaps "\n"]
  lappend failures "check_setup ($mode) reports gaps"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set die  [$block getDieArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  lappend macros $inst

  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_pins} {
  lappend failures "$open_pins supply pins are unconnected"
}

# Cells are judged against the rails only once they are legal.
set legal [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)}]
foreach net {VDD VSS} {
  set grid_check [expr {$legal ? {check_power_grid -net $net} : {check_power_grid -net $net -floorplanning}}]
  if {[catch $grid_check message]} {
    lappend failures "supply net $net is not connected: $message"
  }
}
if {$legal && [catch {check_placement -verbose} message]} {
  lappend failures "placement is not legal: $message"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 930 "$::env(CHECK_STAGE) ($mode): [llength $failures] checks failed."
}
utl::info FLW 931 "$::env(CHECK_STAGE) ($mode): all checks passed."
