# Gate-level simulation of placed netlists

# The cell models are read without their specify blocks, so the netlists run with zero delay.
# Every register starts unknown.
# $(call simulate_gates,TESTBENCH,INCLUDE_DIR,FILES)
simulate_gates = $(SIM_TOOL) sim -nospecify --timescale 1ns/1ps --threads $(THREADS) \
	--build-threads $(THREADS) $(if $(2),+incdir+$(2)) --top $(1) $(3)
