# metal-only change on a routed level, tried on one spare group of each level
# The routed layouts are no prerequisites, so that a trial never starts the flow, and a
# missing layout stops it.
TRIAL := $(BUILD)/trial
TRIAL_LEVELS := ls_quad ls_sched ukiah_ls
TRIAL_CORES ?= 4

define trial_level
.PHONY: trial-$(1)
trial-$(1):
	@test -f $$(PNR_DIR)/$(1)/10_finish.odb || { echo "no routed layout $$(PNR_DIR)/$(1)/10_finish.odb"; exit 1; }
	@rm -f $$(TRIAL)/$(1)/10_finish.* && mkdir -p $$(TRIAL)/$(1)
	LEVEL=$(1) PLATFORM_DIR=$$(PNR_PLATFORM) OUT_DIR=$$(TRIAL)/$(1) BLOCK_DIR=$$(PNR_DIR) CLK_PERIOD=$$(LAYOUT_PERIOD_$(1)) SDC=constraints/$(1)/layout.sdc \
		START=$$(PNR_DIR)/$(1)/10_finish.odb EDITS=eco/trial/$(1).edits \
		$$(call pnr_run,flow/metal_eco.tcl,$$(TRIAL)/$(1)/metal_eco.log) \
		|| { tail -20 $$(TRIAL)/$(1)/metal_eco.log; rm -f $$(TRIAL)/$(1)/10_finish.*; exit 1; }
	grep -E '^(metal_eco (nets|loads|rerouted)|route_violations|wiring_faults)' $$(TRIAL)/$(1)/metal_eco.log
endef
$(foreach level,$(TRIAL_LEVELS),$(eval $(call trial_level,$(level))))

.PHONY: trial trial-signoff
trial: $(addprefix trial-,$(TRIAL_LEVELS))

trial-signoff:
	status=0; for level in $(TRIAL_LEVELS); do \
		$(SIGNOFF) run eco/trial/$$level.toml -D base=$(PNR_DIR) -D trial=$(TRIAL) -j $(TRIAL_CORES) --only frozen \
			--out $(TRIAL)/signoff/$$level || status=1; \
	done; exit $$status

# release 1.3: the write error change on each top of release 1.2, with every other wire held
# The edits leave the other wires in place, a scratch session on the DEF routes the touched
# nets on the change's layers with the rest held as special wiring, and their wires are
# spliced back and checked in a session of their own. The scratch route does not see corner and
# end-of-line spacing to held wires, and can short a branch to a held wire at a pin. So the
# nets that the scratch route's or the whole layout's check names are routed again with the
# change, and a branch in a violation starts from the next nearest old pin, round by round,
# until neither check finds a violation.
# The routed tops are no prerequisites, so that the change never starts the flow.
ECO1_LAYERS := M2 M4
ECO1_ROUNDS := 8
ECO1_START_base := $(PNR_DIR)
ECO1_START_final := $(FINAL_PNR)
ECO1_OUT_base := $(BUILD)/eco1/ukiah_ls
ECO1_OUT_final := $(BUILD)/eco1-final/ukiah_ls

