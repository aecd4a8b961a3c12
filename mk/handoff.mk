# Hand-off views of both levels for chip integration, one folder a release.
# The partition's come from its FINAL_STAGE and the top's from the
# release's last stage. Neither level is built here. The views are written
# from whatever stage files exist, and a missing one stops the run.

HANDOFF := $(B)/handoff_$(TOP_RELEASE)
HANDOFF_STAGE := $(TOP_FINAL_STAGE)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# Files and folders are named by module, so a speed grade's hand-off reads
# like release 1.1's; each module's level gives its layout, scripts and
# constraints.
HANDOFF_BLOCKS := $(PART_MODULE) $(TOP_MODULE)
handoff_level = $(1)$(LEVEL_SUFFIX)

# The top's die is an L, and its abstract is cut to it.
HANDOFF_L_SHAPED := $(TOP_MODULE)

handoff_stage = $(if $(filter $(TOP_MODULE),$(1)),$(HANDOFF_STAGE),$(FINAL_STAGE))
handoff_source = $(B)/$(call handoff_level,$(1))/$(call handoff_stage,$(1))
handoff_constraints = constraints/$(call handoff_level,$(1)).$(2).sdc

# view:file:source of every file handed off for BLOCK
handoff_views = \
    gds:$(HANDOFF)/$(1)/$(1).gds:$(call handoff_source,$(1)).gds \
    lef:$(HANDOFF)/$(1)/$(1).lef:$(call handoff_source,$(1)).odb$(if $(filter $(1),$(HANDOFF_L_SHAPED)),+$(call handoff_source,$(1)).def) \
    netlist:$(HANDOFF)/$(1)/$(1).v:$(call handoff_source,$(1)).odb \
    $(foreach corner,ss tt ff,liberty_$(corner):$(HANDOFF)/$(1)/$(1)_$(corner).lib:$(call handoff_source,$(1)).odb+$(call handoff_source,$(1)).spef) \
    $(foreach corner,ss tt ff,spef_$(corner):$(HANDOFF)/$(1)/$(1)_$(corner).spef:$(call handoff_source,$(1)).spef) \
    $(foreach mode,func shift ports,sdc_$(mode):$(HANDOFF)/$(1)/constraints/$(1).$(mode).sdc:$(call handoff_constraints,$(1),$(mode))) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss tt ff,resolved_sdc_$(mode)_$(corner):$(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).sdc:$(call handoff_source,$(1)).odb+$(call handoff_source,$(1)).spef+$(call handoff_constraints,$(1),$(mode))))
handoff_files = $(foreach view,$(call handoff_views,$(1)),$(word 2,$(subst :, ,$(view))))

# Every view must be written and hold something: a missing or empty file
# stops the hand-off with its name.
handoff_files_check = for file in $(1); do test -s $$file || { \
    echo "handoff: $$file was $$(test -e $$file && echo 'written empty' || echo 'not written')"; exit 1; }; done

# What the views and constraints sessions read. The top's setup reads the
# partition's views from the release's top_views folder as well.
handoff_inputs = $(addprefix $(call handoff_source,$(1)).,odb spef gds) flow/lib/views.tcl scripts/handoff_sdc.tcl \
    flow/lib/corners.tcl flow/lib/constraints.tcl \
    $(wildcard flow/$(call handoff_level,$(1))/setup.tcl flow/$(call handoff_level,$(1))/scan.tcl) \
    $(wildcard constraints/$(call handoff_level,$(1)).*.sdc) /opt/signoff/sdc.tcl $(B)/release/macros.tcl tools/tools.mk \
    $(if $(filter $(TOP_MODULE),$(1)),$(TOP_VIEW_FILES)) \
    $(if $(filter $(1),$(HANDOFF_L_SHAPED)),$(call handoff_source,$(1)).def scripts/abstract_l_shape.py)

# A resolved budget without its reference pin would count from the clock's
# edge at the port instead of from the tree.
sdc_budget_check = awk '/^set_(input|output)_delay /{ budgets++; if (!/ -reference_pin /) bare++ } \
    END { print budgets+0 " budgets, " bare+0 " without a reference pin"; exit !(budgets && !bare) }'

