[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang --top cte_dram_model cte_dram_model.sv cte_dram_open_bank_check.sv
prep -top cte_dram_model
memory_map
opt -fast
setundef -zero -init

[files]
cte_dram_model.sv
cte_dram_open_bank_check.sv
