# ===========================================================================
# Makefile : Sterna-VSR build, test and sign-off
# ===========================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
THREADS     ?= 4
export THREADS

.PHONY: all ci signoff-ci early-ci own-checks ci-top help
all: help

help:
	@echo "make ci          checks run on every landing"
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make bench       build and run the testbench locally"
	@echo "make model       Murphi models of the bank pipeline and window handover"
	@echo "make place-top   both levels from synthesis to top placement"

include model/model.mk
include tb/tb.mk
include tb/xcheck.mk
include tb/scan.mk
include formal/formal.mk
include flow/flow.mk
include flow/lane_back.mk
include flow/top.mk
include flow/flat.mk
include flow/power.mk
include flow/views.mk
include flow/spares/spares.mk
include flow/antenna.mk
include flow/reports/clock_slew.mk
include flow/signoff.mk

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
ci: model-test signoff-ci ci-flow early-ci own-checks ci-top


# The top through placement, held to its floorplan targets, with every
# scan chain of the design flushed
ci-top: ci-flow
	$(MAKE) --no-print-directory place-top check-top
	$(MAKE) --no-print-directory scan-flush-top

# The project's own checks: update latency, four-state outputs after reset,
# the lane's scan chains, each with its fault demonstration, the bench with
# its lane clock enable check, the flat-timing verdict on its cases, and the
# stricter antenna reading on its small failing layout
own-checks: ci-flow
	$(MAKE) --no-print-directory latency xcheck
	$(MAKE) --no-print-directory scan-flush scan-flush-broken scan-flush-case
	$(MAKE) --no-print-directory bench flat-verdict-cases antenna-strict-demo

signoff-ci:
	signoff run signoff/sterna_vsr.toml --only lock,design,bench,coverage,mutants -j $(THREADS)
	signoff run signoff/vsr_lane.toml --only lock,design,bench,coverage,mutants -j $(THREADS)

early-ci: ci-flow ci-top
	signoff run signoff/vsr_lane.toml --early build/vsr_lane/3_place.odb
	signoff run signoff/sterna_vsr.toml --early build/sterna_vsr/3_place.odb
