# Project checks of the final netlists and the scan shift simulation in Poppy

CHECKS := flow/checks
CHECKS_BUILD := build/checks
CHECKS_PYTHON ?= python3 -B
CHECKS_THREADS ?= 3
CHECKS_TIMEOUT ?= 3600
SCAN_SEED ?= 1

# Netlists of each level. The top counts the partition netlist that it was
# built with, and its LEF, for every instance of it.
CHECK_PARTITION_NETLIST ?= build/hb_partition/final/hb_partition.v
CHECK_PARTITION_SYNTH ?= build/synth/hb_partition/hb_partition.v
CHECK_TOP_NETLIST ?= build/columbine_hb/final/columbine_hb.v
CHECK_TOP_SYNTH ?= build/columbine_hb/synth/columbine_hb.v
CHECK_TOP_PARTITION ?= $(or $(TOP_PARTITION_NETLIST),$(CHECK_PARTITION_NETLIST))
CHECK_PARTITION_LEF ?= $(or $(TOP_PARTITION_VIEWS),build/hb_partition/abstract)/hb_partition.lef
CHECK_REQUIRE_TOP ?= 0

# Flops that stay out of the chains: the stagger loop's, whose tap must
# hold while the groups shift, and the reset synchronizer's, whose first
# stage samples the asynchronous reset pin
CHECK_APART := u_hub.u_loop.* u_hub.u_reset_sync.*
check_apart_flags = $(foreach pattern,$(CHECK_APART),--apart '$(pattern)')

check_has_top = $(wildcard $(CHECK_TOP_NETLIST))
check_levels = $(if $(check_has_top),$(CHECK_TOP_NETLIST) $(CHECK_TOP_PARTITION),$(CHECK_PARTITION_NETLIST))
check_lefs = $(if $(check_has_top),--lef $(CHECK_PARTITION_LEF))
check_synth = $(foreach netlist,$(wildcard $(CHECK_PARTITION_SYNTH) $(if $(check_has_top),$(CHECK_TOP_SYNTH))),--synth $(netlist))

# Say which levels a check holds, and refuse a missing netlist
define check_inputs
@mkdir -p $(CHECKS_BUILD)
@test -f $(CHECK_PARTITION_NETLIST) || { echo "$@: no partition netlist $(CHECK_PARTITION_NETLIST)"; exit 1; }
@if [ -z "$(check_has_top)" ]; then \
  if [ "$(CHECK_REQUIRE_TOP)" = 1 ]; then echo "$@: no top netlist $(CHECK_TOP_NETLIST)"; exit 1; fi; \
  echo "$@: no top netlist at $(CHECK_TOP_NETLIST) yet, so only the partition is checked"; fi
endef

# A check must fail its bad case with exit 1 and name each miss:
# $(call check_fails,COMMAND,LOG,MISSES)
define check_fails
@mkdir -p $(CHECKS_BUILD)/cases
@$(1) > $(2) 2>&1; status=$$?; cat $(2); \
if [ $$status -ne 1 ]; then echo "$@: the check exited $$status on its bad case, not 1"; exit 1; fi; \
for miss in $(3); do grep -Eq "^  miss  $$miss( |$$)" $(2) || { echo "$@: $$miss was not found missed"; exit 1; }; done
@echo "$@: the check failed its bad case, as it must"
endef

.PHONY: check-slvt check-hold check-chains check-slvt-bad check-hold-bad check-hold-classes-bad check-chains-bad \
  check-chains-top-bad check-levels test-scan-partition test-scan-partition-broken test-scan-top \
  test-scan-top-broken test-scan-cut-bad

# SLVT share at each level and in total
check-slvt:
	$(check_inputs)
	$(CHECKS_PYTHON) $(CHECKS)/slvt_share.py $(check_levels) $(check_lefs) | tee $(CHECKS_BUILD)/slvt.log

# Hold buffer area at each level and over all levels, and the top's by endpoint
check-hold:
	$(check_inputs)
	@$(CHECKS_PYTHON) $(CHECKS)/hold_area.py $(check_levels) $(check_synth) $(check_lefs) > $(CHECKS_BUILD)/hold.log 2>&1; \
	  status=$$?; cat $(CHECKS_BUILD)/hold.log; exit $$status

# Scan chains of the partition, then of the top through the partition's segments
check-chains:
	$(check_inputs)
	@status=0; \
	$(CHECKS_PYTHON) $(CHECKS)/scan_chains.py $(CHECK_PARTITION_NETLIST) \
	  --describe $(CHECKS_BUILD)/hb_partition_chains.txt | tee $(CHECKS_BUILD)/chains_partition.log || status=1; \
	if [ -n "$(check_has_top)" ]; then \
	  $(CHECKS_PYTHON) $(CHECKS)/scan_chains.py $(CHECK_TOP_NETLIST) --partition $(CHECK_TOP_PARTITION) \
	    --lef $(CHECK_PARTITION_LEF) $(check_apart_flags) --describe $(CHECKS_BUILD)/columbine_hb_chains.txt \
	    | tee $(CHECKS_BUILD)/chains_top.log || status=1; fi; \
	exit $$status

