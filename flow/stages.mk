include tools/pnr.mk

PNR_DIR := $(BUILD)/pnr
PNR_LEVELS := ls_quad ls_sched ukiah_ls
PNR_PLATFORM := $(FLOW_HOME)/platforms/asap7
PNR_CORNERS := SS TT FF
PNR_PARTITIONS := ls_quad ls_sched
OPENROAD ?= openroad
KLAYOUT ?= klayout
PNR_SRAMS := fakeram7_64x256
PNR_LEFS := $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach sram,$(PNR_SRAMS),$(PNR_PLATFORM)/lef/$(sram).lef)
PNR_KIT_GDS := $(foreach vt,R L SL,$(PNR_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PICTURE_RESOLUTION ?= 0.15

PNR_COMMON := flow/setup.tcl flow/util.tcl flow/settings/common.tcl $(PNR_HOOKS)
PNR_STAGES := 1_floorplan 2_grid 3_scan_swap 4_global_place 5_scan_stitch 6_place 7_cts 8_groute 9_droute 10_finish
PNR_SCRIPT_1_floorplan := flow/floorplan.tcl flow/pins.tcl
PNR_SCRIPT_2_grid := flow/grid.tcl
PNR_SCRIPT_3_scan_swap := flow/scan_swap.tcl
PNR_SCRIPT_4_global_place := flow/global_place.tcl
PNR_SCRIPT_5_scan_stitch := flow/scan_stitch.tcl
PNR_SCRIPT_6_place := flow/place.tcl flow/spares.tcl
PNR_SCRIPT_7_cts := flow/cts.tcl flow/scan_restitch.tcl
PNR_SCRIPT_8_groute := flow/global_route.tcl flow/metal_eco_query.tcl
PNR_SCRIPT_9_droute := flow/detail_route.tcl
PNR_SCRIPT_10_finish := flow/finish.tcl
PNR_PREVIOUS_2_grid := 1_floorplan
PNR_PREVIOUS_3_scan_swap := 2_grid
PNR_PREVIOUS_4_global_place := 3_scan_swap
PNR_PREVIOUS_5_scan_stitch := 4_global_place
PNR_PREVIOUS_6_place := 5_scan_stitch
PNR_PREVIOUS_7_cts := 6_place
PNR_PREVIOUS_8_groute := 7_cts
PNR_PREVIOUS_9_droute := 8_groute
PNR_PREVIOUS_10_finish := 9_droute
# the top's settings read the metal change's edits for the nets that it takes pins from
PNR_SETTINGS_ukiah_ls := eco/eco1/ukiah_ls.edits

PNR_BLOCKS_ukiah_ls := $(foreach block,$(PNR_PARTITIONS),$(PNR_DIR)/$(block)/abstract/$(block).lef \
	$(foreach corner,$(PNR_CORNERS),$(PNR_DIR)/$(block)/abstract/$(block)_$(corner).lib))

PNR_BLOCK_LEFS_ukiah_ls := $(foreach block,$(PNR_PARTITIONS),$(PNR_DIR)/$(block)/abstract/$(block).lef)
PNR_GDS_ukiah_ls := $(foreach block,$(PNR_PARTITIONS),$(PNR_DIR)/$(block)/$(block).gds)

pnr_env = LEVEL=$(1) PLATFORM_DIR=$(PNR_PLATFORM) OUT_DIR=$(PNR_DIR)/$(1) BLOCK_DIR=$(PNR_DIR) \
	NETLIST=$(BUILD)/synth/$(1)/$(1).v CLK_PERIOD=$(LAYOUT_PERIOD_$(1)) SDC=constraints/$(1)/layout.sdc

# A stage reruns when its scripts, settings, netlist, constraints or the layout of the stage
# before it change in content. $(call pnr_stage,LEVEL,STAGE,PREVIOUS)
define pnr_stage
$$(PNR_DIR)/$(1)/$(2).inputs: FORCE | $(if $(3),$$(PNR_DIR)/$(1)/$(3).odb,$$(BUILD)/synth/$(1)/$(1).v $$(PNR_BLOCKS_$(1)))
	$$(call input_hash,$$(PNR_COMMON) flow/settings/$(1).tcl $$(PNR_SETTINGS_$(1)) $$(PNR_SCRIPT_$(2)) $(if $(filter 1_floorplan,$(2)),flow/floorplan_$(1).tcl) \
		$$(BUILD)/synth/$(1)/$(1).v $$(wildcard constraints/$(1)/*.sdc) $$(PNR_BLOCKS_$(1)) \
		$(if $(3),$$(PNR_DIR)/$(1)/$(3).def),$$(PNR_VERSION) CLK_PERIOD=$$(LAYOUT_PERIOD_$(1)))

$$(PNR_DIR)/$(1)/$(2).odb: $$(PNR_DIR)/$(1)/$(2).inputs
	$$(call pnr_env,$(1)) $$(call pnr_run,$$(firstword $$(PNR_SCRIPT_$(2))),$$(PNR_DIR)/$(1)/$(2).log) \
		|| { tail -20 $$(PNR_DIR)/$(1)/$(2).log; rm -f $$@; exit 1; }
endef

define pnr_level
$$(foreach stage,$$(PNR_STAGES),$$(eval $$(call pnr_stage,$(1),$$(stage),$$(PNR_PREVIOUS_$$(stage)))))

# sign-off's extraction of the routed level
$$(PNR_DIR)/$(1)/10_finish.spef: $$(PNR_DIR)/$(1)/10_finish.odb scripts/extract_parasitics.tcl
	$$(call pnr_env,$(1)) DEF=$$(PNR_DIR)/$(1)/10_finish.def SPEF=$$@.new $$(OPENROAD) -threads 4 -no_init -no_splash \
		-exit scripts/extract_parasitics.tcl > $$(PNR_DIR)/$(1)/extract.log 2>&1 \
		|| { tail -20 $$(PNR_DIR)/$(1)/extract.log; rm -f $$@.new; exit 1; }
	mv $$@.new $$@

# Hand-off views of the routed level. Each corner's timing view and parasitics are written in
# a session of their own, and the slow corner's session also writes the LEF abstract.
$$(PNR_DIR)/$(1)/abstract/$(1)_%.lib: $$(PNR_DIR)/$(1)/10_finish.odb $$(PNR_DIR)/$(1)/10_finish.spef flow/abstract.tcl
	@mkdir -p $$(@D)
	$$(call pnr_env,$(1)) CORNER=$$* SPEF=$$(PNR_DIR)/$(1)/10_finish.spef \
		$$(call pnr_run,flow/abstract.tcl,$$(PNR_DIR)/$(1)/abstract_$$*.log) \
		|| { tail -20 $$(PNR_DIR)/$(1)/abstract_$$*.log; rm -f $$@; exit 1; }

$$(PNR_DIR)/$(1)/abstract/$(1).lef: $$(PNR_DIR)/$(1)/abstract/$(1)_SS.lib
	@test -f $$@

$$(PNR_DIR)/$(1)/abstract/$(1)_%.spef: $$(PNR_DIR)/$(1)/abstract/$(1)_%.lib
	@test -f $$@

# GDS of the routed level, with the kit's cells and the partitions' own layouts
$$(PNR_DIR)/$(1)/$(1).gds: $$(PNR_DIR)/$(1)/10_finish.odb flow/merge_gds.py $$(PNR_GDS_$(1))
	$$(KLAYOUT) -zz -r flow/merge_gds.py -rd def=$$(PNR_DIR)/$(1)/10_finish.def -rd out=$$@ \
		-rd lyt=$$(PNR_PLATFORM)/KLayout/asap7.lyt -rd empty="$$(PNR_SRAMS)" \
		-rd lefs="$$(PNR_LEFS) $$(PNR_BLOCK_LEFS_$(1))" -rd gds="$$(PNR_KIT_GDS) $$(PNR_GDS_$(1))" \
		> $$(PNR_DIR)/$(1)/gds.log 2>&1 || { tail -20 $$(PNR_DIR)/$(1)/gds.log; rm -f $$@; exit 1; }
	tail -1 $$(PNR_DIR)/$(1)/gds.log

$$(PNR_DIR)/$(1)/6_place_checks.rpt: $$(PNR_DIR)/$(1)/6_place.odb flow/check_constraints.tcl
	$$(call pnr_env,$(1)) STAGE=6_place $$(call pnr_run,flow/check_constraints.tcl,$$(PNR_DIR)/$(1)/6_place_checks.log) \
		|| { tail -25 $$(PNR_DIR)/$(1)/6_place_checks.log; rm -f $$@; exit 1; }

$$(PNR_DIR)/$(1)/check_floorplan.txt: $$(PNR_DIR)/$(1)/6_place.odb scripts/check_floorplan.tcl rtl/ls_pkg.sv $$(PNR_BLOCKS_$(1))
	LEVEL=$(1) PLATFORM_DIR=$$(PNR_PLATFORM) BLOCK_DIR=$$(PNR_DIR) DEF=$$(PNR_DIR)/$(1)/6_place.def \
		$$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $$@.log 2>&1; \
		status=$$$$?; grep -E '^(PASS|FAIL|INFO) ' $$@.log; [ $$$$status -eq 0 ] && grep -q ' 0 failed' $$@.log && mv $$@.log $$@

$$(PNR_DIR)/$(1)/$(1).png: $$(PNR_DIR)/$(1)/10_finish.odb flow/picture.tcl $$(PNR_BLOCKS_$(1))
	LEVEL=$(1) PLATFORM_DIR=$$(PNR_PLATFORM) BLOCK_DIR=$$(PNR_DIR) DEF=$$(PNR_DIR)/$(1)/10_finish.def \
		IMAGE=$$@ RESOLUTION=$$(PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
		$$(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $$(PNR_DIR)/$(1)/picture.log 2>&1 \
		|| { tail -20 $$(PNR_DIR)/$(1)/picture.log; exit 1; }

.PHONY: floorplan-$(1) grid-$(1) global-place-$(1) place-$(1) cts-$(1) groute-$(1) route-$(1) finish-$(1) gds-$(1) \
	abstract-$(1) views-$(1) picture-$(1) check-place-$(1)
floorplan-$(1): $$(PNR_DIR)/$(1)/1_floorplan.odb
grid-$(1): $$(PNR_DIR)/$(1)/2_grid.odb
global-place-$(1): $$(PNR_DIR)/$(1)/4_global_place.odb
place-$(1): $$(PNR_DIR)/$(1)/6_place.odb
cts-$(1): $$(PNR_DIR)/$(1)/7_cts.odb
groute-$(1): $$(PNR_DIR)/$(1)/8_groute.odb
route-$(1): $$(PNR_DIR)/$(1)/9_droute.odb
finish-$(1): $$(PNR_DIR)/$(1)/10_finish.odb
gds-$(1): $$(PNR_DIR)/$(1)/$(1).gds
abstract-$(1): $$(PNR_DIR)/$(1)/abstract/$(1).lef $$(foreach corner,$$(PNR_CORNERS),$$(PNR_DIR)/$(1)/abstract/$(1)_$$(corner).lib)
views-$(1): abstract-$(1) gds-$(1) $$(foreach corner,$$(PNR_CORNERS),$$(PNR_DIR)/$(1)/abstract/$(1)_$$(corner).spef)
picture-$(1): $$(PNR_DIR)/$(1)/$(1).png
check-place-$(1): $$(PNR_DIR)/$(1)/6_place_checks.rpt $$(PNR_DIR)/$(1)/check_floorplan.txt
endef
$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_level,$(level))))
