SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

THREADS ?= 8
LEVEL ?= eq_tile
# Detailed routing repeats exactly only at the same thread count, so the
# builds of record run at a fixed count for each level: the tile's final
# stages ran with 12 threads and the top's from its clock tree on with 14.
TILE_THREADS = 12
TOP_THREADS = 14
STAGES = $(MAKE) --no-print-directory -f flow/stages.mk

.PHONY: all synth place placed tile top signoff signoff-tile signoff-top own-checks handoff-sdc bench early check-floorplan pictures ci clean
.PHONY: ci-model ci-tile-signoff ci-top-signoff ci-tile ci-top ci-top-synth ci-four-lanes

# both levels to GDS and hand-off views; the top takes the routed tile's views
all: top

tile:
	$(STAGES) LEVEL=eq_tile THREADS=$(TILE_THREADS) gds handoff

top: tile
	$(STAGES) LEVEL=sugarbird_eq THREADS=$(TOP_THREADS) gds handoff

# both levels through detailed placement, the top on the placed tile's views
placed:
	$(STAGES) LEVEL=eq_tile THREADS=$(THREADS) ABSTRACT_SOURCE=3_place place views
	$(STAGES) LEVEL=sugarbird_eq THREADS=$(THREADS) place

# every level built from this checkout, then sign-off of each in full with
# its figures recorded, then the project's own checks; -k so that a failing
# check leaves the others to run
signoff: top
	$(MAKE) --no-print-directory -k signoff-tile signoff-top own-checks handoff-sdc

# hand-off constraints of both levels from their sign-off folders, each read
# back in plain sta against the project's SDC, and the check on its bad inputs
handoff-sdc:
	$(STAGES) LEVEL=eq_tile handoff-sdc check-handoff-sdc check-handoff-sdc-cases
	$(STAGES) LEVEL=sugarbird_eq handoff-sdc check-handoff-sdc check-handoff-sdc-cases

# own checks on the final layouts and netlists, each with its bad inputs
own-checks:
	$(STAGES) LEVEL=eq_tile CHECK_ODB=build/eq_tile/6_final.odb check-floorplan check-floorplan-cases
	$(STAGES) LEVEL=sugarbird_eq CHECK_ODB=build/sugarbird_eq/6_final.odb check-floorplan check-floorplan-cases
	$(MAKE) --no-print-directory -k -f scripts/sim.mk check-fusion-latency check-four-lanes check-four-state check-scan-shift check-sim-cases
	$(MAKE) --no-print-directory -k -f scripts/checks.mk checks check-layout-cases

signoff-tile:
	signoff run signoff/eq_tile.toml --record -j $(THREADS)

signoff-top:
	signoff run signoff/sugarbird_eq.toml --record -j $(THREADS)

synth:
	$(STAGES) LEVEL=$(LEVEL) THREADS=$(THREADS) synth

# layout pictures of both placed levels into runs/img
pictures: placed
	$(STAGES) LEVEL=eq_tile picture
	$(STAGES) LEVEL=sugarbird_eq picture

place:
	$(STAGES) LEVEL=$(LEVEL) THREADS=$(THREADS) place

bench:
	signoff run signoff/eq_tile.toml --only design,bench
	signoff run signoff/sugarbird_eq.toml --only design,bench

# constraints and taps before routing: the tile placed, the top synthesized
early:
	signoff run signoff/eq_tile.toml --early build/eq_tile/3_place.odb
	signoff run signoff/sugarbird_eq.toml --early build/sugarbird_eq/synth.v

# the floorplan check and the flow's checks, each also on its damaged cases
check-floorplan:
	$(STAGES) LEVEL=eq_tile check-floorplan check-floorplan-cases check-flow-cases
	$(STAGES) LEVEL=sugarbird_eq check-floorplan check-floorplan-cases check-flow-cases

# CI: the model's tests, both benches with coverage and mutants, the top
# bench at four lanes, the tile through global placement with its checks, the
# top through macro placement on the tile's views, and early sign-off of both
# levels
ci:
	$(MAKE) --no-print-directory -j6 ci-model ci-tile-signoff ci-top-signoff ci-top ci-four-lanes

ci-model:
	python3 -m pytest -q tests/model

ci-four-lanes:
	$(MAKE) --no-print-directory -f scripts/sim.mk check-four-lanes

ci-tile-signoff:
	signoff run signoff/eq_tile.toml --only lock,design,bench,coverage,mutants -j 2

ci-top-signoff:
	signoff run signoff/sugarbird_eq.toml --only lock,design,bench,coverage,mutants -j 2

ci-tile:
	$(STAGES) LEVEL=eq_tile THREADS=4 build/eq_tile/3_1_global.odb
	$(STAGES) LEVEL=eq_tile THREADS=4 check-flow-cases
	$(STAGES) LEVEL=eq_tile CHECK_ODB=build/eq_tile/3_1_global.odb check-floorplan check-floorplan-cases
	signoff run signoff/eq_tile.toml --early build/eq_tile/3_1_global.odb
	$(STAGES) LEVEL=eq_tile THREADS=4 ABSTRACT_SOURCE=3_place place views

ci-top-synth:
	$(STAGES) LEVEL=sugarbird_eq THREADS=2 synth
	signoff run signoff/sugarbird_eq.toml --early build/sugarbird_eq/synth.v

# the macros wait for the tile's views, which ci-tile builds last
ci-top: ci-top-synth ci-tile
	$(STAGES) LEVEL=sugarbird_eq THREADS=2 build/sugarbird_eq/2_floorplan.odb
	$(STAGES) LEVEL=sugarbird_eq FLOW_CASE_ODB=build/sugarbird_eq/2_floorplan.odb check-flow-cases

clean:
	rm -rf build/eq_tile build/sugarbird_eq
