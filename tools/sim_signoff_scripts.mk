# Flat timing, shift stagger and shift IR drop on the layouts

SCRIPTS := flow/checks
SCRIPTS_BUILD := build/scripts
SCRIPTS_THREADS ?= 4
SCRIPTS_TIMEOUT ?= 3600
scripts_run = timeout $(SCRIPTS_TIMEOUT) $(LAYPNR) -exit -no_splash -threads $(SCRIPTS_THREADS)

# Layouts. The top is taken from its final results once they exist, and
# until then from the latest database of its flow, with parasitics
# estimated from the placement.
SCRIPTS_TOP := columbine_hb
SCRIPTS_PARTITION := hb_partition
SCRIPTS_TOP_RESULTS ?= build/$(SCRIPTS_TOP)/flow/results/asap7/$(SCRIPTS_TOP)/base
SCRIPTS_TOP_FINAL ?= build/$(SCRIPTS_TOP)/final/$(SCRIPTS_TOP).v
SCRIPTS_TOP_STAGES := 6_final 5_route 5_1_grt 4_cts
SCRIPTS_TOP_ODB ?= $(firstword $(wildcard $(foreach stage,$(SCRIPTS_TOP_STAGES),$(SCRIPTS_TOP_RESULTS)/$(stage).odb)))
SCRIPTS_PARTITION_RESULTS ?= build/$(SCRIPTS_PARTITION)/flow/results/asap7/$(SCRIPTS_PARTITION)/base
SCRIPTS_PARTITION_NETLIST ?= build/$(SCRIPTS_PARTITION)/final/$(SCRIPTS_PARTITION).v
SCRIPTS_PARTITION_VIEWS ?= build/$(SCRIPTS_PARTITION)/abstract

# Libraries of a corner (slow, typical, fast) for both levels
SCRIPTS_VT := $(sort $(PARTITION_VT) $(TOP_VT))
SCRIPTS_MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeram7_64x256.lib $(PARTITION_MACRO_LIBS)
scripts_libs = $(call asap7_corner_libs,$(1),$(SCRIPTS_VT)) $(SCRIPTS_MACRO_LIBS)

# Work on copies, since both flows may write their results while a script runs
SCRIPTS_TOP_COPY := $(SCRIPTS_BUILD)/top
SCRIPTS_PARTITION_COPY := $(SCRIPTS_BUILD)/partition
scripts_copy = mkdir -p $(2) && { cmp -s $(1) $(2)/$(notdir $(3)) || cp $(1) $(2)/$(notdir $(3)); }

.PHONY: scripts-inputs check-flat-timing check-flat-timing-bad check-flat-timing-ports-bad check-stagger-layout \
  check-stagger-layout-bad check-stagger-detector-bad check-shift-ir check-shift-ir-bad check-shift-ir-supply-bad \
  check-port-window check-port-window-bad check-signoff-scripts

