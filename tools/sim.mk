# Poppy commands of the checks under tests/, four-state by default

# Compile and run a file list: $(1) file list, $(2) top, $(3) seed
sim_four_state = poppy sim --timescale 1ns/1ps -nospecify -f $(1) --top $(2) --seed $(3)

# The same with the design's assertions left out, for fault cases that the bench itself must catch
sim_four_state_no_assert = $(sim_four_state) --no-assert

# Two-state build of a bench in the Verilator-compatible mode, as sign-off builds the testbench:
# $(1) file list, $(2) top, $(3) build folder; the binary is $(3)/bench
verilate_bench = poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--x-initial unique --x-assign unique --top-module $(2) -f $(1) --Mdir $(3)/obj -o ../bench

# Gate-level run of a bench on a routed netlist with the kit's cell models:
# $(1) file list, $(2) top modules, $(3) seed
# The kit's flop tables start from random values, as the two-state build starts its
# registers. From unknown flops the netlist of release 1.1 never left its first block.
SIM_GATE_THREADS ?= 4
sim_gates = poppy sim --timescale 1ns/1ps --timescale-override 1ns/1ps -nospecify -f $(1) $(addprefix --top ,$(2)) \
	--seed $(3) -initreg random:$(3) --threads $(SIM_GATE_THREADS) --build-threads $(SIM_GATE_THREADS)

# The same, writing the toggle counts of every net below a scope as SAIF from one time to another, and
# ending the run there: $(4) SAIF file, $(5) scope (instance path with dots), $(6) and $(7) start and end
# in ps, $(8) status file. Every module runs at 1 ps precision, so that the window counts in ps.
# A run that ends at its time limit exits 1, so the status file tells whether it got there.
sim_gates_activity = $(sim_gates) --activity $(4) --activity-scope $(5) --activity-from $(6) -timeout $(7) \
	--status $(8) --status-ended

# True when the run of status file $(1) stopped at its time limit and did not end before it. The
# file gives the time of the last event before the limit, and the SAIF file's length ends there too.
sim_gates_window_reached = grep -q '^timeout [0-9]' $(1)
