# Global routing capacity

# Over the SRAM row, M1 to M4 are the macros' own and M5 runs upright, so every horizontal
# route across the row takes M6. The platform keeps a quarter of every layer in reserve for
# the detailed router. M6 and M7 carry no cell pins, so they need less of it, and the
# reserve there drops to a tenth.
set_global_routing_layer_adjustment M6-M7 0.10

source [file join [file dirname [info script]] hold_repair.tcl]
