include tools/sim.mk

CHECKS ?= $(BUILD)/checks
YOSYS ?= yosys
OPENROAD ?= openroad
STA ?= sta
CHECK_LEVELS := ls_quad ls_sched ukiah_ls

# routed layout of each level, and the folder that holds the partitions' views for the top
CHECK_BLOCK_DIR ?= $(BUILD)/pnr
$(foreach level,$(CHECK_LEVELS),$(eval CHECK_LAYOUT_$(level) ?= $(BUILD)/pnr/$(level)))

.PHONY: checks check-scan check-xcheck check-idle-power
checks: check-scan check-xcheck check-idle-power

# cell models for gate-level runs
# Each Liberty cell becomes a zero-delay module with its function, flip-flops as nonblocking
# registers, so that no clock tree depth can race the data in a run without delays.
CELL_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))
CHECK_CELLS := $(CHECKS)/cells/cells.v
ICG_MODEL ?= sim/asap7_icg.v
CHECK_MODELS = $(CHECK_CELLS) $(ICG_MODEL) sim/fakeram7_64x256.sv

$(CHECK_CELLS): scripts/checks.mk
	@mkdir -p $(@D)
	@test -n "$(CELL_LIBERTY)" || { echo "no Liberty files under $(FLOW_HOME)/platforms/asap7/lib/NLDM"; exit 1; }
	$(YOSYS) -q -l $(@D)/yosys.log -p "$(foreach file,$(CELL_LIBERTY),read_liberty -ignore_miss_func $(file);) write_verilog -noattr $@.new"
	mv $@.new $@

# scan shift through every chain
SCAN_NETLIST_ls_quad ?= $(CHECK_LAYOUT_ls_quad)/10_finish.v
SCAN_NETLIST_ls_sched ?= $(CHECK_LAYOUT_ls_sched)/10_finish.v
SCAN_NETLIST_ukiah_ls ?= $(CHECK_LAYOUT_ukiah_ls)/10_finish.v
SCAN_CHAINS_ls_quad ?= $(CHECK_LAYOUT_ls_quad)/scan_chains.txt
SCAN_CHAINS_ls_sched ?= $(CHECK_LAYOUT_ls_sched)/scan_chains.txt
SCAN_CHAINS_ukiah_ls ?= $(CHECK_LAYOUT_ukiah_ls)/scan_chains.txt
SCAN_FILES_ls_quad = $(SCAN_NETLIST_ls_quad)
SCAN_FILES_ls_sched = $(SCAN_NETLIST_ls_sched)
SCAN_FILES_ukiah_ls = $(SCAN_NETLIST_ukiah_ls) $(SCAN_NETLIST_ls_sched) $(SCAN_NETLIST_ls_quad)
SCAN_MAX_LENGTH := 400

define scan_level
.PHONY: check-scan-$(1)
check-scan-$(1): $$(CHECK_CELLS)
	@rm -rf $$(CHECKS)/scan/$(1) && mkdir -p $$(CHECKS)/scan/$(1)
	python3 scripts/sim_cells.py --netlist $$(SCAN_FILES_$(1)) --models $$(CHECK_MODELS) -o $$(CHECKS)/scan/$(1)/physical.v
	python3 scripts/scan_chains.py trace --top $(1) --netlist $$(SCAN_FILES_$(1)) --cells $$(CHECK_CELLS) \
		--package rtl/ls_pkg.sv --chains $$(SCAN_CHAINS_$(1)) --max-length $$(SCAN_MAX_LENGTH) \
		--out $$(CHECKS)/scan/$(1)
	width=$$$$(cat $$(CHECKS)/scan/$(1)/width); flush=$$$$(cat $$(CHECKS)/scan/$(1)/flush); \
		$$(call simulate,scan_shift_tb,SCAN_TOP=$(1) SCAN_WIDTH=$$$$width, \
		tb/scan_shift_tb.sv $$(CHECK_MODELS) $$(CHECKS)/scan/$(1)/physical.v $$(SCAN_FILES_$(1)), \
		+flush=$$$$flush,$$(CHECKS)/scan/$(1)/shift.log) || { tail -20 $$(CHECKS)/scan/$(1)/shift.log; exit 1; }
	python3 scripts/scan_chains.py compare --out $$(CHECKS)/scan/$(1) --log $$(CHECKS)/scan/$(1)/shift.log
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_level,$(level))))

