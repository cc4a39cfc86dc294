# The checks leave the including Makefile's default goal as it was.
LAYOUT_CHECK_DEFAULT_GOAL := $(.DEFAULT_GOAL)

LAYOUT_CHECK_DIR ?= $(CHECKS)
LAYOUT_CHECK_TOP := ukiah_ls
LAYOUT_CHECK_PARTITIONS := ls_sched ls_quad
LAYOUT_CHECK_LEVELS := $(LAYOUT_CHECK_TOP) $(LAYOUT_CHECK_PARTITIONS)
LAYOUT_CHECK_MODES := func shift
LAYOUT_CHECK_CORNERS := SS FF
LAYOUT_CHECK_NETS := VDD VSS
LAYOUT_CHECK_OPENROAD ?= openroad
LAYOUT_CHECK_STA ?= sta
LAYOUT_CHECK_PYTHON ?= python3
LAYOUT_CHECK_THREADS ?= 4
LAYOUT_CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_CHECK_FLOW := flow/setup.tcl flow/util.tcl flow/settings/common.tcl

# A net that drives more register and macro clock pins than this has no tree below it.
LAYOUT_CHECK_TREE_FANOUT ?= 64

# With LAYOUT_CHECK_FINAL=1, as for sign-off, a figure that rests on an estimate fails.
LAYOUT_CHECK_FINAL ?=
layout_check_results = $(LAYOUT_CHECK_PYTHON) scripts/check_results.py $(if $(LAYOUT_CHECK_FINAL),--final)

# $(call layout_check_run,TOOL,SCRIPT,LOG)
layout_check_run = $(1) -threads $(LAYOUT_CHECK_THREADS) -no_init -no_splash -exit $(2) > $(3) 2>&1 \
	|| { tail -20 $(3); rm -f $@; exit 1; }
layout_check_env = PLATFORM_DIR=$(LAYOUT_CHECK_PLATFORM) BLOCK_DIR=$(CHECK_BLOCK_DIR) OUT_DIR=$(LAYOUT_CHECK_DIR)/$(1)

# inputs
# Netlists, layouts and parasitics are copied when their content changes, so that every
# session reads the same files while the flow may rewrite them. No check starts the flow,
# and a missing input fails the check. Each level is read as routed, with the partitions'
# parasitics from their views and the top's extracted below.
LAYOUT_CHECK_INPUTS := $(LAYOUT_CHECK_DIR)/inputs
LAYOUT_CHECK_EXTRACTED := $(LAYOUT_CHECK_DIR)/parasitics/$(LAYOUT_CHECK_TOP)_extracted.spef
$(foreach level,$(LAYOUT_CHECK_PARTITIONS),$(foreach corner,$(LAYOUT_CHECK_CORNERS), \
	$(eval LAYOUT_CHECK_SPEF_$(level)_$(corner) ?= $(CHECK_LAYOUT_$(level))/abstract/$(level)_$(corner).spef)))
$(foreach corner,$(LAYOUT_CHECK_CORNERS),$(eval LAYOUT_CHECK_SPEF_$(LAYOUT_CHECK_TOP)_$(corner) ?= $(LAYOUT_CHECK_EXTRACTED)))
define layout_check_copy
$(2): FORCE
	@mkdir -p $$(@D)
	@test -f "$(1)" || { echo "missing input $(2): '$(1)'"; exit 1; }
	@cmp -s $(1) $$@ || cp $(1) $$@
endef
define layout_check_level
LAYOUT_CHECK_NETLIST_$(1) ?= $$(CHECK_LAYOUT_$(1))/10_finish.v
LAYOUT_CHECK_DEF_$(1) ?= $$(CHECK_LAYOUT_$(1))/10_finish.def
$$(eval $$(call layout_check_copy,$$(LAYOUT_CHECK_NETLIST_$(1)),$$(LAYOUT_CHECK_INPUTS)/$(1).v))
$$(eval $$(call layout_check_copy,$$(LAYOUT_CHECK_DEF_$(1)),$$(LAYOUT_CHECK_INPUTS)/$(1).def))
$$(foreach corner,$$(LAYOUT_CHECK_CORNERS),$$(eval $$(call layout_check_copy,$$(LAYOUT_CHECK_SPEF_$(1)_$$(corner)),$$(LAYOUT_CHECK_INPUTS)/$(1)_$$(corner).spef)))
endef
$(foreach level,$(LAYOUT_CHECK_LEVELS),$(eval $(call layout_check_level,$(level))))
LAYOUT_CHECK_NETLISTS := $(foreach level,$(LAYOUT_CHECK_LEVELS),$(LAYOUT_CHECK_INPUTS)/$(level).v)

