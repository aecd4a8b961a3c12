# make signoff: every level from RTL to GDS, ECOs included, then the sign-off
# command on each level, partition first, and the project's own checks.
SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv, --release applies the release bars
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-partition signoff-top own-checks
signoff: signoff-partition signoff-top own-checks
	@echo "signoff: both levels and the own checks ran; see build/signoff/*/report.json"

signoff-partition: gds views
	signoff run signoff/cls_partition.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-top: signoff-partition top-gds
	signoff run signoff/stevia_cls.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# targets that the sign-off command does not measure
own-checks: gds top-gds
	$(MAKE) check-floorplan test-checks test-place-checks test-late-checks
	$(MAKE) top-check top-test-checks top-clock-report top-flat-timing
	$(MAKE) scan-shift scan-test-checks xcheck xcheck-test-checks plan-compare
	$(MAKE) check-withdrawn
