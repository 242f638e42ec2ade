# stages of one level

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

include flow/$(LEVEL)/config.mk

OUT ?= build/$(LEVEL)
THREADS ?= 8
ORFS_RESULTS = $(OUT)/orfs/results/asap7/$(LEVEL)/base
ORFS_REPORTS = $(OUT)/orfs/reports/asap7/$(LEVEL)/base

# DFFHQx4 has no scan twin; the platform sets this list, so it goes on the command line
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

export THREADS
export REPORTS = $(OUT)/reports
export SDC_FLOW = $(SDC_FILE)
OPENROAD = nice openroad -exit -no_init -no_splash -threads $(THREADS)
STAGE = mkdir -p $(OUT)/logs && STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD)

# Stages follow the content of their inputs, not their dates: each input has
# a checksum file that is rewritten only when the content changes, so a fresh
# checkout over a kept build folder rebuilds only what changed.
STAMPS = build/stamps
hashed = $(patsubst %,$(STAMPS)/%.sha,$(1))

.PHONY: FORCE
$(STAMPS)/%.sha: % FORCE
	@mkdir -p $(dir $@)
	@sum=$$(sha256sum $< | cut -d' ' -f1); test -f $@ && test "$$(cat $@)" = "$$sum" || echo $$sum > $@

# every stage also rests on the hardened tile's views, at the top
MACRO_VIEWS = $(filter build/%,$(MACRO_LEFS) $(subst %CORNER%,slow,$(MACRO_LIBS)) $(subst %MASTER%,eq_tile,$(MACRO_INSERTION)))
STAGE_INPUTS = $(call hashed,flow/scripts/kit.tcl flow/$(LEVEL)/config.mk $(SDC_FILE) $(MACRO_VIEWS))

.PHONY: synth scan floorplan place abstract
synth: $(OUT)/synth.v
scan: $(OUT)/1_scan.odb
floorplan: $(OUT)/2_floorplan.odb
place: $(OUT)/3_place.odb

# synthesis by the stock flow
# A black-boxed tile keeps the RTL's parameters on its instances, which
# OpenSTA's netlist reader refuses, so they are dropped.
$(OUT)/synth.v: $(call hashed,$(VERILOG_FILES)) $(call hashed,flow/$(LEVEL)/config.mk)
	rm -rf $(OUT)/orfs
	nice $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(LEVEL)/config.mk \
	  WORK_HOME=$(OUT)/orfs DONT_USE_CELLS='$(DONT_USE_CELLS)' NUM_CORES=$(THREADS) $(ORFS_RESULTS)/1_2_yosys.v
	python3 flow/scripts/strip_block_parameters.py $(ORFS_RESULTS)/1_2_yosys.v $@ $(SYNTH_BLACKBOXES)
	cp $(ORFS_REPORTS)/synth_stat.txt $(OUT)/synth_stat.txt

$(OUT)/1_scan.odb: $(OUT)/synth.v $(call hashed,flow/scripts/scan_replace.tcl) $(STAGE_INPUTS)
	$(STAGE) flow/scripts/scan_replace.tcl 2>&1 | tee $(OUT)/logs/1_scan.log

$(OUT)/2_1_floorplan.odb: $(OUT)/1_scan.odb $(call hashed,flow/scripts/$(LEVEL)_floorplan.tcl) $(STAGE_INPUTS)
	$(STAGE) flow/scripts/$(LEVEL)_floorplan.tcl 2>&1 | tee $(OUT)/logs/2_1_floorplan.log

# only the top has macros
ifneq ($(wildcard flow/scripts/$(LEVEL)_macros.tcl),)
$(OUT)/2_2_macros.odb: $(OUT)/2_1_floorplan.odb $(call hashed,flow/scripts/$(LEVEL)_macros.tcl) $(STAGE_INPUTS)
	$(STAGE) flow/scripts/$(LEVEL)_macros.tcl 2>&1 | tee $(OUT)/logs/2_2_macros.log
PDN_IN = $(OUT)/2_2_macros.odb
else
PDN_IN = $(OUT)/2_1_floorplan.odb
endif

