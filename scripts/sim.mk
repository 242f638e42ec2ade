# fusion-loop latency on the RTL, failing on its bad inputs in tests/cases/sim

SIM = build/sim
SIM_TIMEOUT ?= 3600
FUSION_LIMIT ?= 32
SIM_CASES = $(wildcard tests/cases/sim/*.args)
VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j 3

.PHONY: check-fusion-latency check-sim-cases sim-always

sim-always:

# fusion loop
# The probe wraps the top testbench and runs it once for each of its runs in
# design.json, named test.seed.
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
FUSION_RUNS := $(shell python3 -c 'import json, re; print(" ".join("%s.%s" % (re.search(r"test=(\w+)", a)[1], (re.search(r"seed=(\d+)", a) or [0, 1])[1]) for a in json.load(open("design.json"))["bench"]["plusargs"]))')
FUSION = $(SIM)/fusion/obj/fusion_loop_probe
FUSION_SOURCES = tb/sim/clock_gates.sv tb/sim/fakeram_256x128.sv $(DESIGN_FILES) $(BENCH_FILES) tb/sim/fusion_loop_probe.sv

$(FUSION): $(FUSION_SOURCES)
	@mkdir -p $(SIM)/fusion
	$(VERILATOR) --Mdir $(SIM)/fusion/obj --top-module fusion_loop_probe -o fusion_loop_probe $^ > $(SIM)/fusion/build.log 2>&1 || { tail -20 $(SIM)/fusion/build.log; exit 1; }

# a run passes with BENCH PASS and FUSION LOOP PASS and a clean exit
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

# bad inputs
# A .args case is a run of the fusion probe, which must fail with the text of
# its expect line.
expect_failure = expected=$$(sed -n 's/^\# expect: //p' $(1)); \
  test -n "$$expected" || { echo "$(1): no expect line"; exit 1; }; \
  if ( $(2) ) > $(3) 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi; \
  grep -qF -- "$$expected" $(3) || { echo "$(1): the check failed without '$$expected', see $(3)"; exit 1; }; \
  echo "$(1): failed as expected ($$expected)"

case_name = $(basename $(notdir $(1)))

check-sim-cases: $(FUSION)
	@test -n "$(SIM_CASES)" || { echo "no cases in tests/cases/sim"; exit 1; }
	@mkdir -p $(SIM)/cases
	@$(foreach case,$(filter %.args,$(SIM_CASES)), \
	  $(call expect_failure,$(case),$(call fusion_run,$$(grep -v '^#' $(case)),$(SIM)/cases/$(call case_name,$(case)).run),$(SIM)/cases/$(call case_name,$(case)).log) || exit 1;)