$(HANDOFF)/%/views.stamp: FORCE
	@for file in $(call handoff_inputs,$*); do \
	    test -f $$file || { echo "handoff: no $$file; the $(call handoff_level,$*) flow's own make calls build it"; exit 1; }; \
	done
	@$(STAMP) $@ $(call handoff_inputs,$*) -w "$(call handoff_stage,$*) $(HANDOFF_CORNERS) $(HANDOFF_MODES)"

# The views script reads the stage from FLOW_OUT and writes beside it, so it
# runs in a folder of links to the stage and never writes into the level's
# own build.
$(HANDOFF)/%/views.done: $(HANDOFF)/%/views.stamp
	rm -rf $(@D)/run
	mkdir -p $(@D)/run $(@D)/constraints
	ln -s $(CURDIR)/$(call handoff_source,$*).odb $(CURDIR)/$(call handoff_source,$*).spef $(@D)/run/
	@for corner in $(HANDOFF_CORNERS); do \
	    FLOW_BLOCK=$* FLOW_LEVEL=$(call handoff_level,$*) FLOW_OUT=$(@D)/run FLOW_STAGE=$(call handoff_stage,$*) \
	        FLOW_CORNERS=$$corner FLOW_ALL_CORNERS="$(HANDOFF_CORNERS)" $(PNR) flow/lib/views.tcl > $(@D)/run/views_$$corner.log 2>&1 \
	        || { tail -n 30 $(@D)/run/views_$$corner.log; exit 1; }; \
	done
	@grep -h "^views:" $(@D)/run/views_*.log

