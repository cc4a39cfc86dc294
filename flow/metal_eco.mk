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
	LEVEL=$(1) PLATFORM_DIR=$$(PNR_PLATFORM) OUT_DIR=$$(TRIAL)/$(1) BLOCK_DIR=$$(PNR_DIR) SDC=constraints/$(1)/layout.sdc \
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
