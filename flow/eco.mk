# final revision of the scheduler
FINAL_SYNTH := $(BUILD)/final-synth
FINAL_SOURCES_ls_sched := $(call json_files,designs/ls_sched_final.json)
FINAL_SYNTH_COMMAND_ls_sched = CLK_PERIOD=$(SYNTH_PERIOD) $(call synthesize,ls_sched,constraints/ls_sched/func.sdc,,$(FINAL_SOURCES_ls_sched),$(FINAL_SYNTH)/ls_sched)

# synthesis
$(BUILD)/stamp/final-synth-ls_sched: FORCE
	$(call input_hash,$(FINAL_SOURCES_ls_sched) constraints/ls_sched/func.sdc tools/synth.tcl,$(FINAL_SYNTH_COMMAND_ls_sched))

$(FINAL_SYNTH)/ls_sched/ls_sched.v: $(BUILD)/stamp/final-synth-ls_sched
	@mkdir -p $(@D)
	$(FINAL_SYNTH_COMMAND_ls_sched) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cp constraints/ls_sched/func.sdc $(@D)/ls_sched.sdc
	cat $(@D)/summary.txt

.PHONY: final-synth-ls_sched
final-synth-ls_sched: $(FINAL_SYNTH)/ls_sched/ls_sched.v

# layout
# The final scheduler is an ECO on the base database. The base floorplan, pins, rows, taps
# and grid take the final netlist, and the base flow's stages follow in a folder of their own.
# With ECO_PLACEMENT = guided, cells paired with base cells keep their base places and new
# cells go to the centre of their connections. That placement overflowed in global routing,
# because forwarding joins the write-queue data to the response registers, which the base
# placed up to 70 um apart in the strip. The default therefore places the final netlist
# afresh with the base flow's own placement.
ECO_PLACEMENT ?= placed
FINAL_PNR := $(BUILD)/pnr-final
FINAL_DIR := $(FINAL_PNR)/ls_sched
FINAL_NETLIST := $(FINAL_SYNTH)/ls_sched/ls_sched.v
FINAL_BASE := $(PNR_DIR)/ls_sched
FINAL_ENV = LEVEL=ls_sched REVISION=final PLATFORM_DIR=$(PNR_PLATFORM) OUT_DIR=$(FINAL_DIR) BLOCK_DIR=$(PNR_DIR) \
	NETLIST=$(FINAL_NETLIST) CLK_PERIOD=$(LAYOUT_PERIOD_ls_sched) SDC=constraints/ls_sched/layout.sdc \
	BASE_DIR=$(FINAL_BASE) BASE_NETLIST=$(BUILD)/synth/ls_sched/ls_sched.v

FINAL_STAGES := 2_grid 3_scan_swap 4_global_place 5_scan_stitch 6_place 7_cts 8_groute 9_droute 10_finish
FINAL_SCRIPT_2_grid := flow/eco_netlist.tcl
FINAL_SCRIPT_3_scan_swap := $(PNR_SCRIPT_3_scan_swap)
FINAL_SCRIPT_4_global_place := $(if $(filter guided,$(ECO_PLACEMENT)),flow/eco_guide.tcl flow/eco_util.tcl,$(PNR_SCRIPT_4_global_place))
FINAL_SCRIPT_5_scan_stitch := $(PNR_SCRIPT_5_scan_stitch)
FINAL_SCRIPT_6_place := $(if $(filter guided,$(ECO_PLACEMENT)),flow/eco_place.tcl,$(PNR_SCRIPT_6_place))
FINAL_SCRIPT_7_cts := $(PNR_SCRIPT_7_cts)
FINAL_SCRIPT_8_groute := $(PNR_SCRIPT_8_groute)
FINAL_SCRIPT_9_droute := $(PNR_SCRIPT_9_droute)
FINAL_SCRIPT_10_finish := $(PNR_SCRIPT_10_finish)

