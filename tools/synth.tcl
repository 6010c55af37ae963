# Synthesis at the slow corner: gatesyn tools/synth.tcl OUTPUT_FOLDER SDC SOURCES..

lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set top alfreton_cte
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# Libraries, LVT first
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library $platform/lef/fakeregfile_128x64.lef

# Every flop needs a scan twin (SDFH, SDFL) for the swap after the floorplan. The platform's
# smallest cells stay out, as in the layout flow, to ease congestion.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

read_rtl -top $top {*}$sources

# Registers keep the RTL's names and polarity for the equivalence and RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The constraints may source the sign-off helper from its own folder
read_sdc -read_dir /opt/signoff $sdc_file

# An enable tied high would otherwise remove the gate
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/$top.v