check-scan: $(addprefix check-scan-,$(CHECK_LEVELS))

# four-state run of the RTL from an unknown start
# XCHECK_OVERRIDE names files that replace the RTL files of the same name.
XCHECK_OVERRIDE ?=
XCHECK_SOURCES = $(foreach file,$(SOURCES_ukiah_ls),$(or $(filter %/$(notdir $(file)),$(XCHECK_OVERRIDE)),$(file)))

XCHECK_BENCH ?= tb/xcheck_tb.sv

check-xcheck:
	@rm -rf $(CHECKS)/xcheck && mkdir -p $(CHECKS)/xcheck
	$(call simulate,xcheck_tb,,$(XCHECK_SOURCES) $(ICG_MODEL) sim/fakeram7_64x256.sv $(XCHECK_BENCH),, \
		$(CHECKS)/xcheck/xcheck.log) || { grep -v '^XCHECK' $(CHECKS)/xcheck/xcheck.log | tail -20; \
		grep '^XCHECK' $(CHECKS)/xcheck/xcheck.log | tail -20; exit 1; }
	@grep -x 'XCHECK PASS' $(CHECKS)/xcheck/xcheck.log || { tail -20 $(CHECKS)/xcheck/xcheck.log; exit 1; }

# four-state run of the routed netlists from an unknown start, with the cells' zero-delay models
XCHECK_NETLISTS = $(SCAN_FILES_ukiah_ls)

.PHONY: check-xcheck-netlist
check-xcheck-netlist: $(CHECK_CELLS)
	@rm -rf $(CHECKS)/xcheck-netlist && mkdir -p $(CHECKS)/xcheck-netlist
	python3 scripts/sim_cells.py --netlist $(XCHECK_NETLISTS) --models $(CHECK_MODELS) -o $(CHECKS)/xcheck-netlist/physical.v
	$(call simulate,xcheck_tb,,$(CHECK_MODELS) $(CHECKS)/xcheck-netlist/physical.v $(XCHECK_NETLISTS) rtl/ls_pkg.sv \
		$(XCHECK_BENCH),,$(CHECKS)/xcheck-netlist/xcheck.log) || { grep '^XCHECK' $(CHECKS)/xcheck-netlist/xcheck.log | tail -20; exit 1; }
	@grep -x 'XCHECK PASS' $(CHECKS)/xcheck-netlist/xcheck.log || { tail -20 $(CHECKS)/xcheck-netlist/xcheck.log; exit 1; }

# The write error change's four-state bench on release 1.2's base netlists must fail on the
# refused write.
XCHECK_NETLIST_BAD := $(CHECKS)/xcheck-netlist-bad
.PHONY: check-xcheck-netlist-bad
check-xcheck-netlist-bad:
	! $(MAKE) --no-print-directory check-xcheck-netlist CHECKS=$(XCHECK_NETLIST_BAD) XCHECK_BENCH=eco1/tb/xcheck_tb.sv \
		CHECK_LAYOUT_ukiah_ls=$(BUILD)/pnr/ukiah_ls CHECK_LAYOUT_ls_sched=$(BUILD)/pnr/ls_sched CHECK_LAYOUT_ls_quad=$(BUILD)/pnr/ls_quad
	grep -q 'XCHECK FAIL cycle [0-9]*: STATUS bit 2 reads 0 after a refused write, expected 1' \
		$(XCHECK_NETLIST_BAD)/xcheck-netlist/xcheck.log
	@echo "the missing write error bit was found"

# idle standard-cell power against the sustained workload's
# The netlists and layouts are copied first, so that every step reads the same files while
# the flow may rewrite them. Layout products are never prerequisites here, so that a check
# never starts the flow, and a missing file fails the check.
POWER_NETLIST_ls_quad ?= $(SCAN_NETLIST_ls_quad)
POWER_NETLIST_ls_sched ?= $(SCAN_NETLIST_ls_sched)
POWER_NETLIST_ukiah_ls ?= $(SCAN_NETLIST_ukiah_ls)
POWER_SPEF_ls_quad ?= $(CHECK_LAYOUT_ls_quad)/abstract/ls_quad_TT.spef
POWER_SPEF_ls_sched ?= $(CHECK_LAYOUT_ls_sched)/abstract/ls_sched_TT.spef
POWER_SPEF_ukiah_ls ?= $(LAYOUT_CHECK_EXTRACTED)
POWER_LIMIT := 0.15
POWER_MIN_ANNOTATED := 0.95
POWER_SUPPLY_V := 0.7
POWER := $(CHECKS)/power

