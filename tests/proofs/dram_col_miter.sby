[tasks]
prove
search

# One step of induction is enough, since the miter asserts every invariant that it needs. A
# search from zeros finds the counterexample of a bad case.
[options]
prove: mode prove
prove: depth 1
search: mode bmc
search: depth 6

[engines]
smtbmc z3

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