$(OUT)/2_3_pdn.odb: $(PDN_IN) $(call hashed,flow/scripts/$(LEVEL)_pdn.tcl) $(STAGE_INPUTS)
	$(STAGE) flow/scripts/$(LEVEL)_pdn.tcl 2>&1 | tee $(OUT)/logs/2_3_pdn.log

$(OUT)/2_floorplan.odb: $(OUT)/2_3_pdn.odb $(call hashed,flow/scripts/$(LEVEL)_pins.tcl) $(STAGE_INPUTS)
	$(STAGE) flow/scripts/$(LEVEL)_pins.tcl 2>&1 | tee $(OUT)/logs/2_4_pins.log

$(OUT)/3_1_global.odb: $(OUT)/2_floorplan.odb $(call hashed,flow/scripts/global_place.tcl) $(call hashed,flow/scripts/scan_stitch.tcl) $(call hashed,flow/scripts/scan_trace.tcl) $(call hashed,flow/scripts/checks.tcl) $(STAGE_INPUTS)
	$(STAGE) flow/scripts/global_place.tcl 2>&1 | tee $(OUT)/logs/3_1_global.log

$(OUT)/3_place.odb: $(OUT)/3_1_global.odb $(call hashed,flow/scripts/detail_place.tcl flow/scripts/port_buffers.tcl) $(STAGE_INPUTS)
	$(STAGE) flow/scripts/detail_place.tcl 2>&1 | tee $(OUT)/logs/3_2_detail.log

# clock tree, routing and the repair round on extracted parasitics
.PHONY: cts route final gds views handoff
cts: $(OUT)/4_cts.odb
route: $(OUT)/5_2_route.odb
final: $(OUT)/6_final.odb $(OUT)/6_final.spef $(OUT)/6_final.v $(OUT)/6_final.def
gds: $(OUT)/$(LEVEL).gds

# the tree's hooks count only at a level that uses them
CTS_SCRIPTS = flow/scripts/clock_tree.tcl $(if $(CTS_MACRO_SINKS),flow/scripts/macro_clocks.tcl) $(if $(filter 1,$(CTS_BALANCE)),flow/scripts/clock_balance.tcl)

$(OUT)/4_cts.odb: $(OUT)/3_place.odb $(call hashed,$(CTS_SCRIPTS)) $(STAGE_INPUTS)
	$(STAGE) flow/scripts/clock_tree.tcl 2>&1 | tee $(OUT)/logs/4_cts.log

# A level may repair hold after global routing on the router's estimate with
# the clock nets at the extracted figure (ROUTE_HOLD_STAGE = 1,
# flow/scripts/route_hold.tcl); the global route's own database is then
# 5_1_global.odb.
ifeq ($(ROUTE_HOLD_STAGE),1)
$(OUT)/5_1_global.odb: $(OUT)/4_cts.odb $(call hashed,flow/scripts/global_route.tcl) $(STAGE_INPUTS)
	$(STAGE) flow/scripts/global_route.tcl 2>&1 | tee $(OUT)/logs/5_1_global_route.log

$(OUT)/5_1_route.odb: $(OUT)/5_1_global.odb $(call hashed,flow/scripts/route_hold.tcl flow/scripts/router_estimate.tcl flow/scripts/spef_merge.py flow/scripts/route_balance.tcl flow/scripts/clock_balance.tcl flow/scripts/macro_clocks.tcl) $(STAGE_INPUTS)
	$(STAGE) flow/scripts/route_hold.tcl 2>&1 | tee $(OUT)/logs/5_1_route_hold.log
else
$(OUT)/5_1_route.odb: $(OUT)/4_cts.odb $(call hashed,flow/scripts/global_route.tcl) $(STAGE_INPUTS)
	$(STAGE) flow/scripts/global_route.tcl 2>&1 | tee $(OUT)/logs/5_1_global_route.log
endif

