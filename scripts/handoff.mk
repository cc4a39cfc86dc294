HANDOFF ?= $(BUILD)/handoff
HANDOFF_BAD ?= $(BUILD)/handoff-bad
HANDOFF_WORK ?= $(HANDOFF)-work
HANDOFF_REVISIONS ?= base final eco1 final-eco1
HANDOFF_LEVELS := ls_quad ls_sched ukiah_ls
HANDOFF_BLOCKS_ukiah_ls := ls_quad ls_sched
HANDOFF_CORNERS := SS TT FF

# SDCs by mode, speed grade and corner
# Every grade has its own mission mode SDC, written from the same func.sdc with the grade's core
# clock period in ps. The 800 MHz file keeps the plain mode name, and shift serves every grade.
# Each comes once for each corner, with its port delays counted from that corner's own
# reference registers.
HANDOFF_SDCS := func func_900 shift
HANDOFF_SDC_MODE_func_900 := func
HANDOFF_SDC_PERIOD_func := $(PERIOD_800)
HANDOFF_SDC_PERIOD_func_900 := $(PERIOD_900)
HANDOFF_SDC_PERIOD_shift := $(PERIOD_800)
HANDOFF_SDC_GRADE_func_900 := 900 MHz

HANDOFF_PYTHON ?= python3
HANDOFF_OPENROAD ?= openroad
HANDOFF_STA ?= sta
HANDOFF_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
handoff_comma := ,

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
# The tops with the write error change ship on the partitions of their revision.
HANDOFF_ECO1 ?= $(BUILD)/eco1
HANDOFF_ECO1_FINAL ?= $(BUILD)/eco1-final
HANDOFF_FROM_eco1_ls_quad ?= $(HANDOFF_BASE)/ls_quad
HANDOFF_FROM_eco1_ls_sched ?= $(HANDOFF_BASE)/ls_sched
HANDOFF_FROM_eco1_ukiah_ls ?= $(HANDOFF_ECO1)/ukiah_ls
HANDOFF_FROM_final-eco1_ls_quad ?= $(HANDOFF_BASE)/ls_quad
HANDOFF_FROM_final-eco1_ls_sched ?= $(HANDOFF_FINAL)/ls_sched
HANDOFF_FROM_final-eco1_ukiah_ls ?= $(HANDOFF_ECO1_FINAL)/ukiah_ls
HANDOFF_BLOCK_DIR_eco1_ukiah_ls ?= $(HANDOFF_BASE)
HANDOFF_BLOCK_DIR_final-eco1_ukiah_ls ?= $(HANDOFF_FINAL)

# layouts
# The copies name no layout file as a prerequisite, so only these targets bring the layouts
# up to date. Set a list empty to hand off the layouts as they stand.
HANDOFF_LAYOUT_base ?= $(foreach level,$(HANDOFF_LEVELS),views-$(level) finish-$(level))
HANDOFF_LAYOUT_final ?= views-ls_quad finish-ls_quad final-views-ls_sched $(BUILD)/pnr-final/ls_sched/10_finish.odb \
	final-views-ukiah_ls $(BUILD)/pnr-final/ukiah_ls/10_finish.v
# The changed tops' targets read their routed files only, and the partitions are taken as
# they stand, so that neither starts the layout flow. The mask list comes from eco1-masks.
HANDOFF_LAYOUT_eco1 ?= eco1-views-base $(HANDOFF_ECO1)/ukiah_ls/scan_chains.txt
HANDOFF_LAYOUT_final-eco1 ?= eco1-views-final $(HANDOFF_ECO1_FINAL)/ukiah_ls/scan_chains.txt

# copies of one level
# A missing source is reported by cp and again by the manifest writer, which also lists what
# the other levels lack.
# $(call handoff_copy,FROM,LEVEL,TO,REVISION)
handoff_copy = mkdir -p $(3) && \
	cp $(1)/$(2).gds $(1)/abstract/$(2).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)/abstract/$(2)_$(corner).lib) \
	$(3)/ || status=1; \
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_EXTRACT)/$(4)_$(2).spef $(3)/$(2)_$(corner).spef || status=1;) \
	cp $(1)/10_finish.v $(3)/$(2).v || status=1;

