# Checks that fail the flow: constraints that match nothing, unconstrained endpoints,
# illegal macros and unconnected supplies

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set failures {}

proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]}
}

# Constraints, read afresh, since the flow's own copy drops what matched nothing
tee -quiet -variable sdc_log [list read_sdc $::env(SDC)]
foreach line [split $sdc_log \n] {
  if {[regexp {WARNING STA-|Warning:|ERROR} $line]} {
    lappend failures "constraints: $line"
  }
}

# Endpoints without a constraint, and registers without a clock. The endpoint check also lists
# pins that only a set_max_delay from an unclocked input bounds, so each one is looked up.
tee -quiet -variable setup_log { check_setup -unconstrained_endpoints -no_clock -verbose }
set kind ""
set open_ends {}
foreach line [split $setup_log \n] {
  if {[regexp {^Warning: (.*)$} $line -> message]} {
    set kind [expr {[string match "*unconstrained endpoint*" $message] ? "endpoint" : "other"}]
    if {$kind eq "other"} {
      lappend failures "timing: $message"
    }
  } elseif {[regexp {^\s+(\S+)} $line -> object]} {
    if {$kind eq "endpoint"} {
      set pin [get_pins -quiet $object]
      if {$pin eq ""} {
        set pin [get_ports -quiet $object]
      }
      if {$pin eq "" || [llength [find_timing_paths -to $pin -path_delay max]] == 0} {
        lappend open_ends $object
      }
    } elseif {$kind eq "other"} {
      lappend failures "timing:   $object"
    }
  }
}
if {[llength $open_ends] > 0} {
  lappend failures "timing: [llength $open_ends] unconstrained endpoints, such as [lrange $open_ends 0 4]"
}

# Macros: placed and fixed, inside the core, on the grid, clear of each other and of the rows
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  lappend failures "macros: none found"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name: status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name: outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name: origin off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $box [$other getBBox]]} {
      lappend failures "macro $name: overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    if {[overlap $box [$row getBBox]]} {
      lappend failures "macro $name: row [$row getName] runs under it"
      break
    }
  }
}

# Supplies: the grid of each net in one piece, and every supply pin on a net of its kind
foreach net {VDD VSS} {
  if {[catch {check_power_grid -floorplanning -net $net} message]} {
    lappend failures "supply $net: $message"
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $kind)} {
      if {[incr unconnected] <= 10} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "supply: [expr {$unconnected - 10}] more supply pins off their nets"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "Flow checks: [llength $failures] failures"
  exit 1
}
puts "Flow checks: constraints, endpoints, [llength $macros] macros and supplies pass"
