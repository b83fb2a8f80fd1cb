# Columbine-HB build

# Every result is rebuilt from the committed files into build/. A stage
# reruns when the content of its inputs changes (see flow/common/stages.mk).

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/common/stages.mk
include flow/partition/partition.mk
-include flow/top/top.mk
-include tools/sim*.mk
-include flow/handoff.mk

.PHONY: help tools-check doc-images test test-function test-layout signoff test-flow test-early test-check test-cases clean \
  check-over-partitions check-over-partitions-bad

# Simulation tests of tools/sim*.mk
SIM_TESTS ?= bench bench-own test-partition test-stagger

help:
	@echo "make synth-partition      synthesis of hb_partition into build/synth/"
	@echo "make place-partition      floorplan, scan and placement into build/hb_partition/"
	@echo "make route-partition      clock tree, global and detailed route"
	@echo "make map-partition        current map of the routed partition at the workload's power"
	@echo "make pins-partition       supply pins cut at the top's straps and shared out by the map"
	@echo "make final-partition      final layout, netlist and GDS"
	@echo "make abstract-partition   LEF and Liberty of the routed partition"
	@echo "make check-partition      floorplan and scan targets on the placed and routed layout"
	@echo "make early-partition      sign-off of constraints and taps on the placed layout"
	@echo "make test                 what CI runs"
	@echo "make signoff              every level rebuilt, the whole sign-off and the own scripts"
	@echo "make handoff              every hand-off view into build/handoff (make help-handoff lists them)"

# Refuse to run without the installed tools
tools-check:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "tools-check: $$tool is missing"; exit 1; }; done
	@test -f "$(FLOW_HOME)/Makefile" || { echo "tools-check: FLOW_HOME has no flow"; exit 1; }
	@test -f "$(SIGNOFF_SDC_HELPER)" || { echo "tools-check: no sign-off SDC helper"; exit 1; }
	@echo "tools-check: $(TOOL_COMMANDS) found"

# The partition's views and final netlist, which the top's stages read, come
# with the partition's abstract and final stages
$(addprefix $(PARTITION_ABSTRACT)/$(PARTITION),.lef _slow.lib _typical.lib _fast.lib): \
  $(PARTITION_ABSTRACT)/final.done ;
$(PARTITION_BUILD)/final/$(PARTITION).v: $(PARTITION_BUILD)/final/$(PARTITION).gds ;

# The flow at full size, as far as each level goes
test-flow: gate-partition abstract-partition gate-top final-top

# Early sign-off at every level
test-early: early-partition $(TOP_EARLY_TESTS)

# Floorplan and scan targets, and the bad inputs of the project's checks
test-check: check-partition test-cases $(TOP_CHECK_TESTS)

# Each bad layout breaks the targets listed with it. The check must run to
# its end and name exactly those; a crash or an early stop is a failure here
# too. $(call case_fails,DEF,TARGETS,LABEL,LEFS,LOG,MISSES)
define case_fails
@echo "floorplan check on $(1), which must fail"
@mkdir -p build
@$(call check_targets,$(1),$(2),$(3),$(4)) > $(5) 2>&1; status=$$?; grep -h "^  miss" $(5); \
if [ $$status -ne 1 ] || ! grep -q "^check_targets: $(words $(6)) missed" $(5); then \
  tail -5 $(5); echo "test-cases: the check did not fail $(1) as expected"; exit 1; fi; \
for miss in $(6); do grep -q "^  miss  $$miss " $(5) \
  || { echo "test-cases: $$miss was not found missed in $(1)"; exit 1; }; done
endef

# The top's cases hold no standard cells, so their utilisation misses too
TOP_CASE_LEFS = $(filter-out %/$(PARTITION).lef,$(TOP_LEFS)) tests/cases/floorplan_top_bad_block.lef

test-cases: test-scan-cut-bad check-shift-taps-bad check-over-partitions-bad
	$(call case_fails,tests/cases/floorplan_bad.def,flow/partition/targets.tcl,bad,$(PARTITION_LEFS),build/check_cases.log,\
	  utilisation pin_sides macros keepouts scan_chains chain_balance)
	$(call case_fails,tests/cases/floorplan_top_bad.def,flow/top/targets.tcl,placed,$(TOP_CASE_LEFS),\
	  build/check_cases_top.log,aspect utilisation)
	$(call case_fails,tests/cases/floorplan_top_channel_bad.def,flow/top/targets.tcl,placed,$(TOP_CASE_LEFS),\
	  build/check_cases_channel.log,channels utilisation)
	@echo "test-cases: the check failed each bad layout on exactly its targets, as it must"

