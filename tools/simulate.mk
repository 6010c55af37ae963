# Simulator of the own gate-level checks

SIM_EXE := /usr/local/bin/poppy

# scripts/gate_sim.py fills in {files} and {top}. The cell models run without their specify
# blocks, so the netlist runs in zero delay from X.
SIM_COMMAND := $(SIM_EXE) sim -nospecify --timescale 1ns/1ps --seed 1 -f {files} --top {top}
