# make signoff: every level from RTL to GDS, ECOs included, then the sign-off
# command on each level, partition first, and the project's own checks.
SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-partition signoff-top own-checks handoff
signoff: signoff-partition signoff-top own-checks
	@echo "signoff: both levels and the own checks ran; see build/signoff/*/report.json"

signoff-partition: gds views
	signoff run signoff/cls_partition.toml -j $(SIGNOFF_JOBS)

signoff-top: signoff-partition top-gds
	signoff run signoff/stevia_cls.toml -j $(SIGNOFF_JOBS)

# targets that the sign-off command does not measure
own-checks: gds top-gds
	$(MAKE) check-floorplan check-withdrawn test-checks test-place-checks test-late-checks
	$(MAKE) top-check top-test-checks top-clock-report top-flat-timing
	$(MAKE) scan-shift scan-test-checks xcheck xcheck-test-checks

# hand-off views of both levels: the partition's from its own rule, the
# top's written the same way, one session a corner
TOP_HANDOFF := $(B)/stevia_cls/views
HANDOFF_STAGE ?= 7_eco
HANDOFF_TOP := $(B)/stevia_cls/$(HANDOFF_STAGE)

handoff: views $(TOP_HANDOFF)/handoff.done
	@ls $(VIEWS) $(TOP_HANDOFF)

$(TOP_HANDOFF)/handoff.stamp: FORCE | $(HANDOFF_TOP).gds
	@$(STAMP) $@ $(HANDOFF_TOP).def $(HANDOFF_TOP).gds flow/lib/views.tcl -w "$(HANDOFF_STAGE) $(VIEW_CORNERS)"

$(TOP_HANDOFF)/handoff.done: $(TOP_HANDOFF)/handoff.stamp
	@mkdir -p $(TOP_HANDOFF)
	@for corner in $(VIEW_CORNERS); do \
	    FLOW_BLOCK=stevia_cls FLOW_OUT=$(B)/stevia_cls FLOW_STAGE=$(HANDOFF_STAGE) FLOW_CORNERS=$$corner FLOW_ALL_CORNERS="$(VIEW_CORNERS)" \
	        $(PNR) flow/lib/views.tcl > $(TOP_HANDOFF)/handoff_$$corner.log 2>&1 || { tail -n 30 $(TOP_HANDOFF)/handoff_$$corner.log; exit 1; }; \
	    cp $(HANDOFF_TOP).spef $(TOP_HANDOFF)/stevia_cls_$$(echo $$corner | tr A-Z a-z).spef.new; \
	done
	cp $(HANDOFF_TOP).gds $(TOP_HANDOFF)/stevia_cls.gds.new
	@for file in $(TOP_HANDOFF)/*.new; do mv $$file $${file%.new}; done
	@grep -h "^views:" $(TOP_HANDOFF)/handoff_*.log
	touch $@
