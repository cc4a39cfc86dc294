GATESYN ?= gatesyn
EQCHECK ?= eqcheck
TOOL_THREADS ?= 8

TOOL_VERSIONS := $(shell $(GATESYN) --version 2>/dev/null; $(EQCHECK) --version 2>/dev/null)

# synthesis: $(call synthesize,TOP,SDC,BLACK_BOXES,SOURCES[,OUT_DIR])
synthesize = $(GATESYN) tools/synth.tcl $(1) $(2) $(or $(5),$(BUILD)/synth/$(1)) $(TOOL_THREADS) "$(3)" $(4)

# equivalence of a netlist with its RTL: $(call eq_reference,TOP,SOURCES,DIR)
eq_reference = $(GATESYN) ref --top $(1) --threads $(TOOL_THREADS) --remove-port scan_out \
	$(addprefix --lib ,$(shell cat $(BUILD)/synth/$(1)/liberty.txt)) \
	--findings $(3)/in/ref.findings -o $(3)/in/ref.v $(2)

# $(call eq_run,DIR): eqcheck refuses links and inputs in its own folder, so it runs
# in the real folder with the inputs in in/
eq_run = (cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1)
