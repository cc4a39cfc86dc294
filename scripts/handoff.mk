HANDOFF ?= $(BUILD)/handoff
HANDOFF_BAD ?= $(BUILD)/handoff-bad
HANDOFF_REVISIONS ?= base final
HANDOFF_LEVELS := ls_quad ls_sched ukiah_ls
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_PYTHON ?= python3

# source folders
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_BASE ?= $(BUILD)/pnr
HANDOFF_FINAL ?= $(BUILD)/pnr-final
HANDOFF_FROM_base_ls_quad ?= $(HANDOFF_BASE)/ls_quad
HANDOFF_FROM_base_ls_sched ?= $(HANDOFF_BASE)/ls_sched
HANDOFF_FROM_base_ukiah_ls ?= $(HANDOFF_BASE)/ukiah_ls
# the quadrant's one layout serves both tops
HANDOFF_FROM_final_ls_quad ?= $(HANDOFF_BASE)/ls_quad
HANDOFF_FROM_final_ls_sched ?= $(HANDOFF_FINAL)/ls_sched
HANDOFF_FROM_final_ukiah_ls ?= $(HANDOFF_FINAL)/ukiah_ls

# layouts
# The copies name no layout file as a prerequisite, so only these targets bring the layouts
# up to date. Set a list empty to hand off the layouts as they stand.
HANDOFF_LAYOUT_base ?= $(foreach level,$(HANDOFF_LEVELS),views-$(level) finish-$(level))
HANDOFF_LAYOUT_final ?= views-ls_quad finish-ls_quad final-views-ls_sched $(BUILD)/pnr-final/ls_sched/10_finish.odb \
	final-views-ukiah_ls $(BUILD)/pnr-final/ukiah_ls/10_finish.v

# copies of one level
# A missing source is reported by cp and again by the manifest writer, which also lists what
# the other levels lack.
# $(call handoff_copy,FROM,LEVEL,TO)
handoff_copy = mkdir -p $(3) && \
	cp $(1)/$(2).gds $(1)/abstract/$(2).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)/abstract/$(2)_$(corner).lib $(1)/abstract/$(2)_$(corner).spef) \
	$(3)/ || status=1; \
	cp $(1)/10_finish.v $(3)/$(2).v || status=1; \
	$(foreach mode,$(HANDOFF_MODES),cp $(HANDOFF_CONSTRAINTS)/$(2)/$(mode).sdc $(3)/$(2)_$(mode).sdc || status=1;)

define handoff_revision
.PHONY: handoff-$(1)
handoff-$(1): $$(HANDOFF_LAYOUT_$(1))
	rm -rf $$(HANDOFF)/$(1)
	status=0; \
	$$(foreach level,$$(HANDOFF_LEVELS),$$(call handoff_copy,$$(HANDOFF_FROM_$(1)_$$(level)),$$(level),$$(HANDOFF)/$(1)/$$(level))) \
	$$(HANDOFF_PYTHON) scripts/handoff.py --revision $(1) $$(HANDOFF)/$(1) && [ $$$$status -eq 0 ] \
		|| { rm -f $$(HANDOFF)/$(1)/manifest.txt; exit 1; }
endef
$(foreach revision,base final,$(eval $(call handoff_revision,$(revision))))

.PHONY: handoff handoff-bad
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# broken copies of the base revision
# Each copy links the base files and replaces the one that it breaks, never writing into a
# linked file, so the base stays whole. A copy is kept only when its case goes wrong.
# $(call handoff_break,CASE,COMMAND,MESSAGE)
define handoff_break
	rm -rf $(HANDOFF_BAD)/$(1) && mkdir -p $(HANDOFF_BAD) && cp -al $(HANDOFF)/base $(HANDOFF_BAD)/$(1)
	cd $(HANDOFF_BAD)/$(1) && rm -f manifest.txt && $(2)
	! $(HANDOFF_PYTHON) scripts/handoff.py --revision base $(HANDOFF_BAD)/$(1) > $(HANDOFF_BAD)/$(1).log 2>&1
	grep -F -- '$(3)' $(HANDOFF_BAD)/$(1).log
	rm -rf $(HANDOFF_BAD)/$(1)