# The final revision's runs take +final, which sets the testbench's expectations for it.
# The bench runs at the grade's core clock period, CLK_PERIOD in ps, as the SDC that the
# power sessions read.
CHECK_BENCH_PLUSARGS ?=
CHECK_BENCH_PERIOD_NS = $(shell awk -v ps='$(CLK_PERIOD)' 'BEGIN { if (ps + 0 > 0) print ps / 1000 }')
POWER_PLUSARGS = $(strip +test=workload +period_ns=$(CHECK_BENCH_PERIOD_NS) $(CHECK_BENCH_PLUSARGS))
POWER_NETLISTS = $(foreach level,$(CHECK_LEVELS),$(POWER)/inputs/$(level).v)
CHECK_BENCH ?= tb/ukiah_ls_tb.sv
POWER_BENCH = rtl/ls_pkg.sv tb/ls_tb_pkg.sv $(CHECK_BENCH) $(CHECK_MODELS) $(POWER)/physical.v $(POWER_NETLISTS)

$(POWER)/inputs.txt: FORCE
	@rm -rf $(POWER) && mkdir -p $(POWER)/inputs
	$(foreach level,$(CHECK_LEVELS),cp $(POWER_NETLIST_$(level)) $(POWER)/inputs/$(level).v && \
		$(if $(POWER_SPEF_$(level)),cp $(POWER_SPEF_$(level)) $(POWER)/$(level).spef,cp $(POWER_DEF_$(level)) $(POWER)/inputs/$(level).def) && ) true
	cd $(POWER)/inputs && sha256sum * > ../inputs.txt

# With POWER_SPEF_NAME empty, parasitics are estimated from the placement in POWER_DEF_NAME.
define power_parasitics
$$(POWER)/$(1).spef: $$(POWER)/inputs.txt scripts/placed_parasitics.tcl
	@test -f $$@ || { LEVEL=$(1) PLATFORM_DIR=$$(FLOW_HOME)/platforms/asap7 BLOCK_DIR=$$(CHECK_BLOCK_DIR) OUT_DIR=$$(POWER) \
		DEF=$$(POWER)/inputs/$(1).def SPEF=$$@.new $$(OPENROAD) -no_init -no_splash -threads 4 \
		-exit scripts/placed_parasitics.tcl > $$@.log 2>&1 && mv $$@.new $$@; } || { tail -20 $$@.log; exit 1; }
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call power_parasitics,$(level))))
POWER_SPEFS = $(foreach level,$(CHECK_LEVELS),$(POWER)/$(level).spef)

# The reader of the power tool takes escaped instance names literally, so the escapes are
# taken out of the instance lines of the activity file.
define power_window
$$(POWER)/$(1).saif: $$(POWER)/windows.txt
	$$(call simulate_window,$$(POWER_BENCH),$$(POWER_PLUSARGS),$$(POWER)/$(1).log,$$@.raw, \
		$$$$(awk '$$$$1 == "$(1)" { print $$$$2 }' $$<),$$$$(awk '$$$$1 == "$(1)" { print $$$$3 }' $$<))
	sed -E '/^\(INSTANCE /s/\\(.)/\1/g' $$@.raw > $$@ && rm $$@.raw

$$(POWER)/$(1).power: $$(POWER)/$(1).saif $$(POWER_SPEFS) scripts/idle_power.tcl
	LEVEL=ukiah_ls PLATFORM_DIR=$$(FLOW_HOME)/platforms/asap7 BLOCK_DIR=$$(CHECK_BLOCK_DIR) OUT_DIR=$$(POWER) \
		NETLISTS="$$(POWER_NETLISTS)" SAIF=$$< \
		SPEF_TOP=$$(POWER)/ukiah_ls.spef SPEF_QUAD=$$(POWER)/ls_quad.spef SPEF_SCHED=$$(POWER)/ls_sched.spef \
		$$(STA) -no_init -no_splash -threads 4 -exit scripts/idle_power.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	mv $$@.log $$@
endef
$(foreach window,workload idle,$(eval $(call power_window,$(window))))

