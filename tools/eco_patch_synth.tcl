# ECO patch onto the spare cells: gatesyn tools/eco_patch_synth.tcl FOLDER
# FOLDER holds patch_module.v and patch_module.sdc and gets patch_synth.v

lassign $argv folder
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(SYNTH_THREADS)

# LVT at SS only, and of it only the masters that the spare groups hold
foreach group {AO INVBUF OA SEQ SIMPLE} {
  read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_2*]
}
set_dont_use {*}
unset_dont_use $::env(SPARE_MASTERS)

read_rtl -top eco_patch $folder/patch_module.v
read_sdc $folder/patch_module.sdc

synthesize -effort high

report_cell_usage > $folder/patch_cells.rpt
report_checks -path_count 10 > $folder/patch_paths.rpt
write_netlist $folder/patch_synth.v