# Copy the partition's final netlist, parasitics and database, and the top's
# netlist and parasitics, written from its database where it is not final
scripts-inputs:
	@test -f $(SCRIPTS_PARTITION_NETLIST) || { echo "$@: no partition netlist $(SCRIPTS_PARTITION_NETLIST)"; exit 1; }
	@test -f $(SCRIPTS_PARTITION_RESULTS)/6_final.spef || { echo "$@: no partition parasitics"; exit 1; }
	@test -n "$(SCRIPTS_TOP_ODB)" || { echo "$@: no top database under $(SCRIPTS_TOP_RESULTS)"; exit 1; }
	@$(call scripts_copy,$(SCRIPTS_PARTITION_NETLIST),$(SCRIPTS_PARTITION_COPY),$(SCRIPTS_PARTITION).v)
	@$(call scripts_copy,$(SCRIPTS_PARTITION_RESULTS)/6_final.spef,$(SCRIPTS_PARTITION_COPY),$(SCRIPTS_PARTITION).spef)
	@$(call scripts_copy,$(SCRIPTS_PARTITION_RESULTS)/6_final.odb,$(SCRIPTS_PARTITION_COPY),$(SCRIPTS_PARTITION).odb)
	@$(foreach corner,slow typical fast,$(call scripts_copy,$(SCRIPTS_PARTITION_VIEWS)/$(SCRIPTS_PARTITION)_$(corner).lib,$(SCRIPTS_PARTITION_COPY),$(SCRIPTS_PARTITION)_$(corner).lib) &&) true
	@$(call scripts_copy,$(SCRIPTS_TOP_ODB),$(SCRIPTS_TOP_COPY),$(SCRIPTS_TOP).odb)
	@if [ -f $(SCRIPTS_TOP_FINAL) ] && [ -f $(SCRIPTS_TOP_RESULTS)/6_final.spef ]; then \
	  $(call scripts_copy,$(SCRIPTS_TOP_FINAL),$(SCRIPTS_TOP_COPY),$(SCRIPTS_TOP).v) && \
	  $(call scripts_copy,$(SCRIPTS_TOP_RESULTS)/6_final.spef,$(SCRIPTS_TOP_COPY),$(SCRIPTS_TOP).spef) && \
	  echo "final: $(SCRIPTS_TOP_FINAL), $(SCRIPTS_TOP_RESULTS)/6_final.spef" > $(SCRIPTS_TOP_COPY)/source.txt; \
	else \
	  ESTIMATE_ODB=$(abspath $(SCRIPTS_TOP_COPY)/$(SCRIPTS_TOP).odb) ESTIMATE_LIBS="$(call scripts_libs,slow)" \
	  ESTIMATE_NETLIST=$(abspath $(SCRIPTS_TOP_COPY)/$(SCRIPTS_TOP).v) ESTIMATE_SPEF=$(abspath $(SCRIPTS_TOP_COPY)/$(SCRIPTS_TOP).spef) \
	    $(scripts_run) $(SCRIPTS)/estimate_parasitics.tcl > $(SCRIPTS_TOP_COPY)/estimate.log 2>&1 \
	    || { tail -20 $(SCRIPTS_TOP_COPY)/estimate.log; exit 1; }; \
	  echo "$(SCRIPTS_TOP_ODB), parasitics estimated from the placement" > $(SCRIPTS_TOP_COPY)/source.txt; \
	fi
	@echo "$@: top from $$(cat $(SCRIPTS_TOP_COPY)/source.txt)"

# A script must fail its bad input with exit 1 and name each miss:
# $(call scripts_fail,COMMAND,LOG,MISSES)
define scripts_fail
@mkdir -p $(SCRIPTS_BUILD)/cases
@$(1) > $(2) 2>&1; status=$$?; grep -v "^read \|^wrote " $(2); \
if [ $$status -ne 1 ]; then echo "$@: the script exited $$status on its bad input, not 1"; exit 1; fi; \
for miss in $(3); do grep -Eq "^  miss  $$miss( |$$)" $(2) || { echo "$@: $$miss was not found missed"; exit 1; }; done
@echo "$@: the script failed its bad input, as it must"
endef

# Flat timing: one session for each mode and corner

SCRIPTS_MODES := func shift capture
SCRIPTS_CORNERS := slow fast
SCRIPTS_PATHS ?= 20

# Delay calculation of the flat timing script, set up as sign-off's
SCRIPTS_FLAT_SETTINGS := tools/hooks/flat_timing.tcl

flat_env = FLAT_LIBS="$(call scripts_libs,$(1))" FLAT_TOP=$(SCRIPTS_TOP) \
  FLAT_TOP_NETLIST=$(SCRIPTS_TOP_COPY)/$(SCRIPTS_TOP).v FLAT_TOP_SPEF=$(SCRIPTS_TOP_COPY)/$(SCRIPTS_TOP).spef \
  FLAT_PARTITION=$(SCRIPTS_PARTITION) FLAT_PARTITION_NETLIST=$(SCRIPTS_PARTITION_COPY)/$(SCRIPTS_PARTITION).v \
  FLAT_PARTITION_SPEF=$(SCRIPTS_PARTITION_COPY)/$(SCRIPTS_PARTITION).spef FLAT_PATHS=$(SCRIPTS_PATHS) \
  FLAT_SETTINGS=$(SCRIPTS_FLAT_SETTINGS)