# lists beside the top's views, named after the top
HANDOFF_LISTS_base := scan_chains.txt
HANDOFF_LISTS_final := scan_chains.txt
HANDOFF_LISTS_eco1 := scan_chains.txt masks.csv
HANDOFF_LISTS_final-eco1 := scan_chains.txt masks.csv
# $(call handoff_lists,FROM,TO,REVISION)
handoff_lists = $(foreach list,$(HANDOFF_LISTS_$(3)),cp $(1)/$(list) $(2)/ukiah_ls_$(list) || status=1;)

# parasitics
# Each routed level is extracted again by the timer's own extractor with the platform's rules,
# as the sign-off command extracts it. The router's extraction, from which the partitions'
# timing views were written, carries about 6% more wire capacitance in the quadrant and puts
# the top's clock 16 ps earlier at SS, so its files would not give the signed-off figures.
# The rules hold one process corner, so one extraction serves every corner.
HANDOFF_EXTRACT ?= $(HANDOFF_WORK)/extract
# $(call handoff_extract_rule,REVISION,LEVEL)
define handoff_extract_rule
$$(HANDOFF_EXTRACT)/$(1)_$(2).spef: $$(HANDOFF_FROM_$(1)_$(2))/10_finish.def scripts/extract_parasitics.tcl
	@mkdir -p $$(@D)
	LEVEL=$(2) PLATFORM_DIR=$$(HANDOFF_PLATFORM) OUT_DIR=$$(HANDOFF_EXTRACT) \
		BLOCK_DIR=$$(or $$(HANDOFF_BLOCK_DIR_$(1)_$(2)),$$(patsubst %/,%,$$(dir $$(HANDOFF_FROM_$(1)_$(2))))) DEF=$$< SPEF=$$@.new \
		$$(HANDOFF_OPENROAD) -threads 4 -no_init -no_splash -exit scripts/extract_parasitics.tcl > $$(@:.spef=.log) 2>&1 \
		|| { tail -5 $$(@:.spef=.log); rm -f $$@.new; exit 1; }
	@unordered=$$$$(grep -c 'ODB-0395' $$(@:.spef=.log)); test "$$$$unordered" = 0 || { \
		echo "$$$$unordered nets of $(2) have wires that reach no pin"; rm -f $$@.new; exit 1; }
	mv $$@.new $$@
endef
$(foreach revision,base final eco1 final-eco1,$(foreach level,$(HANDOFF_LEVELS), \
	$(eval $(call handoff_extract_rule,$(revision),$(level)))))