define eco1_layout
.PHONY: eco1-layout-$(1)
eco1-layout-$(1):
	@test -f $$(ECO1_START_$(1))/ukiah_ls/10_finish.odb || { echo "no routed top $$(ECO1_START_$(1))/ukiah_ls/10_finish.odb"; exit 1; }
	rm -rf $$(ECO1_OUT_$(1)) && mkdir -p $$(ECO1_OUT_$(1)) && : > $$(ECO1_OUT_$(1))/reroute.txt && : > $$(ECO1_OUT_$(1))/branches.txt
	round=1; while :; do \
		echo "eco1 round $$$$round, neighbours rerouted: $$$$(wc -w < $$(ECO1_OUT_$(1))/reroute.txt)"; \
		LEVEL=ukiah_ls PLATFORM_DIR=$$(PNR_PLATFORM) OUT_DIR=$$(ECO1_OUT_$(1)) BLOCK_DIR=$$(ECO1_START_$(1)) \
			CLK_PERIOD=$$(LAYOUT_PERIOD_ukiah_ls) SDC=constraints/ukiah_ls/layout.sdc START=$$(ECO1_START_$(1))/ukiah_ls/10_finish.odb \
			EDITS=eco/eco1/ukiah_ls.edits REROUTE=$$(ECO1_OUT_$(1))/reroute.txt HOLD_WIRES=1 ROUTE_LAYERS="$$(ECO1_LAYERS)" \
			$$(call pnr_run,flow/metal_eco.tcl,$$(ECO1_OUT_$(1))/edit.log) || { tail -20 $$(ECO1_OUT_$(1))/edit.log; exit 1; }; \
		if LEVEL=ukiah_ls PLATFORM_DIR=$$(PNR_PLATFORM) OUT_DIR=$$(ECO1_OUT_$(1)) BLOCK_DIR=$$(ECO1_START_$(1)) \
			DEF=$$(ECO1_OUT_$(1))/eco_edited.def NETS=$$(ECO1_OUT_$(1))/eco_nets.txt \
			BRANCH_SKIPS=$$(ECO1_OUT_$(1))/branches.txt ROUTE_LAYERS="$$(ECO1_LAYERS)" \
			$$(OPENROAD) -threads $$(PNR_THREADS) -no_init -no_splash -exit flow/metal_eco_route.tcl \
			> $$(ECO1_OUT_$(1))/route.log 2>&1; then \
			python3 flow/splice_def.py $$(ECO1_OUT_$(1))/eco_edited.def $$(ECO1_OUT_$(1))/eco_route.def \
				$$(ECO1_OUT_$(1))/eco_nets.txt $$(ECO1_OUT_$(1))/eco_spliced.def || exit 1; \
			if LEVEL=ukiah_ls PLATFORM_DIR=$$(PNR_PLATFORM) OUT_DIR=$$(ECO1_OUT_$(1)) BLOCK_DIR=$$(ECO1_START_$(1)) \
				CLK_PERIOD=$$(LAYOUT_PERIOD_ukiah_ls) SDC=constraints/ukiah_ls/layout.sdc DEF=$$(ECO1_OUT_$(1))/eco_spliced.def \
				$$(call pnr_run,flow/metal_eco_finish.tcl,$$(ECO1_OUT_$(1))/finish.log); then break; fi; \
			grep -E '^(route_violations|wiring_faults|Loop|Overlap)' $$(ECO1_OUT_$(1))/finish.log; \
			rm -f $$(ECO1_OUT_$(1))/10_finish.*; \
			python3 flow/eco_neighbours.py $$(ECO1_OUT_$(1))/10_finish_drc.rpt $$(ECO1_OUT_$(1))/reroute.txt \
				$$(ECO1_OUT_$(1))/branches.txt || exit 1; \
		else \
			grep -E '^(route_violations|route_branch|Error)' $$(ECO1_OUT_$(1))/route.log; \
			python3 flow/eco_neighbours.py $$(ECO1_OUT_$(1))/eco_route_drc.rpt $$(ECO1_OUT_$(1))/reroute.txt \
				$$(ECO1_OUT_$(1))/branches.txt || exit 1; \
		fi; \
		round=$$$$((round + 1)); [ $$$$round -le $$(ECO1_ROUNDS) ] || { echo "eco1: still not clean after $$(ECO1_ROUNDS) rounds"; exit 1; }; \
	done
	grep -E '^(metal_eco|metal_eco_route (nets|branch)|route_|wiring_faults)' $$(ECO1_OUT_$(1))/edit.log \
		$$(ECO1_OUT_$(1))/route.log $$(ECO1_OUT_$(1))/finish.log
endef
$(foreach revision,base final,$(eval $(call eco1_layout,$(revision))))

.PHONY: eco1-layout
eco1-layout: eco1-layout-base eco1-layout-final

ECO1_LEFS_base := $(PNR_BLOCK_LEFS_ukiah_ls)
ECO1_GDS_base := $(PNR_GDS_ukiah_ls)
ECO1_LEFS_final := $(FINAL_TOP_LEFS)
ECO1_GDS_final := $(FINAL_TOP_GDS)

define eco1_gds
.PHONY: eco1-gds-$(1)
eco1-gds-$(1):
	@test -f $$(ECO1_OUT_$(1))/10_finish.def || { echo "no changed top $$(ECO1_OUT_$(1))/10_finish.def"; exit 1; }
	$$(KLAYOUT) -zz -r flow/merge_gds.py -rd def=$$(ECO1_OUT_$(1))/10_finish.def -rd out=$$(ECO1_OUT_$(1))/ukiah_ls.gds \
		-rd lyt=$$(PNR_PLATFORM)/KLayout/asap7.lyt -rd empty="$$(PNR_SRAMS)" \
		-rd lefs="$$(PNR_LEFS) $$(ECO1_LEFS_$(1))" -rd gds="$$(PNR_KIT_GDS) $$(ECO1_GDS_$(1))" \
		> $$(ECO1_OUT_$(1))/gds.log 2>&1 || { tail -20 $$(ECO1_OUT_$(1))/gds.log; rm -f $$(ECO1_OUT_$(1))/ukiah_ls.gds; exit 1; }
	tail -1 $$(ECO1_OUT_$(1))/gds.log
endef
$(foreach revision,base final,$(eval $(call eco1_gds,$(revision))))

.PHONY: eco1-gds eco1-masks
eco1-gds: eco1-gds-base eco1-gds-final

# masks that the change altered, layer by layer against release 1.2's GDS
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
eco1-masks:
	$(KLAYOUT_PYTHON) scripts/compare_masks.py $(PNR_DIR)/ukiah_ls/ukiah_ls.gds $(ECO1_OUT_base)/ukiah_ls.gds \
		--technology $(PNR_PLATFORM)/KLayout/asap7.lyt --out $(ECO1_OUT_base)/masks.csv
	$(KLAYOUT_PYTHON) scripts/compare_masks.py $(FINAL_PNR)/ukiah_ls/ukiah_ls.gds $(ECO1_OUT_final)/ukiah_ls.gds \
		--technology $(PNR_PLATFORM)/KLayout/asap7.lyt --out $(ECO1_OUT_final)/masks.csv

