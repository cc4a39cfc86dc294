POPPY ?= poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_INCLUDE ?= tb

# A four-state run, every register and memory from X, with zero-delay cells.
# $(call simulate,TOP,DEFINES,FILES,PLUSARGS,LOG)
simulate = $(POPPY) sim --top $(1) --threads $(SIM_THREADS) --timescale 1ns/1ps $(addprefix -I ,$(SIM_INCLUDE)) \
	$(addprefix -D,$(2)) $(3) $(4) > $(5) 2>&1

# The testbench's reference accepts any value from a row that was never written, but compares
# in two states, so the SRAM model alone runs in two states from random contents.
# $(call simulate_bench,FILES,PLUSARGS,LOG)
simulate_bench = $(POPPY) sim --top ukiah_ls_tb --threads $(SIM_THREADS) --timescale 1ns/1ps $(addprefix -I ,$(SIM_INCLUDE)) \
	--two-state=random:$(SIM_SEED) --two-state-module fakeram7_64x256 $(1) $(2) > $(3) 2>&1

# The same run, recording the activity of the design under test as SAIF from one time to
# another, in ns, and ending there.
# $(call simulate_window,FILES,PLUSARGS,LOG,SAIF,FROM_NS,TO_NS)
simulate_window = POPPY="$(POPPY)" SIM_THREADS=$(SIM_THREADS) SIM_SEED=$(SIM_SEED) SIM_INCLUDE="$(SIM_INCLUDE)" \
	tools/sim_window.sh $(3) $(4) $(5) $(6) $(1) $(2)
