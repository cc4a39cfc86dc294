BUILD := build
.DEFAULT_GOAL := all
SIGNOFF := signoff
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Speed grades: the core clock's period in ps, which every SDC reads from CLK_PERIOD. The
# netlists are synthesized at 800 MHz, as in release 1.4, and every level is laid out at
# 900 MHz, whose layouts serve both grades. The own checks read the 800 MHz grade unless
# told otherwise.
PERIOD_800 := 1250
PERIOD_900 := 1111
SYNTH_PERIOD := $(PERIOD_800)
LAYOUT_PERIOD_ls_quad := $(PERIOD_900)
LAYOUT_PERIOD_ls_sched := $(PERIOD_900)
LAYOUT_PERIOD_ukiah_ls := $(PERIOD_900)
export CLK_PERIOD := $(PERIOD_800)

include tools/tools.mk
-include model/model.mk
-include flow/stages.mk
include eco/eco.mk

.DELETE_ON_ERROR:
.PHONY: all synth bench ci signoff FORCE
all: synth

# sources of each level, from its design file
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SOURCES_ls_quad := $(call json_files,designs/ls_quad.json)
SOURCES_ls_sched := $(call json_files,designs/ls_sched.json)
SOURCES_ukiah_ls := $(call json_files,design.json)
BOXES_ukiah_ls := ls_sched ls_quad
LEVELS := ls_quad ls_sched ukiah_ls

# A stage reruns when the hash of its inputs' contents and its command changes, not
# their dates. The stamp is rewritten only then.
# $(call input_hash,FILES,COMMAND)
define input_hash
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(2)' '$(TOOL_VERSIONS)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

FORCE:

# synthesis
define synth_level
SYNTH_COMMAND_$(1) = CLK_PERIOD=$$(SYNTH_PERIOD) $$(call synthesize,$(1),constraints/$(1)/func.sdc,$$(BOXES_$(1)),$$(SOURCES_$(1)))

$$(BUILD)/stamp/synth-$(1): FORCE
	$$(call input_hash,$$(SOURCES_$(1)) constraints/$(1)/func.sdc tools/synth.tcl,$$(SYNTH_COMMAND_$(1)))

$$(BUILD)/synth/$(1)/$(1).v: $$(BUILD)/stamp/synth-$(1)
	@mkdir -p $$(@D)
	$$(SYNTH_COMMAND_$(1)) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	cp constraints/$(1)/func.sdc $$(@D)/$(1).sdc
	cat $$(@D)/summary.txt

.PHONY: synth-$(1)
synth-$(1): $$(BUILD)/synth/$(1)/$(1).v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

synth: $(addprefix synth-,$(LEVELS))

# equivalence of the quadrant's last netlist with its RTL
EQ_NETLIST_ls_quad ?= $(BUILD)/pnr/ls_quad/6_place.v
include tools/equiv.mk

# sign-off command
bench:
	$(SIGNOFF) run signoff/ukiah_ls.toml --only lock,design,bench,coverage,mutants

# the write error change: its own bench runs, and mutants of the changed register file
.PHONY: bench-eco1
bench-eco1:
	status=0; for config in ukiah_ls_eco1 ukiah_ls_final_eco1; do \
		$(SIGNOFF) run signoff/$$config.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$$config-bench || status=1; \
	done; exit $$status

# reference model
.PHONY: test-model
test-model:
	python3 -m pytest -q tests

EARLY_ls_quad ?= $(BUILD)/pnr/ls_quad/6_place.def
EARLY_ls_sched ?= $(BUILD)/pnr/ls_sched/6_place.def
EARLY_ukiah_ls ?= $(BUILD)/pnr/ukiah_ls/6_place.def

# the placed DEF and netlist come with the placed database
$(BUILD)/pnr/%/6_place.def: $(BUILD)/pnr/%/6_place.odb
	@test -f $@
$(BUILD)/pnr/%/6_place.v: $(BUILD)/pnr/%/6_place.odb
	@test -f $@

define early_level
.PHONY: early-$(1)
early-$(1): $$(EARLY_$(1))
	$$(SIGNOFF) run signoff/$(1).toml --early $$(EARLY_$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call early_level,$(level))))

# the partitions' early sign-off at the 900 MHz grade, on the same placed layouts
EARLY_900 := ls_quad ls_sched
.PHONY: $(addprefix early-900-,$(EARLY_900))
$(foreach level,$(EARLY_900),$(eval early-900-$(level): $$(EARLY_$(level)); \
	$$(SIGNOFF) run signoff/$(level)_900.toml --early $$(EARLY_$(level))))

CI_FLOW ?= $(addprefix check-place-,$(LEVELS))
ci: test-model grade-configs-check bench bench-eco1 check-final-rtl check-eco1-sources $(addprefix early-,$(LEVELS)) \
	$(addprefix early-900-,$(EARLY_900)) $(CI_FLOW) equiv-ls_quad

# the 900 MHz grade's configurations follow the 800 MHz ones
.PHONY: grade-configs grade-configs-check
grade-configs:
	python3 scripts/grade_configs.py
