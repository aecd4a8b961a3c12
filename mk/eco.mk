# Release 1.1, the occupancy query, as an ECO on release 1.0's routed top.
# The frozen RTL and flow stay as they are; the RTL patch under
# eco/occupancy applies to a copy in the build folder, and the ECO's own
# stage writes 8_occupancy beside release 1.0's stages, from release 1.0's
# last stage 7_eco. tb/ holds release 1.1's bench, which is release 1.0's
# with the three bench patches under eco/occupancy applied in order.

ECO := $(B)/eco
ECO_RTL_PATCHES := eco/occupancy/rtl.patch
ECO_BENCH_PATCHES := eco/occupancy/tb.patch eco/occupancy/tb_tables.patch eco/occupancy/tb_tables_lengths.patch
ECO_RTL = $(patsubst rtl/%,$(ECO)/src/rtl/%,$(RTL))
ECO_BENCH := tb/cls_model.sv tb/stevia_tb.sv

# patched copies of the RTL; the bench is tb/ as it stands
$(ECO)/src.stamp: FORCE
	@$(STAMP) $@ $(RTL) $(ECO_RTL_PATCHES)

$(ECO)/src/done: $(ECO)/src.stamp
	rm -rf $(ECO)/src && mkdir -p $(ECO)/src
	cp -r rtl $(ECO)/src/
	@for patch in $(ECO_RTL_PATCHES); do \
	    patch -d $(ECO)/src -p1 --no-backup-if-mismatch < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	touch $@

# Release 1.0's bench: tb/ with the three bench patches reversed, last
# first. The copy must equal release 1.0's bench (commit e58ee6b) byte for
# byte, by these SHA-256 sums.
BENCH_10 := $(B)/bench_1.0
BENCH_10_FILES := $(BENCH_10)/tb/cls_model.sv $(BENCH_10)/tb/stevia_tb.sv
BENCH_10_SUMS := b0d6a9c211ef09617f57994887b81b1f9b3539f92136709cc5fcf38561488a66 \
    50958373e7248d523668f8b0155a67e41ccb294d8e82fb954c36f2dd7591eb90

# $(call bench_10,OUT,PATCHES): reverse PATCHES, in the order given, on a
# copy of tb/ in OUT, and compare it with release 1.0's sums
bench_10 = rm -rf $(1) && mkdir -p $(1) && cp -r tb $(1)/ \
    && for patch in $(2); do \
        patch -d $(1) -p1 -R --no-backup-if-mismatch < $$patch > /dev/null || { echo "bench-1.0: $$patch does not reverse"; exit 1; }; \
    done \
    && sums=($(BENCH_10_SUMS)) && files=($(1)/tb/cls_model.sv $(1)/tb/stevia_tb.sv) \
    && for i in 0 1; do \
        test "$$(sha256sum < $${files[$$i]} | cut -d' ' -f1)" = "$${sums[$$i]}" \
            || { echo "bench-1.0: $${files[$$i]} differs from release 1.0's bench"; exit 1; }; \
    done

$(BENCH_10)/src.stamp: FORCE
	@$(STAMP) $@ tb/cls_model.sv tb/stevia_tb.sv $(ECO_BENCH_PATCHES) -w "$(BENCH_10_SUMS)"

$(BENCH_10)/done: $(BENCH_10)/src.stamp
	@$(call bench_10,$(BENCH_10)/new,$(call reverse,$(ECO_BENCH_PATCHES)))
	rm -rf $(BENCH_10)/tb && mv $(BENCH_10)/new/tb $(BENCH_10)/tb && rmdir $(BENCH_10)/new
	@echo "bench-1.0: tb/ with $(words $(ECO_BENCH_PATCHES)) patches reversed equals release 1.0's bench"
	touch $@

reverse = $(if $(1),$(call reverse,$(wordlist 2,$(words $(1)),$(1))) $(firstword $(1)))

.PHONY: bench-1.0 bench-1.0-test-checks
bench-1.0: $(BENCH_10)/done

# The comparison must refuse a copy with one patch left applied.
bench-1.0-test-checks: $(BENCH_10)/done
	@mkdir -p $(BENCH_10)/cases
	! ( $(call bench_10,$(BENCH_10)/cases/one_left,$(call reverse,$(wordlist 2,3,$(ECO_BENCH_PATCHES)))) ) \
	    > $(BENCH_10)/cases/one_left.log 2>&1
	grep -q "bench-1.0: .*/cls_model.sv differs from release 1.0's bench" $(BENCH_10)/cases/one_left.log
	@echo "bench-1.0-test-checks: a copy with tb.patch left applied was refused"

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