# detailed routing holds a copy of its region for each thread, so a level may
# route with fewer threads than the other stages (ROUTE_THREADS)
ROUTE_OPENROAD = THREADS=$(or $(ROUTE_THREADS),$(THREADS)) nice openroad -exit -no_init -no_splash -threads $(or $(ROUTE_THREADS),$(THREADS))
ROUTE_STAGE = mkdir -p $(OUT)/logs && STAGE_IN=$< STAGE_OUT=$@ $(ROUTE_OPENROAD)

$(OUT)/5_2_route.odb: $(OUT)/5_1_route.odb $(call hashed,flow/scripts/detail_route.tcl) $(STAGE_INPUTS)
	$(ROUTE_STAGE) flow/scripts/detail_route.tcl 2>&1 | tee $(OUT)/logs/5_2_detail_route.log

$(OUT)/5_3_fill.odb: $(OUT)/5_2_route.odb $(call hashed,flow/scripts/fill.tcl) $(STAGE_INPUTS)
	$(STAGE) flow/scripts/fill.tcl 2>&1 | tee $(OUT)/logs/5_3_fill.log

$(OUT)/%.spef: $(OUT)/%.odb $(call hashed,flow/scripts/extract.tcl)
	STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(OUT)/logs/$*_extract.log

# The repair round fails where its result is worse than its input: more
# router markers, or a worst slack more than ECO_SLACK_LOSS (ps) lower or
# turned into a miss.
export ECO_SLACK_LOSS ?= 5
export ECO_ROUTE_ATTEMPTS ?= 6
# The tile's round of record leaves one marker, M5 spacing between the clk
# and scan_out[3] pins, which sign-off's routing check and DRC pass (runs
# eco-tile-5 to eco-tile-7 and signoff-tile-6).
# At the top the router's own count after the round's incremental route
# does not describe the layout that it saves: the round of run eco-top-7
# reported 113 markers, 76 of them shorts, where sign-off's routing check
# of the saved database found 3 spacings, its DRC none beyond the kit's
# stock cells and LVS passed (runs routing-eco-top-7 and signoff-top-9). So
# the top's markers are reported and not judged there; sign-off's routing
# check and DRC judge the layout.
ifeq ($(LEVEL),sugarbird_eq)
export ECO_MARKER_LIMIT ?= report
else
export ECO_MARKER_LIMIT ?= 1
endif

