# stevia_cls: the partition's views, then the top from synthesis to GDS.
# The stages are the Makefile's own pattern rules; this file adds the views
# that the top reads in place of the partition, the GDS merge and the
# checks of the top.

TOP_VIEWS := $(B)/top_views$(LEVEL_SUFFIX)
TOP_VIEW_DONE := $(TOP_VIEWS)/views.done
TOP_VIEW_CORNERS := SS FF TT
TOP_VIEW_FILES := $(TOP_VIEWS)/cls_partition.lef $(foreach corner,ss ff tt,$(TOP_VIEWS)/cls_partition_$(corner).lib)

# partition views, the abstract and one timing view for each corner that
# sign-off times: slow for setup, fast for hold, typical for power.
# TOP_VIEW_FROM=placed writes them from the placed partition; routed copies
# the routed partition's own views and GDS, which the partition's rules
# build first, so a top or ECO target builds from a clean checkout.
TOP_VIEW_FROM ?= routed
TOP_VIEW_STAGE ?= 2_place
TOP_ROUTED_VIEWS ?= $(B)/$(PARTITION)/views
TOP_ROUTED_GDS ?= $(TOP_ROUTED_VIEWS)/cls_partition.gds

ifeq ($(TOP_VIEW_FROM),routed)
TOP_VIEW_SOURCES = $(TOP_ROUTED_VIEWS)/cls_partition.lef $(foreach corner,ss ff tt,$(TOP_ROUTED_VIEWS)/cls_partition_$(corner).lib) \
    $(TOP_ROUTED_GDS)
else
TOP_VIEW_SOURCES = $(B)/$(PARTITION)/$(TOP_VIEW_STAGE).def scripts/top_partition_views.tcl flow/$(PARTITION)/setup.tcl \
    $(wildcard constraints/$(PARTITION).*.sdc) $(B)/release/macros.tcl
endif

ifeq ($(TOP_VIEW_FROM),routed)
$(TOP_VIEWS)/views.stamp: | $(TOP_ROUTED_VIEWS)/routed.done
endif

$(TOP_VIEWS)/views.stamp: FORCE
	@for file in $(TOP_VIEW_SOURCES); do \
	    test -f $$file || { echo "top-views: no $$file"; exit 1; }; \
	done
	@$(STAMP) $@ $(TOP_VIEW_SOURCES) -w "$(TOP_VIEW_FROM) $(TOP_VIEW_STAGE) $(TOP_VIEW_CORNERS)"

$(TOP_VIEW_DONE): $(TOP_VIEWS)/views.stamp
ifeq ($(TOP_VIEW_FROM),routed)
	cp $(TOP_ROUTED_VIEWS)/cls_partition.lef $(foreach corner,ss ff tt,$(TOP_ROUTED_VIEWS)/cls_partition_$(corner).lib) $(TOP_VIEWS)/
	cp $(TOP_ROUTED_GDS) $(TOP_VIEWS)/cls_partition.gds