# parasitics
# LAYOUT_CHECK_SPEF_LEVEL_CORNER gives each level's extracted parasitics at each corner.
# LAYOUT_CHECK_PARASITICS=estimate takes placement estimates from each level's DEF instead,
# one set for every corner, and none leaves wires out.
LAYOUT_CHECK_PARASITICS ?= extracted
layout_check_spef = $(strip $(if $(filter extracted,$(LAYOUT_CHECK_PARASITICS)),$(LAYOUT_CHECK_INPUTS)/$(1)_$(2).spef, \
	$(if $(filter estimate,$(LAYOUT_CHECK_PARASITICS)),$(LAYOUT_CHECK_DIR)/parasitics/$(1).spef)))
define layout_check_estimate
$$(LAYOUT_CHECK_DIR)/parasitics/$(1).spef: $$(LAYOUT_CHECK_INPUTS)/$(1).def constraints/$(1)/func.sdc \
		scripts/placed_parasitics.tcl $$(LAYOUT_CHECK_FLOW) flow/settings/$(1).tcl
	@mkdir -p $$(@D)
	LEVEL=$(1) $$(call layout_check_env,parasitics) DEF=$$< SPEF=$$@ \
		$$(call layout_check_run,$$(LAYOUT_CHECK_OPENROAD),scripts/placed_parasitics.tcl,$$(@:.spef=.log))
endef
$(foreach level,$(LAYOUT_CHECK_LEVELS),$(eval $(call layout_check_estimate,$(level))))

# The platform's rules hold one process corner, so the top's single extraction serves every
# corner, as each partition's does in its views. The idle power check reads it too. Wires
# that reach no pin mean that the top was routed against another view of a partition, so
# the extraction fails on them.
$(LAYOUT_CHECK_EXTRACTED): $(LAYOUT_CHECK_INPUTS)/$(LAYOUT_CHECK_TOP).def scripts/extract_parasitics.tcl \
		$(LAYOUT_CHECK_FLOW) flow/settings/$(LAYOUT_CHECK_TOP).tcl
	@mkdir -p $(@D)
	LEVEL=$(LAYOUT_CHECK_TOP) $(call layout_check_env,parasitics) DEF=$< SPEF=$@.new \
		$(call layout_check_run,$(LAYOUT_CHECK_OPENROAD),scripts/extract_parasitics.tcl,$(@:.spef=.log))
	@unordered=$$(grep -c 'ODB-0395' $(@:.spef=.log)); test "$$unordered" = 0 || { grep -m 3 'RCX-0114' $(@:.spef=.log); \
		echo "$$unordered nets of the top have wires that reach no pin"; rm -f $@.new; exit 1; }
	mv $@.new $@
$(foreach corner,$(LAYOUT_CHECK_CORNERS),$(eval $(LAYOUT_CHECK_INPUTS)/$(LAYOUT_CHECK_TOP)_$(corner).spef: \
	$(filter $(LAYOUT_CHECK_EXTRACTED),$(LAYOUT_CHECK_SPEF_$(LAYOUT_CHECK_TOP)_$(corner)))))
$(POWER)/inputs.txt: $(filter $(LAYOUT_CHECK_EXTRACTED),$(foreach level,$(LAYOUT_CHECK_LEVELS),$(POWER_SPEF_$(level))))

# flat sessions over every level
# $(call layout_check_flat,CHECK,CORNER,SCRIPT,ENVIRONMENT)
define layout_check_flat
@mkdir -p $(@D)
$(call layout_check_env,$(1)) CORNER=$(2) PARASITICS=$(LAYOUT_CHECK_PARASITICS) SEQ_DIR=$(HANDOFF_LIBERTY) \
	CLOCK_TREE_FANOUT=$(LAYOUT_CHECK_TREE_FANOUT) RESULT=$@ REPORT=$(@:.txt=.rpt) $(4) \
	$(foreach level,$(LAYOUT_CHECK_LEVELS),NETLIST_$(level)=$(LAYOUT_CHECK_INPUTS)/$(level).v \
	SPEF_$(level)=$(call layout_check_spef,$(level),$(2))) \
	$(call layout_check_run,$(LAYOUT_CHECK_STA),$(3),$(@:.txt=.log))
@test -f $@
endef
layout_check_flat_inputs = $(LAYOUT_CHECK_NETLISTS) $(foreach level,$(LAYOUT_CHECK_LEVELS),$(call layout_check_spef,$(level),$(1))) \
	scripts/flat_design.tcl $(LAYOUT_CHECK_FLOW) flow/settings/$(LAYOUT_CHECK_TOP).tcl $(filter %_$(1)_nldm_220123.lib,$(HANDOFF_SEQ))

# flat timing, one session for each mode and corner
define layout_check_timing
$$(LAYOUT_CHECK_DIR)/timing/$(1)_$(2).txt: $$(call layout_check_flat_inputs,$(2)) constraints/$$(LAYOUT_CHECK_TOP)/$(1).sdc \
		scripts/flat_timing.tcl
	$$(call layout_check_flat,timing,$(2),scripts/flat_timing.tcl,MODE=$(1))
