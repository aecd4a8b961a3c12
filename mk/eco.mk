# Release 1.1, the occupancy query, as an ECO on release 1.0's routed top.
# The frozen RTL, bench and flow stay as they are; the patches under
# eco/occupancy apply to copies in the build folder, and the ECO's own stage
# writes 8_occupancy beside release 1.0's stages, from release 1.0's last
# stage 7_eco.

ECO := $(B)/eco
ECO_PATCHES := $(sort $(wildcard eco/occupancy/*.patch))
ECO_RTL = $(patsubst rtl/%,$(ECO)/src/rtl/%,$(RTL))
ECO_BENCH := $(ECO)/src/tb/cls_model.sv $(ECO)/src/tb/stevia_tb.sv

# patched copies of the RTL and bench
$(ECO)/src.stamp: FORCE
	@$(STAMP) $@ $(RTL) tb/cls_model.sv tb/stevia_tb.sv $(ECO_PATCHES)

$(ECO)/src/done: $(ECO)/src.stamp
	rm -rf $(ECO)/src && mkdir -p $(ECO)/src
	cp -r rtl tb $(ECO)/src/
	@for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO)/src -p1 --no-backup-if-mismatch < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO)/src/done

# synthesis of the patched RTL, as release 1.0's top, for the patch and for
# sign-off's equivalence with the ECO's layout
ECO_SYNTH := $(B)/stevia_cls_eco

$(ECO_SYNTH)/synth.stamp: FORCE $(ECO)/src/done | $(B)/release/macros.tcl $(TOP_VIEW_DONE)
	@$(STAMP) $@ tools/synth.tcl tools/tools.mk $(wildcard constraints/$(TOP).*.sdc) $(ECO_RTL) \
	    $(B)/release/macros.tcl $(TOP_VIEWS)/cls_partition_ss.lib -w "$(ECO_RTL)"

$(ECO_SYNTH)/synth.v: $(ECO_SYNTH)/synth.stamp
	@mkdir -p $(@D)
	printf '%s\n' $(ECO_RTL) > $(@D)/sources.f
	$(call run,$(SYNTH) top=$(TOP) out=$(@D) sdc=constraints/$(TOP).func.sdc sources=$(@D)/sources.f \
	    blackbox=$(PARTITION) views=$(TOP_VIEWS)/cls_partition_ss.lib,$(@D)/synth.log)
	@$(SYNTH_SUMMARY) $(@D)/synth.log

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/synth.v

# the gate-level patch: the released nets that feed it, its synthesis, and
# the database edits, checked against the patched RTL's netlist
ECO_PATCH := $(ECO)/patch
ECO_RELEASED := $(B)/stevia_cls/7_eco.v
ECO_NLDM = $(PLATFORM)/lib/NLDM
ECO_LIBS = $(foreach vt,RVT LVT SLVT,$(ECO_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ECO_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz $(ECO_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ECO_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(ECO_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(TOP_VIEWS)/cls_partition_ss.lib

$(ECO_PATCH)/leaves.stamp: FORCE | $(B)/stevia_cls/7_eco.odb $(TOP_VIEW_DONE)
	@$(STAMP) $@ scripts/eco_patch.py $(ECO_RELEASED) $(TOP_VIEWS)/cls_partition_ss.lib

$(ECO_PATCH)/leaves.tsv: $(ECO_PATCH)/leaves.stamp
	$(call run,python3 scripts/eco_patch.py leaves --released $(ECO_RELEASED) --lib $(ECO_LIBS) --out $(@D),$(@D)/leaves.log)
	@cat $(@D)/leaves.log

$(ECO_PATCH)/synth.stamp: FORCE | $(ECO_PATCH)/leaves.tsv $(B)/release/macros.tcl
	@$(STAMP) $@ tools/synth.tcl tools/tools.mk eco/occupancy/patch.v eco/occupancy/patch.sdc $(ECO_PATCH)/leaves.tsv \
	    $(B)/release/macros.tcl

$(ECO_PATCH)/synth/synth.v: $(ECO_PATCH)/synth.stamp
	@mkdir -p $(@D)
	printf '%s\n' eco/occupancy/patch.v $(ECO_PATCH)/patch_top.v > $(@D)/sources.f
	$(call run,$(SYNTH) top=occupancy_patch_top out=$(@D) sdc=eco/occupancy/patch.sdc sources=$(@D)/sources.f,$(@D)/synth.log)
	@$(SYNTH_SUMMARY) $(@D)/synth.log

$(ECO_PATCH)/edits.tcl: $(ECO_PATCH)/synth/synth.v $(ECO_SYNTH)/synth.v $(ECO_PATCH)/leaves.tsv
	$(call run,python3 scripts/eco_patch.py edits --released $(ECO_RELEASED) --lib $(ECO_LIBS) --leaves $(ECO_PATCH)/leaves.tsv \
	    --patch $(ECO_PATCH)/synth/synth.v --synthesised $(ECO_SYNTH)/synth.v --out $@.new,$(ECO_PATCH)/edits.log)
	@cat $(ECO_PATCH)/edits.log
	mv $@.new $@

.PHONY: eco-patch
eco-patch: $(ECO_PATCH)/edits.tcl

# the ECO's own stage on release 1.0's routed top, then its GDS
ECO_STAGE := 8_occupancy
ECO_OUT := $(B)/stevia_cls

$(ECO_OUT)/occupancy.stamp: FORCE | $(B)/stevia_cls/7_eco.odb $(ECO_PATCH)/edits.tcl
	@$(STAMP) $@ $(ECO_OUT)/7_eco.def eco/occupancy/stage.tcl $(ECO_PATCH)/edits.tcl flow/stevia_cls/setup.tcl \
	    flow/stevia_cls/clock.tcl flow/stevia_cls/route.tcl flow/stevia_cls/scan.tcl $(FLOW_LIB) $(TOP_VIEW_FILES) \
	    $(wildcard constraints/$(TOP).*.sdc)

$(ECO_OUT)/$(ECO_STAGE).odb: $(ECO_OUT)/occupancy.stamp $(ECO_PATCH)/edits.tcl
	$(call run,FLOW_BLOCK=$(TOP) FLOW_OUT=$(ECO_OUT) FLOW_SOURCE=7_eco FLOW_STAGE=$(ECO_STAGE) ECO_EDITS=$(ECO_PATCH)/edits.tcl \
	    $(PNR) eco/occupancy/stage.tcl,$(ECO_OUT)/occupancy.log)
	$(call run,FLOW_BLOCK=$(TOP) FLOW_OUT=$(ECO_OUT) FLOW_STAGE=$(ECO_STAGE) FLOW_MODE=shift $(PNR) flow/lib/check_late_mode.tcl,$(ECO_OUT)/occupancy_shift.log)
	@grep -h "^eco\|^$(ECO_STAGE)" $(ECO_OUT)/occupancy.log $(ECO_OUT)/occupancy_shift.log

$(ECO_OUT)/$(ECO_STAGE).gds: $(ECO_OUT)/$(ECO_STAGE).odb scripts/top_stream_gds.py $(TOP_VIEW_DONE)
	$(call run,python3 scripts/top_stream_gds.py $(ECO_OUT)/$(ECO_STAGE).def $@.new $(TOP_GDS_LEFS) \
	    --tech $(PLATFORM)/KLayout/asap7.lyt --cells $(TOP_GDS_CELLS) --blocks $(TOP_VIEWS)/cls_partition.gds,$(ECO_OUT)/occupancy_gds.log)
	mv $@.new $@
	@grep -h "^top_stream_gds:" $(ECO_OUT)/occupancy_gds.log

.PHONY: eco-layout eco-gds
eco-layout: $(ECO_OUT)/$(ECO_STAGE).odb
eco-gds: $(ECO_OUT)/$(ECO_STAGE).gds

# The patch's check must refuse a netlist synthesised without the change,
# and a patch that answers the wrong opcode.
ECO_CASES := $(ECO)/cases

.PHONY: eco-test-checks
eco-test-checks: $(ECO_PATCH)/edits.tcl
	@mkdir -p $(ECO_CASES)/opcode5/synth
	! python3 scripts/eco_patch.py edits --released $(ECO_RELEASED) --lib $(ECO_LIBS) --leaves $(ECO_PATCH)/leaves.tsv \
	    --patch $(ECO_PATCH)/synth/synth.v --synthesised $(B)/stevia_cls/synth.v --out $(ECO_CASES)/released.tcl > $(ECO_CASES)/released.log 2>&1
	grep -q "next state differs from the patched RTL's netlist" $(ECO_CASES)/released.log
	sed "s/header_opcode == 4'd4/header_opcode == 4'd5/" eco/occupancy/patch.v > $(ECO_CASES)/opcode5/patch.v
	printf '%s\n' $(ECO_CASES)/opcode5/patch.v $(ECO_PATCH)/patch_top.v > $(ECO_CASES)/opcode5/synth/sources.f
	$(call run,$(SYNTH) top=occupancy_patch_top out=$(ECO_CASES)/opcode5/synth sdc=eco/occupancy/patch.sdc \
	    sources=$(ECO_CASES)/opcode5/synth/sources.f,$(ECO_CASES)/opcode5/synth.log)
	! python3 scripts/eco_patch.py edits --released $(ECO_RELEASED) --lib $(ECO_LIBS) --leaves $(ECO_PATCH)/leaves.tsv \
	    --patch $(ECO_CASES)/opcode5/synth/synth.v --synthesised $(ECO_SYNTH)/synth.v --out $(ECO_CASES)/opcode5.tcl > $(ECO_CASES)/opcode5.log 2>&1
	grep -q "next state differs from the patched RTL's netlist" $(ECO_CASES)/opcode5.log
	@echo "eco-test-checks: the patch's check refused the released netlist and a patch for opcode 5"

# picture of the patch among the standing cells, for the documents
.PHONY: eco-picture
eco-picture: $(ECO_OUT)/$(ECO_STAGE).odb
	python3 scripts/eco_picture.py $(ECO_OUT)/$(ECO_STAGE).def doc/images/stevia_cls_occupancy_eco.png eco_occupancy_ \
	    $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_VIEWS)/cls_partition.lef