check-flat-timing: scripts-inputs
	@mkdir -p $(SCRIPTS_BUILD)/flat
	@status=0; \
	$(foreach corner,$(SCRIPTS_CORNERS),$(foreach mode,$(SCRIPTS_MODES), \
	  echo "$@: $(mode) at $(corner)"; \
	  $(call flat_env,$(corner)) FLAT_MODE=$(mode) FLAT_CORNER=$(corner) \
	  FLAT_SDC=flow/constraints/$(SCRIPTS_TOP)_$(mode).sdc FLAT_OUT=$(SCRIPTS_BUILD)/flat \
	    $(scripts_run) $(SCRIPTS)/flat_timing.tcl > $(SCRIPTS_BUILD)/flat/$(mode)_$(corner).log 2>&1 || status=1; \
	  grep -E "^  (setup|hold|miss) |^    (setup|hold) |^flat_timing.tcl: |^  across|hold inside|^[a-z_]+ +[-0-9.]+$$" \
	    $(SCRIPTS_BUILD)/flat/$(mode)_$(corner).log || tail -5 $(SCRIPTS_BUILD)/flat/$(mode)_$(corner).log;)) \
	printf '%-7s %-6s %9s %6s %9s %6s %14s %14s\n' mode corner setup ends hold ends "boundary setup" "boundary hold"; \
	$(foreach corner,$(SCRIPTS_CORNERS),$(foreach mode,$(SCRIPTS_MODES), \
	  grep -h "^result " $(SCRIPTS_BUILD)/flat/$(mode)_$(corner).log \
	    | awk '{printf "%-7s %-6s %9s %6s %9s %6s %14s %14s\n", $$2, $$3, $$4, $$5, $$6, $$7, $$8, $$9}' \
	    || echo "$(mode)    $(corner)  no result";)) \
	if [ $$status -ne 0 ]; then echo "$@: missed or could not run; see $(SCRIPTS_BUILD)/flat/"; exit 1; fi
	@echo "$@: every mode met setup and hold at both corners"

check-flat-timing-bad:
	$(call scripts_fail,$(call flat_env,slow) FLAT_TOP=flat_bad_top FLAT_TOP_NETLIST=tests/cases/flat_bad_top.v \
	  FLAT_TOP_SPEF=tests/cases/flat_bad_top.spef FLAT_PARTITION=flat_bad_block \
	  FLAT_PARTITION_NETLIST=tests/cases/flat_bad_block.v FLAT_PARTITION_SPEF=tests/cases/flat_bad_block.spef \
	  FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=tests/cases/flat_bad.sdc FLAT_OUT=$(SCRIPTS_BUILD)/cases \
	  $(scripts_run) $(SCRIPTS)/flat_timing.tcl,$(SCRIPTS_BUILD)/cases/flat_timing.log,setup_func_slow hold_func_slow \
	  boundary_setup_into_func_slow boundary_hold_into_func_slow)