endef
$(foreach mode,$(LAYOUT_CHECK_MODES),$(foreach corner,$(LAYOUT_CHECK_CORNERS),$(eval $(call layout_check_timing,$(mode),$(corner)))))
LAYOUT_CHECK_TIMING := $(foreach mode,$(LAYOUT_CHECK_MODES),$(foreach corner,$(LAYOUT_CHECK_CORNERS),$(LAYOUT_CHECK_DIR)/timing/$(mode)_$(corner).txt))

.PHONY: check-timing
check-timing: $(LAYOUT_CHECK_TIMING)
	$(layout_check_results) timing --modes $(LAYOUT_CHECK_MODES) --corners $(LAYOUT_CHECK_CORNERS) \
		--results $(LAYOUT_CHECK_TIMING) --logs $(LAYOUT_CHECK_TIMING:.txt=.log) > $(LAYOUT_CHECK_DIR)/timing.md; \
		status=$$?; cat $(LAYOUT_CHECK_DIR)/timing.md; exit $$status

# clock skew and insertion delay over every level's registers
define layout_check_clock
$$(LAYOUT_CHECK_DIR)/clock/$(1).txt: $$(call layout_check_flat_inputs,$(1)) constraints/$$(LAYOUT_CHECK_TOP)/func.sdc \
		scripts/clock_tree.tcl
	$$(call layout_check_flat,clock,$(1),scripts/clock_tree.tcl)
endef
$(foreach corner,$(LAYOUT_CHECK_CORNERS),$(eval $(call layout_check_clock,$(corner))))
LAYOUT_CHECK_CLOCK := $(foreach corner,$(LAYOUT_CHECK_CORNERS),$(LAYOUT_CHECK_DIR)/clock/$(corner).txt)

.PHONY: check-clock-tree
check-clock-tree: $(LAYOUT_CHECK_CLOCK)
	$(layout_check_results) clock --insertion clk=595 clk_axi=714 --skew 100 \
		--results $(LAYOUT_CHECK_CLOCK) --logs $(LAYOUT_CHECK_CLOCK:.txt=.log) > $(LAYOUT_CHECK_DIR)/clock_tree.md; \
		status=$$?; cat $(LAYOUT_CHECK_DIR)/clock_tree.md; exit $$status

# every path into and out of release 1.3's write error flag and into the STATUS bit 2 read
# register, setup at SS and hold at FF in each mode
define layout_check_new_paths
$$(LAYOUT_CHECK_DIR)/new_paths/$(1)_$(2).txt: $$(call layout_check_flat_inputs,$(2)) constraints/$$(LAYOUT_CHECK_TOP)/$(1).sdc \
		scripts/new_paths.tcl
	$$(call layout_check_flat,new_paths,$(2),scripts/new_paths.tcl,MODE=$(1))
endef
$(foreach mode,$(LAYOUT_CHECK_MODES),$(foreach corner,$(LAYOUT_CHECK_CORNERS),$(eval $(call layout_check_new_paths,$(mode),$(corner)))))
LAYOUT_CHECK_NEW_PATHS := $(foreach mode,$(LAYOUT_CHECK_MODES),$(foreach corner,$(LAYOUT_CHECK_CORNERS),$(LAYOUT_CHECK_DIR)/new_paths/$(mode)_$(corner).txt))

.PHONY: new-paths
new-paths: $(LAYOUT_CHECK_NEW_PATHS) scripts/new_paths.py
	$(LAYOUT_CHECK_PYTHON) scripts/new_paths.py --results $(LAYOUT_CHECK_NEW_PATHS) > $(LAYOUT_CHECK_DIR)/new_paths.rst; \
		status=$$?; cat $(LAYOUT_CHECK_DIR)/new_paths.rst; exit $$status

# One copy of a result gets a negative slack and another loses its last line, and the table
# must fail on each.
NEW_PATHS_BAD := $(LAYOUT_CHECK_DIR)/new_paths_bad
.PHONY: new-paths-bad
new-paths-bad: $(LAYOUT_CHECK_NEW_PATHS)
	@rm -rf $(NEW_PATHS_BAD) && mkdir -p $(NEW_PATHS_BAD)
	awk '!done && $$1 == "path" { $$4 = -1.5; done = 1 } { print }' $(LAYOUT_CHECK_DIR)/new_paths/func_FF.txt > $(NEW_PATHS_BAD)/negative.txt
	! $(LAYOUT_CHECK_PYTHON) scripts/new_paths.py --results $(NEW_PATHS_BAD)/negative.txt > $(NEW_PATHS_BAD)/negative.rst
	grep -q '^FAIL func hold .*: -1.5 ps$$' $(NEW_PATHS_BAD)/negative.rst
	sed '$$d' $(LAYOUT_CHECK_DIR)/new_paths/shift_SS.txt > $(NEW_PATHS_BAD)/cut.txt
	! $(LAYOUT_CHECK_PYTHON) scripts/new_paths.py --results $(NEW_PATHS_BAD)/cut.txt > $(NEW_PATHS_BAD)/cut.rst
	grep -q 'cut.txt: the session did not finish' $(NEW_PATHS_BAD)/cut.rst
	@echo "the negative slack and the cut result were found"

