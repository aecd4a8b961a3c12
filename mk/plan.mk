# The workload run on the built bucket memory and on the 256x128 plan's,
# compared result by result. A speed grade also runs every bench line of its
# design file on release 1.1's RTL and on its own, and compares them run by
# run: lookup results must keep their cycle, and a report may come back in
# another cycle, which is listed.

PLAN := $(CHECKS)/plan
PLAN_SEED := 1
PLAN_TIMEOUT := 100
PLAN_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
PLAN_BENCH = $(CHECK_BENCH)
PLAN_SOURCES_built = $(CHECK_RTL) models/fakeram_256x64.v
PLAN_SOURCES_plan128 = +define+CLS_PLAN128 $(filter-out %/cls_bucket_ram.sv,$(CHECK_RTL)) models/cls_bucket_ram_plan128.sv

# run of one build: its folder gets files.f, run.log and results.txt
define plan_run
@mkdir -p $(PLAN)/$(1)
@printf '%s\n' $(PLAN_SOURCES_$(1)) $(PLAN_CELLS) $(PLAN_BENCH) > $(PLAN)/$(1)/files.f
@timeout $(PLAN_TIMEOUT) $(SIM_PINNED) -f $(PLAN)/$(1)/files.f --top stevia_tb --seed $(PLAN_SEED) +test=workload \
    +trace_results > $(PLAN)/$(1)/run.log 2>&1 || { tail -n 20 $(PLAN)/$(1)/run.log; echo "plan-compare: the $(1) run failed"; exit 1; }
@grep -q "^BENCH PASS" $(PLAN)/$(1)/run.log || { grep -m 5 "MISMATCH\|BENCH" $(PLAN)/$(1)/run.log; echo "plan-compare: the $(1) run did not pass"; exit 1; }
@test "$$(grep -c '^FIGURE ' $(PLAN)/$(1)/run.log)" -eq 3 || { echo "plan-compare: the $(1) run printed no three figures"; exit 1; }
@grep "^RESULT " $(PLAN)/$(1)/run.log > $(PLAN)/$(1)/results.txt
@test "$$(wc -l < $(PLAN)/$(1)/results.txt)" -gt 10000 || { echo "plan-compare: the $(1) run traced too few results"; exit 1; }
endef

# equal streams, else the first differences
plan_same = diff $(1) $(2) > $(PLAN)/diff.txt || { head -n 8 $(PLAN)/diff.txt; false; }

# sources of the release comparison, one list a side
PLAN_RUNS := $(PLAN)/releases
PLAN_DESIGN = designs/$(TOP).json
define plan_side
@printf '%s\n' $(2) models/fakeram_256x64.v $(PLAN_CELLS) $(PLAN_BENCH) > $(PLAN_RUNS)/$(1).f
endef

# A lookup result one cycle late must be refused, and a report two cycles
# late taken and listed. A result is a report when its fifth hex digit, bits
# 31:28, is 4 to 7.
plan_lookup_late = awk '!done && substr($$3, 5, 1) !~ /[4-7]/ && ++lookups == 5000 { $$2 += 1; done = 1 } { print }'
plan_report_late = awk '!done && substr($$3, 5, 1) ~ /[4-7]/ { $$2 += 2; done = 1 } { print }'
PLAN_COMPARE_RESULTS = python3 scripts/compare_results.py --names release_1.1,grade

.PHONY: plan-compare
ifeq ($(TOP_RELEASE),2.0)
plan-compare: $(ECO)/src/done
endif
plan-compare: $(CHECK_SOURCES)
	@rm -rf $(PLAN)/built $(PLAN)/plan128 $(PLAN)/diff.txt $(PLAN)/perturbed.txt
	$(call plan_run,built)
	$(call plan_run,plan128)
	@$(call plan_same,$(PLAN)/built/results.txt,$(PLAN)/plan128/results.txt) \
	    || { echo "plan-compare: the result streams differ"; exit 1; }
	@echo "plan-compare: $$(wc -l < $(PLAN)/built/results.txt) results, equal cycle by cycle"
	@for build in built plan128; do sed -n "s/^FIGURE /plan-compare: $$build FIGURE /p" $(PLAN)/$$build/run.log; done
	@awk 'NR == 5000 { $$2 += 1 } { print }' $(PLAN)/plan128/results.txt > $(PLAN)/perturbed.txt
	@! { $(call plan_same,$(PLAN)/built/results.txt,$(PLAN)/perturbed.txt); } \
	    || { echo "plan-compare: the comparison took a result one cycle late for equal"; exit 1; }
	@echo "plan-compare: the comparison refused a copy with one result a cycle late"
ifeq ($(TOP_RELEASE),2.0)
	@rm -rf $(PLAN_RUNS) && mkdir -p $(PLAN_RUNS)/cases
	$(call plan_side,release_1.1,$(ECO_RTL))
	$(call plan_side,grade,$(CHECK_RTL))
	@set -o pipefail; python3 scripts/compare_releases.py $(PLAN_DESIGN) $(PLAN_RUNS) --sim "$(SIM_PINNED)" --timeout $(PLAN_TIMEOUT) \
	    --side release_1.1=$(PLAN_RUNS)/release_1.1.f --side grade=$(PLAN_RUNS)/grade.f \
	    | sed 's/^compare_releases:/plan-compare:/'
	@$(plan_lookup_late) $(PLAN_RUNS)/run01/release_1.1/results.txt > $(PLAN_RUNS)/cases/lookup_late.txt
	@! $(PLAN_COMPARE_RESULTS) --run lookup_late $(PLAN_RUNS)/run01/release_1.1/results.txt $(PLAN_RUNS)/cases/lookup_late.txt \
	    > $(PLAN_RUNS)/cases/lookup_late.log || { cat $(PLAN_RUNS)/cases/lookup_late.log; echo "plan-compare: a lookup result one cycle late was taken"; exit 1; }
	@grep -q "^compare_results: lookup_late: lookup result 5000 moved" $(PLAN_RUNS)/cases/lookup_late.log \
	    || { cat $(PLAN_RUNS)/cases/lookup_late.log; echo "plan-compare: the late lookup result was not named"; exit 1; }
	@$(plan_report_late) $(PLAN_RUNS)/run01/release_1.1/results.txt > $(PLAN_RUNS)/cases/report_late.txt
	@$(PLAN_COMPARE_RESULTS) --run report_late $(PLAN_RUNS)/run01/release_1.1/results.txt $(PLAN_RUNS)/cases/report_late.txt \
	    > $(PLAN_RUNS)/cases/report_late.log || { cat $(PLAN_RUNS)/cases/report_late.log; echo "plan-compare: a report two cycles late was refused"; exit 1; }
	@grep -q "^compare_results: report_late: report 1 (.*) moved +2 cycles" $(PLAN_RUNS)/cases/report_late.log \
	    || { cat $(PLAN_RUNS)/cases/report_late.log; echo "plan-compare: the late report was not listed"; exit 1; }
	@echo "plan-compare: the comparison refused a lookup result one cycle late and listed a report two cycles late"
endif
