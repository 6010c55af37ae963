# Power grid: M1 and M2 rails, M8 and M9 straps, SRAMs joined by M5 and M8

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double([$block getDbUnitsPerMicron])}]

# Core grid, with the block's supply pins on the M9 straps. The rails reach M9 through via
# stacks at every crossing. An M8 strap hides the rails near it from those stacks, so the core
# M8 straps are kept at the least width and run halfway between two rails, where they hide none.
set m8_width 0.04
set m8_offset [expr {10.5 * $row_height - $m8_width / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {20 * $row_height - $m8_width}] \
  -pitch [expr {40 * $row_height}] -offset $m8_offset -extend_to_boundary
# M9 straps every 5.4 um, so that each SRAM (8.36 um wide) lies under straps of both supplies
add_pdn_stripe -grid core -layer M9 -width 0.24 -pitch 5.4 -offset 2.7 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}

# Cut pitches that keep the deck's spacing on V6 and V8
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid: M5 stripes across the M4 supply pins, M8 straps up to the M9 straps. The M8
# straps stay under 0.64 um, since their via stacks leave M6 pads as tall as the strap and
# the deck limits M6's vertical width to 640 nm.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo 0.5
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 2.4 -offset 0.6
add_pdn_stripe -grid sram -layer M8 -width 0.56 -pitch 3.2 -offset 0.4
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114