# Bad cases, which each check must fail
check-slvt-bad:
	$(call check_fails,$(CHECKS_PYTHON) $(CHECKS)/slvt_share.py tests/cases/slvt_bad.v,$(CHECKS_BUILD)/cases/slvt.log,slvt_bad total)

check-hold-bad:
	$(call check_fails,$(CHECKS_PYTHON) $(CHECKS)/hold_area.py tests/cases/hold_bad.v --synth tests/cases/hold_bad_synth.v,$(CHECKS_BUILD)/cases/hold.log,hold_bad 'all levels')

# A top with a hold buffer at each endpoint class and one that drives nothing
check-hold-classes-bad:
	$(call check_fails,$(CHECKS_PYTHON) $(CHECKS)/hold_area.py tests/cases/hold_top_bad.v --lef tests/cases/chains_block.lef,$(CHECKS_BUILD)/cases/hold_top.log,hold_classes 'all levels')
	@for class in "chain crossings between groups .* 2 " "chain inside one group .* 1 " "scan ports .* 1 " \
	  "partition boundary .* 1 " "functional inside the top .* 1 "; do \
	  grep -Eq "^    $$class" $(CHECKS_BUILD)/cases/hold_top.log || { echo "$@: no line '$$class'"; exit 1; }; done

check-chains-bad:
	$(call check_fails,$(CHECKS_PYTHON) $(CHECKS)/scan_chains.py tests/cases/chains_bad.v,$(CHECKS_BUILD)/cases/chains.log,chains chain_balance unchained)

check-chains-top-bad:
	$(call check_fails,$(CHECKS_PYTHON) $(CHECKS)/scan_chains.py tests/cases/chains_top_bad.v \
	  --partition tests/cases/chains_block.v --lef tests/cases/chains_block.lef $(check_apart_flags),$(CHECKS_BUILD)/cases/chains_top.log,group_share lockups)
	@grep -q "^  apart 1 flops" $(CHECKS_BUILD)/cases/chains_top.log || { echo "$@: the loop flop was not listed apart"; exit 1; }

# Every check on the layouts and on its bad cases
check-levels: check-slvt check-hold check-chains check-slvt-bad check-hold-bad check-hold-classes-bad check-chains-bad \
  check-chains-top-bad

# Scan shift simulation