# The whole workload runs on the netlists first: it must pass, and it gives the windows.
$(POWER)/windows.txt: $(POWER)/inputs.txt $(CHECK_CELLS)
	@test -n "$(CHECK_BENCH_PERIOD_NS)" || { echo "no core clock period: CLK_PERIOD is '$(CLK_PERIOD)'"; exit 1; }
	python3 scripts/sim_cells.py --netlist $(POWER_NETLISTS) --models $(CHECK_MODELS) -o $(POWER)/physical.v
	$(call simulate_bench,$(POWER_BENCH),$(POWER_PLUSARGS),$(POWER)/bench.log) || { tail -20 $(POWER)/bench.log; exit 1; }
	python3 scripts/idle_power.py windows --log $(POWER)/bench.log > $@.new
	mv $@.new $@

check-idle-power: $(POWER)/workload.power $(POWER)/idle.power
	python3 scripts/idle_power.py ratio --workload $(POWER)/workload.power --idle $(POWER)/idle.power \
		--windows $(POWER)/windows.txt --limit $(POWER_LIMIT) --min-annotated $(POWER_MIN_ANNOTATED) \
		--supply-v $(POWER_SUPPLY_V) \
		> $(POWER)/idle_power.txt; status=$$?; cat $(POWER)/idle_power.txt; exit $$status

