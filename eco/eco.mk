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