# The top's own shapes over each partition instance: nothing below M6, and
# its M6 (the bottom plates of its supply vias) on the partition's own M6.
# The bad case draws M5 over a partition and M6 off its strap.
PYTHON_EXE ?= python3
check-over-partitions: $(TOP_BUILD)/final/$(TOP).gds
	$(PYTHON_EXE) -B flow/checks/over_partitions.py $< --cell $(PARTITION)

check-over-partitions-bad:
	@mkdir -p build/cases
	@$(PYTHON_EXE) -B tests/cases/over_partitions_bad.py build/cases/over_partitions_bad.gds
	@$(PYTHON_EXE) -B flow/checks/over_partitions.py build/cases/over_partitions_bad.gds \
	  > build/cases/over_partitions.log 2>&1; status=$$?; cat build/cases/over_partitions.log; \
	if [ $$status -ne 1 ]; then echo "$@: the check exited $$status on its bad input, not 1"; exit 1; fi; \
	for miss in below_M6 off_pins; do grep -q "^  miss  $$miss:" build/cases/over_partitions.log \
	  || { echo "$@: $$miss was not found missed"; exit 1; }; done
	@echo "$@: the check failed its bad input, as it must"

# Sign-off's checks of function at one level: lock, design, bench, coverage
# and mutants
signoff-function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/$*.function -j 4

# Function: sign-off's checks at both levels and the project's simulations
test-function: signoff-function-hb_partition signoff-function-columbine_hb $(SIM_TESTS)

# Layout: the flow at full size at both levels and the checks on its results
test-layout: test-flow test-early test-check check-levels test-scan-partition \
  test-scan-partition-broken test-equiv

# What CI runs. The function checks need no layout, so they run beside it;
# their log is printed at the end.
test:
	@mkdir -p build
	@$(MAKE) --no-print-directory test-function > build/test-function.log 2>&1 & pid=$$!; \
	$(MAKE) --no-print-directory test-layout; layout=$$?; \
	wait $$pid; function=$$?; \
	echo "test: function checks, from build/test-function.log"; cat build/test-function.log; \
	passed=0; failed=0; \
	for status in $$function $$layout; do \
	  if [ $$status -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; done; \
	echo "test: function checks exit $$function, layout checks exit $$layout"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The README's pictures, from the routed partition and the routed top
doc-images: $(PARTITION_BUILD)/final/$(PARTITION).gds $(TOP_BUILD)/final/$(TOP).gds
	@mkdir -p doc/images build/doc
	IMAGE_WIDTH=640 $(call def_to_image,$(PARTITION_BUILD)/final/$(PARTITION).def,doc/images/$(PARTITION).png,$(PARTITION_LEFS))
	IMAGE_WIDTH=640 $(call top_image,$(TOP_BUILD)/final/$(TOP).def,build/doc/$(TOP))
	cp build/doc/$(TOP).png doc/images/$(TOP).png

# Threads of the top's whole sign-off. Its lvs check traces the merged GDS
# in sign-off's own process; with the partition's 48 supply pins a net it
# outgrew the machine (49 GB on t25), and with one pin a net it takes 9.4 GB.
# Each timing session takes about 2.5 GB (the sdc check alone: eight
# sessions, 20.6 GB). At four threads the whole run of t27 took 2 hours 45
# minutes, with its memory group at most 25.7 GB and its largest process
# 14.9 GB, within the machine's 47 GB.
TOP_SIGNOFF_THREADS ?= 4

# Whole sign-off of every level, rebuilt from the committed files, then the
# project's own scripts. The shift mode's taps are a product of the top's
# layout, which its stages do not read: the top's sign-off runs only once the
# committed taps are found to be those of the rebuilt layout. It runs
# outside CI, and every other part runs even when an earlier one fails, so
# that each miss is seen.
signoff:
	@status=0; \
	$(MAKE) final-partition abstract-partition final-top || status=1; \
	$(SIGNOFF) run signoff/hb_partition.toml --out build/signoff/hb_partition -j $(THREADS) || status=1; \
	if $(MAKE) check-shift-taps; then \
	  $(SIGNOFF) run signoff/columbine_hb.toml --out build/signoff/columbine_hb -j $(TOP_SIGNOFF_THREADS) || status=1; \
	else \
	  echo "signoff: the shift taps in $(SHIFT_TAPS) are not those of the rebuilt top, or could not be measured;" \
	    "the top's sign-off was not run (make shift-taps writes them from the layout)"; status=1; \
	fi; \
	$(MAKE) -k check-levels test-scan-partition test-scan-top check-signoff-scripts test-equiv check-over-partitions \
	  CHECK_REQUIRE_TOP=1 || status=1; \
	exit $$status

clean:
	rm -rf build/synth build/hb_partition build/signoff/hb_partition*