# repair cells of each routed level by the endpoints they feed
# The layouts and the partitions' timing views are read where the flow left them, so that
# the count never starts the flow, and a missing file fails it.
HOLD_CELLS_LIBERTY = $(CELL_LIBERTY) $(foreach sram,$(PNR_SRAMS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(sram).lib) \
	$(foreach level,$(PNR_PARTITIONS),$(CHECK_BLOCK_DIR)/$(level)/abstract/$(level)_TT.lib)

.PHONY: hold-cells
hold-cells:
	@mkdir -p $(CHECKS) && rm -f $(CHECKS)/hold_cells.csv
	@test -n "$(CELL_LIBERTY)" || { echo "no Liberty files under $(FLOW_HOME)/platforms/asap7/lib/NLDM"; exit 1; }
	python3 scripts/hold_cells.py --def $(foreach level,$(CHECK_LEVELS),$(CHECK_LAYOUT_$(level))/10_finish.def) \
		--liberty $(HOLD_CELLS_LIBERTY) --srams $(PNR_SRAMS) --partitions $(PNR_PARTITIONS) \
		--csv $(CHECKS)/hold_cells.csv > $(CHECKS)/hold_cells.txt; status=$$?; cat $(CHECKS)/hold_cells.txt; exit $$status

# pins of the final revision against the base
PINS_BASE ?= $(BUILD)/pnr
PINS_FINAL ?= $(BUILD)/pnr-final
PINS_TOP_BASE ?= $(PINS_BASE)/ukiah_ls/10_finish.def
PINS_TOP_FINAL ?= $(PINS_FINAL)/ukiah_ls/10_finish.def
pins_views = $(foreach level,$(PNR_PARTITIONS),--lef $(1)/$(level)/abstract/$(level).lef $(2)/$(level)/abstract/$(level).lef) \
	--def $(3) $(4)

.PHONY: check-pins check-pins-bad
check-pins:
	@mkdir -p $(CHECKS) && rm -f $(CHECKS)/pins.txt
	python3 scripts/compare_pins.py $(call pins_views,$(PINS_BASE),$(PINS_FINAL),$(PINS_TOP_BASE),$(PINS_TOP_FINAL)) \
		--report $(CHECKS)/pins.txt

# The scheduler's clk pin is moved north by one M6 track (0.064 um) in a copy of its view,
# and the comparison must fail on that pin alone.
PINS_BAD := $(CHECKS)/pins_bad
check-pins-bad:
	@rm -rf $(PINS_BAD) && mkdir -p $(PINS_BAD)
	awk '$$1 == "PIN" { inside = ($$2 == "clk") } inside && $$1 == "RECT" { $$3 = sprintf("%.3f", $$3 + 0.064); \
		$$5 = sprintf("%.3f", $$5 + 0.064) } { print }' $(PINS_BASE)/ls_sched/abstract/ls_sched.lef > $(PINS_BAD)/ls_sched.lef
	! python3 scripts/compare_pins.py --lef $(PINS_BASE)/ls_sched/abstract/ls_sched.lef $(PINS_BAD)/ls_sched.lef \
		--report $(PINS_BAD)/pins.txt
	test "$$(grep -c ' moved from ' $(PINS_BAD)/pins.txt)" = 1 && grep -q '^ls_sched: pin clk moved from ' $(PINS_BAD)/pins.txt \
		&& test "$$(tail -1 $(PINS_BAD)/pins.txt)" = FAIL
	@echo "the moved pin was found"

# pins of both revisions against a release
# The release's pins are kept as a listing in runs/, because its views are not committed.
# A listing is written from the views of a whole build, base and final revision.
PINS_RELEASE ?= 1.1
PINS_RELEASE_LISTING ?= runs/pins-release-$(PINS_RELEASE).txt
PINS_LISTING_FROM ?= $(BUILD)
PINS_LISTING ?= $(CHECKS)/pins_listing.txt
PINS_LISTING_COMMIT ?= $(shell git -C $(abspath $(PINS_LISTING_FROM)/..) rev-parse --short=7 HEAD 2>/dev/null)
pins_levels = $(foreach level,$(PNR_PARTITIONS),--lef $(level) $(1)/$(level)/abstract/$(level).lef) \
	--lef ls_sched_final $(2)/ls_sched/abstract/ls_sched.lef \
	--def ukiah_ls $(or $(3),$(1)/ukiah_ls/10_finish.def) --def ukiah_ls_final $(or $(4),$(2)/ukiah_ls/10_finish.def)

.PHONY: pins-listing check-pins-release check-pins-release-bad
pins-listing:
	@test -n "$(PINS_LISTING_COMMIT)" || { echo "no commit found for $(PINS_LISTING_FROM)"; exit 1; }
	@mkdir -p $(dir $(PINS_LISTING))
	python3 scripts/compare_pins.py $(call pins_levels,$(PINS_LISTING_FROM)/pnr,$(PINS_LISTING_FROM)/pnr-final) \
		--title "generated by make pins-listing with scripts/compare_pins.py from release $(PINS_RELEASE), commit $(PINS_LISTING_COMMIT)" \
		--write-listing $(PINS_LISTING)

check-pins-release:
	@mkdir -p $(CHECKS) && rm -f $(CHECKS)/pins_release.txt
	python3 scripts/compare_pins.py --listing $(PINS_RELEASE_LISTING) \
		$(call pins_levels,$(PINS_BASE),$(PINS_FINAL),$(PINS_TOP_BASE),$(PINS_TOP_FINAL)) --report $(CHECKS)/pins_release.txt

# A listing is written from the views, the scheduler's clk pin is moved north by one M6 track
# (0.064 um) in a copy of it, and the copy against the same views must fail on that pin alone.
PINS_RELEASE_BAD := $(CHECKS)/pins_release_bad
check-pins-release-bad:
	@rm -rf $(PINS_RELEASE_BAD) && mkdir -p $(PINS_RELEASE_BAD)
	python3 scripts/compare_pins.py $(call pins_levels,$(PINS_BASE),$(PINS_FINAL)) --title "listing with one pin moved" \
		--write-listing $(PINS_RELEASE_BAD)/listing.txt
	awk '$$1 == "ls_sched" && $$2 == "pin" && $$3 == "clk" && $$6 == "shape" { $$10 = sprintf("%.3f", $$10 + 0.064); \
		$$12 = sprintf("%.3f", $$12 + 0.064) } { print }' $(PINS_RELEASE_BAD)/listing.txt > $(PINS_RELEASE_BAD)/moved.txt
	test "$$(diff $(PINS_RELEASE_BAD)/listing.txt $(PINS_RELEASE_BAD)/moved.txt | grep -c '^>')" = 1
	! python3 scripts/compare_pins.py --listing $(PINS_RELEASE_BAD)/moved.txt $(call pins_levels,$(PINS_BASE),$(PINS_FINAL)) \
		--report $(PINS_RELEASE_BAD)/pins_release.txt
	test "$$(grep -vc -e ' (LEF): ' -e ' (DEF): ' $(PINS_RELEASE_BAD)/pins_release.txt)" = 2 \
		&& grep -q '^ls_sched: pin clk moved from ' $(PINS_RELEASE_BAD)/pins_release.txt \
		&& test "$$(tail -1 $(PINS_RELEASE_BAD)/pins_release.txt)" = FAIL
	@echo "the moved pin was found"

# spare cell groups against the plan and the record of their insertion
# The final top is an ECO of the base top and keeps its spares, so it is held to the base
# top's record.
SPARES := $(CHECKS)/spares
$(foreach level,$(CHECK_LEVELS),$(eval SPARES_DEF_$(level) ?= $$(CHECK_LAYOUT_$(level))/10_finish.def))
$(foreach level,$(CHECK_LEVELS),$(eval SPARES_RECORD_$(level) ?= $$(CHECK_LAYOUT_$(level))/spares.csv))

# SPARES_EDITS_<level> names the metal change made on a level, whose spares count as used.
define spares_level
.PHONY: check-spares-$(1)
check-spares-$(1):
	@mkdir -p $$(SPARES)
	python3 scripts/check_spares.py --level $(1) --def $$(SPARES_DEF_$(1)) --record $$(SPARES_RECORD_$(1)) \
		$$(if $$(SPARES_EDITS_$(1)),--edits $$(SPARES_EDITS_$(1))) > $$(SPARES)/$(1).txt; status=$$$$?; \
		cat $$(SPARES)/$(1).txt; exit $$$$status
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call spares_level,$(level))))