ECO_SCRIPTS = $(call hashed,flow/scripts/eco.tcl flow/scripts/eco_check.tcl flow/scripts/checks.tcl flow/scripts/port_buffers.tcl)
ECO_RUN = mkdir -p $(OUT)/logs && STAGE_SPEF=$(OUT)/5_3_fill.spef STAGE_IN=$< STAGE_OUT=$@ $(ROUTE_OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(OUT)/logs/6_eco.log

ifeq ($(LEVEL),sugarbird_eq)
# At the top the repair round's database goes through two more stages: each
# scan-enable pin whose access via the router put under a supply via stack,
# closer than the M3 spacing, gets its via moved along the pin's M2 shape
# (flow/scripts/access_vias.py). Sign-off's routing check found three such
# pins in the round's database (run signoff-top-9).
$(OUT)/6_1_eco.odb: $(OUT)/5_3_fill.odb $(OUT)/5_3_fill.spef $(ECO_SCRIPTS) $(STAGE_INPUTS)
	$(ECO_RUN)

$(OUT)/6_2_access.odb: $(OUT)/6_1_eco.odb $(call hashed,flow/scripts/access_vias.py) $(STAGE_INPUTS)
	mkdir -p $(OUT)/logs && STAGE_IN=$< STAGE_OUT=$@ ACCESS_REPORT=$(REPORTS)/6_2_access_vias.rpt \
	  nice openroad -python -exit -no_init -no_splash flow/scripts/access_vias.py 2>&1 | tee $(OUT)/logs/6_2_access_vias.log

# Then the RVT cells on paths within VT_SWAP_MARGIN of a setup miss take
# their LVT twins (flow/scripts/vt_swap.tcl): flat timing with the tiles'
# netlists read 14.1 ps less setup slack out of tile 6 than sign-off's
# timing with their Liberty views (run signoff-top-10).
export VT_SWAP_MARGIN ?= 30
export VT_SWAP_HOLD_MARGIN ?= 10
$(OUT)/6_final.odb: $(OUT)/6_2_access.odb $(OUT)/6_2_access.spef $(call hashed,flow/scripts/vt_swap.tcl) $(STAGE_INPUTS)
	export STAGE_SPEF=$(OUT)/6_2_access.spef; $(STAGE) flow/scripts/vt_swap.tcl 2>&1 | tee $(OUT)/logs/6_3_vt_swap.log
else
$(OUT)/6_final.odb: $(OUT)/5_3_fill.odb $(OUT)/5_3_fill.spef $(ECO_SCRIPTS) $(STAGE_INPUTS)
	$(ECO_RUN)
endif

# The tree and global-route stages' parasitic estimates against the
# extraction of the routed level, on the kept databases: the placement
# estimate on the tree stage's database (tree) and on the global-route
# stage's (placement), which tells the estimate's error from what the
# global-route stage changed, the global-route estimate, and that estimate
# with the clock nets at the extracted capacitance of CTS_CLOCK_WIRE_RC
# (global_route_clock). RC_CORRECTION names
# a file of set_layer_rc or set_wire_rc lines to try with the estimates.
COMPARE = $(OUT)/compare
.PHONY: compare_parasitics
compare_parasitics:
	test -f $(OUT)/4_cts.odb && test -f $(OUT)/5_1_route.odb && test -f $(OUT)/5_3_fill.odb && test -f $(OUT)/5_3_fill.spef
	mkdir -p $(COMPARE)
	STAGE_IN=$(OUT)/5_3_fill.odb STAGE_SPEF=$(OUT)/5_3_fill.spef PARASITICS=extracted COMPARE_DIR=$(COMPARE)/extracted \
	  $(OPENROAD) flow/scripts/compare_parasitics.tcl 2>&1 | tee $(COMPARE)/extracted.log
	for view in tree:4_cts:placement:--common placement:5_1_route:placement: global_route:5_1_route:global_route: \
	    global_route_clock:5_1_route:global_route_clock:; do \
	  IFS=: read name odb parasitics options <<< "$$view"; \
	  STAGE_IN=$(OUT)/$$odb.odb PARASITICS=$$parasitics COMPARE_DIR=$(COMPARE)/$$name \
	    $(OPENROAD) flow/scripts/compare_parasitics.tcl 2>&1 | tee $(COMPARE)/$$name.log || exit 1; \
	  python3 flow/scripts/compare_parasitics.py $(COMPARE)/$$name $(COMPARE)/extracted \
	    --hold-margin $(ECO_HOLD_MARGIN) $$options | tee $(COMPARE)/$$name.txt || exit 1; \
	done

$(OUT)/6_final.v $(OUT)/6_final.def &: $(OUT)/6_final.odb $(call hashed,flow/scripts/write_outputs.tcl)
	STAGE_IN=$< STAGE_OUT=$(OUT)/6_final $(OPENROAD) flow/scripts/write_outputs.tcl 2>&1 | tee $(OUT)/logs/6_outputs.log

# GDS: the DEF merged with the cells' and the hardened blocks' layouts
# The technology file finds its LEFs relative to the DEF's folder.
KIT = $(FLOW_HOME)/platforms/asap7
VT_TAGS = $(patsubst %VT,%,$(ASAP7_USE_VT))
CELL_LEFS = $(foreach vt,$(VT_TAGS),$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS = $(foreach vt,$(VT_TAGS),$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(OUT)/$(LEVEL).gds: $(OUT)/6_final.def $(MACRO_GDS) $(call hashed,flow/scripts/stream.py)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(OUT)/klayout.lyt --lef-files $(abspath $(KIT)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)) \
	  --reference-dir $(abspath $(OUT))
	klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(abspath $<) \
	  -rd in_files="$(abspath $(CELL_GDS) $(MACRO_GDS))" -rd out_file=$(abspath $@) \
	  -rd tech_file=$(abspath $(OUT))/klayout.lyt -rd allow_empty='fakeram.*' -r flow/scripts/stream.py \
	  2>&1 | tee $(OUT)/logs/7_gds.log

# timing views, one corner a session, and the clock insertion delay that the
# top's tree allows for; CI takes them from the placed block
ABSTRACT_SOURCE ?= 6_final
ABSTRACT_SPEF = $(if $(filter 6_final,$(ABSTRACT_SOURCE)),$(OUT)/6_final.spef)
views: $(OUT)/$(LEVEL).lef $(foreach corner,slow typical fast,$(OUT)/$(LEVEL)_$(corner).lib) $(OUT)/$(LEVEL).insertion
abstract: views

$(OUT)/$(LEVEL).lef: $(OUT)/$(ABSTRACT_SOURCE).odb $(call hashed,flow/scripts/abstract.tcl) $(STAGE_INPUTS)
	STAGE_IN=$< STAGE_OUT=$@ CORNER_VIEW=lef $(OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee $(OUT)/logs/8_abstract_lef.log

$(OUT)/$(LEVEL)_%.lib: $(OUT)/$(ABSTRACT_SOURCE).odb $(ABSTRACT_SPEF) $(call hashed,flow/scripts/abstract.tcl) $(STAGE_INPUTS)
	STAGE_IN=$< STAGE_OUT=$@ CORNER_VIEW=$* $(OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee $(OUT)/logs/8_abstract_$*.log

$(OUT)/$(LEVEL).insertion: $(OUT)/$(ABSTRACT_SOURCE).odb $(ABSTRACT_SPEF) $(call hashed,flow/scripts/abstract.tcl) $(STAGE_INPUTS)
	STAGE_IN=$< STAGE_OUT=$@ CORNER_VIEW=insertion $(OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee $(OUT)/logs/8_insertion.log

# hand-off: layout, views, netlist and parasitics by corner
HANDOFF = $(OUT)/handoff
handoff: $(OUT)/$(LEVEL).gds views $(OUT)/6_final.v $(OUT)/6_final.spef
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(OUT)/$(LEVEL).gds $(OUT)/$(LEVEL).lef $(OUT)/$(LEVEL)_slow.lib $(OUT)/$(LEVEL)_typical.lib $(OUT)/$(LEVEL)_fast.lib $(HANDOFF)/
	cp $(OUT)/6_final.v $(HANDOFF)/$(LEVEL).v
	for corner in slow typical fast; do cp $(OUT)/6_final.spef $(HANDOFF)/$(LEVEL)_$$corner.spef; done
	ls -l $(HANDOFF)

# Hand-off constraints for each mode and corner, written from the layout
# that sign-off read, with its parasitics and Liberty views, so they follow
# a sign-off run of the level (make handoff-sdc after make signoff-tile or
# signoff-top). Each file holds what sign-off's timer held, with the clock
# arrivals that the SDC asks for at run time resolved to numbers.
SIGNOFF_OUT ?= build/signoff/$(LEVEL)
# Sign-off's own copy of the layout, in which the tree's escaped slashes
# are plain, as in its parasitics.
HANDOFF_ODB ?= $(SIGNOFF_OUT)/layout/final.odb
HANDOFF_NETLIST ?= $(SIGNOFF_OUT)/layout/final.v
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typical fast
corner_tag = $(patsubst $(1):%,%,$(filter $(1):%,slow:SS typical:TT fast:FF))

# The corner's Liberty as sign-off reads it: the kit's views of RVT and the
# level's flavours, and the macros'. Where sign-off mends a kit view (a clock
# gate whose SE is held at 1 passes no rising edge in the kit's, which leaves
# the gated registers unclocked in shift), its copy is read instead.
signoff_view = $(or $(firstword $(shell find $(SIGNOFF_OUT)/liberty -name $(notdir $(1)) 2>/dev/null)),$(1))
KIT_LIBERTY = AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz
corner_liberty = $(foreach vt,$(sort RVT $(ASAP7_USE_VT)),$(foreach part,$(KIT_LIBERTY), \
  $(KIT)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt)_$(call corner_tag,$(1))_nldm,$(part)))) $(subst %CORNER%,$(1),$(MACRO_LIBS))
handoff_liberty = $(foreach file,$(call corner_liberty,$(1)),$(call signoff_view,$(file)))
handoff_env = HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_CORNER_TAG=$(call corner_tag,$(2)) \
  HANDOFF_LIBERTY='$(call handoff_liberty,$(2))' HANDOFF_SPEF=$(SIGNOFF_OUT)/parasitics/$(call corner_tag,$(2)).spef

# what sign-off's timer held for a mode and corner, written out by its run
signed_sdc = $(SIGNOFF_OUT)/timing/$(1)/$(call corner_tag,$(2))/effective.sdc

HANDOFF_SDC_RUNS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),handoff-sdc-$(mode)-$(corner)))
.PHONY: handoff-sdc $(HANDOFF_SDC_RUNS)
handoff-sdc: $(HANDOFF_SDC_RUNS)