else
	@for corner in $(TOP_VIEW_CORNERS); do \
	    FLOW_LEVEL=$(PARTITION) VIEW_OUT=$(TOP_VIEWS) VIEW_CORNER=$$corner VIEW_STAGE=$(TOP_VIEW_STAGE) $(PNR) scripts/top_partition_views.tcl \
	        > $(TOP_VIEWS)/views_$$corner.log 2>&1 || { tail -n 30 $(TOP_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	@for file in $(TOP_VIEWS)/*.new; do mv $$file $${file%.new}; done
	rm -f $(TOP_VIEWS)/cls_partition.gds
	@grep -h "^views:" $(TOP_VIEWS)/views_*.log
endif
	@echo "$(TOP_VIEW_FROM)" > $(TOP_VIEWS)/source.txt
	touch $@

.PHONY: top-views
top-views: $(TOP_VIEW_DONE)

# synthesis with the partition as a black box timed by its slow view
SYNTH_ARGS_$(TOP) = blackbox=cls_partition views=$(TOP_VIEWS)/cls_partition_ss.lib
SYNTH_INPUTS_$(TOP) = $(TOP_VIEWS)/cls_partition_ss.lib
$(B)/$(TOP)/synth.stamp: | $(TOP_VIEW_DONE)

# Layout stages read the views too, so their content is an input of every
# stage.
$(B)/$(TOP)/1_floorplan.odb $(B)/$(TOP)/2_place.odb: | $(TOP_VIEW_DONE)
STAGE_INPUTS_$(TOP) = $(TOP_VIEW_FILES)

# The release's last stage is what sign-off and the own checks read:
# release 1.0's ECO, or the occupancy ECO on it.
TOP_FINAL := $(B)/$(TOP)/$(TOP_FINAL_STAGE)

.PHONY: top-synth top-floorplan top-place top-clock top-route top-finish top-eco top-gds
top-synth: $(B)/$(TOP)/synth.v
top-floorplan: $(B)/$(TOP)/1_floorplan.odb
top-place: $(B)/$(TOP)/2_place.odb
top-route: $(B)/$(TOP)/5_route.odb
top-finish: $(B)/$(TOP)/6_final.odb
top-eco: $(B)/$(TOP)/7_eco.odb
top-gds: $(TOP_FINAL).gds

# insertion delay and port register skew of the built tree
TOP_CLOCK_REPORT = FLOW_LEVEL=$(TOP) FLOW_OUT=$(B)/$(TOP) $(PNR) scripts/top_clock_report.tcl

top-clock: $(B)/$(TOP)/3_clock.odb
	$(call run,FLOW_STAGE=3_clock $(TOP_CLOCK_REPORT),$(B)/$(TOP)/clock_report.log)
	@grep -h "^clock_report:" $(B)/$(TOP)/clock_report.log

.PHONY: top-clock-report
top-clock-report: $(TOP_FINAL).odb
	@mkdir -p $(CHECKS)
	$(call run,FLOW_STAGE=$(TOP_FINAL_STAGE) TOP_INSERTION_LIMIT=300 $(TOP_CLOCK_REPORT),$(CHECKS)/clock_report.log)
	@grep -h "^clock_report:" $(CHECKS)/clock_report.log

# The top's GDS takes the partition's own GDS in place of its abstract. The
# bucket macros inside it have no layout and stay empty cells.
TOP_GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_GDS_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(shell sed -n 's/^RELEASE_LEFS := //p' $(B)/release/macros.mk 2>/dev/null) $(TOP_VIEWS)/cls_partition.lef

$(B)/$(TOP)/6_final.gds $(B)/$(TOP)/7_eco.gds: $(B)/$(TOP)/%.gds: $(B)/$(TOP)/%.odb scripts/top_stream_gds.py $(TOP_VIEW_DONE)
	$(call run,python3 scripts/top_stream_gds.py $(B)/$(TOP)/$*.def $@.new $(TOP_GDS_LEFS) \
	    --tech $(PLATFORM)/KLayout/asap7.lyt --cells $(TOP_GDS_CELLS) --blocks $(TOP_VIEWS)/cls_partition.gds,$(B)/$(TOP)/gds.log)
	mv $@.new $@
	@grep -h "^top_stream_gds:" $(B)/$(TOP)/gds.log

# checks of the placed top
TOP_CHECK = FLOW_LEVEL=$(TOP) $(PNR) scripts/top_check_placement.tcl
TOP_CASES := $(CHECKS)/top_cases

# The floorplan rules are checked on the release's last stage, and the
# slack on the placement's own report.
.PHONY: top-check top-test-checks
top-check: $(TOP_FINAL).odb
	@mkdir -p $(CHECKS)
	$(call run,TOP_DEF=$(TOP_FINAL).def TOP_WNS_REPORT=$(B)/$(TOP)/reports/place_wns.rpt $(TOP_CHECK),$(CHECKS)/top_check.log)
	@grep -h "^top_check:" $(CHECKS)/top_check.log

# The check must refuse a north partition that is not mirrored, a request pin
# moved to the north edge, a placed slack below the limit, a chain link cut
# before u_partition_3, scan chain 3 cut at that partition, res_valid's pin
# moved 80 um west of its register, req_valid cut from its input buffer, a
# die whose east edge stands 16 um farther out and clk moved 100 um east of
# the inner corner, each for its reason. The cases take the die's size from
# the placed DEF, so they hold for every release's outline.
TOP_DIE_TOP = awk '/^DIEAREA/ { for (i = 2; i <= NF; i++) if ($$i == ")" && $$(i - 1) > top) top = $$(i - 1); print top; exit }'
TOP_DIE_EAST = awk '/^DIEAREA/ { for (i = 2; i <= NF; i++) if ($$i == "(" && $$(i + 1) > east) east = $$(i + 1); print east; exit }'

top-test-checks: $(B)/$(TOP)/3_clock.odb
	@mkdir -p $(TOP_CASES)
	sed 's/^\(    - u_partition_0 cls_partition + [A-Z]* ( [0-9]* [0-9]* )\) FS ;/\1 N ;/' $(B)/$(TOP)/2_place.def > $(TOP_CASES)/unmirrored.def
	north=$$(( $$($(TOP_DIE_TOP) $(B)/$(TOP)/2_place.def) - 42 )); \
	sed "/^    - req_valid + NET req_valid /,/;\$$/ s/( [0-9]* [0-9]* ) N ;/( 200016 $$north ) N ;/" $(B)/$(TOP)/2_place.def > $(TOP_CASES)/pin_moved.def
	echo "worst slack max -60.0" > $(TOP_CASES)/slack.rpt
	! TOP_DEF=$(TOP_CASES)/unmirrored.def TOP_WNS_REPORT=$(B)/$(TOP)/reports/place_wns.rpt $(TOP_CHECK) > $(TOP_CASES)/unmirrored.log 2>&1
	grep -q "u_partition_0 is R0 in the north row" $(TOP_CASES)/unmirrored.log
	! TOP_DEF=$(TOP_CASES)/pin_moved.def TOP_WNS_REPORT=$(B)/$(TOP)/reports/place_wns.rpt $(TOP_CHECK) > $(TOP_CASES)/pin_moved.log 2>&1
	grep -q "req_valid is not on the west edge" $(TOP_CASES)/pin_moved.log
	! TOP_DEF=$(B)/$(TOP)/2_place.def TOP_WNS_REPORT=$(TOP_CASES)/slack.rpt $(TOP_CHECK) > $(TOP_CASES)/slack.log 2>&1
	grep -q "worst setup slack -60.0 ps" $(TOP_CASES)/slack.log
	sed 's/ ( u_partition_3 up_valid )//' $(B)/$(TOP)/2_place.def > $(TOP_CASES)/link_cut.def
	! TOP_DEF=$(TOP_CASES)/link_cut.def TOP_WNS_REPORT=$(B)/$(TOP)/reports/place_wns.rpt $(TOP_CHECK) > $(TOP_CASES)/link_cut.log 2>&1
	grep -q "6 links between partitions, not 7" $(TOP_CASES)/link_cut.log
	sed 's/ ( u_partition_3 scan_in\[0\] )//' $(B)/$(TOP)/2_place.def > $(TOP_CASES)/scan_cut.def
	! TOP_DEF=$(TOP_CASES)/scan_cut.def TOP_WNS_REPORT=$(B)/$(TOP)/reports/place_wns.rpt $(TOP_CHECK) > $(TOP_CASES)/scan_cut.log 2>&1
	grep -q "chain 3 goes on to 0 scan inputs after" $(TOP_CASES)/scan_cut.log
	awk '/^    - res_valid \+ NET/ { moving = 1 } moving && /FIXED/ { $$4 = $$4 - 80000; moving = 0 } { print }' \
	    $(B)/$(TOP)/2_place.def > $(TOP_CASES)/result_pin_far.def
	! TOP_DEF=$(TOP_CASES)/result_pin_far.def TOP_WNS_REPORT=$(B)/$(TOP)/reports/place_wns.rpt $(TOP_CHECK) > $(TOP_CASES)/result_pin_far.log 2>&1
	grep -q "res_valid is registered [0-9.]* um from its pin" $(TOP_CASES)/result_pin_far.log
	sed 's/^\(    - req_valid ( PIN req_valid )\) ( [^ ]* A )/\1/' $(B)/$(TOP)/2_place.def > $(TOP_CASES)/request_cut.def
	! TOP_DEF=$(TOP_CASES)/request_cut.def TOP_WNS_REPORT=$(B)/$(TOP)/reports/place_wns.rpt $(TOP_CHECK) > $(TOP_CASES)/request_cut.log 2>&1
	grep -q "req_valid reaches no register" $(TOP_CASES)/request_cut.log
	east=$$($(TOP_DIE_EAST) $(B)/$(TOP)/2_place.def); \
	awk -v east=$$east '/^DIEAREA/ { for (i = 2; i <= NF; i++) if ($$i == east) $$i = east + 16000 } { print }' \
	    $(B)/$(TOP)/2_place.def > $(TOP_CASES)/outline_wide.def
	! TOP_DEF=$(TOP_CASES)/outline_wide.def TOP_WNS_REPORT=$(B)/$(TOP)/reports/place_wns.rpt $(TOP_CHECK) > $(TOP_CASES)/outline_wide.log 2>&1
	grep -q "the partitions lie [0-9.]* um from the east edge" $(TOP_CASES)/outline_wide.log
	awk '/^    - clk \+ NET/ { moving = 1 } moving && /FIXED/ { $$4 = $$4 + 100000; moving = 0 } { print }' \
	    $(B)/$(TOP)/2_place.def > $(TOP_CASES)/clock_far.def
	! TOP_DEF=$(TOP_CASES)/clock_far.def TOP_WNS_REPORT=$(B)/$(TOP)/reports/place_wns.rpt $(TOP_CHECK) > $(TOP_CASES)/clock_far.log 2>&1
	grep -q "clk is [0-9.]* um from the inner corner" $(TOP_CASES)/clock_far.log
	@echo "top-test-checks: the top's check refused all nine bad inputs"
	FLOW_LEVEL=$(TOP) FLOW_OUT=$(B)/$(TOP) TOP_PLANTED_DB=$(TOP_CASES)/skewed.odb $(PNR) scripts/top_plant_skew.tcl > $(TOP_CASES)/planted.log 2>&1
	! FLOW_STAGE=3_clock TOP_CLOCK_DB=$(TOP_CASES)/skewed.odb $(TOP_CLOCK_REPORT) > $(TOP_CASES)/skewed.log 2>&1
	grep -q "request .* ps from the mean" $(TOP_CASES)/skewed.log
	@echo "top-test-checks: the clock report refused a request register clocked late"
	! FLAT_MODE=func FLAT_CORNER=SS FLAT_OUT=$(TOP_CASES) FLAT_TOP_NETLIST=$(TOP_CASES)/missing.v FLAT_TOP_SPEF=$(TOP_CASES)/missing.spef \
	    FLAT_PARTITION_NETLIST=$(TOP_CASES)/missing.v FLAT_PARTITION_SPEF=$(TOP_CASES)/missing.spef \
	    sta -no_splash -exit scripts/top_flat_timing.tcl > $(TOP_CASES)/flat_missing.log 2>&1
	grep -q "flat: no file $(TOP_CASES)/missing.v" $(TOP_CASES)/flat_missing.log
	@echo "top-test-checks: flat timing refused a missing netlist"
	printf 'flat: func SS setup -0.4 ps (TNS -0.4), hold 21.4 ps; between registers setup 23.3 ps, hold 21.4 ps\n' > $(TOP_CASES)/flat_setup.txt
	printf 'flat: func FF setup 264.8 ps (TNS 0.0), hold -1.0 ps; between registers setup 413.4 ps, hold -1.0 ps\n' > $(TOP_CASES)/flat_hold.txt
	printf 'flat: func SS setup n/a\n' > $(TOP_CASES)/flat_unparsed.txt
	! scripts/flat_verdict.sh $(TOP_CASES)/flat_setup.txt > $(TOP_CASES)/flat_setup.log
	grep -q "flat: func SS setup -0.4 ps is negative" $(TOP_CASES)/flat_setup.log
	! scripts/flat_verdict.sh $(TOP_CASES)/flat_hold.txt > $(TOP_CASES)/flat_hold.log
	grep -q "flat: func FF hold -1.0 ps is negative" $(TOP_CASES)/flat_hold.log
	! scripts/flat_verdict.sh $(TOP_CASES)/flat_unparsed.txt > $(TOP_CASES)/flat_unparsed.log
	grep -q "flat: unparsed line" $(TOP_CASES)/flat_unparsed.log
	@echo "top-test-checks: the flat verdict refused a setup miss at SS, a hold miss at FF and an unparsed line"

# bump feed points for sign-off, written from the floorplan
.PHONY: top-bumps
top-bumps: $(B)/$(TOP)/1_floorplan.odb
	$(call run,FLOW_LEVEL=$(TOP) FLOW_OUT=$(B)/$(TOP) TOP_SOURCES=flow/$(TOP)/power_sources.toml $(PNR) scripts/top_bumps.tcl,$(B)/$(TOP)/bumps.log)
	@grep -h "^bumps:" $(B)/$(TOP)/bumps.log

# layout picture for the documents
.PHONY: top-picture top-routed-picture
top-picture: $(B)/$(TOP)/2_place.odb
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen FLOW_PARTITION_LEF=$(TOP_VIEWS)/cls_partition.lef FLOW_DEF=$(B)/$(TOP)/2_place.def FLOW_PICTURE=$(B)/$(TOP)/placed.png FLOW_PICTURE_WIDTH=3600 \
	    openroad -threads $(THREADS) -no_splash -exit scripts/top_picture.tcl > $(B)/$(TOP)/picture.log 2>&1
	convert $(B)/$(TOP)/placed.png -resize 900x -colors 64 doc/images/$(TOP)_placed.png

top-routed-picture: $(TOP_FINAL).odb
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen FLOW_PARTITION_LEF=$(TOP_VIEWS)/cls_partition.lef FLOW_DEF=$(TOP_FINAL).def FLOW_PICTURE=$(B)/$(TOP)/routed.png FLOW_PICTURE_WIDTH=3600 \
	    FLOW_PICTURE_WIRES=1 FLOW_PICTURE_LAYERS="M2 M3 M4 M5 M6 M7 V2 V3 V4 V5 V6" \
	    openroad -threads $(THREADS) -no_splash -exit scripts/top_picture.tcl > $(B)/$(TOP)/routed_picture.log 2>&1
	convert $(B)/$(TOP)/routed.png -resize 900x -colors 64 doc/images/$(TOP)_routed.png

# flat timing: both levels' final netlists, the top's parasitics and the
# partition's for each copy, one mode and corner a session
TOP_FLAT := $(CHECKS)/flat
TOP_FLAT_CASES := func_ss func_ff shift_ss shift_ff

# Fill and tap cells have no timing view, and they are most of the top's
# netlist, so they are dropped from its copy.
TOP_FLAT_TOP_NETLIST ?= $(TOP_FLAT)/$(TOP).v

$(TOP_FLAT)/$(TOP).v: $(TOP_FINAL).odb
	@mkdir -p $(TOP_FLAT)
	grep -v '^ *\(FILLER\|TAPCELL\)[A-Za-z0-9_]* [A-Za-z0-9_]* ();$$' $(TOP_FINAL).v > $@

$(TOP_FLAT)/%.txt: $(TOP_FINAL).odb $(TOP_FLAT_TOP_NETLIST) scripts/top_flat_timing.tcl FORCE
	@mkdir -p $(TOP_FLAT)
	$(call run,FLOW_LEVEL=$(TOP) FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(shell echo $(word 2,$(subst _, ,$*)) | tr a-z A-Z) \
	    FLAT_OUT=$(TOP_FLAT) FLAT_TOP_NETLIST=$(TOP_FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(TOP_FINAL).spef \
	    FLAT_PARTITION_NETLIST=$(TOP_ROUTED_VIEWS)/cls_partition.v \
	    FLAT_PARTITION_SPEF=$(TOP_ROUTED_VIEWS)/cls_partition_$(word 2,$(subst _, ,$*)).spef \
	    sta -no_splash -exit scripts/top_flat_timing.tcl,$(TOP_FLAT)/$*.log)

.PHONY: top-flat-timing
top-flat-timing: $(TOP_FLAT_CASES:%=$(TOP_FLAT)/%.txt)
	@cat $^
	scripts/flat_verdict.sh $^

