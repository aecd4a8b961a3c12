# stevia-cls build: memory release, synthesis, layout and their checks.
# The tool commands are in tools/tools.mk; mk/*.mk adds the RTL and bench
# targets.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE
.DEFAULT_GOAL := place

B := build

# The release that make signoff, make handoff and the own checks judge.
# Release 2.0 is the 1.2 GHz speed grade, its own levels cls_partition_1g2
# and stevia_cls_1g2 built again from release 1.1's RTL with the grade's
# patches. Release 3.0 is the five-slot derivative, its levels
# cls_partition_5slot and stevia_cls_5slot built from release 1.1's RTL and
# bench with the derivative's patches. Release 1.1 is the occupancy ECO on release 1.0's routed top, and
# TOP_RELEASE=1.0 judges release 1.0's top alone; both share the partition
# cls_partition. Each release keeps its own checks and hand-off folders, and
# the own checks read its RTL, bench, synthesized top and last stage.
TOP_RELEASE ?= 2.0
# the modules of every level: a speed grade's levels keep the module names
PART_MODULE := cls_partition
TOP_MODULE := stevia_cls
MODULE_cls_partition_1g2 := $(PART_MODULE)
MODULE_stevia_cls_1g2 := $(TOP_MODULE)
MODULE_cls_partition_5slot := $(PART_MODULE)
MODULE_stevia_cls_5slot := $(TOP_MODULE)
module = $(or $(MODULE_$(1)),$(1))
ifeq ($(TOP_RELEASE),2.0)
LEVEL_SUFFIX := _1g2
else ifeq ($(TOP_RELEASE),3.0)
LEVEL_SUFFIX := _5slot
else
LEVEL_SUFFIX :=
endif
PARTITION := $(PART_MODULE)$(LEVEL_SUFFIX)
TOP := $(TOP_MODULE)$(LEVEL_SUFFIX)
ifeq ($(TOP_RELEASE),1.0)
TOP_FINAL_STAGE := 7_eco
TOP_LATE_STAGES := 7_eco
TOP_SIGNOFF_CONFIG := signoff/stevia_cls.toml
CHECK_RTL = $(RTL)
CHECK_BENCH = $(BENCH_10_FILES)
CHECK_SOURCES := $(B)/bench_1.0/done
CHECK_TOP_SYNTH = $(B)/stevia_cls/synth.v
else ifeq ($(TOP_RELEASE),1.1)
TOP_FINAL_STAGE := 8_occupancy
TOP_LATE_STAGES := 7_eco 8_occupancy
TOP_SIGNOFF_CONFIG := signoff/stevia_cls_eco.toml
CHECK_RTL = $(ECO_RTL)
CHECK_BENCH = $(ECO_BENCH)
CHECK_SOURCES := $(B)/eco/src/done
CHECK_TOP_SYNTH = $(ECO_SYNTH)/synth.v
TOP_RELEASE_FILES = $(ECO_SYNTH)/synth.v $(ECO_PATCH)/synth/synth.v
TOP_RELEASE_FOLDERS = $(ECO) $(ECO_SYNTH)
else ifeq ($(TOP_RELEASE),2.0)
TOP_FINAL_STAGE := 7_eco
TOP_LATE_STAGES := 7_eco
TOP_SIGNOFF_CONFIG := signoff/stevia_cls_1g2.toml
CHECK_RTL = $(GRADE_RTL)
CHECK_BENCH = tb/cls_model.sv tb/stevia_tb.sv
CHECK_SOURCES := $(B)/grade/src/done
CHECK_TOP_SYNTH = $(B)/$(TOP)/synth.v
TOP_RELEASE_FOLDERS = $(B)/grade
else ifeq ($(TOP_RELEASE),3.0)
TOP_FINAL_STAGE := 7_eco
TOP_LATE_STAGES := 7_eco
TOP_SIGNOFF_CONFIG := signoff/stevia_cls_5slot.toml
CHECK_RTL = $(FIVE_RTL)
CHECK_BENCH = $(FIVE_BENCH)
CHECK_SOURCES := $(B)/five_slot/src/done
CHECK_TOP_SYNTH = $(B)/$(TOP)/synth.v
TOP_RELEASE_FOLDERS = $(B)/five_slot
else
$(error TOP_RELEASE is 1.0, 1.1, 2.0 or 3.0, not $(TOP_RELEASE))
endif
TOP_SIGNOFF_NAME := $(basename $(notdir $(TOP_SIGNOFF_CONFIG)))
CHECKS := $(B)/checks_$(TOP_RELEASE)