grade-configs-check:
	python3 scripts/grade_configs.py --check

# every level of both revisions to GDS and its hand-off views, the changed tops of release 1.3,
# the whole sign-off of each configuration and its release run, then the project's own checks
# on each revision at both grades and the quadrants' hold budget, and the hand-off
# constraints read alone against the figures that the sign-off runs recorded
# A top's run needs its partitions' runs, so the runs follow that order, and each release run
# follows its configuration's record run. The own checks of each revision share the same
# jobs on the same layouts. Each set runs its checks one after another on up to four
# cores, so two sets come first and the tops then start one at a time as jobs free up.
# The hand-off constraints are read against the recorded figures once every record run has
# ended, beside the release runs. On the layouts of run 017, one sign-off run on all 15
# cores peaked at 11.7 GiB (partition) and 13.6 GiB (top, in routing, with 9.8 GiB through
# drc), and one set of own checks at 7.7 GiB in its power simulations. Four jobs at once,
# each sign-off run on four cores, keep the cores busy and, with the tops' peaks apart,
# the machine under 40 GiB.
# The 900 MHz grade's configurations sign off the same layouts as their 800 MHz twins.
SIGNOFF_CONFIGS_900 := ls_quad_900 ls_sched_900 ls_sched_final_900 ukiah_ls_eco1_900 ukiah_ls_final_eco1_900
SIGNOFF_CONFIGS := $(LEVELS) ls_sched_final ukiah_ls_final ukiah_ls_eco1 ukiah_ls_final_eco1 $(SIGNOFF_CONFIGS_900)
SIGNOFF_JOBS ?= 4
SIGNOFF_CORES ?= 4
SIGNOFF_OWN_CHECKS_FIRST := own-checks own-checks-900
SIGNOFF_OWN_CHECKS := own-checks-final own-checks-eco1 own-checks-final-eco1 \
	own-checks-final-900 own-checks-eco1-900 own-checks-final-eco1-900 hold-budget

# The layouts are built in steps, each a make of its own that shares the jobs of make -j, because
# the change's stages read routed files without naming them as prerequisites.
SIGNOFF_STEPS ?= "handoff-base handoff-final" "eco1-synth eco1-layout" "eco1-gds eco1-chains eco1-views" eco1-masks \
	"handoff-eco1 handoff-final-eco1"
signoff:
	for step in $(SIGNOFF_STEPS); do $(MAKE) $$step || exit 1; done
	status=0; $(MAKE) -k -j$(SIGNOFF_JOBS) $(SIGNOFF_OWN_CHECKS_FIRST) signoff-runs $(SIGNOFF_OWN_CHECKS) || status=1; \
	$(MAKE) -k -j$(SIGNOFF_JOBS) check-handoff-sdc check-pins-release check-pins-eco1 signoff-releases || status=1; \
	exit $$status

SIGNOFF_NEEDS_ukiah_ls := ls_quad ls_sched
SIGNOFF_NEEDS_ukiah_ls_eco1 := ls_quad ls_sched
SIGNOFF_NEEDS_ukiah_ls_final := ls_quad ls_sched_final
SIGNOFF_NEEDS_ukiah_ls_final_eco1 := ls_quad ls_sched_final
SIGNOFF_NEEDS_ukiah_ls_eco1_900 := ls_quad ls_sched ls_quad_900 ls_sched_900
SIGNOFF_NEEDS_ukiah_ls_final_eco1_900 := ls_quad ls_sched_final ls_quad_900 ls_sched_final_900
define signoff_run
.PHONY: signoff-run-$(1)
signoff-run-$(1): $$(addprefix signoff-run-,$$(SIGNOFF_NEEDS_$(1)))
	@mkdir -p $$(BUILD)/signoff-runs && rm -f $$(BUILD)/signoff-runs/$(1).status
	$$(SIGNOFF) run signoff/$(1).toml -j $$(SIGNOFF_CORES) --record > $$(BUILD)/signoff-runs/$(1).log 2>&1; \
		echo $$$$? > $$(BUILD)/signoff-runs/$(1).status; tail -n 1 $$(BUILD)/signoff-runs/$(1).log
endef
$(foreach config,$(SIGNOFF_CONFIGS),$(eval $(call signoff_run,$(config))))

# release run of each configuration, in a folder of its own
# make signoff runs these in a make of its own after the record runs, so they name no record
# run as a prerequisite, which that make would run again.
define signoff_release
.PHONY: signoff-release-$(1)
signoff-release-$(1):
	@mkdir -p $$(BUILD)/signoff-releases && rm -f $$(BUILD)/signoff-releases/$(1).status
	$$(SIGNOFF) run signoff/$(1).toml -j $$(SIGNOFF_CORES) --release --out $$(BUILD)/signoff-releases/$(1) > $$(BUILD)/signoff-releases/$(1).log 2>&1; \
		echo $$$$? > $$(BUILD)/signoff-releases/$(1).status; tail -n 1 $$(BUILD)/signoff-releases/$(1).log
