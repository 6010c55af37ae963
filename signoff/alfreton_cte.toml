include = "signoff/alfreton_cte.limits.toml"
design = "design.json"
patience = 3
# core_clk and cap_clk come from one PLL, 1:2 and edge-aligned at our pins
related_clocks = [["core_clk", "cap_clk"]]

[files]
synth = "build/synth/alfreton_cte.v"
def = "build/flow/results/asap7/alfreton_cte/base/6_final.def"
gds = "build/flow/results/asap7/alfreton_cte/base/6_final.gds"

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

# Scan ports in functional mode carry no path that the tester reads
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# In shift mode the tester drives and strobes every pin at mid-period of
# scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
