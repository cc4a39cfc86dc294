# final revision: the frozen scheduler files with the forwarding patch applied
ECO_PATCH := eco/forwarding.patch
FINAL_RTL := final/rtl
FINAL_RTL_FILES := $(shell sed -n 's|^+++ b/rtl/\([^[:space:]]*\).*|\1|p' $(ECO_PATCH))

# $(call apply_eco,DIR)
define apply_eco
	rm -rf $(1)
	mkdir -p $(1)
	cp $(addprefix rtl/,$(FINAL_RTL_FILES)) $(1)/
	patch --quiet --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -p2 -d $(1) < $(ECO_PATCH)
	for file in $(FINAL_RTL_FILES); do \
		{ echo '// generated from $(ECO_PATCH) by make final-rtl, do not edit'; cat $(1)/$$file; } > $(1)/$$file.new; \
		mv $(1)/$$file.new $(1)/$$file; \
	done
endef

.PHONY: final-rtl check-final-rtl
final-rtl:
	$(call apply_eco,$(FINAL_RTL))

check-final-rtl:
	$(call apply_eco,$(BUILD)/eco/final-rtl)
	diff -r $(BUILD)/eco/final-rtl $(FINAL_RTL) || { echo "$(FINAL_RTL) differs from $(ECO_PATCH) applied to rtl/, run make final-rtl"; exit 1; }

# release 1.3: the register file's write errors, on copies of the frozen sources and of the
# testbench, for both revisions
ECO1_PATCHES := eco/eco1_rtl.patch $(wildcard eco/eco1_bench.patch)
ECO1_DIR := eco1
ECO1_FILES = $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(ECO1_PATCHES))

# $(call apply_eco1,DIR)
define apply_eco1
	rm -rf $(1)
	for file in $(ECO1_FILES); do mkdir -p $(1)/$$(dirname $$file) && cp $$file $(1)/$$file; done
	for patch in $(ECO1_PATCHES); do \
		patch --quiet --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -p1 -d $(1) < $$patch || exit 1; \
	done
	for file in $(ECO1_FILES); do \
		patch=$$(grep -l "^+++ b/$$file" $(ECO1_PATCHES)); \
		{ echo "// generated from $$patch by make eco1-sources, do not edit"; cat $(1)/$$file; } > $(1)/$$file.new; \
		mv $(1)/$$file.new $(1)/$$file; \
	done
endef

.PHONY: eco1-sources check-eco1-sources
eco1-sources:
	$(call apply_eco1,$(ECO1_DIR))

check-eco1-sources:
	$(call apply_eco1,$(BUILD)/eco/eco1)
	diff -r $(BUILD)/eco/eco1 $(ECO1_DIR) || { echo "$(ECO1_DIR) differs from $(ECO1_PATCHES) applied to the sources, run make eco1-sources"; exit 1; }

# the top resynthesized from the changed register file, the same for both revisions
ECO1_SYNTH := $(BUILD)/synth-eco1
ECO1_SOURCES = $(call json_files,design_eco1.json)
ECO1_SYNTH_COMMAND = CLK_PERIOD=$(SYNTH_PERIOD) $(call synthesize,ukiah_ls,constraints/ukiah_ls/func.sdc,$(BOXES_ukiah_ls),$(ECO1_SOURCES),$(ECO1_SYNTH)/ukiah_ls)

$(BUILD)/stamp/eco1-synth-ukiah_ls: FORCE
	$(call input_hash,$(ECO1_SOURCES) constraints/ukiah_ls/func.sdc tools/synth.tcl,$(ECO1_SYNTH_COMMAND))

$(ECO1_SYNTH)/ukiah_ls/ukiah_ls.v: $(BUILD)/stamp/eco1-synth-ukiah_ls
	@mkdir -p $(@D)
	$(ECO1_SYNTH_COMMAND) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cp constraints/ukiah_ls/func.sdc $(@D)/ukiah_ls.sdc
	cat $(@D)/summary.txt

.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH)/ukiah_ls/ukiah_ls.v
