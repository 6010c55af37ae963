# Pictures of a layout DEF: the placed design, or the final layout alone, with its hold cells,
# with the spare cells, or with the spares and new nets of a metal-only ECO
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set style [expr {[info exists ::env(STYLE)] ? $::env(STYLE) : "placed"}]
if {$style ni {placed final hold spares eco}} {
  error "picture: STYLE is placed, final, hold, spares or eco, not $style"
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# The clock muxes on the clock pins, without the buffers on scan_clk or the select logic
proc clock_muxes {} {
  set cells {}
  foreach bterm [$::block getBTerms] {
    if {[string match *_clk [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      foreach iterm [[$bterm getNet] getITerms] {
        if {[string match *_clock_mux.* [[$iterm getInst] getName]]} {
          lappend cells [$iterm getInst]
        }
      }
    }
  }
  return [lsort -unique $cells]
}

# The resizer names its hold buffers holdN, and hold repair may also use the kit's hold cells
proc hold_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]] || [string match HB*xp67* [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc west_first {a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}

# The spares that the change list CHANGES connects in red, the free ones in yellow, and the nets
# that the ECO made (eco_*, new with it) in cyan
proc eco_spares {} {
  set used [dict create]
  set new_nets [dict create]
  set file [open $::env(CHANGES)]
  foreach line [split [read $file] \n] {
    if {[regexp {^connect (\S+) \S+ (\S+)$} $line -> inst net]} {
      if {[string match spare_* $inst]} {
        dict set used $inst 1
      }
      if {[string match eco_* $net]} {
        dict set new_nets $net 1
      }
    }
  }
  close $file
  if {[dict size $used] == 0} {
    error "picture: no spare is connected in $::env(CHANGES)"
  }
  set free 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $used $name]} {
      continue
    } elseif {[string match spare_* $name]} {
      gui::highlight_inst $name 1
      incr free
    }
  }
  foreach net [dict keys $new_nets] {
    if {[$::block findNet $net] eq "NULL"} {
      error "picture: no net $net in $::env(DEF)"
    }
    gui::highlight_net $net 2
  }
  # A used spare is a pixel or two wide at this size, so a dot marks it as well
  foreach name [dict keys $used] {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "picture: no instance $name in $::env(DEF)"
    }
    gui::highlight_inst $name 4
    set box [$inst getBBox]
    add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]] \
      -anchor center -color red -size 9 "\u25cf"
  }
  set die [$::block getDieArea]
  add_label -position [list [expr {0.03 * [$die dx] / $::dbu}] [expr {0.42 * [$die dy] / $::dbu}]] \
    -anchor "bottom left" -color white -size 14 "[dict size $used] spares used by ECO in red, $free free in yellow"
  add_label -position [list [expr {0.03 * [$die dx] / $::dbu}] [expr {0.36 * [$die dy] / $::dbu}]] \
    -anchor "bottom left" -color white -size 14 "[dict size $new_nets] new nets in cyan"
  puts "Picture: [dict size $used] used spares, $free free, [dict size $new_nets] new nets"
}

proc draw_final {} {
  # Cells, SRAMs and pins. The pins are drawn on their layers, so M5 and M7 stay on with the
  # routing hidden, and the supply straps on M8 and M9 go with the other layers.
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Layers/M7" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Shape Types/Special Routing/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true

  # Clock entry
  set muxes [clock_muxes]
  if {[llength $muxes] == 0} {
    error "picture: no clock mux on a clock pin in $::env(DEF)"
  }
  set east 0
  set middle 0.0
  foreach mux $muxes {
    gui::highlight_inst [$mux getName] 1
    set box [$mux getBBox]
    set east [expr {max($east, [$box xMax])}]
    set middle [expr {$middle + ([$box yMin] + [$box yMax]) / 2.0 / [llength $muxes]}]
  }
  add_label -position [list [expr {$east / $::dbu + 2.0}] [expr {$middle / $::dbu}]] \
    -anchor "left center" -color yellow -size 12 "\u2190 clock muxes"
  puts "Picture: [llength $muxes] clock muxes, [join [lmap mux $muxes {$mux getName}] {, }]"

  # SRAM pairs
  set srams {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams $inst
    }
  }
  set box [[lindex [lsort -command west_first $srams] 0] getBBox]
  add_label -position [list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu - 1.0}]] \
    -anchor "top left" -color white -size 12 "SRAM pairs ([llength $srams] SRAMs)"

  if {$::style eq "hold"} {
    set cells [hold_cells]
    if {[llength $cells] == 0} {
      error "picture: no hold cell in $::env(DEF)"
    }
    foreach cell $cells {
      gui::highlight_inst [$cell getName] 0
    }
    set die [$::block getDieArea]
    add_label -position [list [expr {0.03 * [$die dx] / $::dbu}] [expr {0.42 * [$die dy] / $::dbu}]] \
      -anchor "bottom left" -color white -size 14 "[llength $cells] hold cells in green"
    puts "Picture: [llength $cells] hold cells"
  }

  if {$::style eq "spares"} {
    set cells [lmap inst [$::block getInsts] {expr {[string match spare_* [$inst getName]] ? $inst : [continue]}}]
    if {[llength $cells] == 0} {
      error "picture: no spare cells in $::env(DEF)"
    }
    foreach cell $cells {
      gui::highlight_inst [$cell getName] 1
    }
    set groups [lsort -unique [lmap cell $cells {lindex [split [$cell getName] _] 1}]]
    set die [$::block getDieArea]
    add_label -position [list [expr {0.03 * [$die dx] / $::dbu}] [expr {0.42 * [$die dy] / $::dbu}]] \
      -anchor "bottom left" -color white -size 14 "[llength $groups] spare groups, [llength $cells] cells, in yellow"
    puts "Picture: [llength $cells] spare cells in [llength $groups] groups"
  }

  if {$::style eq "eco"} {
    eco_spares
  }

  # Cells under about a pixel are not drawn, and they reach a pixel at this width
  save_image -width 800 $::env(IMAGE)
}

if {$style eq "placed"} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Layers/M8" visible true
  gui::set_display_controls "Layers/M9" visible true
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Layers/M7" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  save_image -resolution 0.35 $::env(IMAGE)
} else {
  # Display controls take effect only inside the viewer, so this drawing runs there
  gui::show draw_final false
}
