# layout checks that sign-off does not make: flat timing and skew across the
# levels, outline, threshold mix and register file, and the bump feed points

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

CHECKS_MK := $(lastword $(MAKEFILE_LIST))
CHECKS ?= build/checks
CHECK_LOGS = $(CHECKS)/logs
CHECK_TAG = $(if $(CASE),_case_$(basename $(notdir $(CASE))))

# the databases that sign-off reads, as its configurations name them, with
# the default of the top's layout variable
signoff_entry = $(shell sed -n 's/^$(2) *= *"\(.*\)"/\1/p' signoff/$(1).toml)
signoff_odb = $(subst $$layout,$(call signoff_entry,$(1),layout),$(call signoff_entry,$(1),odb))
TILE_ODB ?= $(call signoff_odb,eq_tile)
TOP_ODB ?= $(call signoff_odb,sugarbird_eq)
TILE_SCAN_ODB ?= build/eq_tile/1_scan.odb

# sign-off's netlists and parasitics; %CORNER% is the kit's tag, SS or FF
SIGNOFF_OUT ?= build/signoff
TILE_NETLIST ?= $(SIGNOFF_OUT)/eq_tile/layout/final.v
TOP_NETLIST ?= $(SIGNOFF_OUT)/sugarbird_eq/layout/final.v
TILE_SPEF ?= $(SIGNOFF_OUT)/eq_tile/parasitics/%CORNER%.spef
TOP_SPEF ?= $(SIGNOFF_OUT)/sugarbird_eq/parasitics/%CORNER%.spef
SRAM_LIB ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# targets
TILE_DIE_UM ?= 118.422 59.940
TOP_DIE_UM ?= 517.698 227.070
TILE_START_UTILIZATION ?= 58
SLVT_LIMIT_PCT ?= 25
TILE_SKEW_PS ?= 80
LEVEL_SKEW_PS ?= 100

# bumps: each supply on its own grid of the pitch, the two offset by half of it
BUMP_PITCH_UM ?= 50
BUMP_PAD_UM ?= 16
FEED_STEP_UM ?= 4
BUMPS_TOML ?= signoff/sugarbird_eq.bumps.toml

# every Vt library is read, so that a cell of any flavour links
CHECK_VT ?= LVT RVT SLVT
CHECK_CLOCKS ?= propagated
CHECK_ENV = ASAP7_USE_VT='$(CHECK_VT)' CHECK_CLOCKS=$(CHECK_CLOCKS) CHECK_REPORTS=$(CHECKS)/reports CASE=$(CASE)
# one core a session, so that -j3 keeps to three
STA = nice sta -no_splash -exit
OPENROAD = nice openroad -exit -no_init -no_splash -threads 1

# The tool's exit code and the verdict line both count, so a crash that
# exits cleanly is no pass.
define run_check
@mkdir -p $(CHECK_LOGS)
$(1) 2>&1 | tee $(CHECK_LOGS)/$(2)$(CHECK_TAG).log
@grep -q '^PASS ' $(CHECK_LOGS)/$(2)$(CHECK_TAG).log
endef

.PHONY: checks check-flat-timing check-cells check-regfile check-bumps bumps placed-views check-layout-cases
checks: check-flat-timing check-cells check-regfile check-bumps

# flat timing, skew and insertion delay, one mode and corner a session
FLAT_RUNS = $(foreach mode,func shift,$(foreach corner,slow fast,flat-$(mode)-$(corner)))
.PHONY: $(FLAT_RUNS)
check-flat-timing: $(FLAT_RUNS)

$(FLAT_RUNS): flat-%:
	$(call run_check,$(CHECK_ENV) SIGNOFF_MODE=$(word 1,$(subst -, ,$*)) SIGNOFF_CORNER=$(word 2,$(subst -, ,$*)) \
	  TILE_NETLIST=$(TILE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) TILE_SPEF=$(TILE_SPEF) TOP_SPEF=$(TOP_SPEF) \
	  SRAM_LIB=$(SRAM_LIB) TILE_SKEW_PS=$(TILE_SKEW_PS) LEVEL_SKEW_PS=$(LEVEL_SKEW_PS) \
	  $(STA) scripts/flat_timing.tcl,flat_$*)

# outline, utilization and threshold mix of each level
.PHONY: cells-eq_tile cells-sugarbird_eq
check-cells: cells-eq_tile cells-sugarbird_eq