# resolved constraints, one mode and corner a session
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    FLOW_BLOCK=$* FLOW_LEVEL=$(call handoff_level,$*) FLOW_OUT=$(@D)/run FLOW_STAGE=$(call handoff_stage,$*) \
	        FLOW_CORNERS=$$corner FLOW_MODE=$$mode $(PNR) scripts/handoff_sdc.tcl > $(@D)/run/sdc_$${mode}_$$corner.log 2>&1 \
	        || { tail -n 30 $(@D)/run/sdc_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@for file in $(@D)/run/resolved/*.sdc.new; do \
	    summary=$$($(sdc_budget_check) $$file) || { echo "handoff: $$file: $$summary"; exit 1; }; \
	    echo "handoff: $$(basename $$file .sdc.new), $$summary, against" \
	        $$(grep -o -- '-reference_pin \[get_pins {[^}]*}\]' $$file | sort -u | sed 's/.*{\(.*\)}.*/\1/'); \
	done

# The top's abstract obstructs its whole bounding box, notch included, so
# its obstructions are cut to the L. The SDC written with the timing views
# has no driving cells and only the function mode, so the resolved and the
# modes' own files go out in its place.
	$(if $(filter $*,$(HANDOFF_L_SHAPED)),python3 scripts/abstract_l_shape.py $(@D)/run/views/$*.lef.new \
	    $(call handoff_source,$*).def $(@D)/run/views/$*.lef.cut && mv $(@D)/run/views/$*.lef.cut $(@D)/run/views/$*.lef.new)
	rm $(@D)/run/views/$*.sdc.new
	@for file in $(@D)/run/views/*.new $(@D)/run/resolved/*.new; do mv $$file $(@D)/$$(basename $$file); done
# one extraction, copied under each corner's name
	cp $(call handoff_source,$*).gds $(@D)/$*.gds.new
	@for corner in ss tt ff; do cp $(call handoff_source,$*).spef $(@D)/$*_$$corner.spef.new; done
	@for mode in func shift ports; do cp constraints/$(call handoff_level,$*).$$mode.sdc $(@D)/constraints/$*.$$mode.sdc.new; done
	@for file in $(@D)/*.new $(@D)/constraints/*.new; do mv $$file $${file%.new}; done
	@$(call handoff_files_check,$(call handoff_files,$*))
	touch $@

# manifest of both levels: view, file, its sha256 and what it was made from
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_BLOCKS:%=$(HANDOFF)/%/views.done)
	@{ printf '# view\tfile\tsha256\tsource\n'; \
	for entry in $(foreach block,$(HANDOFF_BLOCKS),$(call handoff_views,$(block))); do \
	    IFS=: read -r view file source <<< "$$entry"; \
	    printf '%s\t%s\t%s\t%s\n' "$$view" "$$file" "$$(sha256sum < $$file | cut -d' ' -f1)" "$$source"; \
	done; } > $@.new
	@mv $@.new $@

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST.txt
	@tail -n +2 $< | while IFS=$$'\t' read -r view file sha source; do \
	    echo "handoff: $$view: $$file, $$(stat -c %s $$file) bytes, from $$source"; done

# Generated tables of the integration notes and the rebank note, from the
# DEF of each level's hand-off stage. The clock pin's final place is not
# known yet, so the pin map leaves it open.
.PHONY: pin-map macro-map
pin-map:
	@mkdir -p $(HANDOFF)
	python3 scripts/pin_map.py $(call handoff_source,$(TOP_MODULE)).def > $(HANDOFF)/pin_map.rst
	@cat $(HANDOFF)/pin_map.rst

macro-map: $(CHECK_SOURCES)
	@mkdir -p $(HANDOFF)
	python3 scripts/macro_map.py $(call handoff_source,$(PART_MODULE)).def --rtl $(filter %/cls_bucket_ram.sv,$(CHECK_RTL)) \
	    --package $(filter %/cls_pkg.sv,$(CHECK_RTL)) > $(HANDOFF)/macro_map.rst
	@cat $(HANDOFF)/macro_map.rst

# The hand-off's own checks must refuse their bad inputs: the abstract cut a
# pin in the notch and a SIZE that is not the die's box, the budget check a
# budget without its reference pin and a file with no budget. The good
# abstract must come out as two obstructions, the L's two halves.
HANDOFF_CASES := tests/cases/handoff_bad
.PHONY: test-handoff-checks
test-handoff-checks:
	@mkdir -p $(B)/handoff_cases
	python3 scripts/abstract_l_shape.py $(HANDOFF_CASES)/good.lef $(HANDOFF_CASES)/l_die.def $(B)/handoff_cases/good.lef
	grep -q "^ *RECT 0 0 100 50 ;" $(B)/handoff_cases/good.lef
	grep -q "^ *RECT 0 50 50 100 ;" $(B)/handoff_cases/good.lef
	! python3 scripts/abstract_l_shape.py $(HANDOFF_CASES)/pin_in_notch.lef $(HANDOFF_CASES)/l_die.def \
	    $(B)/handoff_cases/pin_in_notch.lef 2> $(B)/handoff_cases/pin_in_notch.log
	grep -q "pins with shapes in the notch (1): b" $(B)/handoff_cases/pin_in_notch.log
	! python3 scripts/abstract_l_shape.py $(HANDOFF_CASES)/wrong_size.lef $(HANDOFF_CASES)/l_die.def \
	    $(B)/handoff_cases/wrong_size.lef 2> $(B)/handoff_cases/wrong_size.log
	grep -q "SIZE 100 BY 90 is not the die's bounding box" $(B)/handoff_cases/wrong_size.log
	: > $(B)/handoff_cases/empty.lib
	! ( $(call handoff_files_check,$(HANDOFF_CASES)/good.sdc $(B)/handoff_cases/empty.lib) ) > $(B)/handoff_cases/empty.log
	grep -q "empty.lib was written empty" $(B)/handoff_cases/empty.log
	! ( $(call handoff_files_check,$(HANDOFF_CASES)/good.sdc $(B)/handoff_cases/absent.lib) ) > $(B)/handoff_cases/absent.log
	grep -q "absent.lib was not written" $(B)/handoff_cases/absent.log
	$(sdc_budget_check) $(HANDOFF_CASES)/good.sdc
	! $(sdc_budget_check) $(HANDOFF_CASES)/bare.sdc > $(B)/handoff_cases/bare.log
	grep -q "^2 budgets, 1 without a reference pin" $(B)/handoff_cases/bare.log
	! $(sdc_budget_check) $(HANDOFF_CASES)/no_budget.sdc > $(B)/handoff_cases/no_budget.log
	grep -q "^0 budgets" $(B)/handoff_cases/no_budget.log
	@echo "test-handoff-checks: the abstract cut, the budget check and the view check refused all six bad inputs"

# A speed grade keeps release 1.1's top pins, so its top abstract must equal
# release 1.1's hand-off abstract in every pin's name, direction, use, layer
# and shape, and in size. The comparison must first refuse a copy of the
# reference with req_valid moved by one track.
# Release 1.1's top abstract without its obstructions, committed so that a
# clean build of the grade needs no build of release 1.1. make
# handoff-pin-reference TOP_RELEASE=1.1 writes it from that release's
# hand-off. Supply pins are held to their layers only: the grade's M9 straps
# stand closer under the same bumps.
HANDOFF_PIN_REFERENCE := tests/reference/stevia_cls_1.1_pins.lef
COMPARE_PINS_OPTIONS := --supply-layers
# Release 3.0 has pins of its own. Its reference is the integration notes'
# pin map pin by pin, every shape of every pin, supplies included, which
# make handoff-pin-reference TOP_RELEASE=3.0 writes with the map's generator
# from the same DEF as the notes' tables.
ifeq ($(TOP_RELEASE),3.0)
HANDOFF_PIN_REFERENCE := tests/reference/stevia_cls_3.0_pins.lef
COMPARE_PINS_OPTIONS :=
endif

.PHONY: handoff-pin-reference
ifeq ($(TOP_RELEASE),3.0)
handoff-pin-reference:
	python3 scripts/pin_map.py $(call handoff_source,$(TOP_MODULE)).def --macro $(TOP_MODULE) \
	    --pins-lef $(HANDOFF_PIN_REFERENCE) > /dev/null
else
handoff-pin-reference: $(HANDOFF)/$(TOP_MODULE)/views.done
	@test "$(TOP_RELEASE)" = 1.1 || { echo "handoff-pin-reference: writes release 1.1's pins, with TOP_RELEASE=1.1 (or 3.0's)"; exit 1; }
	@mkdir -p $(dir $(HANDOFF_PIN_REFERENCE))
	{ echo "# Written by make handoff-pin-reference from release 1.1's hand-off abstract, without its obstructions and comments"; \
	  awk '/^#/ { next } /^  OBS$$/ { skip = 1 } !skip { print } skip && /^  END$$/ { skip = 0 }' $(HANDOFF)/$(TOP_MODULE)/$(TOP_MODULE).lef; } \
	    > $(HANDOFF_PIN_REFERENCE)
endif
HANDOFF_PIN_CASES := $(HANDOFF)/pin_cases
COMPARE_PINS = python3 scripts/compare_pins.py --macro $(TOP_MODULE)

.PHONY: handoff-pins
handoff-pins: $(HANDOFF)/$(TOP_MODULE)/views.done
	@test -f $(HANDOFF_PIN_REFERENCE) || { echo "handoff-pins: no $(HANDOFF_PIN_REFERENCE)"; exit 1; }
	@mkdir -p $(HANDOFF_PIN_CASES)
	awk '/^  PIN req_valid$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 += 0.96; $$5 += 0.96; pin = 0 } { print }' \
	    $(HANDOFF_PIN_REFERENCE) > $(HANDOFF_PIN_CASES)/req_valid_moved.lef
	! $(COMPARE_PINS) $(COMPARE_PINS_OPTIONS) $(HANDOFF_PIN_REFERENCE) $(HANDOFF_PIN_CASES)/req_valid_moved.lef > $(HANDOFF_PIN_CASES)/req_valid_moved.log
	@cat $(HANDOFF_PIN_CASES)/req_valid_moved.log
	grep -q "^  pin req_valid on M4: " $(HANDOFF_PIN_CASES)/req_valid_moved.log
	awk '/^  PIN res_valid$$/ { skip = 1 } !skip { print } skip && /^  END res_valid$$/ { skip = 0 }' \
	    $(HANDOFF_PIN_REFERENCE) > $(HANDOFF_PIN_CASES)/res_valid_missing.lef
	! $(COMPARE_PINS) $(COMPARE_PINS_OPTIONS) $(HANDOFF_PIN_REFERENCE) $(HANDOFF_PIN_CASES)/res_valid_missing.lef > $(HANDOFF_PIN_CASES)/res_valid_missing.log
	@cat $(HANDOFF_PIN_CASES)/res_valid_missing.log
	grep -q "^  pin res_valid is missing$$" $(HANDOFF_PIN_CASES)/res_valid_missing.log
	@echo "handoff-pins: the comparison refused an abstract with req_valid moved by one track and one without res_valid"
	$(COMPARE_PINS) $(COMPARE_PINS_OPTIONS) $(HANDOFF_PIN_REFERENCE) $(HANDOFF)/$(TOP_MODULE)/$(TOP_MODULE).lef