.PHONY: check-spares check-spares-bad
check-spares:
	@rm -f $(SPARES)/summary.txt; failed=; for level in $(CHECK_LEVELS); do \
		$(MAKE) --no-print-directory check-spares-$$level || failed="$$failed $$level"; \
		grep -v -e '^  ' -e "^$$level: " $(SPARES)/$$level.txt | sed "s/^/$$level /" >> $(SPARES)/summary.txt; \
	done; echo; cat $(SPARES)/summary.txt; \
	if [ -n "$$failed" ]; then echo "spare cells failed:$$failed"; exit 1; fi

# One spare of the quadrant is removed with its connections, and one input of another group
# is taken off its tie net. The check must fail, and its faults beyond those of the intact
# layout must name these two and nothing else, but for one distance fault. Each of the
# quadrant's groups is needed to keep its cells within reach, so the group left incomplete
# leaves some cell beyond the distance.
SPARES_BAD := $(CHECKS)/spares_bad
SPARES_BAD_LEVEL := ls_quad
SPARES_BAD_REMOVED := spare_g04_nand21
SPARES_BAD_FLOATING := spare_g07_xor20 B
check-spares-bad:
	@rm -rf $(SPARES_BAD) && mkdir -p $(SPARES_BAD)
	cp $(SPARES_DEF_$(SPARES_BAD_LEVEL)) $(SPARES_BAD)/intact.def
	-python3 scripts/check_spares.py --level $(SPARES_BAD_LEVEL) --def $(SPARES_BAD)/intact.def \
		--record $(SPARES_RECORD_$(SPARES_BAD_LEVEL)) > $(SPARES_BAD)/intact.txt
	awk -v removed="$(SPARES_BAD_REMOVED)" -v floating="$(SPARES_BAD_FLOATING)" \
		'$$1 == "COMPONENTS" && NF == 3 { $$2 = $$2 - 1 } $$1 == "-" && $$2 == removed { next } \
		$$1 == "NETS" { nets = 1 } nets { gsub("\\( " removed " [^ ]+ \\) ?", ""); gsub("\\( " floating " \\) ?", "") } \
		{ print }' $(SPARES_BAD)/intact.def > $(SPARES_BAD)/bad.def
	! python3 scripts/check_spares.py --level $(SPARES_BAD_LEVEL) --def $(SPARES_BAD)/bad.def \
		--record $(SPARES_RECORD_$(SPARES_BAD_LEVEL)) > $(SPARES_BAD)/bad.txt
	cat $(SPARES_BAD)/bad.txt
	grep '^  ' $(SPARES_BAD)/intact.txt | LC_ALL=C sort > $(SPARES_BAD)/intact.faults
	grep '^  ' $(SPARES_BAD)/bad.txt | LC_ALL=C sort > $(SPARES_BAD)/bad.faults
	LC_ALL=C comm -13 $(SPARES_BAD)/intact.faults $(SPARES_BAD)/bad.faults > $(SPARES_BAD)/new.faults
	LC_ALL=C comm -23 $(SPARES_BAD)/intact.faults $(SPARES_BAD)/bad.faults > $(SPARES_BAD)/gone.faults
	master=$$(awk '$$1 == "-" && $$2 == "$(SPARES_BAD_REMOVED)" { print $$3; exit }' $(SPARES_BAD)/intact.def); \
		group=$$(echo $(SPARES_BAD_REMOVED) | sed -E 's/^spare_g([0-9]+)_.*/\1/'); \
		test -n "$$master" && test "$$(tail -1 $(SPARES_BAD)/bad.txt)" = FAIL && test ! -s $(SPARES_BAD)/gone.faults \
		&& test "$$(grep -cv '^  distance: ' $(SPARES_BAD)/new.faults)" = 4 \
		&& test "$$(grep -c '^  distance: ' $(SPARES_BAD)/new.faults)" -le 1 \
		&& grep -qx '  kept: $(SPARES_BAD_REMOVED) removed' $(SPARES_BAD)/new.faults \
		&& grep -qx '  tied: $(SPARES_BAD_FLOATING) open' $(SPARES_BAD)/new.faults \
		&& grep -qxE "  count: $$master [0-9]+ of [0-9]+" $(SPARES_BAD)/new.faults \
		&& grep -qxE "  count: group $$group holds $$master [0-9]+ of [0-9]+" $(SPARES_BAD)/new.faults \
		|| { echo "faults beyond the intact layout's:"; cat $(SPARES_BAD)/new.faults; exit 1; }
	@echo "the removed spare and the floating input were found"

