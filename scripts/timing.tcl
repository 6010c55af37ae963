# Timing set-up shared by the layout checks

# Masters of the design without a Liberty cell, which would leave holes in every path
proc missing_liberty {} {
  set missing {}
  foreach master [[ord::get_db_block] getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    if {[get_lib_cells -quiet [$master getName]] eq ""} {
      lappend missing [$master getName]
    }
  }
  return $missing
}

# A SPEF wins when one is given. A routed database is extracted with the platform's rules, and
# anything earlier gets estimates from placement. Returns what was used, for the report.
proc load_parasitics {} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    return "read from [file tail $::env(SPEF)]"
  }
  if {[[ord::get_db_block] designIsRouted 0]} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    return "extracted from the routed wires"
  }
  source $platform/setRC.tcl
  estimate_parasitics -placement
  return "estimated from placement"
}
