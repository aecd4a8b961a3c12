# The workload run on the built bucket memory and on the 256x128 plan's,
# compared result by result.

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

.PHONY: plan-compare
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
