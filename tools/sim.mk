# Testbench, reference model and the project's own simulations

BENCH_BUILD := build/bench
BENCH_THREADS ?= 3
BENCH_PERIOD_NS ?= 0.7407
BENCH_DESIGN ?= design.json
BENCH_RUNNER := bash tools/bench_runs.sh

# Read a list from the top's design description
design_list = $(shell python3 -c "import json; d = json.load(open('$(BENCH_DESIGN)')); print(' '.join($(1)))")

BENCH_RTL = $(call design_list,d['files'])
BENCH_SOURCES = $(call design_list,d['bench']['files'])
BENCH_CELLS ?= $(wildcard tests/cells/*.sv)
BENCH_MACROS ?= $(wildcard macros/*.sv)
BENCH_FILES = $(BENCH_CELLS) $(BENCH_MACROS) $(BENCH_RTL) $(BENCH_SOURCES)

# Own runs use Poppy, which simulates in four states
POPPY ?= poppy
POPPY_BENCH = $(POPPY) sim --threads $(BENCH_THREADS) --timescale 1ns/1ps -f $(BENCH_BUILD)/files.f --top columbine_hb_tb

# Sign-off runs the bench in Verilator, so the bench target does too
VERILATOR ?= verilator
VERILATOR_BENCH = $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --x-initial unique -j $(BENCH_THREADS)

.PHONY: bench bench-model bench-lanes1 bench-fourstate bench-scanrule bench-own FORCE

$(BENCH_BUILD)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_FILES) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Write the plusargs of the bench's runs, one run a line
$(BENCH_BUILD)/runs.txt: $(BENCH_DESIGN)
	@mkdir -p $(@D)
	python3 -c "import json; print('\n'.join(json.load(open('$<'))['bench']['plusargs']))" > $@

$(BENCH_BUILD)/rtl/columbine_hb_tb: $(BENCH_BUILD)/files.f $(BENCH_FILES)
	@mkdir -p $(@D)
	$(VERILATOR_BENCH) --top-module columbine_hb_tb -Mdir $(@D) -f $< -o columbine_hb_tb \
	  > $(@D)/build.log 2>&1 || (tail -n 30 $(@D)/build.log; exit 1)

$(BENCH_BUILD)/model/hb_model_tb: model/hb_model_pkg.sv tests/model/hb_model_tb.sv
	@mkdir -p $(@D)
	$(VERILATOR_BENCH) --top-module hb_model_tb -Mdir $(@D) $^ -o hb_model_tb \
	  > $(@D)/build.log 2>&1 || (tail -n 30 $(@D)/build.log; exit 1)

# Reference model against hand-computed cases
bench-model: $(BENCH_BUILD)/model/hb_model_tb
	$(BENCH_BUILD)/model/hb_model_tb | grep -v '^- '

# The bench's runs as sign-off makes them, then from a random start state
bench: $(BENCH_BUILD)/rtl/columbine_hb_tb $(BENCH_BUILD)/runs.txt
	$(BENCH_RUNNER) $(BENCH_BUILD)/runs pass $< +period_ns=$(BENCH_PERIOD_NS) < $(BENCH_BUILD)/runs.txt
	$(BENCH_RUNNER) $(BENCH_BUILD)/runs_random pass $< +verilator+rand+reset+2 +verilator+seed+7 \
	  +period_ns=$(BENCH_PERIOD_NS) < $(BENCH_BUILD)/runs.txt

# The bench at one lane
bench-lanes1: $(BENCH_BUILD)/files.f
	$(BENCH_RUNNER) $(BENCH_BUILD)/lanes1 pass $(POPPY_BENCH) +define+HB_LANES=1 \
	  +period_ns=$(BENCH_PERIOD_NS) < tests/lanes1/runs.txt

# Four-state runs: reset then traffic with every control output known, and
# runs that the twelve of the sign-off bench leave out
bench-fourstate: $(BENCH_BUILD)/files.f
	$(BENCH_RUNNER) $(BENCH_BUILD)/fourstate pass $(POPPY_BENCH) \
	  +period_ns=$(BENCH_PERIOD_NS) < tests/fourstate/runs.txt

# The scan_en assertion on a run that breaks the rule, which must fail with its message
bench-scanrule: $(BENCH_BUILD)/files.f
	$(BENCH_RUNNER) $(BENCH_BUILD)/scanrule "fail:$$(cat tests/scanrule/message.txt)" $(POPPY_BENCH) \
	  +period_ns=$(BENCH_PERIOD_NS) < tests/scanrule/runs.txt

bench-own: bench-model bench-lanes1 bench-fourstate bench-scanrule