endef
$(foreach config,$(SIGNOFF_CONFIGS),$(eval $(call signoff_release,$(config))))

# A failed partition run still lets its tops run, and the runs fail together at the end.
# $(call signoff_statuses,FOLDER)
signoff_statuses = status=0; for config in $(SIGNOFF_CONFIGS); do \
		echo "$$config: exit $$(cat $(1)/$$config.status 2>/dev/null || echo none), \
			$$(tail -n 1 $(1)/$$config.log 2>/dev/null)"; \
		test "$$(cat $(1)/$$config.status 2>/dev/null)" = 0 || status=1; \
	done; exit $$status
.PHONY: signoff-runs signoff-releases
signoff-runs: $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))
	@$(call signoff_statuses,$(BUILD)/signoff-runs)
signoff-releases: $(addprefix signoff-release-,$(SIGNOFF_CONFIGS))
	@$(call signoff_statuses,$(BUILD)/signoff-releases)

# small layout pictures for the documents, made from each level's routed picture, with the
# spare groups framed
.PHONY: pictures
pictures: $(foreach level,$(LEVELS),doc/layout/$(level)_routed.png)
define picture_level
doc/layout/$(1)_routed.png: $$(BUILD)/pnr/$(1)/$(1).png
	@mkdir -p $$(@D)
	draw=$$$$(cat $$<.draw); convert $$< $$$${draw:+-fill none -stroke '#ff00ff' -strokewidth 6 -draw "$$$$draw"} \
		-resize 800x800 -colors 32 PNG8:$$@
endef
$(foreach level,$(LEVELS),$(eval $(call picture_level,$(level))))

-include scripts/checks.mk
-include scripts/handoff.mk
-include scripts/timing.mk
include flow/eco.mk
include flow/metal_eco.mk

# release 1.3's change on the base top, zoomed on the register file's corner: the nets that
# the change routed filled in yellow, the spare cells that it took framed in magenta
ECO1_PICTURE := doc/layout/ukiah_ls_eco1_change.png
$(ECO1_PICTURE): flow/eco1_picture.tcl eco/eco1/ukiah_ls.edits
	@test -f $(ECO1_OUT_base)/10_finish.def || { echo "no changed top $(ECO1_OUT_base)/10_finish.def"; exit 1; }
	LEVEL=ukiah_ls PLATFORM_DIR=$(PNR_PLATFORM) BLOCK_DIR=$(ECO1_START_base) DEF=$(ECO1_OUT_base)/10_finish.def \
		NETS=$(ECO1_OUT_base)/eco_nets.txt EDITS=eco/eco1/ukiah_ls.edits IMAGE=$(ECO1_OUT_base)/change.png RESOLUTION=0.02 \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/eco1_picture.tcl > $(ECO1_OUT_base)/picture.log 2>&1 \
		|| { tail -20 $(ECO1_OUT_base)/picture.log; exit 1; }
	convert $(ECO1_OUT_base)/change.png -fill '#ffff00' -stroke '#ffff00' -strokewidth 10 -draw "$$(cat $(ECO1_OUT_base)/change.png.wires)" \
		-fill none -stroke '#ff00ff' -strokewidth 16 -draw "$$(cat $(ECO1_OUT_base)/change.png.cells)" \
		-resize 900x900 -colors 32 PNG8:$@

# the package at 16 banks: elaboration and testbench runs outside sign-off
BANKS16 := $(BUILD)/banks16
BANKS16_RUNS := "+test=workload" "+test=ordering" "+test=random +seed=1" "+test=registers"
.PHONY: bench-16
bench-16:
	rm -rf $(BANKS16) && mkdir -p $(BANKS16)/rtl
	cp $(SOURCES_ukiah_ls) $(BANKS16)/rtl/
	sed -i 's/localparam int BANKS = 32;/localparam int BANKS = 16;/' $(BANKS16)/rtl/ls_pkg.sv
	grep -q 'localparam int BANKS = 16;' $(BANKS16)/rtl/ls_pkg.sv
	verilator --binary --timing -Wno-fatal -j 4 --top-module ukiah_ls_tb -Mdir $(BANKS16)/obj -Itb \
		sim/asap7_icg.v sim/fakeram7_64x256.sv $(addprefix $(BANKS16)/rtl/,$(notdir $(SOURCES_ukiah_ls))) \
		tb/ls_tb_pkg.sv tb/ukiah_ls_tb.sv > $(BANKS16)/build.log 2>&1 || { tail -20 $(BANKS16)/build.log; exit 1; }
	for run in $(BANKS16_RUNS); do \
		$(BANKS16)/obj/Vukiah_ls_tb $$run +period_ns=1.25 +verilator+quiet > $(BANKS16)/run.log 2>&1; \
		grep FIGURE $(BANKS16)/run.log; \
		result=$$(grep -E '^BENCH (PASS|FAIL)' $(BANKS16)/run.log | tail -1); \
		echo "$$run: $$result"; \
		[ "$$result" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BANKS16)/run.log || exit 1; \
	done
