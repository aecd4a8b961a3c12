# stevia-cls build: memory release, synthesis, layout and their checks.
# The tool commands are in tools/tools.mk; mk/*.mk adds the RTL and bench
# targets.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE
.DEFAULT_GOAL := place

B := build
include tools/tools.mk
-include mk/*.mk

RTL ?= $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
PARTITION := cls_partition
TOP := stevia_cls
STAMP := scripts/stamp.sh
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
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
SYNTH_ARGS_$(TOP) = blackbox=$(PARTITION)

$(B)/%/synth.stamp: FORCE | $(B)/release/macros.tcl
	@$(STAMP) $@ tools/synth.tcl tools/tools.mk $(wildcard constraints/$*.*.sdc) $(RTL) \
	    $(B)/release/macros.tcl -w "$(RTL)" -w "$(SYNTH_ARGS_$*)"

$(B)/%/synth.v: $(B)/%/synth.stamp
	@mkdir -p $(@D)
	printf '%s\n' $(RTL) > $(@D)/sources.f
	$(call run,$(SYNTH) top=$* out=$(@D) sdc=constraints/$*.func.sdc sources=$(@D)/sources.f $(SYNTH_ARGS_$*),$(@D)/synth.log)
	@grep -h "FLOW-040" $(@D)/synth.log

.PHONY: synth
synth: $(B)/$(PARTITION)/synth.v

# layout stages, each redone when the content of its inputs changes
FLOW_ENV = FLOW_BLOCK=$* FLOW_OUT=$(B)/$*
FLOW_INPUTS = $(FLOW_LIB) $(sort $(wildcard flow/$*/*.tcl)) $(wildcard constraints/$*.*.sdc) $(B)/release/macros.tcl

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

# checks of the placed partition
.PHONY: check-floorplan check-withdrawn
check-floorplan: $(B)/$(PARTITION)/2_place.odb
	tclsh scripts/check_floorplan.tcl flow/$(PARTITION)/setup.tcl $(B)/$(PARTITION)/2_place.def $(B)/$(PARTITION)/synth.v

check-withdrawn: $(B)/$(PARTITION)/2_place.odb
	scripts/check_withdrawn.sh $(B)/release $(B)

# Each check must refuse its bad input under tests/cases.
.PHONY: test-checks
test-checks: $(B)/release/macros.tcl
	! scripts/check_withdrawn.sh $(B)/release tests/cases/withdrawn_macro
	! tclsh scripts/check_floorplan.tcl flow/$(PARTITION)/setup.tcl tests/cases/floorplan_bad/placed.def \
	    tests/cases/floorplan_bad/synth.v > $(B)/release/floorplan_bad.log
	grep -q "expected MY R0 MY R0" $(B)/release/floorplan_bad.log
	grep -q "dn_valid is not on the east half" $(B)/release/floorplan_bad.log
	grep -q "chain 2 stops" $(B)/release/floorplan_bad.log
	grep -q "SLVT is 100.0% of cells after placement" $(B)/release/floorplan_bad.log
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

# equivalence of the placed netlist with the RTL, in function
.PHONY: equiv
equiv: $(B)/$(PARTITION)/2_place.odb
	$(call run,$(EQUIV_NETLIST) $(PARTITION) $(B)/$(PARTITION)/2_place.v $(B)/$(PARTITION)/stages \
	    $(B)/$(PARTITION)/sources.f $(B)/$(PARTITION)/equiv,$(B)/$(PARTITION)/equiv.log)
	@grep -h "Verdict" $(B)/$(PARTITION)/equiv.log | sed 's/.*Verdict/Verdict/' | cut -c1-100

# layout picture for the documents
.PHONY: picture
picture: $(B)/$(PARTITION)/2_place.odb
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(B)/$(PARTITION)/2_place.def FLOW_PICTURE=$(B)/$(PARTITION)/placed.png \
	    openroad -no_splash -exit flow/lib/picture.tcl > $(B)/$(PARTITION)/picture.log 2>&1
	convert $(B)/$(PARTITION)/placed.png -resize 900x900 -colors 128 doc/images/$(PARTITION)_placed.png

# what CI runs of the layout
.PHONY: ci-flow
ci-flow: place check-floorplan check-withdrawn test-checks test-place-checks equiv

.PHONY: clean
clean:
	rm -rf $(B)/release $(B)/$(PARTITION) $(B)/$(TOP)