# spare cells of the changed tops of release 1.3
# The spares named on the left of the change's edits count as used, and must be exactly the
# ones found connected in the layout. The rest of each group is held to the plan as on the
# base top. Both changed tops keep the base top's spares and its record.
SPARES_ECO1_EDITS ?= eco/eco1/ukiah_ls.edits
SPARES_ECO1_RECORD ?= $(PNR_DIR)/ukiah_ls/spares.csv

define spares_eco1
.PHONY: check-spares-eco1-$(1)
check-spares-eco1-$(1):
	@mkdir -p $$(SPARES)
	python3 scripts/check_spares.py --level ukiah_ls --def $$(ECO1_OUT_$(1))/10_finish.def --record $$(SPARES_ECO1_RECORD) \
		--edits $$(SPARES_ECO1_EDITS) > $$(SPARES)/eco1_$(1).txt; status=$$$$?; cat $$(SPARES)/eco1_$(1).txt; exit $$$$status
endef
$(foreach revision,base final,$(eval $(call spares_eco1,$(revision))))

.PHONY: check-spares-eco1 check-spares-eco1-bad
check-spares-eco1:
	@rm -f $(SPARES)/eco1_summary.txt; failed=; for revision in base final; do \
		$(MAKE) --no-print-directory check-spares-eco1-$$revision || failed="$$failed $$revision"; \
		grep -v -e '^  ' -e '^ukiah_ls: ' $(SPARES)/eco1_$$revision.txt | sed "s/^/eco1 $$revision /" >> $(SPARES)/eco1_summary.txt; \
	done; echo; cat $(SPARES)/eco1_summary.txt; \
	if [ -n "$$failed" ]; then echo "spare cells of the changed tops failed:$$failed"; exit 1; fi

# Two copies of the changed base top. In the first an unused spare of group 8 is removed with
# its connections, in a group whose loss leaves the largest distance as it was. In the second
# an unused input of group 8 moves to group 9's low tie, and the high tie that the change
# uses is taken off its net. The check must fail on each, with exactly these faults beyond
# those of the intact layout.
SPARES_ECO1_BAD := $(CHECKS)/spares_eco1_bad
SPARES_ECO1_BAD_REMOVED := spare_g08_xnor20
SPARES_ECO1_BAD_MOVED := spare_g08_inv0 A
SPARES_ECO1_BAD_TIE := spare_g09_tielo0 L
SPARES_ECO1_BAD_OPENED := spare_g09_tiehi0 H
spares_eco1_check = python3 scripts/check_spares.py --level ukiah_ls --def $(SPARES_ECO1_BAD)/$(1).def \
	--record $(SPARES_ECO1_RECORD) --edits $(SPARES_ECO1_EDITS) > $(SPARES_ECO1_BAD)/$(1).txt
spares_eco1_faults = grep '^  ' $(SPARES_ECO1_BAD)/$(1).txt | LC_ALL=C sort > $(SPARES_ECO1_BAD)/$(1).faults
spares_eco1_new = LC_ALL=C comm -13 $(SPARES_ECO1_BAD)/intact.faults $(SPARES_ECO1_BAD)/$(1).faults > $(SPARES_ECO1_BAD)/$(1).new; \
	LC_ALL=C comm -23 $(SPARES_ECO1_BAD)/intact.faults $(SPARES_ECO1_BAD)/$(1).faults > $(SPARES_ECO1_BAD)/$(1).gone