include tools/tools.mk
-include mk/*.mk

RTL ?= $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
STAMP := scripts/stamp.sh
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
LATE_STAGES := clock route finish eco views
PLATFORM := $(FLOW_HOME)/platforms/asap7

# A stage's log is kept in its folder and its tail shown on failure.
run = $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }

# memory release
$(B)/release/release.stamp: FORCE
	@$(STAMP) $@ scripts/release.tcl -w "$$(ls $(PLATFORM)/lef/fakeram*.lef $(PLATFORM)/lib/NLDM/fakeram*.lib)"

$(B)/release/macros.tcl: $(B)/release/release.stamp
	tclsh scripts/release.tcl $(B)/release

.PHONY: release
release: $(B)/release/macros.tcl

# synthesis
# A level reads the RTL, or its own sources where RTL_level names them.
level_rtl = $(or $(RTL_$(1)),$(RTL))

$(B)/%/synth.stamp: FORCE | $(B)/release/macros.tcl
	@$(STAMP) $@ tools/synth.tcl tools/tools.mk $(wildcard constraints/$*.*.sdc) $(call level_rtl,$*) \
	    $(B)/release/macros.tcl $(SYNTH_INPUTS_$*) -w "$(call level_rtl,$*)" -w "$(SYNTH_ARGS_$*)"

$(B)/%/synth.v: $(B)/%/synth.stamp
	@mkdir -p $(@D)
	printf '%s\n' $(call level_rtl,$*) > $(@D)/sources.f
	$(call run,$(SYNTH) top=$(call module,$*) out=$(@D) sdc=constraints/$*.func.sdc sources=$(@D)/sources.f $(SYNTH_ARGS_$*),$(@D)/synth.log)
	@$(SYNTH_SUMMARY) $(@D)/synth.log

.PHONY: synth
synth: $(B)/$(PARTITION)/synth.v

# layout stages, each redone when the content of its inputs changes.
# A level's extra inputs (STAGE_INPUTS_level) are set by level and never
# on one target, since a target's own value passes to every stage it
# depends on, and a stamp would then differ with the goal make came from.
FLOW_ENV = FLOW_BLOCK=$(call module,$*) FLOW_LEVEL=$* FLOW_OUT=$(B)/$*
FLOW_INPUTS = $(FLOW_LIB_EARLY) $(filter-out $(LATE_STAGES:%=flow/$*/%.tcl),$(sort $(wildcard flow/$*/*.tcl))) \
    $(wildcard constraints/$*.*.sdc) $(B)/release/macros.tcl $(STAGE_INPUTS_$*)

# The scripts of the stages after placement are no inputs of the floorplan
# and placement.
FLOW_LIB_LATE := $(addprefix flow/lib/,check_late_mode.tcl corners.tcl netlist_checks.tcl timing.tcl routed_picture.tcl \
    $(LATE_STAGES:%=%.tcl))
FLOW_LIB_EARLY := $(filter-out $(FLOW_LIB_LATE),$(FLOW_LIB))
late_inputs = flow/lib/checks.tcl flow/lib/constraints.tcl flow/lib/save.tcl flow/lib/corners.tcl flow/lib/timing.tcl \
    flow/lib/check_late_mode.tcl flow/lib/netlist_checks.tcl flow/$(1)/setup.tcl $(wildcard constraints/$(1).*.sdc) $(B)/release/macros.tcl tools/tools.mk
LATE_INPUTS = $(call late_inputs,$*) $(STAGE_INPUTS_$*)

$(B)/%/floorplan.stamp: FORCE | $(B)/%/synth.v
	@$(STAMP) $@ $(B)/$*/synth.v $(FLOW_INPUTS) tools/tools.mk

$(B)/%/1_floorplan.odb: $(B)/%/floorplan.stamp
	$(call run,$(FLOW_ENV) $(PNR) flow/lib/floorplan.tcl,$(B)/$*/floorplan.log)
	@grep -h "^floorplan:" $(B)/$*/floorplan.log

$(B)/%/place.stamp: FORCE | $(B)/%/1_floorplan.odb
	@$(STAMP) $@ $(B)/$*/1_floorplan.def $(FLOW_INPUTS) tools/tools.mk

$(B)/%/2_place.odb: $(B)/%/place.stamp
	$(call run,$(FLOW_ENV) $(PNR) flow/lib/place.tcl,$(B)/$*/place.log)
	$(call run,$(FLOW_ENV) FLOW_STAGE=2_place FLOW_MODE=shift $(PNR) flow/lib/check_mode.tcl,$(B)/$*/place_shift.log)
	@grep -h "^place:\|^scan:" $(B)/$*/place.log
	@grep -h "^2_place shift:" $(B)/$*/place_shift.log

.PHONY: floorplan place
floorplan: $(B)/$(PARTITION)/1_floorplan.odb
place: $(B)/$(PARTITION)/2_place.odb

# stages after placement, each checked in shift mode too
$(B)/%/clock.stamp: FORCE | $(B)/%/2_place.odb
	@$(STAMP) $@ $(B)/$*/2_place.def flow/lib/clock.tcl flow/$*/clock.tcl $(LATE_INPUTS)

$(B)/%/3_clock.odb: $(B)/%/clock.stamp
	$(call run,$(FLOW_ENV) $(PNR) flow/lib/clock.tcl,$(B)/$*/clock.log)
	$(call run,$(FLOW_ENV) FLOW_STAGE=3_clock FLOW_MODE=shift $(PNR) flow/lib/check_late_mode.tcl,$(B)/$*/clock_shift.log)
	@grep -h "^clock:" $(B)/$*/clock.log
	@grep -h "^3_clock shift:" $(B)/$*/clock_shift.log

$(B)/%/route.stamp: FORCE | $(B)/%/3_clock.odb
	@$(STAMP) $@ $(B)/$*/3_clock.def flow/lib/route.tcl flow/$*/clock.tcl flow/$*/route.tcl $(LATE_INPUTS)

$(B)/%/5_route.odb: $(B)/%/route.stamp
	$(call run,$(FLOW_ENV) $(PNR) flow/lib/route.tcl,$(B)/$*/route.log)
	$(call run,$(FLOW_ENV) FLOW_STAGE=5_route FLOW_MODE=shift $(PNR) flow/lib/check_late_mode.tcl,$(B)/$*/route_shift.log)
	@grep -h "^groute\|^route:" $(B)/$*/route.log
	@grep -h "^5_route shift:" $(B)/$*/route_shift.log

.PHONY: clock route
clock: $(B)/$(PARTITION)/3_clock.odb
route: $(B)/$(PARTITION)/5_route.odb

# fill and the final database, then its GDS with the cells' layouts
$(B)/%/finish.stamp: FORCE | $(B)/%/5_route.odb
	@$(STAMP) $@ $(B)/$*/5_route.def flow/lib/finish.tcl $(LATE_INPUTS)

$(B)/%/6_final.odb: $(B)/%/finish.stamp
	$(call run,$(FLOW_ENV) FLOW_SOURCE=5_route FLOW_STAGE=6_final $(PNR) flow/lib/finish.tcl,$(B)/$*/finish.log)
	$(call run,$(FLOW_ENV) FLOW_STAGE=6_final FLOW_MODE=shift $(PNR) flow/lib/check_late_mode.tcl,$(B)/$*/finish_shift.log)
	@grep -h "^6_final" $(B)/$*/finish.log $(B)/$*/finish_shift.log

# ECO on the finished database, with the stage's own extraction
$(B)/%/eco.stamp: FORCE | $(B)/%/6_final.odb
	@$(STAMP) $@ $(B)/$*/6_final.def $(B)/$*/6_final.spef flow/lib/eco.tcl flow/$*/eco.tcl flow/$*/clock.tcl flow/$*/route.tcl \
	    $(LATE_INPUTS)

$(B)/%/7_eco.odb: $(B)/%/eco.stamp
	$(call run,$(FLOW_ENV) FLOW_SOURCE=6_final FLOW_STAGE=7_eco $(PNR) flow/lib/eco.tcl,$(B)/$*/eco.log)
	$(call run,$(FLOW_ENV) FLOW_STAGE=7_eco FLOW_MODE=shift $(PNR) flow/lib/check_late_mode.tcl,$(B)/$*/eco_shift.log)
	@grep -h "^eco\|^7_eco" $(B)/$*/eco.log $(B)/$*/eco_shift.log

GDS_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(shell sed -n 's/^RELEASE_LEFS := //p' $(B)/release/macros.mk 2>/dev/null)
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The bucket macros have no layout and stay empty cells in the GDS.
$(B)/%.gds: $(B)/%.odb scripts/stream_gds.py
	$(call run,python3 scripts/stream_gds.py $(B)/$*.def $@.new $(GDS_LEFS) --tech $(PLATFORM)/KLayout/asap7.lyt \
	    --cells $(GDS_CELLS) --black-box $(BLACK_BOXES_$(notdir $(*D))),$(B)/$*.gds.log)
	mv $@.new $@
	@cat $(B)/$*.gds.log

BLACK_BOXES_$(PARTITION) = fakeram_256x64

# views of the routed partition for the top, one session a corner; the kit
# has one set of extraction rules, so each corner's SPEF is the stage's own
FINAL_STAGE ?= 6_final
VIEW_CORNERS := SS FF TT
VIEWS := $(B)/$(PARTITION)/views

$(VIEWS)/routed.stamp: FORCE | $(B)/$(PARTITION)/$(FINAL_STAGE).gds
	@$(STAMP) $@ $(B)/$(PARTITION)/$(FINAL_STAGE).def $(B)/$(PARTITION)/$(FINAL_STAGE).gds flow/lib/views.tcl \
	    $(call late_inputs,$(PARTITION)) -w "$(FINAL_STAGE) $(VIEW_CORNERS)"

$(VIEWS)/routed.done: $(VIEWS)/routed.stamp
	@for corner in $(VIEW_CORNERS); do \
	    FLOW_BLOCK=$(PART_MODULE) FLOW_LEVEL=$(PARTITION) FLOW_OUT=$(B)/$(PARTITION) FLOW_STAGE=$(FINAL_STAGE) FLOW_CORNERS=$$corner FLOW_ALL_CORNERS="$(VIEW_CORNERS)" \
	        $(PNR) flow/lib/views.tcl > $(VIEWS)/routed_$$corner.log 2>&1 || { tail -n 30 $(VIEWS)/routed_$$corner.log; exit 1; }; \
	    cp $(B)/$(PARTITION)/$(FINAL_STAGE).spef $(VIEWS)/$(PART_MODULE)_$$(echo $$corner | tr A-Z a-z).spef.new; \
	done
	cp $(B)/$(PARTITION)/$(FINAL_STAGE).gds $(VIEWS)/$(PART_MODULE).gds.new
	@for file in $(VIEWS)/*.new; do mv $$file $${file%.new}; done
	@grep -h "^views:" $(VIEWS)/routed_*.log
	touch $@

.PHONY: views
views: $(VIEWS)/routed.done

.PHONY: finish eco gds
finish: $(B)/$(PARTITION)/6_final.odb
eco: $(B)/$(PARTITION)/7_eco.odb
gds: $(B)/$(PARTITION)/$(FINAL_STAGE).gds

# checks of the placed partition
.PHONY: check-floorplan check-withdrawn
check-floorplan: $(B)/$(PARTITION)/2_place.odb
	tclsh scripts/check_floorplan.tcl flow/$(PARTITION)/setup.tcl $(B)/$(PARTITION)/2_place.def $(B)/$(PARTITION)/synth.v

# The release check reads every netlist, DEF, database, GDS, LEF, Liberty,
# SPEF and SDC that make signoff and make handoff write at both levels, and
# each file named here must exist. It builds no layout, and only the hand-off
# views are brought up to date first. The grade's own folder holds its RTL
# alone, which a folder search does not read, so those files are named one by
# one.
layout_files = $(B)/$(1)/synth.v $(foreach stage,1_floorplan 2_place 3_clock,$(addprefix $(B)/$(1)/$(stage).,odb def v)) \
    $(B)/$(1)/4_groute.odb $(foreach stage,5_route 6_final $(2),$(addprefix $(B)/$(1)/$(stage).,odb def v spef)) \
    $(B)/$(1)/$(lastword 6_final $(2)).gds
WITHDRAWN_FILES = $(strip $(call layout_files,$(PARTITION),$(filter-out 6_final,$(FINAL_STAGE))) \
    $(call layout_files,$(TOP),$(TOP_LATE_STAGES)) $(TOP_RELEASE_FILES) \
    $(addprefix $(VIEWS)/$(PART_MODULE),.gds .lef .sdc .v $(foreach corner,_ss _tt _ff,$(corner).lib $(corner).spef)) \
    $(TOP_VIEW_FILES) $(TOP_VIEWS)/cls_partition.gds \
    $(foreach block,$(HANDOFF_BLOCKS),$(call handoff_files,$(block))) \
    $(SCAN)/netlists/$(PARTITION).v $(SCAN)/netlists/$(TOP).v $(foreach run,synth layout,$(XCHECK_NETLISTS:%=$(XCHECK)/$(run)/%)) \
    $(TOP_FLAT)/$(TOP).v $(if $(filter $(GRADE),$(TOP_RELEASE_FOLDERS)),$(GRADE_RTL)) \
    $(if $(filter $(FIVE),$(TOP_RELEASE_FOLDERS)),$(FIVE_RTL) $(FIVE_BENCH)))
WITHDRAWN_FOLDERS = $(strip $(B)/$(PARTITION) $(B)/$(TOP) $(TOP_VIEWS) $(HANDOFF_BLOCKS:%=$(HANDOFF)/%) $(B)/signoff/$(PARTITION) \
    $(B)/signoff/$(TOP_SIGNOFF_NAME) $(SCAN) $(XCHECK) $(TOP_CASES) $(TOP_FLAT) $(filter-out $(GRADE) $(FIVE),$(TOP_RELEASE_FOLDERS)) \
    $(if $(filter 2.0 3.0,$(TOP_RELEASE)),$(SLVT_CASES)) $(if $(filter 2.0,$(TOP_RELEASE)),$(HANDOFF_PIN_CASES)))
WITHDRAWN_CASES := $(HANDOFF)/withdrawn_cases

# The check must first refuse each bad case, a missing file and an empty
# folder, and pass the same files with a kept macro.
check-withdrawn: $(B)/release/macros.tcl handoff
	@rm -rf $(WITHDRAWN_CASES)
	@python3 tests/cases/withdrawn_macro/write_cases.py $(B)/release $(WITHDRAWN_CASES)
	@mkdir -p $(WITHDRAWN_CASES)/empty
	@for case in tests/cases/withdrawn_macro $(WITHDRAWN_CASES)/bad/*; do \
	    ! scripts/check_withdrawn.sh $(B)/release $$case > $(WITHDRAWN_CASES)/case.log 2>&1 \
	        && grep -q "^check_withdrawn: .* names " $(WITHDRAWN_CASES)/case.log \
	        || { echo "check-withdrawn: $$case was not refused"; cat $(WITHDRAWN_CASES)/case.log; exit 1; }; \
	done
	@for case in $(WITHDRAWN_CASES)/missing.odb $(WITHDRAWN_CASES)/empty; do \
	    ! scripts/check_withdrawn.sh $(B)/release $(WITHDRAWN_CASES)/good $$case > $(WITHDRAWN_CASES)/case.log 2>&1 \
	        && grep -q "^check_withdrawn: missing expected files (1)" $(WITHDRAWN_CASES)/case.log \
	        || { echo "check-withdrawn: $$case was not refused as missing"; cat $(WITHDRAWN_CASES)/case.log; exit 1; }; \
	done
	@scripts/check_withdrawn.sh $(B)/release $(WITHDRAWN_CASES)/good > $(WITHDRAWN_CASES)/case.log 2>&1 \
	    || { echo "check-withdrawn: the good cases were refused"; cat $(WITHDRAWN_CASES)/case.log; exit 1; }
	@echo "check-withdrawn: refused $$(ls $(WITHDRAWN_CASES)/bad | wc -l) bad files, a missing file and an empty folder"
	scripts/check_withdrawn.sh $(B)/release $(WITHDRAWN_FILES) $(WITHDRAWN_FOLDERS)

# SLVT share of each level's own standard cells in its final layout, with
# fill, tap and decap cells, the macros and the partitions left out. A
# missing or unreadable DEF fails it.
SLVT_LIMIT := 25
SLVT_SHARE = python3 scripts/slvt_share.py --limit $(SLVT_LIMIT) --block fakeram_256x64
SLVT_CASES := $(CHECKS)/slvt_cases

.PHONY: slvt-share test-slvt-checks
slvt-share:
	@status=0; \
	$(SLVT_SHARE) --level $(PARTITION) $(B)/$(PARTITION)/$(FINAL_STAGE).def || status=1; \
	$(SLVT_SHARE) --level $(TOP) --block cls_partition $(TOP_FINAL).def || status=1; \
	exit $$status

# The count must pass a case exactly at the limit, which its SLVT fill, tap
# and decap cells would push over, and refuse one inverter more in SLVT, a
# block left unnamed, a short COMPONENTS section and a missing DEF.
test-slvt-checks:
	@mkdir -p $(SLVT_CASES)
	$(SLVT_SHARE) --level good --block cls_partition tests/cases/slvt_share/good.def
	sed 's/INVx1_ASAP7_75t_R/INVx1_ASAP7_75t_SL/' tests/cases/slvt_share/good.def > $(SLVT_CASES)/over.def
	! $(SLVT_SHARE) --level over --block cls_partition $(SLVT_CASES)/over.def > $(SLVT_CASES)/over.log
	grep -q "SLVT share 50.0% is over 25%" $(SLVT_CASES)/over.log
	! $(SLVT_SHARE) --level unnamed tests/cases/slvt_share/good.def > $(SLVT_CASES)/unnamed.log
	grep -q "neither cells nor named blocks: cls_partition" $(SLVT_CASES)/unnamed.log
	sed 's/^COMPONENTS 13 ;/COMPONENTS 14 ;/' tests/cases/slvt_share/good.def > $(SLVT_CASES)/short.def
	! $(SLVT_SHARE) --level short --block cls_partition $(SLVT_CASES)/short.def > $(SLVT_CASES)/short.log
	grep -q "declares 14 components and lists 13" $(SLVT_CASES)/short.log
	! $(SLVT_SHARE) --level missing $(SLVT_CASES)/missing.def > $(SLVT_CASES)/missing.log
	grep -q "cannot read $(SLVT_CASES)/missing.def" $(SLVT_CASES)/missing.log
	@echo "test-slvt-checks: the SLVT count refused a share over the limit, an unnamed block, a short section and a missing DEF"

# Each check must refuse its bad input under tests/cases. The derivative's
# partition has a bad floorplan of its own, with ten macros in three rows.
FLOORPLAN_BAD := tests/cases/floorplan_bad$(if $(filter 3.0,$(TOP_RELEASE)),_5slot)
# The worst five hold paths of each level at FF with their composition
# (clock arrivals, skew, data delay, hold buffers), from sign-off's reports
# of the last run and from the flat timing over both netlists.
.PHONY: hold-paths
hold-paths:
	python3 scripts/hold_paths.py $(B)/signoff/$(PARTITION)/timing/func/FF/hold.rpt
	python3 scripts/hold_paths.py $(B)/signoff/$(TOP)/timing/func/FF/hold.rpt
	python3 scripts/hold_paths.py --unit ps $(CHECKS)/flat/func_ff_hold.rpt

.PHONY: test-checks
test-checks: $(B)/release/macros.tcl test-handoff-checks $(if $(filter 2.0 3.0,$(TOP_RELEASE)),test-slvt-checks)
	@mkdir -p $(CHECKS)
	! scripts/check_withdrawn.sh $(B)/release tests/cases/withdrawn_macro
	! tclsh scripts/check_floorplan.tcl flow/$(PARTITION)/setup.tcl $(FLOORPLAN_BAD)/placed.def \
	    $(FLOORPLAN_BAD)/synth.v > $(CHECKS)/floorplan_bad.log
	grep -q "expected MY R0 MY R0" $(CHECKS)/floorplan_bad.log
	grep -q "dn_valid is not on the east half" $(CHECKS)/floorplan_bad.log
	grep -q "chain 2 stops" $(CHECKS)/floorplan_bad.log
	grep -q "SLVT is 100.0% of cells after placement" $(CHECKS)/floorplan_bad.log
	$(if $(filter 3.0,$(TOP_RELEASE)),grep -q "expected 2 3 0 1 (slots 1 0)" $(CHECKS)/floorplan_bad.log)
	$(if $(filter 3.0,$(TOP_RELEASE)),grep -q "is not flush with the east core edge" $(CHECKS)/floorplan_bad.log)
	$(if $(filter 3.0,$(TOP_RELEASE)),grep -q "chip enable driver macro_enable_gate lies 133.1 um" $(CHECKS)/floorplan_bad.log)
	! python3 scripts/hold_paths.py --count 1 tests/cases/hold_paths/no_slack.rpt 2> $(CHECKS)/hold_paths_bad.log
	grep -q "slack or a required-time line missing" $(CHECKS)/hold_paths_bad.log
	python3 scripts/hold_paths.py --count 1 tests/cases/hold_paths/good.rpt | grep -q "^a_reg b_reg .* 1 (15.0) .* +12.1$$"
	@echo "test-checks: both checks refused their bad inputs for the expected reasons"

# The placement stage's checks must refuse each planted fault.
.PHONY: test-place-checks
test-place-checks: $(B)/$(PARTITION)/2_place.odb
	! FLOW_OUT=$(B)/$(PARTITION) $(PNR) tests/cases/place_checks/plant.tcl > $(B)/$(PARTITION)/planted.log 2>&1
	grep -q "constraint matches nothing: get_ports dn_result\*" $(B)/$(PARTITION)/planted.log
	grep -q "check_setup:" $(B)/$(PARTITION)/planted.log
	grep -q "overlaps" $(B)/$(PARTITION)/planted.log
	grep -q "/VSS is not connected" $(B)/$(PARTITION)/planted.log
	@echo "test-place-checks: the placement checks refused every planted fault"

# The netlist checks of the later stages must refuse a planted fault.
.PHONY: test-late-checks
test-late-checks: $(B)/$(PARTITION)/3_clock.odb
	! FLOW_OUT=$(B)/$(PARTITION) $(PNR) tests/cases/late_checks/plant.tcl > $(B)/$(PARTITION)/planted_late.log 2>&1
	grep -q "1 nets share an instance's name: macro_clk_root" $(B)/$(PARTITION)/planted_late.log
	@echo "test-late-checks: the netlist checks refused the planted fault"

# equivalence of the placed netlist with the RTL, in function
.PHONY: equiv
equiv: $(B)/$(PARTITION)/2_place.odb
	$(call run,$(EQUIV_NETLIST) $(PART_MODULE) $(B)/$(PARTITION)/2_place.v $(B)/$(PARTITION)/stages \
	    $(B)/$(PARTITION)/sources.f $(B)/$(PARTITION)/equiv,$(B)/$(PARTITION)/equiv.log)
	@grep -h "Verdict" $(B)/$(PARTITION)/equiv.log | sed 's/.*Verdict/Verdict/' | cut -c1-100

# layout picture for the documents
.PHONY: picture routed-picture
picture: $(B)/$(PARTITION)/2_place.odb
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(B)/$(PARTITION)/2_place.def FLOW_PICTURE=$(B)/$(PARTITION)/placed.png \
	    openroad -no_splash -exit flow/lib/picture.tcl > $(B)/$(PARTITION)/picture.log 2>&1
	convert $(B)/$(PARTITION)/placed.png -resize 900x900 -colors 128 doc/images/$(PARTITION)_placed.png

routed-picture: $(B)/$(PARTITION)/$(FINAL_STAGE).odb
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(B)/$(PARTITION)/$(FINAL_STAGE).def FLOW_PICTURE=$(B)/$(PARTITION)/routed.png \
	    openroad -threads $(THREADS) -no_splash -exit flow/lib/routed_picture.tcl > $(B)/$(PARTITION)/routed_picture.log 2>&1
	convert $(B)/$(PARTITION)/routed.png -resize 900x900 -colors 128 doc/images/$(PARTITION)_routed.png

# what CI runs of the layout
.PHONY: ci-flow
ci-flow: place check-floorplan check-withdrawn-partition test-checks test-place-checks equiv gds views test-late-checks

# the derivative's partition in CI, through placement
.PHONY: ci-flow-early
ci-flow-early: place check-floorplan check-withdrawn-partition test-checks test-place-checks equiv

# CI builds no top layout, so it checks the partition's own build alone.
.PHONY: check-withdrawn-partition
check-withdrawn-partition: $(B)/$(PARTITION)/2_place.odb
	scripts/check_withdrawn.sh $(B)/release $(B)/$(PARTITION)

.PHONY: clean
clean:
	rm -rf $(B)/release $(B)/$(PARTITION) $(B)/$(TOP)