# sequential cells
# Every clock gate of the kit has a timing arc conditioned on its enables for the falling
# edge alone. Where case analysis holds the scan enable high, the timer takes that arc and
# drops the unconditional one, so no rising edge passes the gate and the registers behind
# it are left unclocked. No mode of this block's SDCs holds it high, but the sessions read
# copies without that condition, as sign-off's timing does, so that a file read with the
# scan enable held high is timed the same way.
HANDOFF_LIBERTY ?= $(HANDOFF_WORK)/liberty
HANDOFF_SEQ := $(foreach vt,RVT LVT SLVT,$(foreach corner,$(HANDOFF_CORNERS), \
	$(HANDOFF_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
$(HANDOFF_LIBERTY)/%.lib: $(HANDOFF_PLATFORM)/lib/NLDM/%.lib scripts/clock_gate_liberty.py
	@mkdir -p $(@D)
	$(HANDOFF_PYTHON) scripts/clock_gate_liberty.py $< $@

# constraints with resolved port references
# Each SDC is written from a timing session on the copied views of one corner, so that it reads
# without the sign-off installation's SDC procedures. The top's session takes its partitions'
# copied views. The period is set here for every file, so that a make run with another
# CLK_PERIOD writes the same package.
# $(call handoff_sdc_rule,REVISION,LEVEL,SDC,CORNER)
define handoff_sdc_rule
$$(HANDOFF)/$(1)/$(2)/$(2)_$(3)_$(4).sdc: $$(HANDOFF_CONSTRAINTS)/$(2)/$$(or $$(HANDOFF_SDC_MODE_$(3)),$(3)).sdc scripts/handoff_sdc.tcl \
		scripts/handoff_libraries.tcl $$(HANDOFF_SEQ)
	@test -n "$$(HANDOFF_SDC_PERIOD_$(3))" || { echo "$$@: no core clock period for $(3)"; exit 1; }
	@mkdir -p $$(HANDOFF_WORK)/$(1)
	LEVEL=$(2) MODE=$$(or $$(HANDOFF_SDC_MODE_$(3)),$(3)) CORNER=$(4) CLK_PERIOD=$$(HANDOFF_SDC_PERIOD_$(3)) \
		GRADE="$$(HANDOFF_SDC_GRADE_$(3))" FOLDER=$$(HANDOFF)/$(1) BLOCKS="$$(HANDOFF_BLOCKS_$(2))" \
		PLATFORM_DIR=$$(HANDOFF_PLATFORM) SEQ_DIR=$$(HANDOFF_LIBERTY) \
		RESULT=$$@ WRITTEN=$$(HANDOFF_WORK)/$(1)/$(2)_$(3)_$(4).written.sdc \
		$$(HANDOFF_OPENROAD) -threads 1 -no_init -no_splash -exit scripts/handoff_sdc.tcl \
		> $$(HANDOFF_WORK)/$(1)/$(2)_$(3)_$(4).log 2>&1 || { tail -5 $$(HANDOFF_WORK)/$(1)/$(2)_$(3)_$(4).log; rm -f $$@; exit 1; }
	@test -s $$@ || { echo "$$@: not written, see $$(HANDOFF_WORK)/$(1)/$(2)_$(3)_$(4).log"; exit 1; }
endef
$(foreach revision,base final eco1 final-eco1,$(foreach level,$(HANDOFF_LEVELS),$(foreach sdc,$(HANDOFF_SDCS), \
	$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(revision),$(level),$(sdc),$(corner)))))))
handoff_sdc_files = $(foreach level,$(HANDOFF_LEVELS),$(foreach sdc,$(HANDOFF_SDCS),$(foreach corner,$(HANDOFF_CORNERS), \
	$(HANDOFF)/$(1)/$(level)/$(level)_$(sdc)_$(corner).sdc)))

# The manifest writer holds each mission mode SDC to its grade's period.
handoff_manifest = $(HANDOFF_PYTHON) scripts/handoff.py --clock-period func=$(PERIOD_800) func_900=$(PERIOD_900) --revision

# The constraints are written in a make of their own after every view is copied, which shares
# the jobs of make -j.
define handoff_revision
.PHONY: handoff-$(1)
handoff-$(1): $$(HANDOFF_LAYOUT_$(1)) $$(HANDOFF_SEQ)
	rm -rf $$(HANDOFF)/$(1) $$(HANDOFF_WORK)/$(1)
	$$(MAKE) --no-print-directory $$(foreach level,$$(HANDOFF_LEVELS),$$(HANDOFF_EXTRACT)/$(1)_$$(level).spef)
	status=0; \
	$$(foreach level,$$(HANDOFF_LEVELS),$$(call handoff_copy,$$(HANDOFF_FROM_$(1)_$$(level)),$$(level),$$(HANDOFF)/$(1)/$$(level),$(1))) \
	$$(call handoff_lists,$$(HANDOFF_FROM_$(1)_ukiah_ls),$$(HANDOFF)/$(1)/ukiah_ls,$(1)) \
	$$(MAKE) --no-print-directory -k $$(call handoff_sdc_files,$(1)) || status=1; \
	$$(handoff_manifest) $(1) $$(HANDOFF)/$(1) && [ $$$$status -eq 0 ] \
		|| { rm -f $$(HANDOFF)/$(1)/manifest.txt; exit 1; }
endef
$(foreach revision,base final eco1 final-eco1,$(eval $(call handoff_revision,$(revision))))

.PHONY: handoff handoff-bad
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# broken copies of the base revision, and of the changed base top for its mask list
# Each copy links the revision's files and replaces the one that it breaks, never writing into
# a linked file, so the revision stays whole. A copy is kept only when its case goes wrong.
# $(call handoff_break,CASE,COMMAND,MESSAGE[,REVISION])
define handoff_break
	rm -rf $(HANDOFF_BAD)/$(1) && mkdir -p $(HANDOFF_BAD) && cp -al $(HANDOFF)/$(or $(4),base) $(HANDOFF_BAD)/$(1)
	cd $(HANDOFF_BAD)/$(1) && rm -f manifest.txt && $(2)
	! $(handoff_manifest) $(or $(4),base) $(HANDOFF_BAD)/$(1) > $(HANDOFF_BAD)/$(1).log 2>&1
	grep -F -- '$(3)' $(HANDOFF_BAD)/$(1).log
	rm -rf $(HANDOFF_BAD)/$(1)
