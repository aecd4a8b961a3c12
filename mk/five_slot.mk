# Release 3.0, the five-slot derivative: release 1.1's RTL (rtl/ with the
# occupancy patch) and its bench (tb/), each with the derivative's own
# patches under five_slot applied after it, in a copy in the build folder.
# Its levels cls_partition_5slot and stevia_cls_5slot build from this copy
# with the Makefile's own stages and their scripts under flow/ and
# constraints/.

FIVE := $(B)/five_slot
FIVE_RTL_PATCHES := $(sort $(wildcard five_slot/rtl*.patch))
FIVE_BENCH_PATCHES := $(sort $(wildcard five_slot/model*.patch five_slot/bench*.patch))
FIVE_RTL = $(patsubst rtl/%,$(FIVE)/src/rtl/%,$(RTL))
FIVE_BENCH := $(FIVE)/src/tb/cls_model.sv $(FIVE)/src/tb/stevia_tb.sv

$(FIVE)/src.stamp: FORCE
	@$(STAMP) $@ $(RTL) tb/cls_model.sv tb/stevia_tb.sv $(ECO_RTL_PATCHES) $(FIVE_RTL_PATCHES) $(FIVE_BENCH_PATCHES)

$(FIVE)/src/done: $(FIVE)/src.stamp
	rm -rf $(FIVE)/src && mkdir -p $(FIVE)/src
	cp -r rtl tb $(FIVE)/src/
	@for patch in $(ECO_RTL_PATCHES) $(FIVE_RTL_PATCHES) $(FIVE_BENCH_PATCHES); do \
	    patch -d $(FIVE)/src -p1 --no-backup-if-mismatch < $$patch || { echo "five-slot: $$patch does not apply"; exit 1; }; \
	done
	touch $@

.PHONY: five-slot-sources
five-slot-sources: $(FIVE)/src/done

RTL_cls_partition_5slot = $(FIVE_RTL)
RTL_stevia_cls_5slot = $(FIVE_RTL)
$(B)/cls_partition_5slot/synth.stamp $(B)/stevia_cls_5slot/synth.stamp: | $(FIVE)/src/done
BLACK_BOXES_cls_partition_5slot = fakeram_256x64
