# make signoff: every level from RTL to GDS, the ECOs included, then the
# sign-off command on the partition and on the release's top, and the own
# checks on the same layout. Every step runs whatever failed before it, and
# the run ends with one line a step. It exits 1 when a step failed that
# signoff/pending does not list, so a listed miss alone leaves it at 0.
SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv, --release applies the release bars
SIGNOFF_ARGS ?=
SIGNOFF_CONFIGS = signoff/$(PARTITION).toml $(TOP_SIGNOFF_CONFIG)
# A record run and a release run keep their logs apart, so the second
# does not empty the first's.
SIGNOFF_LOGS = $(CHECKS)/logs$(if $(strip $(SIGNOFF_ARGS)),_$(subst -,,$(firstword $(SIGNOFF_ARGS))))

# The speed grade and the derivative add the SLVT share of both levels, and
# the speed grade its top pins against release 1.1's.
OWN_CHECKS := $(strip check-floorplan test-checks test-place-checks test-late-checks top-check top-test-checks \
    top-clock-report top-flat-timing scan-shift scan-test-checks xcheck xcheck-test-checks plan-compare \
    $(if $(filter 1.1,$(TOP_RELEASE)),eco-test-checks) $(if $(filter 2.0 3.0,$(TOP_RELEASE)),slvt-share) $(if $(filter 2.0 3.0,$(TOP_RELEASE)),handoff-pins))
LAST_CHECKS := check-withdrawn

.PHONY: signoff signoff-build signoff-partition signoff-top signoff-1.0 signoff-1.1 signoff-5slot
signoff:
	@MAKE="$(MAKE) TOP_RELEASE=$(TOP_RELEASE)" TOP_RELEASE=$(TOP_RELEASE) OWN_THREADS=$(OWN_THREADS) SIGNOFF_LOGS=$(SIGNOFF_LOGS) \
	    SIGNOFF_CONFIGS="$(SIGNOFF_CONFIGS)" SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" \
	    OWN_CHECKS="$(OWN_CHECKS)" LAST_CHECKS="$(LAST_CHECKS)" scripts/signoff_all.sh

# The own checks run with fewer threads than the build, beside sign-off.
OWN_THREADS ?= 4

signoff-build: gds views top-gds handoff

# one level at a time
signoff-partition: gds views
	signoff run signoff/$(PARTITION).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-top: top-gds
	signoff run $(TOP_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# the earlier releases' tops, each with its own checks and hand-off folders
signoff-1.0:
	$(MAKE) signoff TOP_RELEASE=1.0

signoff-1.1:
	$(MAKE) signoff TOP_RELEASE=1.1

# release 3.0, the five-slot derivative, with its own levels and checks
signoff-5slot:
	$(MAKE) signoff TOP_RELEASE=3.0