endef

handoff-bad: handoff-base
	$(call handoff_break,liberty-cell,sed 's/cell ("ls_sched")/cell ("ls_sched_old")/' ls_sched/ls_sched_TT.lib > broken && mv broken ls_sched/ls_sched_TT.lib,ls_sched/ls_sched_TT.lib: has no cell (ls_sched))
	$(call handoff_break,liberty-library,cp --remove-destination ls_quad/ls_quad_TT.lib ls_quad/ls_quad_SS.lib,ls_quad/ls_quad_SS.lib: is library (ls_quad_TT))
	$(call handoff_break,liberty-corner,sed 's/^library (ls_quad_TT)/library (ls_quad_SS)/' ls_quad/ls_quad_TT.lib > broken && mv broken ls_quad/ls_quad_SS.lib,ls_quad/ls_quad_SS.lib: is characterised at 0.7 V and 25 C)
	$(call handoff_break,spef-missing,rm ukiah_ls/ukiah_ls_FF.spef,ukiah_ls/ukiah_ls_FF.spef: missing)
	$(call handoff_break,spef-design,cp --remove-destination ls_quad/ls_quad_TT.spef ls_sched/ls_sched_TT.spef,ls_sched/ls_sched_TT.spef: has no *DESIGN "ls_sched")
	$(call handoff_break,spef-cut,head -n 1000 ls_quad/ls_quad_FF.spef > broken && mv broken ls_quad/ls_quad_FF.spef,ls_quad/ls_quad_FF.spef: does not end with *END)
	$(call handoff_break,gds-header,cp --remove-destination ls_sched/ls_sched.lef ls_sched/ls_sched.gds,ls_sched/ls_sched.gds: does not start with a GDSII HEADER record)
	$(call handoff_break,gds-structure,cp --remove-destination ls_quad/ls_quad.gds ls_sched/ls_sched.gds,ls_sched/ls_sched.gds: holds no structure named ls_sched)
	$(call handoff_break,gds-cut,head -c 1000000 ukiah_ls/ukiah_ls.gds > broken && mv broken ukiah_ls/ukiah_ls.gds,ukiah_ls/ukiah_ls.gds: has no ENDLIB record)
	$(call handoff_break,lef-macro,cp --remove-destination ls_quad/ls_quad.lef ukiah_ls/ukiah_ls.lef,ukiah_ls/ukiah_ls.lef: has no MACRO ukiah_ls)
	$(call handoff_break,lef-cut,sed '$$d' ls_sched/ls_sched.lef > broken && mv broken ls_sched/ls_sched.lef,ls_sched/ls_sched.lef: does not end with END LIBRARY)
	$(call handoff_break,netlist-empty,rm ls_quad/ls_quad.v && touch ls_quad/ls_quad.v,ls_quad/ls_quad.v: empty)
	$(call handoff_break,netlist-module,cp --remove-destination ls_sched/ls_sched.v ls_quad/ls_quad.v,ls_quad/ls_quad.v: has no module ls_quad)
	$(call handoff_break,netlist-cut,head -n 100 ukiah_ls/ukiah_ls.v > broken && mv broken ukiah_ls/ukiah_ls.v,ukiah_ls/ukiah_ls.v: does not end with endmodule)
	$(call handoff_break,sdc-clock,grep -v create_clock ls_quad/ls_quad_shift.sdc > broken && mv broken ls_quad/ls_quad_shift.sdc,ls_quad/ls_quad_shift.sdc: has no create_clock)
	$(call handoff_break,extra-file,touch ls_quad/ls_quad.def,ls_quad/ls_quad.def: unexpected file)
	@echo "handoff-bad: every broken copy failed with its message"