endef

handoff-bad: handoff-base handoff-eco1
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
	$(call handoff_break,sdc-clock,grep -v create_clock ls_quad/ls_quad_shift_FF.sdc > broken && mv broken ls_quad/ls_quad_shift_FF.sdc,ls_quad/ls_quad_shift_FF.sdc: has no create_clock)
	$(call handoff_break,sdc-grade,cp --remove-destination ls_sched/ls_sched_func_SS.sdc ls_sched/ls_sched_func_900_SS.sdc,ls_sched/ls_sched_func_900_SS.sdc: clk has the period 1250 ps$(handoff_comma) not 1111 ps)
	$(call handoff_break,sdc-source,{ cat ls_sched/ls_sched_func_TT.sdc; echo 'source /opt/signoff/sdc.tcl'; } > broken && mv broken ls_sched/ls_sched_func_TT.sdc,ls_sched/ls_sched_func_TT.sdc: calls source)
	$(call handoff_break,sdc-reference,sed '0$(handoff_comma)/-reference_pin/s/-reference_pin \[get_pins {[^}]*}\]//' ukiah_ls/ukiah_ls_shift_SS.sdc > broken && mv broken ukiah_ls/ukiah_ls_shift_SS.sdc,ukiah_ls/ukiah_ls_shift_SS.sdc: has a port delay without a reference pin)
	$(call handoff_break,sdc-corner,cp --remove-destination ls_quad/ls_quad_func_SS.sdc ls_quad/ls_quad_func_FF.sdc,ls_quad/ls_quad_func_FF.sdc: is written for the SS corner)
	$(call handoff_break,chains-line,sed '1s/ [^ ]*$$//' ukiah_ls/ukiah_ls_scan_chains.txt > broken && mv broken ukiah_ls/ukiah_ls_scan_chains.txt,ukiah_ls/ukiah_ls_scan_chains.txt: line 1 has 4 fields)
	$(call handoff_break,masks-area,sed '/^M2$(handoff_comma)/s/[^$(handoff_comma)]*$$/many/' ukiah_ls/ukiah_ls_masks.csv > broken && mv broken ukiah_ls/ukiah_ls_masks.csv,ukiah_ls/ukiah_ls_masks.csv: layer M2 gives the area many,eco1)
	$(call handoff_break,extra-file,touch ls_quad/ls_quad.def,ls_quad/ls_quad.def: unexpected file)
	@echo "handoff-bad: every broken copy failed with its message"

# hand-off constraints read alone
# Each SDC is read into a fresh session with the hand-off netlist, SPEF and Liberty views and
# the kit's libraries only, one session a mode and corner as in sign-off. The worst slack of
# each level is held to the figures that the sign-off command recorded for its run.
# HANDOFF_TOLERANCE_PS is derived under "Hand-off constraints" in the integration notes.
HANDOFF_CHECK ?= $(HANDOFF_WORK)/check
HANDOFF_CHECK_CORNERS := SS FF
HANDOFF_SIGNOFF_FIGURES ?= runs/signoff.csv
HANDOFF_TOLERANCE_PS ?= 2
HANDOFF_SIGNOFF := base/ls_quad=ls_quad base/ls_sched=ls_sched base/ukiah_ls=ukiah_ls \
	final/ls_quad=ls_quad final/ls_sched=ls_sched_final final/ukiah_ls=ukiah_ls_final \
	eco1/ls_quad=ls_quad eco1/ls_sched=ls_sched eco1/ukiah_ls=ukiah_ls_eco1 \
	final-eco1/ls_quad=ls_quad final-eco1/ls_sched=ls_sched_final final-eco1/ukiah_ls=ukiah_ls_final_eco1