# chain list of each changed top: release 1.2's list with the chains that the change lengthens
# The scan check traces the changed netlist against it.
define eco1_chains
$$(ECO1_OUT_$(1))/scan_chains.txt: $$(ECO1_START_$(1))/ukiah_ls/scan_chains.txt eco/eco1/scan_chains.edits
	@test -f $$(ECO1_OUT_$(1))/10_finish.def || { echo "no changed top $$(ECO1_OUT_$(1))/10_finish.def"; exit 1; }
	awk 'NR == FNR { if ($$$$1 !~ /^#/ && NF == 5 && $$$$2 == "length" && $$$$4 == "parity") { length_of[$$$$1] = $$$$3; \
		parity_of[$$$$1] = $$$$5 } else if ($$$$1 !~ /^#/ && NF) { bad = 1 } next } \
		$$$$1 in length_of { $$$$3 = length_of[$$$$1]; $$$$6 = "parity"; $$$$7 = parity_of[$$$$1]; found[$$$$1] = 1 } { print } \
		END { for (chain in length_of) if (!(chain in found)) bad = 1; exit bad }' eco/eco1/scan_chains.edits $$< > $$@.new \
		|| { echo "eco/eco1/scan_chains.edits names a chain that $$< lacks, or has an unreadable line"; rm -f $$@.new; exit 1; }
	mv $$@.new $$@
endef
$(foreach revision,base final,$(eval $(call eco1_chains,$(revision))))

.PHONY: eco1-chains
eco1-chains: $(ECO1_OUT_base)/scan_chains.txt $(ECO1_OUT_final)/scan_chains.txt

# hand-off views of each changed top, written as the flow writes release 1.2's top views
# BLOCK_DIR is the folder of the partitions that the top ships on. These rules read routed files
# only, and a missing changed top stops them rather than starting its layout.
define eco1_views
$$(ECO1_OUT_$(1))/10_finish.odb $$(ECO1_OUT_$(1))/10_finish.def:
	@echo "no changed top $$@, which eco1-layout-$(1) writes"; exit 1

$$(ECO1_OUT_$(1))/10_finish.spef: $$(ECO1_OUT_$(1))/10_finish.odb $$(ECO1_OUT_$(1))/10_finish.def scripts/extract_parasitics.tcl
	LEVEL=ukiah_ls PLATFORM_DIR=$$(PNR_PLATFORM) OUT_DIR=$$(ECO1_OUT_$(1)) BLOCK_DIR=$$(ECO1_START_$(1)) \
		DEF=$$(ECO1_OUT_$(1))/10_finish.def SPEF=$$@.new $$(OPENROAD) -threads 4 -no_init -no_splash \
		-exit scripts/extract_parasitics.tcl > $$(ECO1_OUT_$(1))/extract.log 2>&1 \
		|| { tail -20 $$(ECO1_OUT_$(1))/extract.log; rm -f $$@.new; exit 1; }
	mv $$@.new $$@

$$(ECO1_OUT_$(1))/abstract/ukiah_ls_%.lib: $$(ECO1_OUT_$(1))/10_finish.odb $$(ECO1_OUT_$(1))/10_finish.spef flow/abstract.tcl
	@mkdir -p $$(@D)
	LEVEL=ukiah_ls PLATFORM_DIR=$$(PNR_PLATFORM) OUT_DIR=$$(ECO1_OUT_$(1)) BLOCK_DIR=$$(ECO1_START_$(1)) \
		CLK_PERIOD=$$(LAYOUT_PERIOD_ukiah_ls) SDC=constraints/ukiah_ls/layout.sdc CORNER=$$* SPEF=$$(ECO1_OUT_$(1))/10_finish.spef \
		$$(call pnr_run,flow/abstract.tcl,$$(ECO1_OUT_$(1))/abstract_$$*.log) \
		|| { tail -20 $$(ECO1_OUT_$(1))/abstract_$$*.log; rm -f $$@; exit 1; }

$$(ECO1_OUT_$(1))/abstract/ukiah_ls.lef: $$(ECO1_OUT_$(1))/abstract/ukiah_ls_SS.lib
	@test -f $$@

$$(ECO1_OUT_$(1))/abstract/ukiah_ls_%.spef: $$(ECO1_OUT_$(1))/abstract/ukiah_ls_%.lib
	@test -f $$@

.PHONY: eco1-views-$(1)
eco1-views-$(1): $$(ECO1_OUT_$(1))/abstract/ukiah_ls.lef $$(foreach corner,$$(PNR_CORNERS), \
	$$(ECO1_OUT_$(1))/abstract/ukiah_ls_$$(corner).lib $$(ECO1_OUT_$(1))/abstract/ukiah_ls_$$(corner).spef)
endef
$(foreach revision,base final,$(eval $(call eco1_views,$(revision))))

.PHONY: eco1-views
eco1-views: eco1-views-base eco1-views-final
