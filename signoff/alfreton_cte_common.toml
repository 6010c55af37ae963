# Sign-off settings of alfreton_cte at every speed grade, included by signoff/alfreton_cte.toml
# and signoff/alfreton_cte_1200.toml

patience = 3
# core_clk and cap_clk come from one PLL, 1:2 and edge-aligned at our pins
related_clocks = [["core_clk", "cap_clk"]]

# Where the flow writes its results; make passes its own build folder with -D
[vars]
synth = "build/synth"
results = "build/flow/results/asap7/alfreton_cte/base"
stage = "6_final"

[files]
synth = "$synth/alfreton_cte.v"
def = "$results/$stage.def"
gds = "$results/6_final.gds"

# Every new layout of the block must sit where release 1.1 stood at chip level. The start is
# release 1.1's final layout reduced to die, rows, pins and the ten SRAMs (flow/pins_macros_def.py,
# make release-pins); its only cells are the SRAMs, so placement compares their places.
[frozen]
start = "signoff/release_1.1_pins_macros.def"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
reason = "the chip team places every new layout of the block where release 1.1 stood: the same ports, pin shapes, pin order, die and core, and the ten SRAMs where release 1.1 placed them"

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