# The 900 MHz grade is signed off on the changed tops only, so the unchanged tops' files of
# that grade are timed without a run to compare with (-).
HANDOFF_SIGNOFF_900 := base/ls_quad=ls_quad_900 base/ls_sched=ls_sched_900 base/ukiah_ls=- \
	final/ls_quad=ls_quad_900 final/ls_sched=ls_sched_final_900 final/ukiah_ls=- \
	eco1/ls_quad=ls_quad_900 eco1/ls_sched=ls_sched_900 eco1/ukiah_ls=ukiah_ls_eco1_900 \
	final-eco1/ls_quad=ls_quad_900 final-eco1/ls_sched=ls_sched_final_900 final-eco1/ukiah_ls=ukiah_ls_final_eco1_900

# $(call handoff_timing,FOLDER,REVISION,LEVEL,MODE,CORNER,RESULT)
handoff_timing = REVISION=$(2) LEVEL=$(3) MODE=$(4) CORNER=$(5) FOLDER=$(1) BLOCKS="$(HANDOFF_BLOCKS_$(3))" \
	PLATFORM_DIR=$(HANDOFF_PLATFORM) SEQ_DIR=$(HANDOFF_LIBERTY) RESULT=$(6) REPORT=$(6:.txt=.rpt) \
	$(HANDOFF_STA) -threads 1 -no_init -no_splash -exit scripts/handoff_timing.tcl > $(6:.txt=.log) 2>&1

define handoff_timing_rule
$$(HANDOFF_CHECK)/$(1)_$(2)_$(3)_$(4).txt: $$(HANDOFF)/$(1)/manifest.txt scripts/handoff_timing.tcl scripts/handoff_libraries.tcl \
		$$(HANDOFF_SEQ)
	@mkdir -p $$(@D)
	rm -f $$@
	$$(call handoff_timing,$$(HANDOFF)/$(1),$(1),$(2),$(3),$(4),$$@) || { tail -5 $$(@:.txt=.log); exit 1; }
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),$(foreach sdc,$(HANDOFF_SDCS), \
	$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(eval $(call handoff_timing_rule,$(revision),$(level),$(sdc),$(corner)))))))
HANDOFF_TIMING := $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),$(foreach sdc,$(HANDOFF_SDCS), \
	$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_CHECK)/$(revision)_$(level)_$(sdc)_$(corner).txt))))

# Each grade is held to its own runs, on its mission mode SDC and the shift SDC.
# $(call handoff_timing_compare,FIGURES)
handoff_timing_compare = $(HANDOFF_PYTHON) scripts/handoff_timing.py --figures $(1) --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
	--grade 800 func,shift $(HANDOFF_SIGNOFF) --grade 900 func_900,shift $(HANDOFF_SIGNOFF_900)

.PHONY: check-handoff-sdc
check-handoff-sdc: $(HANDOFF_TIMING) scripts/handoff_timing.py
	$(call handoff_timing_compare,$(HANDOFF_SIGNOFF_FIGURES)) --results $(HANDOFF_TIMING) > $(HANDOFF_CHECK)/handoff_timing.md; \
		status=$$?; cat $(HANDOFF_CHECK)/handoff_timing.md; exit $$status

# broken copies of the base scheduler's mission mode SDCs
# Each case reads a copy in the same session as the check and must fail with its message. The
# 900 MHz file with the 800 MHz period is found only against the grade's recorded figures.
HANDOFF_CHECK_BAD ?= $(HANDOFF_WORK)/check-bad
# $(call handoff_timing_break,CASE,COMMAND,MESSAGE,FIGURES[,SDC])
define handoff_timing_break
	rm -rf $(HANDOFF_CHECK_BAD)/$(1) && mkdir -p $(HANDOFF_CHECK_BAD) && cp -al $(HANDOFF)/base $(HANDOFF_CHECK_BAD)/$(1)
	cd $(HANDOFF_CHECK_BAD)/$(1)/ls_sched && $(2)
	-$(call handoff_timing,$(HANDOFF_CHECK_BAD)/$(1),base,ls_sched,$(or $(5),func),SS,$(HANDOFF_CHECK_BAD)/$(1).txt)
	! $(call handoff_timing_compare,$(4)) --results $(HANDOFF_CHECK_BAD)/$(1).txt > $(HANDOFF_CHECK_BAD)/$(1).md
	grep -F -- '$(3)' $(HANDOFF_CHECK_BAD)/$(1).md
	rm -rf $(HANDOFF_CHECK_BAD)/$(1)
