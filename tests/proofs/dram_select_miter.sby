[tasks]
prove
search

# The step of the proof is one cycle, since the miter asserts every invariant that it needs. A
# search from zeros finds the counterexample of a bad case, which the step alone cannot give.
[options]
prove: mode prove
prove: depth 1
search: mode bmc
search: depth 8

[engines]
prove: smtbmc z3
search: smtbmc --keep-going z3

[script]
read_slang --top dram_select_miter cte_dram_model.sv cte_dram_model_previous.sv dram_select_miter.sv
prep -top dram_select_miter
flatten
memory_map
opt -fast
setundef -zero -init

[files]
cte_dram_model.sv
cte_dram_model_previous.sv
dram_select_miter.sv