$(HANDOFF_SDC_RUNS): handoff-sdc-%:
	test -f $(HANDOFF_ODB) && test -d $(SIGNOFF_OUT)/parasitics
	mkdir -p $(HANDOFF) $(OUT)/logs
	test -f $(call signed_sdc,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))
	$(call handoff_env,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) \
	  HANDOFF_SDC=$(call signed_sdc,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) \
	  STAGE_IN=$(HANDOFF_ODB) STAGE_OUT=$(HANDOFF)/$(LEVEL)_$(subst -,_,$*).sdc $(OPENROAD) flow/scripts/handoff_sdc.tcl \
	  2>&1 | tee $(OUT)/logs/9_handoff_sdc_$*.log

# Each hand-off SDC against the constraints that sign-off judged, both read
# in plain sta on sign-off's netlist: every slack must agree within
# HANDOFF_TOLERANCE_PS. The same check must fail on each bad input under
# tests/cases/handoff_sdc.
HANDOFF_TOLERANCE_PS ?= 0.01
HANDOFF_CHECKS = $(patsubst handoff-sdc-%,check-handoff-sdc-%,$(HANDOFF_SDC_RUNS))
HANDOFF_CHECK = $(call handoff_env,$(word 1,$(subst -, ,$(1))),$(word 2,$(subst -, ,$(1)))) \
  HANDOFF_SDC=$(HANDOFF)/$(LEVEL)_$(subst -,_,$(1)).sdc SIGNED_SDC=$(call signed_sdc,$(word 1,$(subst -, ,$(1))),$(word 2,$(subst -, ,$(1)))) \
  NETLIST=$(HANDOFF_NETLIST) TOP=$(LEVEL) CASE=$(CASE) TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) CHECK_OUT=$(OUT)/handoff_check/$(1) \
  nice sta -no_splash -exit scripts/check_handoff_sdc.tcl