cells-eq_tile:
	$(call run_check,$(CHECK_ENV) LEVEL=eq_tile CHECK_ODB=$(TILE_ODB) DIE_UM='$(TILE_DIE_UM)' \
	  SCAN_ODB=$(TILE_SCAN_ODB) START_UTILIZATION=$(TILE_START_UTILIZATION) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  $(OPENROAD) scripts/check_cells.tcl,cells_eq_tile)

cells-sugarbird_eq:
	$(call run_check,$(CHECK_ENV) LEVEL=sugarbird_eq CHECK_ODB=$(TOP_ODB) DIE_UM='$(TOP_DIE_UM)' \
	  SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) $(OPENROAD) scripts/check_cells.tcl,cells_sugarbird_eq)

# the register file's area and its read and write slacks in the tile
.PHONY: regfile-slow regfile-fast
check-regfile: regfile-slow regfile-fast

regfile-slow regfile-fast: regfile-%:
	$(call run_check,$(CHECK_ENV) SIGNOFF_CORNER=$* CHECK_ODB=$(TILE_ODB) TILE_SPEF=$(TILE_SPEF) \
	  $(OPENROAD) scripts/check_regfile.tcl,regfile_$*)

# IR feed points under the top's bumps; the committed file must be the one
# that the top's database gives
BUMP_ENV = BUMP_ODB=$(TOP_ODB) BUMP_PITCH_UM=$(BUMP_PITCH_UM) BUMP_PAD_UM=$(BUMP_PAD_UM) FEED_STEP_UM=$(FEED_STEP_UM)

bumps:
	$(call run_check,$(CHECK_ENV) $(BUMP_ENV) BUMP_TOML=$(BUMPS_TOML) $(OPENROAD) scripts/bump_sources.tcl,bumps)

check-bumps:
	$(call run_check,$(CHECK_ENV) $(BUMP_ENV) BUMP_TOML=$(CHECKS)/bumps$(CHECK_TAG).toml $(OPENROAD) scripts/bump_sources.tcl,bumps$(CHECK_TAG))
	@diff -q $(BUMPS_TOML) $(CHECKS)/bumps$(CHECK_TAG).toml || { echo "FAIL $(BUMPS_TOML) differs from the top's database: make -f $(CHECKS_MK) bumps"; exit 1; }

# Stand-ins for sign-off's views from databases that are not routed yet, with
# placement parasitics: make -f scripts/checks.mk checks SIGNOFF_OUT=build/checks/views CHECK_CLOCKS=ideal
placed-views:
	$(call run_check,VIEW_ODB=$(TILE_ODB) VIEW_OUT=$(CHECKS)/views/eq_tile ASAP7_USE_VT='$(CHECK_VT)' \
	  $(OPENROAD) scripts/placed_views.tcl,views_eq_tile)
	$(call run_check,VIEW_ODB=$(TOP_ODB) VIEW_OUT=$(CHECKS)/views/sugarbird_eq ASAP7_USE_VT='$(CHECK_VT)' \
	  $(OPENROAD) scripts/placed_views.tcl,views_sugarbird_eq)

# each bad input under tests/cases/checks must fail its check with the message
# that it expects
CHECK_CASES = $(wildcard tests/cases/checks/*.tcl)

check-layout-cases:
	@test -n "$(CHECK_CASES)" || { echo "no cases under tests/cases/checks"; exit 1; }
	@mkdir -p $(CHECK_LOGS)
	@for case in $(CHECK_CASES); do \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  target=$$(sed -n 's/^# run: //p' $$case); \
	  test -n "$$expected" -a -n "$$target" || { echo "$$case: no expect or run line"; exit 1; }; \
	  log=$(CHECK_LOGS)/case_$$(basename $$case .tcl).log; \
	  if $(MAKE) --no-print-directory -f $(CHECKS_MK) $$target CASE=$$case BUMPS_TOML=$(CHECKS)/case_bumps.toml > $$log 2>&1; then \
	    echo "$$case: the check passed a bad input"; exit 1; \
	  fi; \
	  grep -qF -- "$$expected" $$log || { echo "$$case: the check failed without '$$expected'"; exit 1; }; \
	  echo "$$case: failed as expected ($$expected)"; \
	done
