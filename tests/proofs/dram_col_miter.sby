[options]
mode prove
depth 2

[engines]
smtbmc yices

# The closed-bank check is bound into the model here as well, so the induction proves it beside
# the correspondence of the two copies
[script]
read_slang --top dram_col_miter cte_dram_model.sv cte_dram_model_mutant.sv cte_dram_open_bank_check.sv dram_col_miter.sv
prep -top dram_col_miter
flatten
memory_map
opt -fast
setundef -zero -init

[files]
cte_dram_model.sv
cte_dram_model_mutant.sv
cte_dram_open_bank_check.sv
dram_col_miter.sv