# Port delays counted from the mean arrival at the top's own registers, which
# sit behind four clock buffers while the block's register is on the bare
# clock, and from a generated clock's root on
check-flat-timing-ports-bad:
	$(call scripts_fail,$(call flat_env,slow) FLAT_TOP=flat_ports_bad_top FLAT_TOP_NETLIST=tests/cases/flat_ports_bad_top.v \
	  FLAT_TOP_SPEF=tests/cases/flat_ports_bad_top.spef FLAT_PARTITION=flat_bad_block \
	  FLAT_PARTITION_NETLIST=tests/cases/flat_bad_block.v FLAT_PARTITION_SPEF=tests/cases/flat_bad_block.spef \
	  FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=tests/cases/flat_ports_bad.sdc FLAT_OUT=$(SCRIPTS_BUILD)/cases \
	  $(scripts_run) $(SCRIPTS)/flat_timing.tcl,$(SCRIPTS_BUILD)/cases/flat_ports.log,setup_func_slow)
	@grep -q "^flat_timing.tcl: ports of clk count from its mean arrival at 2 top registers," $(SCRIPTS_BUILD)/cases/flat_ports.log \
	  || { echo "$@: the ports were not counted from the top's own two registers"; exit 1; }
	@grep -q "^flat_timing.tcl: ports of clk_echo count from .* at its root$$" $(SCRIPTS_BUILD)/cases/flat_ports.log \
	  || { echo "$@: the generated clock's port was not counted from its root on"; exit 1; }

# Stagger of the shift groups on the flat layout at each corner. The typical
# corner is measured too, since shift mode is timed there with its own tap.

SCRIPTS_HUB_RTL ?= rtl/clock/hb_clock_hub.sv
SCRIPTS_SCAN_PERIOD := 5000
SCRIPTS_STAGGER_CORNERS := slow typical fast

stagger_env = $(call flat_env,$(1)) STAGGER_CORNER=$(1) STAGGER_PERIOD=$(SCRIPTS_SCAN_PERIOD)
stagger_taps = $$(sed -n 's/^$(1) case analysis at [a-z]*: //p' $(foreach corner,$(SCRIPTS_STAGGER_CORNERS),$(SCRIPTS_BUILD)/stagger/$(corner).log) | paste -sd' ')

