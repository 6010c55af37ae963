# ECO, connect: the change list applied to the base layout's routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CTE_ECO_START).odb $::env(CTE_ECO_START).sdc
source [file join [file dirname [info script]] eco_records.tcl]

set block [ord::get_db_block]
set record $::env(CTE_ECO_RECORD)
set out $::env(RESULTS_DIR)/5_1_eco_connect.odb
file delete $out
file mkdir $record

# The database escapes the brackets in the names of registers and their nets, and the change
# list gives names as the netlist reads
proc find {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

# Change list, read and judged whole before any edit
set changes {}
set errors {}
set seen [dict create]
set file [open $::env(CTE_ECO_CHANGES)]
set number 0
while {[gets $file line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0 || [string match "#*" [lindex $words 0]]} {
    continue
  }
  set where "line $number"
  if {[lindex $words 0] ne "connect" || [llength $words] != 4} {
    lappend errors "$where: not 'connect INSTANCE PIN NET': $line"
    continue
  }
  lassign $words - name pin net_name
  set inst [find Inst $name]
  if {$inst eq "NULL"} {
    lappend errors "$where: no cell $name in the database; the ECO adds none"
    continue
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
    lappend errors "$where: $name ([[$inst getMaster] getName]) has no signal pin $pin"
    continue
  }
  if {[dict exists $seen "$name $pin"]} {
    lappend errors "$where: $name $pin is connected already on line [dict get $seen "$name $pin"]"
    continue
  }
  dict set seen "$name $pin" $number
  set net [find Net $net_name]
  if {$net eq "NULL" && ![regexp {^eco_\w+$} $net_name]} {
    lappend errors "$where: no net $net_name, and a new net is named eco_ and letters, digits or _"
    continue
  }
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    lappend errors "$where: $net_name is a supply net"
    continue
  }
  if {$net ne "NULL" && [$iterm getNet] eq $net} {
    lappend errors "$where: $name $pin is on $net_name already"
    continue
  }
  lappend changes [list $inst $iterm $net_name]
}
close $file
if {[llength $errors] > 0} {
  puts [join [lmap error $errors {string cat "ECO connect: " $error}] \n]
  error "ECO connect: [llength $errors] faults in $::env(CTE_ECO_CHANGES)"
}
if {[llength $changes] == 0} {
  error "ECO connect: no change in $::env(CTE_ECO_CHANGES)"
}

# Start records: cells, pins of every net, wires of every net
set start_cells [cell_states $block]
set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}
write_records $record/start_cells.txt $start_cells
write_records $record/start_wires.txt [wire_signatures $block]

# Edits. The spare cells and their tie nets are dont_touch, which bars any change to their pins,
# so the flag is lifted for each edit and set again after it.
set created {}
foreach change $changes {
  lassign $change inst iterm net_name
  set net [find Net $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    lappend created $net_name
  }
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $net $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# Nets whose pins changed, each with one driver unless it has no pin left
set changed {}
set faults {}
foreach net [$block getNets] {
  set name [$net getName]
  set pins [net_pins $net]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq $pins} {
    continue
  }
  lappend changed $name
  set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]]
  incr drivers [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]}}]]
  if {[llength $pins] > 0 && $drivers != 1} {
    lappend faults "$name has $drivers drivers"
  }
}
if {[llength $faults] > 0} {
  puts [join [lmap fault $faults {string cat "ECO connect: " $fault}] \n]
  error "ECO connect: [llength $faults] nets without exactly one driver"
}
set file [open $record/changed_nets.txt w]
puts $file [join [lsort $changed] \n]
close $file

set end_cells [cell_states $block]
puts "ECO connect: [llength $changes] pins connected, [llength $created] nets created, [llength $changed] nets with changed pins"
puts "ECO connect: [dict size $start_cells] cells before, [dict size $end_cells] after"
report_cell_changes connect [cell_changes $start_cells $end_cells]
write_db $out
