# Release 2.0, the 1.2 GHz speed grade: release 1.1's RTL (rtl/ with the
# occupancy patch) and the grade's own RTL patches under grade_1g2, applied
# in name order after it, in a copy in the build folder. Its levels
# cls_partition_1g2 and stevia_cls_1g2 build from this copy with the
# Makefile's own stages and their scripts under flow/ and constraints/.

GRADE := $(B)/grade
GRADE_PATCHES := $(sort $(wildcard grade_1g2/*.patch))
GRADE_RTL = $(patsubst rtl/%,$(GRADE)/src/rtl/%,$(RTL))

$(GRADE)/src.stamp: FORCE
	@$(STAMP) $@ $(RTL) $(ECO_RTL_PATCHES) $(GRADE_PATCHES)

$(GRADE)/src/done: $(GRADE)/src.stamp
	rm -rf $(GRADE)/src && mkdir -p $(GRADE)/src
	cp -r rtl $(GRADE)/src/
	@for patch in $(ECO_RTL_PATCHES) $(GRADE_PATCHES); do \
	    patch -d $(GRADE)/src -p1 --no-backup-if-mismatch < $$patch || { echo "grade: $$patch does not apply"; exit 1; }; \
	done
	touch $@

.PHONY: grade-sources
grade-sources: $(GRADE)/src/done

RTL_cls_partition_1g2 = $(GRADE_RTL)
RTL_stevia_cls_1g2 = $(GRADE_RTL)
$(B)/cls_partition_1g2/synth.stamp $(B)/stevia_cls_1g2/synth.stamp: | $(GRADE)/src/done
BLACK_BOXES_cls_partition_1g2 = fakeram_256x64