check-stagger-layout: scripts-inputs
	@mkdir -p $(SCRIPTS_BUILD)/stagger
	@status=0; \
	$(foreach corner,$(SCRIPTS_STAGGER_CORNERS), \
	  echo "$@: $(corner)"; \
	  $(call stagger_env,$(corner)) STAGGER_HUB_RTL=$(SCRIPTS_HUB_RTL) \
	    $(scripts_run) $(SCRIPTS)/stagger.tcl > $(SCRIPTS_BUILD)/stagger/$(corner).log 2>&1 || status=1; \
	  grep -v "^read \|^wrote \|^  tap \|^\[" $(SCRIPTS_BUILD)/stagger/$(corner).log;) \
	echo "taps where the loop locks, for the shift mode's case analysis:"; \
	echo "  lassign [dict get {$(call stagger_taps,shift)} \$$role] coarse fine"; \
	if grep -q "^line alone case analysis" $(SCRIPTS_BUILD)/stagger/*.log; then \
	  echo "taps where the line alone adds up to one period, once the detector is clocked from its input:"; \
	  echo "  lassign [dict get {$(call stagger_taps,line alone)} \$$role] coarse fine"; fi; \
	if [ $$status -ne 0 ]; then echo "$@: missed or could not run; see $(SCRIPTS_BUILD)/stagger/"; exit 1; fi
	@echo "$@: the stagger met its targets at every corner"

# The shift constraints' lock taps, generated from the measurement above.
# shift-taps writes them; check-shift-taps fails while the committed file
# holds other taps than the layout's.
stagger_logs = $(foreach corner,$(SCRIPTS_STAGGER_CORNERS),$(SCRIPTS_BUILD)/stagger/$(corner).log)
SHIFT_TAPS := flow/constraints/$(SCRIPTS_TOP)_taps.sdc

.PHONY: shift-taps check-shift-taps check-shift-taps-bad

shift-taps: check-stagger-layout
	python3 -B $(SCRIPTS)/stagger_taps.py $(stagger_logs) --parasitics $(SCRIPTS_TOP_COPY)/$(SCRIPTS_TOP).spef \
	  --write $(SHIFT_TAPS)

check-shift-taps: check-stagger-layout
	python3 -B $(SCRIPTS)/stagger_taps.py $(stagger_logs) --parasitics $(SCRIPTS_TOP_COPY)/$(SCRIPTS_TOP).spef \
	  --check $(SHIFT_TAPS)

# Taps that differ from the lock points of a stored measurement
check-shift-taps-bad:
	@mkdir -p $(SCRIPTS_BUILD)/cases
	@python3 -B $(SCRIPTS)/stagger_taps.py tests/cases/stagger_taps.log --parasitics none \
	  --check tests/cases/stagger_taps_bad.sdc > $(SCRIPTS_BUILD)/cases/stagger_taps.log 2>&1; status=$$?; \
	cat $(SCRIPTS_BUILD)/cases/stagger_taps.log; \
	if [ $$status -ne 1 ] || ! grep -q "^  miss  slow: " $(SCRIPTS_BUILD)/cases/stagger_taps.log; then \
	  echo "$@: the taps check did not fail the changed slow tap"; exit 1; fi
	@echo "$@: the taps check failed the changed tap, as it must"

# A hub whose start tap puts the line past one and a half periods
check-stagger-layout-bad: scripts-inputs
	$(call scripts_fail,$(call stagger_env,slow) STAGGER_HUB_RTL=tests/cases/stagger_start_bad.sv \
	  $(scripts_run) $(SCRIPTS)/stagger.tcl,$(SCRIPTS_BUILD)/cases/stagger.log,start_tap)

# The top with its phase detector clocked one slot after the line's input
check-stagger-detector-bad: scripts-inputs
	@mkdir -p $(SCRIPTS_BUILD)/cases
	@python3 -B $(SCRIPTS)/late_detector.py $(SCRIPTS_TOP_COPY)/$(SCRIPTS_TOP).v $(SCRIPTS_BUILD)/cases/late_detector.v
	$(call scripts_fail,$(call stagger_env,slow) FLAT_TOP_NETLIST=$(SCRIPTS_BUILD)/cases/late_detector.v \
	  STAGGER_HUB_RTL=$(SCRIPTS_HUB_RTL) $(scripts_run) $(SCRIPTS)/stagger.tcl,$(SCRIPTS_BUILD)/cases/stagger_detector.log,detector_clock)

# Shift-workload IR drop: the partition on its own grid, then the top with
# each partition instance drawing that power. The supply is the typical
# corner's 0.7 V, at which the integrate workload's drop is judged.

SCRIPTS_SUPPLY := 0.7
SCRIPTS_IR := $(SCRIPTS_BUILD)/ir
SCRIPTS_BUMPS ?= $(SCRIPTS_IR)/bumps.toml

ir_env = IR_SUPPLY=$(SCRIPTS_SUPPLY) IR_ACTIVITY=0.5 IR_SCALE=1.25 IR_LIMIT_PCT=3
ir_partition = $(ir_env) IR_LEVEL=partition IR_ODB=$(SCRIPTS_PARTITION_COPY)/$(SCRIPTS_PARTITION).odb \
  IR_SPEF=$(SCRIPTS_PARTITION_COPY)/$(SCRIPTS_PARTITION).spef IR_SDC=flow/constraints/$(SCRIPTS_PARTITION)_shift.sdc \
  IR_LIBS="$(call asap7_corner_libs,typical,$(PARTITION_VT)) $(PARTITION_MACRO_LIBS)" IR_OUT=$(SCRIPTS_IR)/partition \
  $(scripts_run) $(SCRIPTS)/shift_ir.tcl
ir_top = $(ir_env) IR_LEVEL=top IR_ODB=$(or $(3),$(SCRIPTS_TOP_COPY)/$(SCRIPTS_TOP).odb) \
  IR_SPEF="$(if $(filter final:%,$(shell cat $(SCRIPTS_TOP_COPY)/source.txt 2>/dev/null)),$(SCRIPTS_TOP_COPY)/$(SCRIPTS_TOP).spef)" \
  IR_SDC=flow/constraints/$(SCRIPTS_TOP)_shift.sdc \
  IR_LIBS="$(call asap7_corner_libs,typical,$(TOP_VT)) $(ASAP7_LIB_DIR)/fakeram7_64x256.lib $(SCRIPTS_PARTITION_COPY)/$(SCRIPTS_PARTITION)_typical.lib" \
  IR_PARTITION=$(SCRIPTS_PARTITION) IR_PARTITION_RESULT=$(SCRIPTS_IR)/partition/partition.txt \
  IR_LAYER_RC="M8 8.4e-3 M9 8.9e-3" IR_BUMPS=$(1) IR_OUT=$(2) $(scripts_run) $(SCRIPTS)/shift_ir.tcl

# Write the bumps of the copied top, as its sign-off configuration takes them
$(SCRIPTS_IR)/bumps.toml: scripts-inputs
	@mkdir -p $(@D)
	@BUMPS_ODB=$(abspath $(SCRIPTS_TOP_COPY)/$(SCRIPTS_TOP).odb) BUMPS_OUT=$(abspath $@) \
	  $(scripts_run) flow/top/bumps.tcl > $(SCRIPTS_IR)/bumps.log 2>&1 || { tail -5 $(SCRIPTS_IR)/bumps.log; exit 1; }
	@tail -1 $(SCRIPTS_IR)/bumps.log

$(SCRIPTS_IR)/partition/partition.txt: scripts-inputs
	@mkdir -p $(@D)
	@echo "shift IR: partition"
	@$(ir_partition) > $(SCRIPTS_IR)/partition.log 2>&1; status=$$?; \
	  grep -E "^shift_ir.tcl: |^  miss " $(SCRIPTS_IR)/partition.log || tail -5 $(SCRIPTS_IR)/partition.log; \
	  if [ $$status -ne 0 ]; then rm -f $@; echo "shift IR: the partition missed or could not run"; exit 1; fi

check-shift-ir: $(SCRIPTS_IR)/partition/partition.txt $(SCRIPTS_BUMPS)
	@echo "$@: top"
	@$(call ir_top,$(SCRIPTS_BUMPS),$(SCRIPTS_IR)/top) > $(SCRIPTS_IR)/top.log 2>&1; status=$$?; \
	  grep -E "^shift_ir.tcl: |^  miss |^(level|partition|top|top's|VDD|VSS)[ :]" $(SCRIPTS_IR)/top.log || tail -5 $(SCRIPTS_IR)/top.log; \
	  if [ $$status -ne 0 ]; then echo "$@: missed or could not run; see $(SCRIPTS_IR)/"; exit 1; fi

# One feed point a net in place of the bumps
check-shift-ir-bad: $(SCRIPTS_IR)/partition/partition.txt
	$(call scripts_fail,$(call ir_top,tests/cases/shift_ir_bumps_bad.toml,$(SCRIPTS_BUILD)/cases/ir),$(SCRIPTS_BUILD)/cases/shift_ir.log,ir_VDD ir_VSS)

# The top with its latches cut off the supply
check-shift-ir-supply-bad: $(SCRIPTS_IR)/partition/partition.txt $(SCRIPTS_BUMPS)
	@mkdir -p $(SCRIPTS_BUILD)/cases
	@CUT_ODB=$(SCRIPTS_TOP_COPY)/$(SCRIPTS_TOP).odb CUT_OUT=$(SCRIPTS_BUILD)/cases/supply_cut.odb \
	  $(scripts_run) tests/cases/supply_cut_bad.tcl > $(SCRIPTS_BUILD)/cases/supply_cut.log 2>&1 \
	  || { tail -5 $(SCRIPTS_BUILD)/cases/supply_cut.log; exit 1; }
	$(call scripts_fail,$(call ir_top,$(SCRIPTS_BUMPS),$(SCRIPTS_BUILD)/cases/ir_supply,$(SCRIPTS_BUILD)/cases/supply_cut.odb),$(SCRIPTS_BUILD)/cases/shift_ir_supply.log,supply_pins)
	@grep -q "^shift_ir.tcl: 0 of [1-9][0-9]* latches have every supply pin on a supply net, not " $(SCRIPTS_BUILD)/cases/shift_ir_supply.log \
	  || { echo "$@: the cut latches were not named"; exit 1; }

# Func-mode clock window of the registers under the top's [[timing.offset]],
# which sign-off's clocks check leaves out in every mode. The window is
# sign-off's for port registers on ASAP7: 5% of the period or 30 ps each way
# from the mean, whichever is wider. The list is read from the sign-off
# configuration itself, since the chain check rewrites it after each layout.

SCRIPTS_WINDOW_CORNERS := slow typical fast
SCRIPTS_CONFIG := signoff/$(SCRIPTS_TOP).toml

window_env = WINDOW_LIBS="$(call scripts_libs,$(1)) $(SCRIPTS_PARTITION_COPY)/$(SCRIPTS_PARTITION)_$(1).lib" \
  WINDOW_TOP=$(SCRIPTS_TOP) WINDOW_NETLIST=$(SCRIPTS_TOP_COPY)/$(SCRIPTS_TOP).v \
  WINDOW_SPEF=$(SCRIPTS_TOP_COPY)/$(SCRIPTS_TOP).spef WINDOW_SDC=flow/constraints/$(SCRIPTS_TOP)_func.sdc \
  WINDOW_MODE=func WINDOW_CORNER=$(1) WINDOW_CLOCK=clk WINDOW_CONFIG=$(SCRIPTS_CONFIG) WINDOW_PCT=5 WINDOW_FLOOR=30

check-port-window: scripts-inputs
	@mkdir -p $(SCRIPTS_BUILD)/window
	@status=0; \
	$(foreach corner,$(SCRIPTS_WINDOW_CORNERS), \
	  echo "$@: $(corner)"; \
	  $(call window_env,$(corner)) $(scripts_run) $(SCRIPTS)/port_window.tcl \
	    > $(SCRIPTS_BUILD)/window/$(corner).log 2>&1 || status=1; \
	  grep -E "^port_window.tcl: |^  miss " $(SCRIPTS_BUILD)/window/$(corner).log || tail -5 $(SCRIPTS_BUILD)/window/$(corner).log;) \
	if [ $$status -ne 0 ]; then echo "$@: missed or could not run; see $(SCRIPTS_BUILD)/window/"; exit 1; fi
	@echo "$@: every listed register lies within the window at each corner"

# The first listed port register of the pp stream clocked straight from top
# B's multiplexer, ahead of its tree
check-port-window-bad: scripts-inputs
	@mkdir -p $(SCRIPTS_BUILD)/cases
	@python3 -B tests/cases/port_window_bad.py $(SCRIPTS_CONFIG) $(SCRIPTS_TOP_COPY)/$(SCRIPTS_TOP).v \
	  $(SCRIPTS_BUILD)/cases/port_window_bad.v
	$(call scripts_fail,$(call window_env,slow) WINDOW_NETLIST=$(SCRIPTS_BUILD)/cases/port_window_bad.v \
	  $(scripts_run) $(SCRIPTS)/port_window.tcl,$(SCRIPTS_BUILD)/cases/port_window.log,window_func_slow)
	@grep -Eq "^port_window.tcl: func slow: [0-9]+ registers from .*, 1 outside " $(SCRIPTS_BUILD)/cases/port_window.log \
	  || { echo "$@: not exactly the moved register was found outside the window"; exit 1; }

# Every script on the layouts and on its bad input
check-signoff-scripts: check-flat-timing check-flat-timing-bad check-flat-timing-ports-bad check-stagger-layout \
  check-shift-taps check-shift-taps-bad \
  check-stagger-layout-bad check-stagger-detector-bad check-shift-ir check-shift-ir-bad check-shift-ir-supply-bad \
  check-port-window check-port-window-bad
