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
