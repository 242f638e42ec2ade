# fusion-loop latency and the top testbench at four lanes on the RTL,
# four-state reset and scan shift on the netlists, and the fusion, four-state
# and scan checks failing on their bad inputs in tests/cases/sim

SIM = build/sim
SIM_TIMEOUT ?= 3600
TILE_NETLIST ?= build/signoff/eq_tile/layout/final.v
TOP_NETLIST ?= build/signoff/sugarbird_eq/layout/final.v
TILE_LEF ?= build/eq_tile/eq_tile.lef
FAKERAM_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
FUSION_LIMIT ?= 32
CHAIN_CLOCKS_eq_tile ?= clk:0-3
CHAIN_CLOCKS_sugarbird_eq ?= clk:0-35 cfg_clk:36
SIM_CASES = $(wildcard tests/cases/sim/*)
VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j 3

.PHONY: check-fusion-latency check-four-lanes check-four-state check-scan-shift check-sim-cases sim-always
.PHONY: four-state-eq_tile four-state-sugarbird_eq scan-shift-eq_tile scan-shift-sugarbird_eq

sim-always:

# fusion loop
# The probe wraps the top testbench and runs it once for each of its runs in
# design.json, named test.seed. The same build binds the review's checks of
# the sum for q to eq_recursion, because sign-off refuses a bench that reaches
# inside the design.
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
FUSION_RUNS := $(shell python3 -c 'import json, re; print(" ".join("%s.%s" % (re.search(r"test=(\w+)", a)[1], (re.search(r"seed=(\d+)", a) or [0, 1])[1]) for a in json.load(open("design.json"))["bench"]["plusargs"]))')
FUSION = $(SIM)/fusion/obj/fusion_loop_probe
FUSION_SOURCES = tb/sim/clock_gates.sv tb/sim/fakeram_256x128.sv $(DESIGN_FILES) $(BENCH_FILES) tb/sim/eq_recursion_checks.sv tb/sim/fusion_loop_probe.sv

$(FUSION): $(FUSION_SOURCES)
	@mkdir -p $(SIM)/fusion
	$(VERILATOR) --Mdir $(SIM)/fusion/obj --top-module fusion_loop_probe -o fusion_loop_probe $^ > $(SIM)/fusion/build.log 2>&1 || { tail -20 $(SIM)/fusion/build.log; exit 1; }

# a run passes with BENCH PASS and FUSION LOOP PASS and a clean exit, which
# a failed assertion prevents
fusion_run = timeout $(SIM_TIMEOUT) $(FUSION) $(1) +fusion_limit=$(FUSION_LIMIT) > $(2) 2>&1; status=$$?; \
  sed -n '/^fusion loop: [0-9]\|^FUSION LOOP/s|^|$(3)|p' $(2); \
  test $$status -eq 0 && grep -q '^BENCH PASS' $(2) && grep -q '^FUSION LOOP PASS' $(2) || { echo "FUSION LOOP FAIL: $(1) ended with exit $$status, see $(2)"; exit 1; }

$(SIM)/fusion/%.log: $(FUSION) sim-always
	@$(call fusion_run,+test=$(basename $*) +seed=$(subst .,,$(suffix $*)),$@,test=$(basename $*) seed=$(subst .,,$(suffix $*)): )

check-fusion-latency: $(patsubst %,$(SIM)/fusion/%.log,$(FUSION_RUNS))
	@cat $^ | awk -v runs=$(words $(FUSION_RUNS)) -v limit=$(FUSION_LIMIT) ' \
	  /^fusion loop: [0-9]+ loops/ { loops += $$3 } \
	  /^FUSION LOOP PASS: worst/ { passed++; if ($$5 > worst) worst = $$5 } \
	  END { if (passed != runs || loops == 0) { print "FUSION LOOP FAIL: " passed " of " runs " runs passed"; exit 1 } \
	        print "FUSION LOOP PASS: worst " worst " cycles over " loops " loops in " runs " runs of the top testbench, limit " limit }'

# four lanes
# A copy of the RTL with LANES set to 4 in the top runs every run of the top
# testbench. A run passes with BENCH PASS, no BENCH FAIL and a clean exit
# within FOUR_LANES_TIMEOUT seconds, and the workload run must read four lanes.
FOUR_LANES = $(SIM)/four_lanes
FOUR_LANES_TIMEOUT ?= 120
FOUR_LANES_RTL = $(patsubst rtl/%,$(FOUR_LANES)/rtl/%,$(DESIGN_FILES))
FOUR_LANES_BENCH = $(FOUR_LANES)/obj/four_lanes_tb

$(FOUR_LANES)/rtl/%.sv: rtl/%.sv
	@mkdir -p $(dir $@)
	cp $< $@

$(FOUR_LANES)/rtl/sugarbird_eq.sv: rtl/sugarbird_eq.sv
	@mkdir -p $(dir $@)
	sed 's/^\(  parameter int LANES = \)[0-9]*$$/\14/' $< > $@.part
	@grep -q '^  parameter int LANES = 4$$' $@.part || { echo "FOUR LANES FAIL: no LANES parameter to set in $<"; exit 1; }
	mv $@.part $@

$(FOUR_LANES_BENCH): tb/sim/clock_gates.sv tb/sim/fakeram_256x128.sv $(FOUR_LANES_RTL) $(BENCH_FILES)
	$(VERILATOR) --Mdir $(FOUR_LANES)/obj --top-module sugarbird_eq_tb -o four_lanes_tb $^ > $(FOUR_LANES)/build.log 2>&1 || { tail -20 $(FOUR_LANES)/build.log; echo "FOUR LANES FAIL: the bench did not build"; exit 1; }

$(FOUR_LANES)/%.log: $(FOUR_LANES_BENCH) sim-always
	@timeout $(FOUR_LANES_TIMEOUT) $(FOUR_LANES_BENCH) +test=$(basename $*) +seed=$(subst .,,$(suffix $*)) > $@ 2>&1; status=$$?; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $@ && ! grep -q 'BENCH FAIL' $@ \
	    && echo "test=$(basename $*) seed=$(subst .,,$(suffix $*)): pass" \
	    || { grep -m 3 'BENCH FAIL\|%Error' $@; echo "FOUR LANES FAIL: test=$(basename $*) seed=$(subst .,,$(suffix $*)) (exit $$status), see $@"; exit 1; }

check-four-lanes: $(patsubst %,$(FOUR_LANES)/%.log,$(FUSION_RUNS))
	@grep -q '^FIGURE lanes 4$$' $(FOUR_LANES)/$(filter workload.%,$(FUSION_RUNS)).log || { echo "FOUR LANES FAIL: the workload run does not read four lanes"; exit 1; }
	@echo "FOUR LANES PASS: $(words $^) runs of the top testbench with LANES set to 4"

# cells for the netlists
# The kit has behavioural models of its RVT cells only. The LVT and SLVT
# cells have the same functions, so their models are the RVT ones renamed,
# without a second copy of the primitives. Verilator reads no primitives, so
# its models come from the Liberty files instead, with the clock gate from
# tb/sim/clock_gates.sv, which Yosys leaves out.
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY_FILES = $(foreach vt,L R SL,$(addprefix $(KIT_LIBERTY)/asap7sc7p5t_, \
  AO_$(vt)VT_TT_nldm_211120.lib.gz INVBUF_$(vt)VT_TT_nldm_220122.lib.gz OA_$(vt)VT_TT_nldm_211120.lib.gz \
  SIMPLE_$(vt)VT_TT_nldm_211120.lib.gz SEQ_$(vt)VT_TT_nldm_220123.lib))

$(SIM)/cells/kit_cells.v:
	@mkdir -p $(dir $@)
	{ cat $(KIT_VERILOG)/asap7sc7p5t_*_RVT_TT_*.v $(KIT_VERILOG)/empty.v; \
	  for vt in L SL; do cat $(KIT_VERILOG)/asap7sc7p5t_*_RVT_TT_*.v $(KIT_VERILOG)/empty.v | \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g"; done; } > $@.part
	mv $@.part $@

$(SIM)/cells/liberty_cells.v:
	@mkdir -p $(dir $@)
	yosys -q -p "$(foreach file,$(LIBERTY_FILES),read_liberty -ignore_miss_func $(file);) write_verilog -noattr $@.part"
	for vt in L R SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(KIT_VERILOG)/empty.v; done >> $@.part
	mv $@.part $@

# netlists of the placed levels, to run the netlist checks before sign-off
$(SIM)/%_place.v: build/%/3_place.odb
	@mkdir -p $(SIM)
	ODB=$< NETLIST=$@ openroad -exit -no_init -no_splash scripts/sim_netlist.tcl > $(SIM)/$*_place.log 2>&1

# four-state reset, in Icarus
# four_state: level, netlists, folder, plusargs
four_state = for netlist in $(2); do test -f $$netlist || { echo "FOUR-STATE FAIL: $(1), no netlist $$netlist"; exit 1; }; done; \
  mkdir -p $(3) && \
  { iverilog -g2012 -o $(3)/sim.vvp -s $(1)_reset_tb $(SIM)/cells/kit_cells.v tb/sim/fakeram_256x128.sv $(2) tb/sim/$(1)_reset_tb.sv > $(3)/compile.log 2>&1 || \
    { grep -v 'sorry: ifnone' $(3)/compile.log | head -20; echo "FOUR-STATE FAIL: $(1), the netlist did not compile"; exit 1; }; } && \
  timeout $(SIM_TIMEOUT) vvp -n $(3)/sim.vvp $(4) > $(3)/run.log 2>&1; status=$$?; \
  grep -h '^four-state\|^FOUR-STATE' $(3)/run.log; \
  test $$status -eq 0 && grep -q '^FOUR-STATE PASS' $(3)/run.log || { echo "FOUR-STATE FAIL: $(1) ended with exit $$status, see $(3)/run.log"; exit 1; }

four-state-eq_tile: $(SIM)/cells/kit_cells.v
	@$(call four_state,eq_tile,$(TILE_NETLIST),$(SIM)/four_state/eq_tile)

four-state-sugarbird_eq: $(SIM)/cells/kit_cells.v
	@$(call four_state,sugarbird_eq,$(TOP_NETLIST) $(TILE_NETLIST),$(SIM)/four_state/sugarbird_eq)

check-four-state: four-state-eq_tile four-state-sugarbird_eq

# scan shift, in Verilator
# scan_trace: level, netlist, tile netlist at the top, folder, the tile's
# trace at the top
scan_trace = for netlist in $(2) $(3); do test -f $$netlist || { echo "SCAN SHIFT FAIL: $(1), no netlist $$netlist"; exit 1; }; done; \
  mkdir -p $(4) && \
  { ASAP7_USE_VT='LVT RVT SLVT' MACRO_LEFS='$(FAKERAM_LEF) $(if $(3),$(TILE_LEF))' BLOCK_MASTERS=eq_tile BLOCK_TRACE=$(5) CHAIN_CLOCKS='$(CHAIN_CLOCKS_$(1))' \
      NETLIST=$(2) LEVEL=$(1) TRACE=$(4)/chains.txt openroad -exit -no_init -no_splash scripts/scan_chains.tcl > $(4)/trace.log 2>&1; \
    status=$$?; grep -h '^scan trace' $(4)/trace.log; \
    test $$status -eq 0 || { echo "SCAN SHIFT FAIL: $(1), the chains do not trace, see $(4)/trace.log"; exit 1; }; }

# scan_shift: as scan_trace, then the flush through every chain
scan_shift = $(call scan_trace,$(1),$(2),$(3),$(4),$(5)) && \
  { $(VERILATOR) --Mdir $(4)/obj --top-module $(1)_scan_tb -o scan_tb $(SIM)/cells/liberty_cells.v tb/sim/clock_gates.sv tb/sim/fakeram_256x128.sv \
      $(2) $(3) tb/sim/scan_flush.sv tb/sim/$(1)_scan_tb.sv > $(4)/build.log 2>&1 || \
    { tail -20 $(4)/build.log; echo "SCAN SHIFT FAIL: $(1), the netlist did not build"; exit 1; }; } && \
  timeout $(SIM_TIMEOUT) $(4)/obj/scan_tb +trace=$(4)/chains.hex > $(4)/run.log 2>&1; status=$$?; \
  grep -h '^scan shift\|^SCAN SHIFT' $(4)/run.log; \
  test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(4)/run.log || { echo "SCAN SHIFT FAIL: $(1) ended with exit $$status, see $(4)/run.log"; exit 1; }

scan-shift-eq_tile: $(SIM)/cells/liberty_cells.v
	@$(call scan_shift,eq_tile,$(TILE_NETLIST),,$(SIM)/scan/eq_tile)

# the tiles' chains count with the lengths traced in the tile's netlist
scan-shift-sugarbird_eq: $(SIM)/cells/liberty_cells.v scan-shift-eq_tile
	@$(call scan_shift,sugarbird_eq,$(TOP_NETLIST),$(TILE_NETLIST),$(SIM)/scan/sugarbird_eq,$(SIM)/scan/eq_tile/chains.txt)

check-scan-shift: scan-shift-eq_tile scan-shift-sugarbird_eq

# bad inputs
# A .args case is a run of the fusion probe. A .sed case edits the netlist of
# the level in its name before the four-state or scan run. Each must fail
# with the text of its expect line.
expect_failure = expected=$$(sed -n 's/^\# expect: //p' $(1)); \
  test -n "$$expected" || { echo "$(1): no expect line"; exit 1; }; \
  if ( $(2) ) > $(3) 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi; \
  grep -qF -- "$$expected" $(3) || { echo "$(1): the check failed without '$$expected', see $(3)"; exit 1; }; \
  echo "$(1): failed as expected ($$expected)"

# edited: case, netlist, copy
edited = test -f $(2) || { echo "$(1): no netlist $(2)"; exit 1; }; \
  mkdir -p $(dir $(3)) && sed -f $(1) $(2) > $(3) && \
  { ! cmp -s $(2) $(3) || { echo "$(1): the edit changes nothing in $(2)"; exit 1; }; }

case_name = $(basename $(notdir $(1)))

check-sim-cases: $(FUSION) $(SIM)/cells/kit_cells.v $(SIM)/cells/liberty_cells.v
	@test -n "$(SIM_CASES)" || { echo "no cases in tests/cases/sim"; exit 1; }
	@mkdir -p $(SIM)/cases
	@$(foreach case,$(filter %.args,$(SIM_CASES)), \
	  $(call expect_failure,$(case),$(call fusion_run,$$(grep -v '^#' $(case)),$(SIM)/cases/$(call case_name,$(case)).run),$(SIM)/cases/$(call case_name,$(case)).log) || exit 1;)
	@$(foreach case,$(filter tests/cases/sim/four_state_eq_tile_%,$(SIM_CASES)), \
	  $(call edited,$(case),$(TILE_NETLIST),$(SIM)/cases/$(call case_name,$(case)).v) && \
	  $(call expect_failure,$(case),$(call four_state,eq_tile,$(SIM)/cases/$(call case_name,$(case)).v,$(SIM)/cases/$(call case_name,$(case))),$(SIM)/cases/$(call case_name,$(case)).log) || exit 1;)
	@$(foreach case,$(filter tests/cases/sim/four_state_sugarbird_eq_%,$(SIM_CASES)), \
	  $(call edited,$(case),$(TOP_NETLIST),$(SIM)/cases/$(call case_name,$(case)).v) && \
	  $(call expect_failure,$(case),$(call four_state,sugarbird_eq,$(SIM)/cases/$(call case_name,$(case)).v $(TILE_NETLIST),$(SIM)/cases/$(call case_name,$(case))),$(SIM)/cases/$(call case_name,$(case)).log) || exit 1;)
	@$(foreach case,$(filter tests/cases/sim/scan_eq_tile_%,$(SIM_CASES)), \
	  $(call edited,$(case),$(TILE_NETLIST),$(SIM)/cases/$(call case_name,$(case)).v) && \
	  $(call expect_failure,$(case),$(call scan_shift,eq_tile,$(SIM)/cases/$(call case_name,$(case)).v,,$(SIM)/cases/$(call case_name,$(case))),$(SIM)/cases/$(call case_name,$(case)).log) || exit 1;)
	@$(foreach case,$(filter tests/cases/sim/scan_sugarbird_eq_%,$(SIM_CASES)), \
	  $(call edited,$(case),$(TOP_NETLIST),$(SIM)/cases/$(call case_name,$(case)).v) && \
	  $(call scan_trace,eq_tile,$(TILE_NETLIST),,$(SIM)/cases/$(call case_name,$(case))/eq_tile) && \
	  $(call expect_failure,$(case),$(call scan_shift,sugarbird_eq,$(SIM)/cases/$(call case_name,$(case)).v,$(TILE_NETLIST),$(SIM)/cases/$(call case_name,$(case)),$(SIM)/cases/$(call case_name,$(case))/eq_tile/chains.txt),$(SIM)/cases/$(call case_name,$(case)).log) || exit 1;)