# hold of the partitions flat and alone, and the earliest arrival at their inputs
# These figures set the hold margin of the flow and the partitions' minimum input budgets.
$(LAYOUT_CHECK_DIR)/hold/flat.txt: $(call layout_check_flat_inputs,FF) constraints/$(LAYOUT_CHECK_TOP)/func.sdc scripts/hold_gap.tcl
	$(call layout_check_flat,hold,FF,scripts/hold_gap.tcl,VIEW=flat)

$(LAYOUT_CHECK_DIR)/hold/arrivals.txt: $(call layout_check_flat_inputs,FF) constraints/$(LAYOUT_CHECK_TOP)/func.sdc \
		scripts/port_arrival.tcl
	$(call layout_check_flat,hold,FF,scripts/port_arrival.tcl,MODE=func)

define layout_check_hold_block
$$(LAYOUT_CHECK_DIR)/hold/$(1).txt: $$(call layout_check_flat_inputs,FF) constraints/$(1)/func.sdc scripts/hold_gap.tcl
	$$(call layout_check_flat,hold,FF,scripts/hold_gap.tcl,VIEW=block LEVEL=$(1))
endef
$(foreach level,$(LAYOUT_CHECK_PARTITIONS),$(eval $(call layout_check_hold_block,$(level))))

.PHONY: hold-budget
hold-budget: $(LAYOUT_CHECK_DIR)/hold/flat.txt $(LAYOUT_CHECK_DIR)/hold/arrivals.txt \
		$(foreach level,$(LAYOUT_CHECK_PARTITIONS),$(LAYOUT_CHECK_DIR)/hold/$(level).txt)
	$(LAYOUT_CHECK_PYTHON) scripts/hold_budget.py --flat $(LAYOUT_CHECK_DIR)/hold/flat.txt \
		--blocks $(foreach level,$(LAYOUT_CHECK_PARTITIONS),$(LAYOUT_CHECK_DIR)/hold/$(level).txt) \
		--arrivals $(LAYOUT_CHECK_DIR)/hold/arrivals.txt > $(LAYOUT_CHECK_DIR)/hold_budget.md; \
		status=$$?; cat $(LAYOUT_CHECK_DIR)/hold_budget.md; exit $$status

# setup slack of the scheduler's grant loop, with its worst path
.PHONY: arbiter-loop
arbiter-loop: $(LAYOUT_CHECK_INPUTS)/ls_sched.v $(LAYOUT_CHECK_INPUTS)/ls_sched_SS.spef scripts/arbiter_loop.tcl
	@mkdir -p $(LAYOUT_CHECK_DIR)
	LEVEL=ls_sched CORNER=SS $(call layout_check_env,loop) NETLIST=$(LAYOUT_CHECK_INPUTS)/ls_sched.v \
		SPEF=$(LAYOUT_CHECK_INPUTS)/ls_sched_SS.spef $(LAYOUT_CHECK_STA) -threads $(LAYOUT_CHECK_THREADS) -no_init -no_splash \
		-exit scripts/arbiter_loop.tcl > $(LAYOUT_CHECK_DIR)/arbiter_loop.log 2>&1 || { tail -20 $(LAYOUT_CHECK_DIR)/arbiter_loop.log; exit 1; }
	grep -v '^Warning' $(LAYOUT_CHECK_DIR)/arbiter_loop.log | sed -n '/^Startpoint/,/slack/p' > $(LAYOUT_CHECK_DIR)/arbiter_loop.txt
	grep -q slack $(LAYOUT_CHECK_DIR)/arbiter_loop.txt && tail -1 $(LAYOUT_CHECK_DIR)/arbiter_loop.txt

# threshold voltage mix of each level's netlist
.PHONY: check-vt
check-vt: $(LAYOUT_CHECK_NETLISTS) scripts/vt_share.py
	$(LAYOUT_CHECK_PYTHON) scripts/vt_share.py --limit-pct 32 --macros fakeram7_64x256,ls_quad,ls_sched \
		$(LAYOUT_CHECK_NETLISTS) > $(LAYOUT_CHECK_DIR)/vt_share.md; status=$$?; cat $(LAYOUT_CHECK_DIR)/vt_share.md; exit $$status

# utilization of each level and the top's plain channels
# The scheduler's target is 49% on the base and 58% with forwarding.
LAYOUT_CHECK_SCHED_UTILIZATION ?= 49
define layout_check_utilization
$$(LAYOUT_CHECK_DIR)/utilization/$(1).log: $$(LAYOUT_CHECK_INPUTS)/$(1).def scripts/utilization.tcl $$(LAYOUT_CHECK_FLOW) \
		flow/settings/$(1).tcl
	@mkdir -p $$(@D)
	LEVEL=$(1) $$(call layout_check_env,utilization) DEF=$$< \
		$$(call layout_check_run,$$(LAYOUT_CHECK_OPENROAD),scripts/utilization.tcl,$$@.new)
	mv $$@.new $$@