SCAN_BUILD := $(CHECKS_BUILD)/scan
SCAN_KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
SCAN_MACROS := $(wildcard macros/*.sv)

# The kit models the RVT cells only. The LVT and SLVT cells are the same
# functions, so run-time copies are renamed for them.
$(SCAN_BUILD)/cells/cells.f:
	@mkdir -p $(@D)
	@test -n "$(SCAN_KIT_MODELS)" || { echo "scan: no cell models under FLOW_HOME"; exit 1; }
	@for model in $(SCAN_KIT_MODELS); do name=$$(basename $$model); \
	  for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$${name/RVT/$${vt}VT}; done; done
	@{ printf '%s\n' $(SCAN_KIT_MODELS); ls $(@D)/*.v; } > $@

# Trace the chains for the bench, run it and keep its log:
# $(call scan_shift,NAME,NETLISTS,TRACE_ARGS,DEFINES)
# The bench prints "N passed, N failed" last; the run passes only when the
# simulator exits 0 and that line shows no failure. Besides the chains, the
# bench holds the shift-mode cut on every scan flop and clock gate, through
# watchers written from the netlists.
define scan_shift
@$(CHECKS_PYTHON) $(CHECKS)/scan_chains.py $(3) --describe $(SCAN_BUILD)/$(1)_chains.txt > $(SCAN_BUILD)/$(1)_trace.log 2>&1; \
  status=$$?; tail -n 8 $(SCAN_BUILD)/$(1)_trace.log; \
  if [ $$status -gt 1 ]; then echo "$@: the chains could not be traced"; exit 1; fi
@$(CHECKS_PYTHON) tests/scan/scan_cut_watch.py $(lastword $(2)) $(if $(word 2,$(2)),--partition $(firstword $(2))) \
  --out $(SCAN_BUILD)/$(1)_watch.sv || { echo "$@: the scan flops and clock gates could not be listed"; exit 1; }
@{ cat $(SCAN_BUILD)/cells/cells.f; printf '%s\n' $(SCAN_MACROS) $(2) tests/scan/scan_cut.sv $(SCAN_BUILD)/$(1)_watch.sv \
  tests/scan/scan_shift_tb.sv; } > $(SCAN_BUILD)/$(1).f
@echo "$@: shift simulation of $(lastword $(2))"
@timeout $(CHECKS_TIMEOUT) poppy sim -nospecify --timescale 1ns/1ps --threads $(CHECKS_THREADS) \
  --build-threads $(CHECKS_THREADS) -f $(SCAN_BUILD)/$(1).f --top scan_shift_tb $(4) \
  +chains=$(SCAN_BUILD)/$(1)_chains.txt +seed=$(SCAN_SEED) > $(SCAN_BUILD)/$(1).log 2>&1; \
  echo $$? > $(SCAN_BUILD)/$(1).status; grep -v "^  chain" $(SCAN_BUILD)/$(1).log | tail -n 14
endef

scan_passed = test "$$(cat $(SCAN_BUILD)/$(1).status)" = 0 && tail -n 1 $(SCAN_BUILD)/$(1).log | grep -Eq '^[0-9]+ passed, 0 failed$$'

test-scan-partition: $(SCAN_BUILD)/cells/cells.f
	@test -f $(CHECK_PARTITION_NETLIST) || { echo "$@: no partition netlist $(CHECK_PARTITION_NETLIST)"; exit 1; }
	$(call scan_shift,hb_partition,$(CHECK_PARTITION_NETLIST),$(CHECK_PARTITION_NETLIST),)
	@$(call scan_passed,hb_partition) || { echo "$@: the shift failed"; exit 1; }

# The same bench on a copy with one SI pin moved, which must fail
test-scan-partition-broken: $(SCAN_BUILD)/cells/cells.f
	@test -f $(CHECK_PARTITION_NETLIST) || { echo "$@: no partition netlist $(CHECK_PARTITION_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_BUILD)
	$(CHECKS_PYTHON) $(CHECKS)/break_chain.py $(CHECK_PARTITION_NETLIST) $(SCAN_BUILD)/hb_partition_broken.v
	$(call scan_shift,hb_partition_broken,$(SCAN_BUILD)/hb_partition_broken.v,$(CHECK_PARTITION_NETLIST),)
	@tail -n 1 $(SCAN_BUILD)/hb_partition_broken.log | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' \
	  || { echo "$@: the bench did not run to its end or did not find the broken chain"; exit 1; }
	@echo "$@: the bench failed the broken chain, as it must"

# A small partition with one scan flop and one clock gate whose SE is tied
# low. The bench must find the shift-mode cut broken at exactly those two.
test-scan-cut-bad: $(SCAN_BUILD)/cells/cells.f
	@mkdir -p $(SCAN_BUILD)
	$(call scan_shift,scan_cut_bad,tests/cases/scan_cut_bad.v,tests/cases/scan_cut_bad.v,)
	@grep "^  cut: " $(SCAN_BUILD)/scan_cut_bad.log || true
	@tail -n 1 $(SCAN_BUILD)/scan_cut_bad.log | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' \
	  || { echo "$@: the bench did not run to its end or did not fail"; exit 1; }
	@test "$$(cat $(SCAN_BUILD)/scan_cut_bad.status)" != 0 || { echo "$@: the simulator exited 0"; exit 1; }
	@for kind in "scan flops" "clock gates"; do \
	  grep -Eq "^FAIL: shift cut, $$kind: [0-9]+ of [0-9]+ checked, 1 wrong, " $(SCAN_BUILD)/scan_cut_bad.log \
	    || { echo "$@: the cut was not found broken at exactly one of the $$kind"; exit 1; }; done
	@echo "$@: the bench failed the shift-mode cut at the flop and the gate, as it must"

test-scan-top: $(SCAN_BUILD)/cells/cells.f
	@test -f $(CHECK_TOP_NETLIST) || { echo "$@: no top netlist $(CHECK_TOP_NETLIST)"; exit 1; }
	@test -f $(CHECK_TOP_PARTITION) || { echo "$@: no partition netlist $(CHECK_TOP_PARTITION)"; exit 1; }
	$(call scan_shift,columbine_hb,$(CHECK_TOP_PARTITION) $(CHECK_TOP_NETLIST),$(CHECK_TOP_NETLIST) \
	  --partition $(CHECK_TOP_PARTITION) --lef $(CHECK_PARTITION_LEF) $(check_apart_flags),-D SCAN_TOP)
	@$(call scan_passed,columbine_hb) || { echo "$@: the shift failed"; exit 1; }

test-scan-top-broken: $(SCAN_BUILD)/cells/cells.f
	@test -f $(CHECK_TOP_NETLIST) || { echo "$@: no top netlist $(CHECK_TOP_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_BUILD)
	$(CHECKS_PYTHON) $(CHECKS)/break_chain.py $(CHECK_TOP_NETLIST) $(SCAN_BUILD)/columbine_hb_broken.v \
	  --partition $(CHECK_TOP_PARTITION) --lef $(CHECK_PARTITION_LEF)
	$(call scan_shift,columbine_hb_broken,$(CHECK_TOP_PARTITION) $(SCAN_BUILD)/columbine_hb_broken.v,$(CHECK_TOP_NETLIST) \
	  --partition $(CHECK_TOP_PARTITION) --lef $(CHECK_PARTITION_LEF) $(check_apart_flags),-D SCAN_TOP)
	@tail -n 1 $(SCAN_BUILD)/columbine_hb_broken.log | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' \
	  || { echo "$@: the bench did not run to its end or did not find the broken chain"; exit 1; }
	@echo "$@: the bench failed the broken chain, as it must"
