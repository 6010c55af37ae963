include = "signoff/alfreton_cte.limits.toml"
design = "eco2/design.json"
patience = 3
# core_clk and cap_clk come from one PLL, 1:2 and edge-aligned at our pins
related_clocks = [["core_clk", "cap_clk"]]

# ECO 2 on the routed database of release 1.2: the patched RTL's netlist and the ECO's layout.
# make passes its own build folders with -D.
[vars]
synth = "build/eco2/synth"
results = "build/flow/results/asap7/alfreton_cte/eco2"
stage = "6_final"
start = "build/flow/results/asap7/alfreton_cte/base/6_final.def"

[files]
synth = "$synth/alfreton_cte.v"
def = "$results/$stage.def"
gds = "$results/6_final.gds"

# ECO 2 against release 1.2's final layout, built at the head. The netlist changes by design
# through spare cells that are already placed, so every cell keeps its master and place, and
# only signal metal and vias may differ. The DEF is the start, because the sign-off's tools read it.
[frozen]
start = "$start"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only ECO: the chip team remakes only the masks of signal metal and vias, so cells, fill, pins, outline and clock tree stay as release 1.2 placed them, and the layers that carry only the power grid (V7, M8, V8 and M9, since signals end at M7) keep every shape"

# Targets of the ECO: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Nets rerouted: at most the nets whose pins change, as derived from the patch before the layout
# run (99: 47 new, 32 of release 1.2 and 20 spare tie nets). The route holds every other wire.
[[goal]]
figure = "nets_rerouted"
max = 99

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/sram_fault_pkg.sv", "models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after placement; functional mode holds scan_en and scan_mode low"

# Port drivers and loads: the link layer and capture memory abut the block,
# so a BUFx4 drives every input and each output sees one abutted pin and a
# short wire. The specification gives none, so these are our assumption.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

# Scan ports in functional mode carry no path that the tester reads, and
# the tester holds scan_in steady
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.1, 0.1]
output_ns = [0.0, 0.1]

# In shift mode the tester drives and strobes every pin at mid-period of
# scan_clk, so inputs change half a period after the edge
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [5.0, 5.0]
output_ns = [0.0, 5.0]

# Netlist structure

# Scan inserts a lockup latch (DLLx1) wherever a chain passes from one clock tree to the next
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between clock trees in the scan chains, open while the launching clock is low"

# Detail bits 127 to 112 of a record are used by no record kind and are always 0 (the interface
# specification, Result records)
[[allow]]
what = "constant_output"
names = ["res_record[112]", "res_record[113]", "res_record[114]", "res_record[115]",
         "res_record[116]", "res_record[117]", "res_record[118]", "res_record[119]",
         "res_record[120]", "res_record[121]", "res_record[122]", "res_record[123]",
         "res_record[124]", "res_record[125]", "res_record[126]", "res_record[127]"]
reason = "record detail bits that no record kind uses, 0 by the specification"

# Clock-domain crossings

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cap_rst_n", "cfg_rst_n"]
to = ["u_core_reset_sync.first_stage", "u_cap_reset_sync.first_stage", "u_cfg_reset_sync.first_stage"]
modes = ["func"]
reason = "each reset pin is asynchronous and enters the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_reset_sync.second_stage"]
to = ["u_settings_reset_sync.first_stage"]
reason = "the synchronized cfg reset clears the settings in core_clk through a second synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.cfg_request", "u_reg_port.core_done", "u_reg_port.core_in_reset"]
reason = "register port handshake: request level into core_clk, done level and core reset state back into cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write", "u_reg_port.hold_addr", "u_reg_port.hold_wdata"]
reason = "request fields held in cfg_clk from the request until the synchronized request falls; core_clk reads them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "read data loaded once per access and held in core_clk until the next; cfg_clk loads it only once the synchronized done level is seen"

# Mutants

# ECO 2 changes the settings, the record queue and the top, so the mutants are drawn there; the
# release 1.2 configuration draws over every module
[[mutants.keep]]
module = "cte_sync"
reason = "unchanged since release 1.2, whose sign-off draws mutants over it"

[[mutants.keep]]
module = "cte_reset_sync"
reason = "unchanged since release 1.2"

[[mutants.keep]]
module = "cte_clock_mux"
reason = "unchanged since release 1.2"

[[mutants.keep]]
module = "cte_clock_gate"
reason = "unchanged since release 1.2"

[[mutants.keep]]
module = "cte_reg_port"
reason = "unchanged since release 1.2"

[[mutants.keep]]
module = "cte_flit_rx"
reason = "unchanged since release 1.2"

[[mutants.keep]]
module = "cte_dram_model"
reason = "unchanged since release 1.2"

[[mutants.keep]]
module = "cte_tag_tracker"
reason = "unchanged since release 1.2"

[[mutants.keep]]
module = "cte_expect_store"
reason = "unchanged since release 1.2"

[[mutants.keep]]
module = "cte_pattern_gen"
reason = "unchanged since release 1.2"

[[mutants.keep]]
module = "cte_compare"
reason = "unchanged since release 1.2"