HANDOFF_CASES = $(wildcard tests/cases/handoff_sdc/$(LEVEL)_*.tcl)
.PHONY: check-handoff-sdc check-handoff-sdc-cases $(HANDOFF_CHECKS)
check-handoff-sdc: $(HANDOFF_CHECKS)

$(HANDOFF_CHECKS): check-handoff-sdc-%:
	mkdir -p $(OUT)/logs
	$(call HANDOFF_CHECK,$*) 2>&1 | tee $(OUT)/logs/check_handoff_sdc_$*$(if $(CASE),_case).log
	grep -q '^PASS ' $(OUT)/logs/check_handoff_sdc_$*$(if $(CASE),_case).log

check-handoff-sdc-cases:
	@test -n "$(HANDOFF_CASES)" || { echo "no hand-off SDC cases for $(LEVEL)"; exit 1; }
	@mkdir -p $(OUT)/logs
	@for case in $(HANDOFF_CASES); do \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  run=$$(sed -n 's/^# run: //p' $$case); \
	  log=$(OUT)/logs/$$(basename $$case .tcl).log; \
	  test -n "$$expected" -a -n "$$run" || { echo "$$case: no expect or run line"; exit 1; }; \
	  if $(MAKE) --no-print-directory -f flow/stages.mk LEVEL=$(LEVEL) OUT=$(OUT) SIGNOFF_OUT=$(SIGNOFF_OUT) \
	      check-handoff-sdc-$$run CASE=$(CURDIR)/$$case > $$log 2>&1; then \
	    echo "$$case: the check passed a bad input"; exit 1; \
	  fi; \
	  grep -qF -- "$$expected" $$log || { echo "$$case: the check failed without '$$expected'"; exit 1; }; \
	  echo "$$case: failed as expected ($$expected)"; \
	done

