# Poppy commands of the checks under tests/, four-state by default

# Compile and run a file list: $(1) file list, $(2) top, $(3) seed
sim_four_state = poppy sim --timescale 1ns/1ps -nospecify -f $(1) --top $(2) --seed $(3)

# The same with the design's assertions left out, for fault cases that the bench itself must catch
sim_four_state_no_assert = $(sim_four_state) --no-assert

# Two-state build of a bench in the Verilator-compatible mode, as sign-off builds the testbench:
# $(1) file list, $(2) top, $(3) build folder; the binary is $(3)/bench
verilate_bench = poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--x-initial unique --x-assign unique --top-module $(2) -f $(1) --Mdir $(3)/obj -o ../bench