endef
$(foreach level,$(LAYOUT_CHECK_LEVELS),$(eval $(call layout_check_utilization,$(level))))
LAYOUT_CHECK_UTILIZATION := $(foreach level,$(LAYOUT_CHECK_LEVELS),$(LAYOUT_CHECK_DIR)/utilization/$(level).log)

.PHONY: check-utilization
check-utilization: $(LAYOUT_CHECK_UTILIZATION)
	$(layout_check_results) utilization --targets ls_quad=52 ls_sched=$(LAYOUT_CHECK_SCHED_UTILIZATION) --tolerance 1 \
		--channels 4 --channel-limit 12 --logs $(LAYOUT_CHECK_UTILIZATION) > $(LAYOUT_CHECK_DIR)/utilization.md; \
		status=$$?; cat $(LAYOUT_CHECK_DIR)/utilization.md; exit $$status

# cell area of the scheduler by class, placed and routed, in both revisions
AREA_TABLE_LAYOUTS ?= base=$(BUILD)/pnr/ls_sched final=$(BUILD)/pnr-final/ls_sched
AREA_TABLE_OUT ?= $(BUILD)/checks/area_table.txt

.PHONY: area-table
area-table: scripts/area_table.py
	@mkdir -p $(dir $(AREA_TABLE_OUT))
	rm -f $(AREA_TABLE_OUT).new; for layout in $(AREA_TABLE_LAYOUTS); do \
		dir=$${layout#*=}; python3 scripts/area_table.py --lef-dir $(PNR_PLATFORM)/lef --label ls_sched_$${layout%%=*} \
			--reference $$dir/3_scan_swap.def --placed $$dir/6_place.def --routed $$dir/10_finish.def \
			>> $(AREA_TABLE_OUT).new || exit 1; \
	done; mv $(AREA_TABLE_OUT).new $(AREA_TABLE_OUT); cat $(AREA_TABLE_OUT)

# the table must stop on an instance that fits no class
AREA_TABLE_BAD := $(BUILD)/checks/area_table_bad
.PHONY: area-table-bad
area-table-bad: scripts/area_table.py
	@mkdir -p $(AREA_TABLE_BAD)
	dir=$(BUILD)/pnr/ls_sched; sed '0,/^ *- rebuffer[0-9]* /s//    - unclassified0 /' $$dir/10_finish.def > $(AREA_TABLE_BAD)/routed.def; \
	grep -q ' - unclassified0 ' $(AREA_TABLE_BAD)/routed.def || { echo "no instance renamed"; exit 1; }; \
	! python3 scripts/area_table.py --lef-dir $(PNR_PLATFORM)/lef --label bad --reference $$dir/3_scan_swap.def \
		--placed $$dir/6_place.def --routed $(AREA_TABLE_BAD)/routed.def

# static IR drop with the stated SRAM mix
# Cell power comes from the workload's activity on the netlists, which the idle power check
# writes, under each level's instance: LAYOUT_CHECK_ACTIVITY names that SAIF or a VCD. With
# LAYOUT_CHECK_ACTIVITY empty, default activities stand in and the drop is an estimate. The
# top takes each partition's cell power from the partition's own run.
LAYOUT_CHECK_IR_CORNER ?= TT
LAYOUT_CHECK_ACTIVITY ?= $(POWER)/workload.saif
LAYOUT_CHECK_SCOPE_ukiah_ls ?= ukiah_ls_tb/dut
LAYOUT_CHECK_SCOPE_ls_sched ?= ukiah_ls_tb/dut/u_sched
LAYOUT_CHECK_SCOPE_ls_quad ?= ukiah_ls_tb/dut/u_quad0
# The stated SRAM power scales with the clock. Each grade's pair, accessed and idle in mW, is
# keyed by its core clock period in ps.
LAYOUT_CHECK_SRAM_MW_$(PERIOD_800) := 2.5 0.2
LAYOUT_CHECK_SRAM_MW_$(PERIOD_900) := 2.81 0.225
LAYOUT_CHECK_ACCESSED_MW = $(word 1,$(LAYOUT_CHECK_SRAM_MW_$(CLK_PERIOD)))
LAYOUT_CHECK_IDLE_MW = $(word 2,$(LAYOUT_CHECK_SRAM_MW_$(CLK_PERIOD)))
LAYOUT_CHECK_IR_DIR := $(LAYOUT_CHECK_DIR)/ir
LAYOUT_CHECK_IR_INPUTS := $(LAYOUT_CHECK_IR_DIR)/inputs
layout_check_ir_activity = $(if $(LAYOUT_CHECK_ACTIVITY),$(LAYOUT_CHECK_IR_INPUTS)/activity$(suffix $(LAYOUT_CHECK_ACTIVITY)))
layout_check_view = $(CHECK_BLOCK_DIR)/$(1)/abstract/$(1)$(2)

# Every run removes the last report and results, copies the layouts, the activity and the
# partitions' views into its own folder, and computes every level again. Make would
# otherwise keep a result that is newer than its copied layout but was computed from an
# earlier one, and the top would take a partition's power from it. A view older than its
# layout fails, because the top would read the pins of another build.
$(LAYOUT_CHECK_IR_DIR)/inputs.txt: FORCE
	@test -n "$(LAYOUT_CHECK_IDLE_MW)" || { echo "no stated SRAM power at a core clock period of '$(CLK_PERIOD)' ps"; exit 1; }
	@rm -rf $(LAYOUT_CHECK_IR_DIR) $(LAYOUT_CHECK_DIR)/ir_drop.md && mkdir -p $(LAYOUT_CHECK_IR_INPUTS)
	$(foreach level,$(LAYOUT_CHECK_PARTITIONS),test ! $(call layout_check_view,$(level),.lef) -ot $(LAYOUT_CHECK_DEF_$(level)) \
		|| { echo "the view $(call layout_check_view,$(level),.lef) is missing or older than $(LAYOUT_CHECK_DEF_$(level))"; exit 1; }; \
		mkdir -p $(LAYOUT_CHECK_IR_INPUTS)/$(level)/abstract && \
		cp $(call layout_check_view,$(level),.lef) $(call layout_check_view,$(level),_$(LAYOUT_CHECK_IR_CORNER).lib) \
		$(LAYOUT_CHECK_IR_INPUTS)/$(level)/abstract/ && ) true
	$(foreach level,$(LAYOUT_CHECK_LEVELS),cp $(LAYOUT_CHECK_DEF_$(level)) $(LAYOUT_CHECK_IR_INPUTS)/$(level).def && ) true
	$(if $(LAYOUT_CHECK_ACTIVITY),cp $(LAYOUT_CHECK_ACTIVITY) $(layout_check_ir_activity))
	cd $(LAYOUT_CHECK_IR_INPUTS) && find . -type f | LC_ALL=C sort | xargs sha256sum > ../inputs.txt.new
	mv $@.new $@

define layout_check_ir
$$(LAYOUT_CHECK_IR_DIR)/$(1)_$(2).txt: $$(LAYOUT_CHECK_IR_DIR)/inputs.txt constraints/$(1)/func.sdc scripts/ir_drop.tcl \
		$$(LAYOUT_CHECK_FLOW) flow/settings/$(1).tcl $(3)
	LEVEL=$(1) PLATFORM_DIR=$$(LAYOUT_CHECK_PLATFORM) BLOCK_DIR=$$(LAYOUT_CHECK_IR_INPUTS) OUT_DIR=$$(LAYOUT_CHECK_IR_DIR) \
		DEF=$$(LAYOUT_CHECK_IR_INPUTS)/$(1).def SDC=constraints/$(1)/func.sdc CORNER=$$(LAYOUT_CHECK_IR_CORNER) NET=$(2) \
		ACCESSED_MW=$$(LAYOUT_CHECK_ACCESSED_MW) IDLE_MW=$$(LAYOUT_CHECK_IDLE_MW) ACTIVITY=$$(layout_check_ir_activity) \
		ACTIVITY_SCOPE=$$(LAYOUT_CHECK_SCOPE_$(1)) \
		PARTITION_RESULTS="$(foreach level,$(LAYOUT_CHECK_PARTITIONS),$(level) $(LAYOUT_CHECK_IR_DIR)/$(level)_VDD.txt)" \
		RESULT=$$@ $$(call layout_check_run,$$(LAYOUT_CHECK_OPENROAD),scripts/ir_drop.tcl,$$(@:.txt=.log))
	@test -f $$@
endef
$(foreach level,$(LAYOUT_CHECK_PARTITIONS),$(foreach net,$(LAYOUT_CHECK_NETS),$(eval $(call layout_check_ir,$(level),$(net)))))
$(foreach net,$(LAYOUT_CHECK_NETS),$(eval $(call layout_check_ir,$(LAYOUT_CHECK_TOP),$(net),\
	$(foreach level,$(LAYOUT_CHECK_PARTITIONS),$(LAYOUT_CHECK_IR_DIR)/$(level)_VDD.txt))))
LAYOUT_CHECK_IR := $(foreach level,$(LAYOUT_CHECK_LEVELS),$(foreach net,$(LAYOUT_CHECK_NETS),$(LAYOUT_CHECK_IR_DIR)/$(level)_$(net).txt))

# The report ends with the hashes of the inputs that its figures come from.
.PHONY: check-ir
check-ir: $(LAYOUT_CHECK_IR)
	$(layout_check_results) ir --top $(LAYOUT_CHECK_TOP) --partitions $(LAYOUT_CHECK_PARTITIONS) --nets $(LAYOUT_CHECK_NETS) \
		--level-pct 1.5 --total-pct 3 --annotated-pct 95 --results $(LAYOUT_CHECK_IR) > $(LAYOUT_CHECK_DIR)/ir_drop.md; \
		status=$$?; { echo; echo "Inputs (sha256):"; echo; sed 's/^/    /' $(LAYOUT_CHECK_IR_DIR)/inputs.txt; } \
		>> $(LAYOUT_CHECK_DIR)/ir_drop.md; cat $(LAYOUT_CHECK_DIR)/ir_drop.md; exit $$status

# The quadrant's supply is run again on the same inputs with each accessed SRAM at 60 mW, and
# the check must fail on that level's drop.
IR_BAD := $(LAYOUT_CHECK_DIR)/ir_bad
IR_BAD_ACCESSED_MW := 60
.PHONY: check-ir-bad
check-ir-bad:
	@test -f $(LAYOUT_CHECK_IR_DIR)/inputs.txt || { echo "no inputs of an earlier drop run in $(LAYOUT_CHECK_IR_DIR)"; exit 1; }
	@rm -rf $(IR_BAD) && mkdir -p $(IR_BAD)
	LEVEL=ls_quad PLATFORM_DIR=$(LAYOUT_CHECK_PLATFORM) BLOCK_DIR=$(LAYOUT_CHECK_IR_INPUTS) OUT_DIR=$(IR_BAD) \
		DEF=$(LAYOUT_CHECK_IR_INPUTS)/ls_quad.def SDC=constraints/ls_quad/func.sdc CORNER=$(LAYOUT_CHECK_IR_CORNER) NET=VDD \
		ACCESSED_MW=$(IR_BAD_ACCESSED_MW) IDLE_MW=$(LAYOUT_CHECK_IDLE_MW) ACTIVITY=$(layout_check_ir_activity) \
		ACTIVITY_SCOPE=$(LAYOUT_CHECK_SCOPE_ls_quad) RESULT=$(IR_BAD)/ls_quad_VDD.txt \
		$(call layout_check_run,$(LAYOUT_CHECK_OPENROAD),scripts/ir_drop.tcl,$(IR_BAD)/ls_quad_VDD.log)
	! $(LAYOUT_CHECK_PYTHON) scripts/check_results.py --final ir --top $(LAYOUT_CHECK_TOP) \
		--partitions $(LAYOUT_CHECK_PARTITIONS) --nets $(LAYOUT_CHECK_NETS) --level-pct 1.5 --total-pct 3 --annotated-pct 95 \
		--results $(filter-out %/ls_quad_VDD.txt,$(LAYOUT_CHECK_IR)) $(IR_BAD)/ls_quad_VDD.txt > $(IR_BAD)/ir_drop.md
	grep -E '^\| ls_quad \| VDD \|' $(IR_BAD)/ir_drop.md
	grep -qE '^- FAIL: ls_quad VDD drops [0-9.]+% at .*, limit 1\.5%$$' $(IR_BAD)/ir_drop.md && tail -1 $(IR_BAD)/ir_drop.md
	@echo "the quadrant's drop with $(IR_BAD_ACCESSED_MW) mW SRAMs was found"

.PHONY: layout-checks
layout-checks: check-timing check-clock-tree check-vt check-utilization check-ir

# every own check on the routed levels
# Each check runs in a make of its own and in this order, so that a failure leaves the rest
# to run and the drop takes the activity that the idle power check has just written.
OWN_CHECKS = $(addprefix check-scan-,$(CHECK_LEVELS)) check-xcheck check-xcheck-netlist check-idle-power check-timing \
	check-clock-tree check-vt check-utilization check-ir check-spares

.PHONY: own-checks
own-checks:
	@failed=; for check in $(OWN_CHECKS); do \
		echo "own check $$check"; $(MAKE) --no-print-directory $$check LAYOUT_CHECK_FINAL=1 || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

# the same checks on the final revision
# Only the scheduler differs. The quadrant's layout serves both revisions, and the final
# partition views stand in one folder, whose quadrant entry links to the base one. The
# final top's chain list and spare record are the base top's, which its ECO keeps.
OWN_CHECKS_FINAL_DIR ?= $(BUILD)/checks-final
OWN_CHECKS_FINAL_PNR ?= $(BUILD)/pnr-final
OWN_CHECKS_FINAL_TOP ?= $(OWN_CHECKS_FINAL_PNR)/ukiah_ls
OWN_CHECKS_FINAL_CHAINS ?= $(OWN_CHECKS_FINAL_TOP)/scan_chains.txt
OWN_CHECKS_FINAL_RTL ?= $(addprefix $(FINAL_RTL)/,$(FINAL_RTL_FILES))

.PHONY: own-checks-final
own-checks-final:
	@test -n "$(OWN_CHECKS_FINAL_RTL)" || { echo "no final RTL files named"; exit 1; }
	$(MAKE) --no-print-directory own-checks CHECKS=$(OWN_CHECKS_FINAL_DIR) CHECK_BLOCK_DIR=$(OWN_CHECKS_FINAL_PNR) \
		CHECK_LAYOUT_ls_sched=$(OWN_CHECKS_FINAL_PNR)/ls_sched CHECK_LAYOUT_ukiah_ls=$(OWN_CHECKS_FINAL_TOP) \
		SCAN_CHAINS_ukiah_ls=$(OWN_CHECKS_FINAL_CHAINS) XCHECK_OVERRIDE="$(OWN_CHECKS_FINAL_RTL)" \
		SPARES_RECORD_ls_sched=$(OWN_CHECKS_FINAL_PNR)/ls_sched/spares.csv SPARES_RECORD_ukiah_ls=$(BUILD)/pnr/ukiah_ls/spares.csv \
		CHECK_BENCH_PLUSARGS=+final LAYOUT_CHECK_SCHED_UTILIZATION=58

# the same checks on the changed tops of release 1.3, and their pins
# Each changed top ships on its revision's partitions, and takes the changed
# register file, its bench and its four-state bench, with the table of the change's paths.
# The spare check counts the spares that the change connects as used, against the base
# top's record.
OWN_CHECKS_ECO1 = $(OWN_CHECKS) new-paths
OWN_CHECKS_ECO1_DIR ?= $(BUILD)/checks-eco1
OWN_CHECKS_FINAL_ECO1_DIR ?= $(BUILD)/checks-final-eco1
OWN_CHECKS_ECO1_RTL := eco1/rtl/ls_axil_regs.sv
own_checks_eco1 = OWN_CHECKS="$(OWN_CHECKS_ECO1)" XCHECK_BENCH=eco1/tb/xcheck_tb.sv CHECK_BENCH=eco1/tb/ukiah_ls_tb.sv \
	SIM_INCLUDE="eco1/tb tb" SPARES_EDITS_ukiah_ls=$(SPARES_ECO1_EDITS) SPARES_RECORD_ukiah_ls=$(SPARES_ECO1_RECORD)

.PHONY: own-checks-eco1 own-checks-final-eco1 check-pins-eco1
own-checks-eco1:
	$(MAKE) --no-print-directory own-checks CHECKS=$(OWN_CHECKS_ECO1_DIR) CHECK_LAYOUT_ukiah_ls=$(ECO1_OUT_base) \
		XCHECK_OVERRIDE="$(OWN_CHECKS_ECO1_RTL)" CHECK_BENCH_PLUSARGS=+release=1.3 $(own_checks_eco1)

own-checks-final-eco1:
	@test -n "$(OWN_CHECKS_FINAL_RTL)" || { echo "no final RTL files named"; exit 1; }
	$(MAKE) --no-print-directory own-checks CHECKS=$(OWN_CHECKS_FINAL_ECO1_DIR) CHECK_BLOCK_DIR=$(OWN_CHECKS_FINAL_PNR) \
		CHECK_LAYOUT_ls_sched=$(OWN_CHECKS_FINAL_PNR)/ls_sched CHECK_LAYOUT_ukiah_ls=$(ECO1_OUT_final) \
		XCHECK_OVERRIDE="$(OWN_CHECKS_FINAL_RTL) $(OWN_CHECKS_ECO1_RTL)" CHECK_BENCH_PLUSARGS="+final +release=1.3" \
		LAYOUT_CHECK_SCHED_UTILIZATION=58 $(own_checks_eco1)

# the own checks at the 900 MHz grade, on the same layouts
# Only the checks whose figures follow the clock period run again, each revision into its own
# folder. Scan, four-state, VT share, utilization and spares read no period, so their 800 MHz
# results stand for both grades.
OWN_CHECKS_GRADE := check-idle-power check-timing check-clock-tree check-ir
own_checks_900 = CLK_PERIOD=$(PERIOD_900) OWN_CHECKS="$(OWN_CHECKS_GRADE)"

.PHONY: own-checks-900 own-checks-final-900 own-checks-eco1-900 own-checks-final-eco1-900
own-checks-900:
	$(MAKE) --no-print-directory own-checks CHECKS=$(BUILD)/checks-900 $(own_checks_900)

own-checks-final-900:
	$(MAKE) --no-print-directory own-checks-final OWN_CHECKS_FINAL_DIR=$(BUILD)/checks-final-900 $(own_checks_900)

own-checks-eco1-900:
	$(MAKE) --no-print-directory own-checks-eco1 OWN_CHECKS_ECO1_DIR=$(BUILD)/checks-eco1-900 $(own_checks_900)

own-checks-final-eco1-900:
	$(MAKE) --no-print-directory own-checks-final-eco1 OWN_CHECKS_FINAL_ECO1_DIR=$(BUILD)/checks-final-eco1-900 \
		$(own_checks_900)

# pins of the changed tops between the revisions and against release 1.1
check-pins-eco1:
	status=0; for check in check-pins check-pins-release; do \
		$(MAKE) --no-print-directory $$check CHECKS=$(BUILD)/checks-eco1 PINS_TOP_BASE=$(ECO1_OUT_base)/10_finish.def \
			PINS_TOP_FINAL=$(ECO1_OUT_final)/10_finish.def || status=1; \
	done; exit $$status

.DEFAULT_GOAL := $(LAYOUT_CHECK_DEFAULT_GOAL)