endef
handoff_sdc_edit = { head -n 1 ls_sched_func_SS.sdc; $(1); tail -n +2 ls_sched_func_SS.sdc; } > broken && mv broken ls_sched_func_SS.sdc

.PHONY: check-handoff-sdc-bad
check-handoff-sdc-bad: $(HANDOFF)/base/manifest.txt $(HANDOFF_SEQ) scripts/handoff_timing.tcl scripts/handoff_timing.py
	$(call handoff_timing_break,missing-source,$(call handoff_sdc_edit,echo 'source $(HANDOFF_CHECK_BAD)/missing.tcl'),missing.tcl": no such file or directory,$(HANDOFF_SIGNOFF_FIGURES))
	$(call handoff_timing_break,missing-port,$(call handoff_sdc_edit,echo 'set_false_path -from [get_ports no_such_port]'),no_such_port,$(HANDOFF_SIGNOFF_FIGURES))
	$(call handoff_timing_break,unconstrained,grep -v 'set_output_delay.*iss_rd0_valid' ls_sched_func_SS.sdc > broken && mv broken ls_sched_func_SS.sdc,unconstrained endpoint iss_rd0_valid,$(HANDOFF_SIGNOFF_FIGURES))
	sed 's/^ls_sched$(handoff_comma)setup_slack_ns$(handoff_comma).*/ls_sched$(handoff_comma)setup_slack_ns$(handoff_comma)1.0/' $(HANDOFF_SIGNOFF_FIGURES) > $(HANDOFF_CHECK_BAD)/figures.csv
	$(call handoff_timing_break,tolerance,true,+1000.0 ps,$(HANDOFF_CHECK_BAD)/figures.csv)
	$(call handoff_timing_break,grade-period,cp --remove-destination ls_sched_func_SS.sdc ls_sched_func_900_SS.sdc,base/ls_sched at 900 MHz: setup,$(HANDOFF_SIGNOFF_FIGURES),func_900)
	@echo "check-handoff-sdc-bad: every broken copy failed with its message"

# worst setup paths of one level
WORST_PATHS_REVISION ?= base
WORST_PATHS_LEVEL ?= ukiah_ls
WORST_PATHS_MODE ?= func
WORST_PATHS_CORNER ?= SS
WORST_PATHS_COUNT ?= 5
# ports whose paths are left out, such as scan_in* and scan_en in mission mode
WORST_PATHS_EXCLUDE ?=
WORST_PATHS := $(HANDOFF_CHECK)/worst_paths_$(WORST_PATHS_REVISION)_$(WORST_PATHS_LEVEL)$(if $(WORST_PATHS_EXCLUDE),_unscanned).txt

.PHONY: worst-paths
worst-paths: $(HANDOFF)/$(WORST_PATHS_REVISION)/manifest.txt scripts/worst_paths.tcl scripts/handoff_libraries.tcl \
		$(HANDOFF_SEQ)
	@mkdir -p $(HANDOFF_CHECK)
	rm -f $(WORST_PATHS)
	REVISION=$(WORST_PATHS_REVISION) LEVEL=$(WORST_PATHS_LEVEL) MODE=$(WORST_PATHS_MODE) CORNER=$(WORST_PATHS_CORNER) \
		COUNT=$(WORST_PATHS_COUNT) EXCLUDE_FROM="$(WORST_PATHS_EXCLUDE)" FOLDER=$(HANDOFF)/$(WORST_PATHS_REVISION) BLOCKS="$(HANDOFF_BLOCKS_$(WORST_PATHS_LEVEL))" \
		PLATFORM_DIR=$(HANDOFF_PLATFORM) SEQ_DIR=$(HANDOFF_LIBERTY) RESULT=$(WORST_PATHS) \
		$(HANDOFF_STA) -threads 1 -no_init -no_splash -exit scripts/worst_paths.tcl > $(WORST_PATHS:.txt=.log) 2>&1 \
		|| { tail -5 $(WORST_PATHS:.txt=.log); exit 1; }
	@cat $(WORST_PATHS)