# floorplan and scan targets on a placed database, and the same check failing
# on each damaged copy under tests/cases/floorplan
CHECK_ODB ?= $(OUT)/3_place.odb
CHECK = LEVEL=$(LEVEL) ODB=$(CHECK_ODB) nice openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
CASES = $(wildcard tests/cases/floorplan/$(LEVEL)_*.tcl)

.PHONY: check-floorplan check-floorplan-cases
check-floorplan: $(CHECK_ODB)
	$(CHECK) 2>&1 | tee $(OUT)/logs/check_floorplan.log

check-floorplan-cases: $(CHECK_ODB)
	@test -n "$(CASES)" || { echo "no floorplan cases for $(LEVEL)"; exit 1; }
	@for case in $(CASES); do \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$expected" || { echo "$$case: no expect line"; exit 1; }; \
	  if CASE=$$case $(CHECK) > $(OUT)/logs/$$(basename $$case .tcl).log 2>&1; then \
	    echo "$$case: the check passed a damaged design"; exit 1; \
	  fi; \
	  grep -qF -- "$$expected" $(OUT)/logs/$$(basename $$case .tcl).log || { echo "$$case: the check failed without '$$expected'"; exit 1; }; \
	  echo "$$case: failed as expected ($$expected)"; \
	done

# the flow's own checks failing on each damaged copy under tests/cases/flow
FLOW_CASES = $(wildcard tests/cases/flow/$(LEVEL)_*)
FLOW_CASE_ODB ?= $(OUT)/3_1_global.odb

.PHONY: check-flow-cases
check-flow-cases: $(FLOW_CASE_ODB)
	@test -n "$(FLOW_CASES)" || { echo "no flow cases for $(LEVEL)"; exit 1; }
	@for case in $(FLOW_CASES); do \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  log=$(OUT)/logs/$$(basename $$case).log; \
	  test -n "$$expected" || { echo "$$case: no expect line"; exit 1; }; \
	  if CASE=$$case STAGE_IN=$< $(OPENROAD) flow/scripts/check_case.tcl > $$log 2>&1; then \
	    echo "$$case: the flow's checks passed a damaged design"; exit 1; \
	  fi; \
	  grep -qF -- "$$expected" $$log || { echo "$$case: the checks failed without '$$expected'"; exit 1; }; \
	  echo "$$case: failed as expected ($$expected)"; \
	done

# layout picture of the placed level, committed under runs/img
.PHONY: picture
picture: runs/img/$(LEVEL)_placed.png

$(OUT)/3_place.boxes: $(OUT)/3_place.odb $(call hashed,flow/scripts/picture.tcl)
	STAGE_IN=$< STAGE_OUT=$@ nice openroad -exit -no_init -no_splash flow/scripts/picture.tcl

runs/img/$(LEVEL)_placed.png: $(OUT)/3_place.boxes $(call hashed,flow/scripts/picture.py)
	mkdir -p runs/img
	python3 flow/scripts/picture.py $< $@ 600

# layout picture of the routed level from its GDS
runs/img/$(LEVEL)_routed.png: $(OUT)/$(LEVEL).gds $(call hashed,flow/scripts/gds_picture.py)
	mkdir -p runs/img
	klayout -zz -rd gds=$< -rd lyp=$(KIT)/KLayout/asap7.lyp -rd png=$@ -rd width=800 -r flow/scripts/gds_picture.py
