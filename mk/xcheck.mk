# Four-state run of the top from an unknown start and a minimum reset, on the
# release's RTL, its synthesized netlists and each level's last stage.
# Netlists are copied into the release's checks folder first and their build
# folders only read. The copies take their module's name, which a speed
# grade's levels keep.

XCHECK := $(CHECKS)/xcheck
XCHECK_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XCHECK_CELLS = $(sort $(wildcard $(XCHECK_KIT)/asap7sc7p5t_*.v)) $(XCHECK_KIT)/empty.v \
    $(XCHECK)/cells/asap7_L.v $(XCHECK)/cells/asap7_SL.v
XCHECK_TIMEOUT := 300

xcheck_latest = $(if $(filter $(TOP),$(1)),$(TOP_FINAL).v,$(B)/$(1)/$(FINAL_STAGE).v)

# The kit models the R cells alone, so the L and SL cells are copies under
# their own names.
$(XCHECK)/cells/asap7_%.v:
	@mkdir -p $(@D)
	@for file in $(sort $(wildcard $(XCHECK_KIT)/asap7sc7p5t_*.v)) $(XCHECK_KIT)/empty.v; do \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $$file; done > $@.new
	@mv $@.new $@

# copy of SOURCE as TARGET, refused when missing or cut short
define xcheck_copy
@mkdir -p $(dir $(2))
@if [ -z "$(1)" ] || [ ! -f "$(1)" ]; then echo "xcheck: no netlist for $(notdir $(2))"; exit 1; fi
@cp $(1) $(2).new
@if ! tail -n 1 $(2).new | grep -q '^endmodule'; then echo "xcheck: $(1) is incomplete"; exit 1; fi
@mv $(2).new $(2)
@echo "xcheck: $(notdir $(2)) from $(1)"
endef

# run in FOLDER of the bench with SOURCES and PLUSARGS into LOG
xcheck_run = { printf '%s\n' $(2) tests/xcheck/xcheck_tb.sv > $(1)/files.f \
    && timeout $(XCHECK_TIMEOUT) $(4) -f $(1)/files.f --top xcheck_tb --seed 1 $(3) > $(5) 2>&1; }

define xcheck_verdict
@grep "^xcheck: " $(1)
@grep -q "^xcheck: no unknown output in [0-9]* cycles" $(1)
endef

XCHECK_NETLIST_FILES = $(filter %/cls_pkg.sv,$(CHECK_RTL)) $(XCHECK_CELLS) models/fakeram_256x64.v
XCHECK_NETLISTS := $(PART_MODULE).v $(TOP_MODULE).v

.PHONY: xcheck xcheck-rtl xcheck-synth xcheck-layout xcheck-test-checks
xcheck: xcheck-rtl xcheck-synth xcheck-layout

xcheck-rtl: $(CHECK_SOURCES)
	@mkdir -p $(XCHECK)/rtl
	@$(call xcheck_run,$(XCHECK)/rtl,$(CHECK_RTL) models/fakeram_256x64.v $(XCHECK_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v,,$(SIM_PINNED),$(XCHECK)/rtl/run.log) \
	    || { grep "^xcheck\|rror" $(XCHECK)/rtl/run.log | head -n 30; exit 1; }
	$(call xcheck_verdict,$(XCHECK)/rtl/run.log)

xcheck-synth: $(XCHECK)/cells/asap7_L.v $(XCHECK)/cells/asap7_SL.v $(CHECK_SOURCES)
	$(call xcheck_copy,$(wildcard $(B)/$(PARTITION)/synth.v),$(XCHECK)/synth/$(PART_MODULE).v)
	$(call xcheck_copy,$(wildcard $(CHECK_TOP_SYNTH)),$(XCHECK)/synth/$(TOP_MODULE).v)
	@$(call xcheck_run,$(XCHECK)/synth,$(XCHECK_NETLIST_FILES) $(XCHECK_NETLISTS:%=$(XCHECK)/synth/%),,$(SIM_NETLIST),$(XCHECK)/synth/run.log) \
	    || { grep "^xcheck\|rror" $(XCHECK)/synth/run.log | head -n 30; exit 1; }
	$(call xcheck_verdict,$(XCHECK)/synth/run.log)

# Once the chains are stitched, scan_out follows a data register in function
# and is left out of the check.
xcheck-layout: $(XCHECK)/cells/asap7_L.v $(XCHECK)/cells/asap7_SL.v
	$(call xcheck_copy,$(call xcheck_latest,$(PARTITION)),$(XCHECK)/layout/$(PART_MODULE).v)
	$(call xcheck_copy,$(call xcheck_latest,$(TOP)),$(XCHECK)/layout/$(TOP_MODULE).v)
	@$(call xcheck_run,$(XCHECK)/layout,$(XCHECK_NETLIST_FILES) $(XCHECK_NETLISTS:%=$(XCHECK)/layout/%),+scan_out_free,$(SIM_NETLIST),$(XCHECK)/layout/run.log) \
	    || { grep "^xcheck\|rror" $(XCHECK)/layout/run.log | head -n 30; exit 1; }
	$(call xcheck_verdict,$(XCHECK)/layout/run.log)

# Without its reset the top must show unknown outputs, on the RTL and on the
# synthesized netlists.
xcheck-test-checks: xcheck-rtl xcheck-synth
	! $(call xcheck_run,$(XCHECK)/rtl,$(CHECK_RTL) models/fakeram_256x64.v $(XCHECK_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v,+skip_reset,$(SIM_PINNED),$(XCHECK)/rtl/skip_reset.log)
	grep -m 2 "^xcheck: cycle" $(XCHECK)/rtl/skip_reset.log
	grep "xcheck: [0-9]* unknown values on the outputs" $(XCHECK)/rtl/skip_reset.log
	grep -q "^xcheck: cycle 6: req_ready is x" $(XCHECK)/rtl/skip_reset.log
	! $(call xcheck_run,$(XCHECK)/synth,$(XCHECK_NETLIST_FILES) $(XCHECK_NETLISTS:%=$(XCHECK)/synth/%),+skip_reset,$(SIM_NETLIST),$(XCHECK)/synth/skip_reset.log)
	grep -m 2 "^xcheck: cycle" $(XCHECK)/synth/skip_reset.log
	grep "xcheck: [0-9]* unknown values on the outputs" $(XCHECK)/synth/skip_reset.log
	@echo "xcheck-test-checks: both runs without reset showed unknown outputs"
