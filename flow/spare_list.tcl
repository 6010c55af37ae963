# Spare cells of the final database, one line each, for metal-only ECOs

set out $::env(OUT)
file delete $out

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares [list [$inst getName] $inst]
  }
}
if {[llength $spares] == 0} {
  puts "FAIL spare list: no instance named spare_* in $::env(ODB)"
  exit 1
}

# The database escapes brackets in net names, and the list gives them as the netlist reads
proc clock_net {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return -
  }
  return [string map {\\ {}} [[$iterm getNet] getName]]
}

# Spares that an ECO's change list names are used. The database must agree: a used spare has an
# input off its group's tie nets, and a free one has none.
set changes [expr {[info exists ::env(CHANGES)] ? $::env(CHANGES) : ""}]
set named [dict create]
if {$changes ne ""} {
  source [file join [file dirname [info script]] .. scripts spares.tcl]
  set file [open $changes]
  foreach line [split [read $file] \n] {
    if {[regexp {^connect (spare_\S+) \S+ \S+$} $line -> name]} {
      dict set named $name 1
    }
  }
  close $file
  if {[dict size $named] == 0} {
    puts "FAIL spare list: no spare is connected in $changes"
    exit 1
  }
  set idle [dict create]
  foreach inst [idle_spares] {
    dict set idle [$inst getName] 1
  }
}

set lines {}
set groups {}
set unplaced 0
set used 0
set disagree {}
foreach item [lsort -index 0 $spares] {
  lassign $item name inst
  set group -
  regexp {^spare_(g[0-9]+)_} $name -> group
  lappend groups $group
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set box [$inst getBBox]
  set line [format "%s\t%s\t%.3f\t%.3f\t%s\t%s" $name [[$inst getMaster] getName] [expr {[$box xMin] / $dbu}] \
              [expr {[$box yMin] / $dbu}] $group [clock_net $inst]]
  if {$changes ne ""} {
    set use [expr {[dict exists $named $name] ? "used" : "free"}]
    if {($use eq "used") == [dict exists $idle $name]} {
      lappend disagree $name
    }
    if {$use eq "used"} {
      incr used
    }
    append line \t$use
  }
  lappend lines $line
}
if {[llength $disagree] > 0} {
  puts "FAIL spare list: [llength $disagree] spares are used by the change list but idle in the database, or the\
        other way round, such as [lrange $disagree 0 4]"
  exit 1
}

set file [open $out.part w]
set header "# instance\tmaster\tx_um\ty_um\tgroup\tclock_net"
set note "lower-left corner; clock net on CLK of the flops"
if {$changes ne ""} {
  append header \tuse
  append note "; used when the ECO's change list connects it"
}
puts $file "$header ($note)"
puts $file [join $lines \n]
close $file
file rename -force $out.part $out

set figures "[llength $lines] cells in [llength [lsort -unique $groups]] groups, $unplaced unplaced"
if {$changes ne ""} {
  append figures ", $used used and [expr {[llength $lines] - $used}] free by [file tail $changes]"
}
puts "Spare list: $figures, in $out"