# $(call final_stage,STAGE,PREVIOUS)
define final_stage
$$(FINAL_DIR)/$(1).inputs: FORCE | $(if $(2),$$(FINAL_DIR)/$(2).odb,$$(FINAL_NETLIST) $$(FINAL_BASE)/6_place.odb)
	$$(call input_hash,$$(PNR_COMMON) flow/settings/ls_sched.tcl $$(FINAL_SCRIPT_$(1)) $$(FINAL_NETLIST) \
		$$(wildcard constraints/ls_sched/*.sdc) \
		$(if $(2),$$(FINAL_DIR)/$(2).def,$$(FINAL_BASE)/6_place.def $$(BUILD)/synth/ls_sched/ls_sched.v),$$(PNR_VERSION) $$(ECO_PLACEMENT) CLK_PERIOD=$$(LAYOUT_PERIOD_ls_sched))

$$(FINAL_DIR)/$(1).odb: $$(FINAL_DIR)/$(1).inputs
	$$(FINAL_ENV) $$(call pnr_run,$$(firstword $$(FINAL_SCRIPT_$(1))),$$(FINAL_DIR)/$(1).log) \
		|| { tail -20 $$(FINAL_DIR)/$(1).log; rm -f $$@; exit 1; }
endef
$(eval $(call final_stage,2_grid,))
$(foreach stage,$(filter-out 2_grid,$(FINAL_STAGES)),$(eval $(call final_stage,$(stage),$(PNR_PREVIOUS_$(stage)))))

# cells kept, moved and new against the base places
$(FINAL_DIR)/eco_cells_%.txt: $(FINAL_DIR)/%.odb flow/eco_report.tcl flow/eco_util.tcl
	$(FINAL_ENV) STAGE=$* $(call pnr_run,flow/eco_report.tcl,$(FINAL_DIR)/eco_cells_$*.log) \
		|| { tail -20 $(FINAL_DIR)/eco_cells_$*.log; rm -f $@; exit 1; }
	grep -E '^(eco_cells|utilization_pct) ' $(FINAL_DIR)/eco_cells_$*.log | tee $@

# hand-off views, one session a corner as for the base, on sign-off's extraction
$(FINAL_DIR)/10_finish.spef: $(FINAL_DIR)/10_finish.odb scripts/extract_parasitics.tcl
	$(FINAL_ENV) DEF=$(FINAL_DIR)/10_finish.def SPEF=$@.new $(OPENROAD) -threads 4 -no_init -no_splash \
		-exit scripts/extract_parasitics.tcl > $(FINAL_DIR)/extract.log 2>&1 \
		|| { tail -20 $(FINAL_DIR)/extract.log; rm -f $@.new; exit 1; }
	mv $@.new $@

$(FINAL_DIR)/abstract/ls_sched_%.lib: $(FINAL_DIR)/10_finish.odb $(FINAL_DIR)/10_finish.spef flow/abstract.tcl
	@mkdir -p $(@D)
	$(FINAL_ENV) CORNER=$* SPEF=$(FINAL_DIR)/10_finish.spef $(call pnr_run,flow/abstract.tcl,$(FINAL_DIR)/abstract_$*.log) \
		|| { tail -20 $(FINAL_DIR)/abstract_$*.log; rm -f $@; exit 1; }

$(FINAL_DIR)/abstract/ls_sched.lef: $(FINAL_DIR)/abstract/ls_sched_SS.lib
	@test -f $@

$(FINAL_DIR)/abstract/ls_sched_%.spef: $(FINAL_DIR)/abstract/ls_sched_%.lib
	@test -f $@

$(FINAL_DIR)/ls_sched.gds: $(FINAL_DIR)/10_finish.odb flow/merge_gds.py
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def=$(FINAL_DIR)/10_finish.def -rd out=$@ \
		-rd lyt=$(PNR_PLATFORM)/KLayout/asap7.lyt -rd empty="$(PNR_SRAMS)" \
		-rd lefs="$(PNR_LEFS)" -rd gds="$(PNR_KIT_GDS)" \
		> $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; rm -f $@; exit 1; }
	tail -1 $(FINAL_DIR)/gds.log

.PHONY: final-place-ls_sched final-cts-ls_sched final-route-ls_sched final-finish-ls_sched final-views-ls_sched
final-place-ls_sched: $(FINAL_DIR)/eco_cells_6_place.txt
final-cts-ls_sched: $(FINAL_DIR)/7_cts.odb
final-route-ls_sched: $(FINAL_DIR)/9_droute.odb
final-finish-ls_sched: $(FINAL_DIR)/eco_cells_10_finish.txt
final-views-ls_sched: $(FINAL_DIR)/eco_cells_10_finish.txt $(FINAL_DIR)/ls_sched.gds $(foreach corner,$(PNR_CORNERS),$(FINAL_DIR)/abstract/ls_sched_$(corner).lib \
	$(FINAL_DIR)/abstract/ls_sched_$(corner).spef) $(FINAL_DIR)/abstract/ls_sched.lef

# The final top is the base top's layout with the final scheduler in place of the base one,
# whose outline and pins it keeps. Its DEF is read again against the final abstract, and the
# scheduler's new input timing is repaired by the top's own cells as an ECO that moves and
# removes no base cell. The quadrant's views are the base ones.
FINAL_TOP_DIR := $(FINAL_PNR)/ukiah_ls
FINAL_TOP_BLOCKS := $(FINAL_DIR)/abstract/ls_sched.lef $(PNR_DIR)/ls_quad/abstract/ls_quad.lef \
	$(foreach corner,$(PNR_CORNERS),$(FINAL_DIR)/abstract/ls_sched_$(corner).lib $(PNR_DIR)/ls_quad/abstract/ls_quad_$(corner).lib)
FINAL_TOP_LEFS := $(FINAL_DIR)/abstract/ls_sched.lef $(PNR_DIR)/ls_quad/abstract/ls_quad.lef
FINAL_TOP_GDS := $(FINAL_DIR)/ls_sched.gds $(PNR_DIR)/ls_quad/ls_quad.gds
FINAL_TOP_ENV = LEVEL=ukiah_ls PLATFORM_DIR=$(PNR_PLATFORM) OUT_DIR=$(FINAL_TOP_DIR) BLOCK_DIR=$(FINAL_PNR) \
	CLK_PERIOD=$(LAYOUT_PERIOD_ukiah_ls) SDC=constraints/ukiah_ls/layout.sdc BASE_DEF=$(PNR_DIR)/ukiah_ls/10_finish.def

# the top's session finds both partitions in one folder
$(FINAL_PNR)/ls_quad:
	@mkdir -p $(@D)
	ln -sfn $(abspath $(PNR_DIR))/ls_quad $@

$(FINAL_TOP_DIR)/10_finish.inputs: FORCE | $(PNR_DIR)/ukiah_ls/10_finish.odb $(FINAL_TOP_BLOCKS) $(FINAL_PNR)/ls_quad
	$(call input_hash,$(PNR_COMMON) flow/settings/ukiah_ls.tcl flow/eco_top.tcl $(wildcard constraints/ukiah_ls/*.sdc) \
		$(FINAL_TOP_BLOCKS) $(PNR_DIR)/ukiah_ls/10_finish.def,$(PNR_VERSION) CLK_PERIOD=$(LAYOUT_PERIOD_ukiah_ls))

# The ECO adds no flop and leaves the chains as stitched, so the base chain list holds.
$(FINAL_TOP_DIR)/10_finish.odb: $(FINAL_TOP_DIR)/10_finish.inputs
	$(FINAL_TOP_ENV) $(call pnr_run,flow/eco_top.tcl,$(FINAL_TOP_DIR)/10_finish.log) \
		|| { tail -20 $(FINAL_TOP_DIR)/10_finish.log; rm -f $@; exit 1; }
	cp $(PNR_DIR)/ukiah_ls/scan_chains.txt $(FINAL_TOP_DIR)/scan_chains.txt

$(FINAL_TOP_DIR)/10_finish.def $(FINAL_TOP_DIR)/10_finish.v: $(FINAL_TOP_DIR)/10_finish.odb
	@test -f $@

$(FINAL_TOP_DIR)/ukiah_ls.gds: $(FINAL_TOP_DIR)/10_finish.odb flow/merge_gds.py $(FINAL_TOP_GDS)
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def=$(FINAL_TOP_DIR)/10_finish.def -rd out=$@ \
		-rd lyt=$(PNR_PLATFORM)/KLayout/asap7.lyt -rd empty="$(PNR_SRAMS)" \
		-rd lefs="$(PNR_LEFS) $(FINAL_TOP_LEFS)" -rd gds="$(PNR_KIT_GDS) $(FINAL_TOP_GDS)" \
		> $(FINAL_TOP_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_TOP_DIR)/gds.log; rm -f $@; exit 1; }
	tail -1 $(FINAL_TOP_DIR)/gds.log

# the top's own views, one session a corner, on sign-off's extraction
$(FINAL_TOP_DIR)/10_finish.spef: $(FINAL_TOP_DIR)/10_finish.odb scripts/extract_parasitics.tcl
	$(FINAL_TOP_ENV) DEF=$(FINAL_TOP_DIR)/10_finish.def SPEF=$@.new $(OPENROAD) -threads 4 -no_init -no_splash \
		-exit scripts/extract_parasitics.tcl > $(FINAL_TOP_DIR)/extract.log 2>&1 \
		|| { tail -20 $(FINAL_TOP_DIR)/extract.log; rm -f $@.new; exit 1; }
	mv $@.new $@

$(FINAL_TOP_DIR)/abstract/ukiah_ls_%.lib: $(FINAL_TOP_DIR)/10_finish.odb $(FINAL_TOP_DIR)/10_finish.spef flow/abstract.tcl
	@mkdir -p $(@D)
	$(FINAL_TOP_ENV) CORNER=$* SPEF=$(FINAL_TOP_DIR)/10_finish.spef $(call pnr_run,flow/abstract.tcl,$(FINAL_TOP_DIR)/abstract_$*.log) \
		|| { tail -20 $(FINAL_TOP_DIR)/abstract_$*.log; rm -f $@; exit 1; }

$(FINAL_TOP_DIR)/abstract/ukiah_ls.lef: $(FINAL_TOP_DIR)/abstract/ukiah_ls_SS.lib
	@test -f $@

$(FINAL_TOP_DIR)/abstract/ukiah_ls_%.spef: $(FINAL_TOP_DIR)/abstract/ukiah_ls_%.lib
	@test -f $@

.PHONY: final-finish-ukiah_ls final-gds-ukiah_ls final-views-ukiah_ls
final-finish-ukiah_ls: $(FINAL_TOP_DIR)/10_finish.odb
final-gds-ukiah_ls: $(FINAL_TOP_DIR)/ukiah_ls.gds
final-views-ukiah_ls: $(FINAL_TOP_DIR)/ukiah_ls.gds $(FINAL_TOP_DIR)/abstract/ukiah_ls.lef \
	$(foreach corner,$(PNR_CORNERS),$(FINAL_TOP_DIR)/abstract/ukiah_ls_$(corner).lib $(FINAL_TOP_DIR)/abstract/ukiah_ls_$(corner).spef)

# pictures of the final revision's routed levels
$(FINAL_DIR)/ls_sched.png: $(FINAL_DIR)/10_finish.odb flow/picture.tcl
	LEVEL=ls_sched PLATFORM_DIR=$(PNR_PLATFORM) BLOCK_DIR=$(PNR_DIR) DEF=$(FINAL_DIR)/10_finish.def \
		IMAGE=$@ RESOLUTION=$(PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 \
		|| { tail -20 $(FINAL_DIR)/picture.log; exit 1; }

$(FINAL_TOP_DIR)/ukiah_ls.png: $(FINAL_TOP_DIR)/10_finish.odb flow/picture.tcl $(FINAL_TOP_BLOCKS)
	LEVEL=ukiah_ls PLATFORM_DIR=$(PNR_PLATFORM) BLOCK_DIR=$(FINAL_PNR) DEF=$(FINAL_TOP_DIR)/10_finish.def \
		IMAGE=$@ RESOLUTION=$(PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(FINAL_TOP_DIR)/picture.log 2>&1 \
		|| { tail -20 $(FINAL_TOP_DIR)/picture.log; exit 1; }

doc/layout/ls_sched_final_routed.png: $(FINAL_DIR)/ls_sched.png
	@mkdir -p $(@D)
	draw=$$(cat $<.draw); convert $< $${draw:+-fill none -stroke '#ff00ff' -strokewidth 6 -draw "$$draw"} \
		-resize 800x800 -colors 32 PNG8:$@

doc/layout/ukiah_ls_final_routed.png: $(FINAL_TOP_DIR)/ukiah_ls.png
	@mkdir -p $(@D)
	draw=$$(cat $<.draw); convert $< $${draw:+-fill none -stroke '#ff00ff' -strokewidth 6 -draw "$$draw"} \
		-resize 800x800 -colors 32 PNG8:$@

.PHONY: final-pictures
final-pictures: doc/layout/ls_sched_final_routed.png doc/layout/ukiah_ls_final_routed.png
