# Scan shift of every chain, partition and top, on each level's last stage.
# The layout folders are only read: each netlist is copied into the
# release's checks folder first. Files and folders go by level
# ($(PARTITION), $(TOP)), and the tracer and the bench by module.

SCAN := $(CHECKS)/scan
SCAN_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS = $(sort $(wildcard $(SCAN_KIT)/asap7sc7p5t_*.v)) $(SCAN_KIT)/empty.v $(SCAN)/cells/asap7_L.v $(SCAN)/cells/asap7_SL.v
SCAN_TRACE = python3 scripts/scan_chains.py
SCAN_TIMEOUT := 600

# the netlist of a level's last stage
scan_latest = $(if $(filter $(TOP),$(1)),$(TOP_FINAL).v,$(B)/$(1)/$(FINAL_STAGE).v)

# The kit models the R cells alone. The L and SL cells behave the same, so
# they are copies under their own names.
$(SCAN)/cells/asap7_%.v:
	@mkdir -p $(@D)
	@for file in $(sort $(wildcard $(SCAN_KIT)/asap7sc7p5t_*.v)) $(SCAN_KIT)/empty.v; do \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $$file; done > $@.new
	@mv $@.new $@

$(SCAN)/netlists/%.v: FORCE
	@mkdir -p $(@D)
	@source="$(call scan_latest,$*)"; \
	if [ ! -f "$$source" ]; then echo "scan: no netlist $$source"; exit 1; fi; \
	cp "$$source" $@.new; \
	if ! tail -n 1 $@.new | grep -q '^endmodule'; then echo "scan: $$source is incomplete"; exit 1; fi; \
	mv $@.new $@; \
	echo "scan: $* from $$source"

# chain lengths and inversions, each partition chain counted in the top's
SCAN_BLOCK = --block $(SCAN)/netlists/$(PARTITION).v=$(SCAN)/$(PARTITION)/chains.tsv

$(SCAN)/$(PARTITION)/chains.tsv: $(SCAN)/netlists/$(PARTITION).v scripts/scan_chains.py
	@mkdir -p $(@D)
	@rm -f $(@D)/chains.*
	$(SCAN_TRACE) $< $(PART_MODULE) $(@D)/chains --models $(SCAN_KIT) models/fakeram_256x64.v

$(SCAN)/$(TOP)/chains.tsv: $(SCAN)/netlists/$(TOP).v $(SCAN)/$(PARTITION)/chains.tsv
	@mkdir -p $(@D)
	@rm -f $(@D)/chains.*
	$(SCAN_TRACE) $< $(TOP_MODULE) $(@D)/chains --models $(SCAN_KIT) models/fakeram_256x64.v \
	    $(SCAN_BLOCK)

# shift: FOLDER with chains.svh, then the netlists, then the log
SCAN_DEFINES_$(TOP) := +define+SCAN_TOP
SCAN_NETLISTS_$(PARTITION) = $(SCAN)/netlists/$(PARTITION).v
SCAN_NETLISTS_$(TOP) = $(SCAN)/netlists/$(PARTITION).v $(SCAN)/netlists/$(TOP).v

scan_shift = { printf '%s\n' +incdir+$(1) $(4) $(filter %/cls_pkg.sv,$(CHECK_RTL)) tests/scan/scan_shift_tb.sv $(SCAN_CELLS) models/fakeram_256x64.v $(2) > $(1)/files.f \
    && timeout $(SCAN_TIMEOUT) $(SIM_NETLIST) -f $(1)/files.f --top scan_shift_tb --seed 1 > $(3) 2>&1; }

$(SCAN)/%/shift.log: $(SCAN)/%/chains.tsv tests/scan/scan_shift_tb.sv $(filter %/cls_pkg.sv,$(CHECK_RTL)) $(SCAN)/cells/asap7_L.v $(SCAN)/cells/asap7_SL.v
	@$(call scan_shift,$(@D),$(SCAN_NETLISTS_$*),$@.new,$(SCAN_DEFINES_$*)) || { grep "^scan_shift\|rror" $@.new | head -n 30; exit 1; }
	@grep "^scan_shift: " $@.new
	@grep -q "^scan_shift: all [0-9]* chains passed" $@.new
	@mv $@.new $@

.PHONY: scan-shift
scan-shift: $(SCAN)/$(PARTITION)/shift.log $(SCAN)/$(TOP)/shift.log

# Bad inputs: a cut chain and two swapped flops in the partition, and two
# swapped flops of the top. The tracer must refuse each, and a shift against
# the intact chains must fail on the broken chain alone.
SCAN_CASES := $(SCAN)/cases
SCAN_BREAK = python3 tests/cases/scan_break/break_chain.py
SCAN_TOP_SWAP := 5 200 203

define scan_case
mkdir -p $(SCAN_CASES)/$(1)
$(SCAN_BREAK) $(SCAN)/netlists/$(2).v $(SCAN)/$(2)/chains.order $(SCAN_CASES)/$(1)/$(2).v $(3)
! $(SCAN_TRACE) $(SCAN_CASES)/$(1)/$(2).v $(call module,$(2)) $(SCAN_CASES)/$(1)/chains --models $(SCAN_KIT) models/fakeram_256x64.v \
    $(if $(filter $(TOP),$(2)),$(SCAN_BLOCK)) \
    > $(SCAN_CASES)/$(1)/trace.log
cat $(SCAN_CASES)/$(1)/trace.log
grep -q "$(4)" $(SCAN_CASES)/$(1)/trace.log
cp $(SCAN)/$(2)/chains.svh $(SCAN_CASES)/$(1)/chains.svh
! $(call scan_shift,$(SCAN_CASES)/$(1),$(filter-out $(SCAN)/netlists/$(2).v,$(SCAN_NETLISTS_$(2))) $(SCAN_CASES)/$(1)/$(2).v,$(SCAN_CASES)/$(1)/shift.log,$(SCAN_DEFINES_$(2)))
grep "FAILED" $(SCAN_CASES)/$(1)/shift.log
grep -q "scan_shift: 1 of [0-9]* chains failed" $(SCAN_CASES)/$(1)/shift.log
grep -q "^scan_shift: chain $(5) FAILED" $(SCAN_CASES)/$(1)/shift.log
endef

.PHONY: scan-test-checks
scan-test-checks: scan-shift
	$(call scan_case,partition_cut,$(PARTITION),cut 1 300,chain 1 stops at a constant,1)
	$(call scan_case,partition_swap,$(PARTITION),swap 2 100 110,10 scan flops are on no chain,2)
	$(call scan_case,top_swap,$(TOP),swap $(SCAN_TOP_SWAP),3 scan flops are on no chain,$(firstword $(SCAN_TOP_SWAP)))
	@echo "scan-test-checks: the tracer and the shift refused all three broken chains"