check-spares-eco1-bad:
	@rm -rf $(SPARES_ECO1_BAD) && mkdir -p $(SPARES_ECO1_BAD)
	cp $(ECO1_OUT_base)/10_finish.def $(SPARES_ECO1_BAD)/intact.def
	-$(call spares_eco1_check,intact)
	$(call spares_eco1_faults,intact)

	awk -v removed="$(SPARES_ECO1_BAD_REMOVED)" '$$1 == "COMPONENTS" && NF == 3 { $$2 = $$2 - 1 } \
		$$1 == "-" && $$2 == removed { next } $$1 == "NETS" { nets = 1 } nets { gsub("\\( " removed " [^ ]+ \\) ?", "") } \
		{ print }' $(SPARES_ECO1_BAD)/intact.def > $(SPARES_ECO1_BAD)/removed.def
	! $(call spares_eco1_check,removed)
	cat $(SPARES_ECO1_BAD)/removed.txt
	$(call spares_eco1_faults,removed); $(call spares_eco1_new,removed)
	master=$$(awk '$$1 == "-" && $$2 == "$(SPARES_ECO1_BAD_REMOVED)" { print $$3; exit }' $(SPARES_ECO1_BAD)/intact.def); \
		group=$$(echo $(SPARES_ECO1_BAD_REMOVED) | sed -E 's/^spare_g([0-9]+)_.*/\1/'); \
		test -n "$$master" && test "$$(tail -1 $(SPARES_ECO1_BAD)/removed.txt)" = FAIL \
		&& test ! -s $(SPARES_ECO1_BAD)/removed.gone && test "$$(wc -l < $(SPARES_ECO1_BAD)/removed.new)" = 3 \
		&& grep -qx '  kept: $(SPARES_ECO1_BAD_REMOVED) removed' $(SPARES_ECO1_BAD)/removed.new \
		&& grep -qxE "  count: $$master [0-9]+ of [0-9]+" $(SPARES_ECO1_BAD)/removed.new \
		&& grep -qxE "  count: group $$group holds $$master 0 of 1" $(SPARES_ECO1_BAD)/removed.new \
		|| { echo "faults beyond the intact layout's:"; cat $(SPARES_ECO1_BAD)/removed.new; exit 1; }

	awk -v moved="$(SPARES_ECO1_BAD_MOVED)" -v tie="$(SPARES_ECO1_BAD_TIE)" -v opened="$(SPARES_ECO1_BAD_OPENED)" \
		'$$1 == "NETS" { nets = 1 } nets { gsub("\\( " moved " \\) ?", ""); gsub("\\( " opened " \\) ?", "") } \
		nets && index($$0, "( " tie " )") { sub(/ \(/, " ( " moved " ) (") } { print }' \
		$(SPARES_ECO1_BAD)/intact.def > $(SPARES_ECO1_BAD)/moved.def
	! $(call spares_eco1_check,moved)
	cat $(SPARES_ECO1_BAD)/moved.txt
	$(call spares_eco1_faults,moved); $(call spares_eco1_new,moved)
	test "$$(tail -1 $(SPARES_ECO1_BAD)/moved.txt)" = FAIL \
		&& test ! -s $(SPARES_ECO1_BAD)/moved.gone && test "$$(wc -l < $(SPARES_ECO1_BAD)/moved.new)" = 4 \
		&& grep -qx '  used: $(word 1,$(SPARES_ECO1_BAD_OPENED)) named in the edits, not connected' $(SPARES_ECO1_BAD)/moved.new \
		&& grep -qx '  used: $(word 1,$(SPARES_ECO1_BAD_MOVED)) connected, not named in the edits' $(SPARES_ECO1_BAD)/moved.new \
		&& grep -qx '  used: $(word 1,$(SPARES_ECO1_BAD_TIE)) connected, not named in the edits' $(SPARES_ECO1_BAD)/moved.new \
		&& grep -qx '  open: $(SPARES_ECO1_BAD_TIE) drives $(SPARES_ECO1_BAD_MOVED)' $(SPARES_ECO1_BAD)/moved.new \
		|| { echo "faults beyond the intact layout's:"; cat $(SPARES_ECO1_BAD)/moved.new; exit 1; }
	@echo "the removed spare, the moved input and the opened tie were found"
