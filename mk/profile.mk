# Timing profile of the release layouts for a faster speed grade: the worst
# setup path of each group at SS at the release period and two shorter ones,
# with a threshold-voltage trial at the shorter ones, and the hold endpoints
# at FF, for the partition alone, the top with the partitions' timing views,
# and both flat. It reads the layouts' netlists and
# the flow's parasitics and writes only under build/profile. No stage or
# sign-off reads it.
PROFILE := $(B)/profile
PROFILE_PERIODS := 943 870 833
PROFILE_CASES := cls_partition_ss cls_partition_ff stevia_cls_ss stevia_cls_ff flat_ss flat_ff

profile_level = $(word 1,$(subst _, ,$(subst cls_partition,cls-partition,$(subst stevia_cls,stevia-cls,$(1)))))
profile_corner = $(shell echo $(lastword $(subst _, ,$(1))) | tr a-z A-Z)
# $(2) is the corner; $(3), where given, the parasitics in place of the flow's.
profile_inputs_cls-partition = PROFILE_NETLIST=$(TOP_ROUTED_VIEWS)/cls_partition.v \
    PROFILE_SPEF=$(or $(3),$(TOP_ROUTED_VIEWS)/cls_partition_$(2).spef)
profile_inputs_stevia-cls = PROFILE_NETLIST=$(PROFILE)/stevia_cls.v PROFILE_SPEF=$(or $(3),$(TOP_FINAL).spef) \
    PROFILE_VIEWS=$(TOP_VIEWS)
profile_inputs_flat = PROFILE_NETLIST=$(PROFILE)/stevia_cls.v PROFILE_SPEF=$(TOP_FINAL).spef \
    PROFILE_PARTITION_NETLIST=$(TOP_ROUTED_VIEWS)/cls_partition.v \
    PROFILE_PARTITION_SPEF=$(TOP_ROUTED_VIEWS)/cls_partition_$(2).spef

# The profile reads built layouts and builds none: a missing input fails it.
# Fill and tap cells have no timing view, so they are dropped from the top's
# netlist.
$(PROFILE)/stevia_cls.v: FORCE
	@mkdir -p $(PROFILE)
	@test -f $(TOP_FINAL).v || { echo "profile: no file $(TOP_FINAL).v"; exit 1; }
	grep -v '^ *\(FILLER\|TAPCELL\)[A-Za-z0-9_]* [A-Za-z0-9_]* ();$$' $(TOP_FINAL).v > $@

$(PROFILE)/%.done: $(PROFILE)/stevia_cls.v scripts/timing_profile.tcl FORCE
	$(call run,PROFILE_LEVEL=$(subst -,_,$(call profile_level,$*)) PROFILE_CORNER=$(call profile_corner,$*) \
	    $(if $(filter flat,$(call profile_level,$*)),,PROFILE_VT_TRIAL=1) \
	    PROFILE_OUT=$(PROFILE) PROFILE_PERIODS="$(PROFILE_PERIODS)" \
	    $(call profile_inputs_$(call profile_level,$*),$*,$(shell echo $(lastword $(subst _, ,$*)))) \
	    sta -no_splash -exit scripts/timing_profile.tcl,$(PROFILE)/$*.log)
	@grep '^profile:' $(PROFILE)/$*.log
	@touch $@

# The same at SS on sign-off's own extraction of the same layouts, where a
# sign-off run has left it in this build folder.
PROFILE_SIGNOFF_SPEF_cls_partition := $(B)/signoff/cls_partition/parasitics/SS.spef
PROFILE_SIGNOFF_SPEF_stevia_cls := $(B)/signoff/$(TOP_SIGNOFF_NAME)/parasitics/SS.spef
$(PROFILE)/signoff_%_ss.done: $(PROFILE)/stevia_cls.v scripts/timing_profile.tcl FORCE
	$(call run,PROFILE_LEVEL=$* PROFILE_TAG=signoff_$* PROFILE_CORNER=SS PROFILE_OUT=$(PROFILE) PROFILE_VT_TRIAL=1 \
	    PROFILE_PERIODS="$(PROFILE_PERIODS)" $(call profile_inputs_$(subst _,-,$*),$*,ss,$(PROFILE_SIGNOFF_SPEF_$*)) \
	    sta -no_splash -exit scripts/timing_profile.tcl,$(PROFILE)/signoff_$*_ss.log)
	@grep '^profile:' $(PROFILE)/signoff_$*_ss.log
	@touch $@

# The profile's tables, from the reports above.
.PHONY: timing-profile
timing-profile: $(PROFILE_CASES:%=$(PROFILE)/%.done) $(PROFILE)/signoff_cls_partition_ss.done $(PROFILE)/signoff_stevia_cls_ss.done
	python3 scripts/timing_profile.py $(PROFILE) $(TOP_ROUTED_VIEWS)/cls_partition.v $(PROFILE)/stevia_cls.v $(PROFILE_PERIODS) > $(PROFILE)/profile.rst
	@echo "profile: $(PROFILE)/profile.rst"
