# Hand-off views for chip integration

# Every view is built into build/handoff from the final layouts and the
# reports that these variables name. A view that cannot be built fails its
# target.
HANDOFF := build/handoff
HANDOFF_PARTITION_FINAL ?= $(PARTITION_BUILD)/final
HANDOFF_PARTITION_RESULTS ?= $(PARTITION_RESULTS)
HANDOFF_TOP_FINAL ?= $(TOP_BUILD)/final
HANDOFF_TOP_RESULTS ?= $(TOP_RESULTS)
HANDOFF_SIGNOFF_PARTITION ?= build/signoff/$(PARTITION)
HANDOFF_SIGNOFF_TOP ?= build/signoff/$(TOP)
HANDOFF_SCRIPTS ?= $(or $(SCRIPTS_BUILD),build/scripts)
HANDOFF_TIMEOUT ?= 3600
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The final GDS of each level stands for its whole final stage
HANDOFF_PARTITION_GDS := $(HANDOFF_PARTITION_FINAL)/$(PARTITION).gds
HANDOFF_TOP_GDS := $(HANDOFF_TOP_FINAL)/$(TOP).gds
HANDOFF_INSTANCES := 4

handoff_run = timeout $(HANDOFF_TIMEOUT) $(pnr_script)

# Run a script into a log, and show its tail if it fails: $(call handoff_log,COMMAND,LOG)
handoff_log = $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# A check must fail its bad input with exit 1 and name each miss:
# $(call handoff_fail,COMMAND,LOG,MISSES)
define handoff_fail
@mkdir -p $(HANDOFF)/cases
@$(1) > $(2) 2>&1; status=$$?; grep -E "^  miss |^[a-z_]+(\.tcl|\.py)?: " $(2); \
if [ $$status -ne 1 ]; then echo "$@: the check exited $$status on its bad input, not 1"; exit 1; fi; \
for miss in $(3); do grep -Eq "^  miss  $$miss( |$$)" $(2) || { echo "$@: $$miss was not found missed"; exit 1; }; done
@echo "$@: the check failed its bad input, as it must"
endef

.PHONY: handoff help-handoff handoff-gds handoff-netlist handoff-abstract handoff-timing \
  handoff-parasitics handoff-constraints handoff-ir handoff-stagger \
  handoff-gds-bad handoff-netlist-bad handoff-abstract-bad handoff-timing-bad

help-handoff:
	@echo "make handoff              every hand-off view into build/handoff/"
	@echo "make handoff-gds          GDS of the block with its partitions merged, and the partition's own"
	@echo "make handoff-netlist      routed netlists of both levels, with scan"
	@echo "make handoff-abstract     LEF of the partition, checked against its routed layout"
	@echo "make handoff-timing       Liberty of the partition by mode and corner, checked against flat timing"
	@echo "make handoff-parasitics   SPEF of both levels"
	@echo "make handoff-constraints  SDC of every mode at both levels, and the tester's rules"
	@echo "make handoff-ir           IR drop of both workloads at both levels"
	@echo "make handoff-stagger      shift stagger of the routed top at SS and FF"

handoff: handoff-gds handoff-netlist handoff-abstract handoff-timing handoff-parasitics \
  handoff-constraints handoff-ir handoff-stagger
	@echo "handoff: every view is in $(HANDOFF)"

# GDS

$(HANDOFF)/gds/$(PARTITION).gds: $(HANDOFF_PARTITION_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/gds/$(TOP).gds: $(HANDOFF_TOP_GDS)
	@mkdir -p $(@D)
	cp $< $@

gds_check = $(HANDOFF_PYTHON) flow/checks/gds_view.py --top $(1) --top-cell $(TOP) --block $(2) \
  --block-cell $(PARTITION) --instances $(HANDOFF_INSTANCES) --allow-empty 'fake*'

# The kit's memories have no layout, so their cells are empty in every GDS
$(HANDOFF)/gds/check.txt: $(HANDOFF)/gds/$(TOP).gds $(HANDOFF)/gds/$(PARTITION).gds flow/checks/gds_view.py
	@echo "GDS: $(TOP) with $(PARTITION) merged"
	$(call gds_check,$(HANDOFF)/gds/$(TOP).gds,$(HANDOFF)/gds/$(PARTITION).gds) | tee $@

# The partition's own GDS in place of the whole block
handoff-gds-bad: $(HANDOFF)/gds/$(PARTITION).gds
	$(call handoff_fail,$(call gds_check,$(HANDOFF)/gds/$(PARTITION).gds,$(HANDOFF)/gds/$(PARTITION).gds),$(HANDOFF)/cases/gds.log,top_cell)

handoff-gds: $(HANDOFF)/gds/check.txt handoff-gds-bad

# Netlists

$(HANDOFF)/netlist/$(PARTITION).v: $(HANDOFF_PARTITION_GDS)
	@mkdir -p $(@D)
	cp $(HANDOFF_PARTITION_FINAL)/$(PARTITION).v $@

$(HANDOFF)/netlist/$(TOP).v: $(HANDOFF_TOP_GDS)
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP_FINAL)/$(TOP).v $@

# Hold the top to instances of the partition that it does not define, and
# the partition to its module with scan flops and scan ports:
# $(call netlist_check,TOP_NETLIST,PARTITION_NETLIST)
define netlist_check
instances=$$(grep -cE "^ *$(PARTITION) [a-zA-Z_]" $(1)); \
defined=$$(grep -cE "^module $(PARTITION) " $(1)); \
scan_flops=$$(grep -cE "^ *SDFH" $(2)); \
scan_ports=$$(grep -cE "^ *(input|output) .*scan_(in|out)" $(2)); \
module=$$(grep -cE "^module $(PARTITION) " $(2)); \
echo "netlist: $(1) has $$instances instances of $(PARTITION) and defines it $$defined times"; \
echo "netlist: $(2) defines $(PARTITION) $$module times, with $$scan_flops scan flops and $$scan_ports scan port lines"; \
status=0; \
[ $$instances -eq $(HANDOFF_INSTANCES) ] || { echo "  miss  instances $$instances"; status=1; }; \
[ $$defined -eq 0 ] || { echo "  miss  top_defines_partition $$defined"; status=1; }; \
[ $$module -eq 1 ] || { echo "  miss  partition_module $$module"; status=1; }; \
[ $$scan_flops -gt 0 ] || { echo "  miss  scan_flops 0"; status=1; }; \
[ $$scan_ports -eq 2 ] || { echo "  miss  scan_ports $$scan_ports"; status=1; }; \
exit $$status
endef

$(HANDOFF)/netlist/check.txt: $(HANDOFF)/netlist/$(TOP).v $(HANDOFF)/netlist/$(PARTITION).v
	@($(call netlist_check,$(HANDOFF)/netlist/$(TOP).v,$(HANDOFF)/netlist/$(PARTITION).v)) | tee $@

# The two netlists swapped
handoff-netlist-bad: $(HANDOFF)/netlist/$(TOP).v $(HANDOFF)/netlist/$(PARTITION).v
	$(call handoff_fail,($(call netlist_check,$(HANDOFF)/netlist/$(PARTITION).v,$(HANDOFF)/netlist/$(TOP).v)),$(HANDOFF)/cases/netlist.log,instances top_defines_partition partition_module)

handoff-netlist: $(HANDOFF)/netlist/check.txt handoff-netlist-bad

# Abstract

abstract_check = ABSTRACT_ODB=$(abspath $(HANDOFF_PARTITION_RESULTS)/6_final.odb) ABSTRACT_LEF=$(abspath $(1)) \
  ABSTRACT_NAME=$(PARTITION) ABSTRACT_LAYERS="$(foreach level,1 2 3 4 5 6,M$(level))" ABSTRACT_STRAP_LAYER=M6 \
  $(handoff_run) flow/checks/abstract_view.tcl

$(HANDOFF)/abstract/$(PARTITION).lef: $(HANDOFF_PARTITION_GDS) flow/common/write_abstract_lef.tcl
	@echo "abstract: $(PARTITION)"
	@mkdir -p $(@D)
	@$(call handoff_log,ABSTRACT_ODB=$(abspath $(HANDOFF_PARTITION_RESULTS)/6_final.odb) ABSTRACT_LEF=$(abspath $@) \
	  $(handoff_run) flow/common/write_abstract_lef.tcl,$(@D)/lef.log)

$(HANDOFF)/abstract/check.txt: $(HANDOFF)/abstract/$(PARTITION).lef flow/checks/abstract_view.tcl
	@echo "abstract: $< against the routed layout"
	@$(call abstract_check,$<) | grep -v "^read \|^\[INFO" | tee $@

handoff-abstract-bad: $(HANDOFF_PARTITION_GDS)
	$(call handoff_fail,$(call abstract_check,tests/cases/abstract_bad.lef),$(HANDOFF)/cases/abstract.log,size pins supply_VDD supply_VSS obstructions)

handoff-abstract: $(HANDOFF)/abstract/check.txt handoff-abstract-bad

# Parasitics. The kit has one set of extraction rules, so one SPEF serves
# every corner of a level.

spef_check = grep -q '^\*DESIGN "$(1)"' $(2) || { echo "parasitics: $(2) does not describe $(1)"; rm -f $(2); exit 1; }

$(HANDOFF)/parasitics/$(PARTITION).spef: $(HANDOFF_PARTITION_GDS)
	@mkdir -p $(@D)
	cp $(HANDOFF_PARTITION_RESULTS)/6_final.spef $@
	@$(call spef_check,$(PARTITION),$@)

$(HANDOFF)/parasitics/$(TOP).spef: $(HANDOFF_TOP_GDS)
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP_RESULTS)/6_final.spef $@
	@$(call spef_check,$(TOP),$@)

handoff-parasitics: $(HANDOFF)/parasitics/$(PARTITION).spef $(HANDOFF)/parasitics/$(TOP).spef
	@ls -l $^

# Timing views of the partition, one session for each mode and corner

HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := $(PARTITION_CORNERS)
HANDOFF_VIEWS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

# The views are written from each mode's sign-off constraints without their
# input drivers, because the view writer would count the clock port's driver
# into every arc
$(HANDOFF)/timing/sdc/$(PARTITION)_interface.sdc: flow/constraints/$(PARTITION)_interface.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/timing/sdc/$(PARTITION)_%.sdc: flow/constraints/$(PARTITION)_%.sdc $(HANDOFF)/timing/sdc/$(PARTITION)_interface.sdc
	grep -v '^ *set_driving_cell' $< > $@

view_env = VIEW_NAME=$(PARTITION) VIEW_MODE=$(1) VIEW_CORNER=$(2) \
  VIEW_ODB=$(abspath $(HANDOFF_PARTITION_RESULTS)/6_final.odb) VIEW_SPEF=$(abspath $(3)) \
  VIEW_SDC=$(abspath $(HANDOFF)/timing/sdc/$(PARTITION)_$(1).sdc) \
  VIEW_LIBS="$(call asap7_corner_libs,$(2),$(PARTITION_VT)) $(PARTITION_MACRO_LIBS)" VIEW_OUT=$(abspath $(4))

# Time the top at the boundary with the view or with the partition's
# netlist: $(call model_env,MODE,CORNER,READ,TABLE)
handoff_top_libs = $(call asap7_corner_libs,$(1),$(sort $(PARTITION_VT) $(TOP_VT))) $(TOP_MACRO_LIBS) $(PARTITION_MACRO_LIBS)
model_env = MODEL_READ=$(3) MODEL_MODE=$(1) MODEL_CORNER=$(2) MODEL_SDC=flow/constraints/$(TOP)_$(1).sdc \
  MODEL_LIBS="$(call handoff_top_libs,$(2))" MODEL_TOP=$(TOP) MODEL_PARTITION=$(PARTITION) \
  MODEL_TOP_NETLIST=$(HANDOFF)/netlist/$(TOP).v MODEL_TOP_SPEF=$(HANDOFF)/parasitics/$(TOP).spef \
  MODEL_PARTITION_NETLIST=$(HANDOFF)/netlist/$(PARTITION).v MODEL_PARTITION_SPEF=$(HANDOFF)/parasitics/$(PARTITION).spef \
  MODEL_TABLE=$(4)
HANDOFF_TOP_INPUTS := $(HANDOFF)/netlist/$(TOP).v $(HANDOFF)/parasitics/$(TOP).spef $(TOP_SDC_FILES) \
  flow/checks/model_timing.tcl

define handoff_view_rules
$(HANDOFF)/timing/$(PARTITION)_$(1)_$(2).lib: $(HANDOFF_PARTITION_GDS) $(HANDOFF)/parasitics/$(PARTITION).spef \
  $(HANDOFF)/timing/sdc/$(PARTITION)_$(1).sdc flow/common/write_timing_view.tcl
	@echo "timing view: $(PARTITION), $(1) at $(2)"
	@mkdir -p $(HANDOFF)/timing/log
	@$$(call handoff_log,$$(call view_env,$(1),$(2),$(HANDOFF)/parasitics/$(PARTITION).spef,$$@) \
	  $$(handoff_run) flow/common/write_timing_view.tcl,$(HANDOFF)/timing/log/view_$(1)_$(2).log)

$(HANDOFF)/timing/check/model_$(1)_$(2).txt: $(HANDOFF)/timing/$(PARTITION)_$(1)_$(2).lib $(HANDOFF_TOP_INPUTS)
	@echo "model check: $(1) at $(2), the top with the view"
	@mkdir -p $$(@D) $(HANDOFF)/timing/log
	@$$(call handoff_log,$$(call model_env,$(1),$(2),model,$$@) MODEL_VIEW=$$< \
	  $$(handoff_run) flow/checks/model_timing.tcl,$(HANDOFF)/timing/log/model_$(1)_$(2).log)

$(HANDOFF)/timing/check/flat_$(1)_$(2).txt: $(HANDOFF)/netlist/$(PARTITION).v $(HANDOFF)/parasitics/$(PARTITION).spef \
  $(HANDOFF_TOP_INPUTS)
	@echo "model check: $(1) at $(2), both levels flat"
	@mkdir -p $$(@D) $(HANDOFF)/timing/log
	@$$(call handoff_log,$$(call model_env,$(1),$(2),flat,$$@) \
	  $$(handoff_run) flow/checks/model_timing.tcl,$(HANDOFF)/timing/log/flat_$(1)_$(2).log)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view_rules,$(mode),$(corner)))))

# The view must give the slack of flat timing within this many ps at every
# register that launches into a partition or captures from one. It keeps a
# view's error inside the 8 ps hold uncertainty.
HANDOFF_MODEL_MARGIN := 5

$(HANDOFF)/timing/check.txt: $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF)/timing/check/model_$(view).txt \
  $(HANDOFF)/timing/check/flat_$(view).txt) flow/checks/model_compare.tcl
	@echo "model check: every view against flat timing"
	@tclsh flow/checks/model_compare.tcl $(HANDOFF_MODEL_MARGIN) $(foreach view,$(HANDOFF_VIEWS),$(view) \
	  $(HANDOFF)/timing/check/model_$(view).txt $(HANDOFF)/timing/check/flat_$(view).txt) | tee $(HANDOFF)/timing/check.log
	@cp $(HANDOFF)/timing/check.log $@

# A view written from an extraction that holds one net
HANDOFF_BAD_VIEW := $(HANDOFF)/cases/$(PARTITION)_func_fast.lib

handoff-timing-bad: $(HANDOFF)/timing/check/flat_func_fast.txt $(HANDOFF)/timing/sdc/$(PARTITION)_func.sdc
	@mkdir -p $(HANDOFF)/cases
	@$(call handoff_log,$(call view_env,func,fast,tests/cases/timing_view_bad.spef,$(HANDOFF_BAD_VIEW)) \
	  $(handoff_run) flow/common/write_timing_view.tcl,$(HANDOFF)/cases/view.log)
	@$(call handoff_log,$(call model_env,func,fast,model,$(HANDOFF)/cases/model_func_fast.txt) MODEL_VIEW=$(HANDOFF_BAD_VIEW) \
	  $(handoff_run) flow/checks/model_timing.tcl,$(HANDOFF)/cases/model.log)
	$(call handoff_fail,tclsh flow/checks/model_compare.tcl $(HANDOFF_MODEL_MARGIN) bad_func_fast \
	  $(HANDOFF)/cases/model_func_fast.txt $(HANDOFF)/timing/check/flat_func_fast.txt,$(HANDOFF)/cases/compare.log,\
	  bad_func_fast_setup_in bad_func_fast_setup_out bad_func_fast_hold_in bad_func_fast_hold_out)

handoff-timing: $(HANDOFF)/timing/check.txt handoff-timing-bad

# Constraints of every mode at both levels, as sign-off reads them, and the
# tester's rules for test mode

HANDOFF_SDC := $(foreach level,$(PARTITION) $(TOP),$(foreach file,$(HANDOFF_MODES) interface,$(HANDOFF)/constraints/$(level)_$(file).sdc))

$(HANDOFF)/constraints/%.sdc: flow/constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/constraints/tester_rules.rst: doc/interface.rst
	@mkdir -p $(@D)
	sed -n '/^Test modes$$/,/^Partition interface$$/p' $< | sed '$$d' > $@
	@for section in "Test modes" "Stagger calibration" "Rules for scan_en"; do \
	  grep -q "^$$section$$" $@ || { echo "constraints: $< has no section $$section"; rm -f $@; exit 1; }; done

handoff-constraints: $(HANDOFF_SDC) $(HANDOFF)/constraints/tester_rules.rst
	@echo "constraints: $(words $^) files in $(HANDOFF)/constraints"

# IR drop of both workloads, from sign-off's ir folder and the shift IR
# script's results. Both are read afresh every time, so that a missing or
# stale one fails here, and each must rest on the layout handed off.

HANDOFF_SUPPLY ?= $(or $(SCRIPTS_SUPPLY),0.7)
ir_report = rm -f $(5); python3 flow/common/ir_report.py --level $(1) --supply $(HANDOFF_SUPPLY) \
  --layout $(2)/$(1).def --netlist $(2)/$(1).v --signoff $(3)/ir --shift $(HANDOFF_SCRIPTS)/ir/$(4) \
  --shift-log $(HANDOFF_SCRIPTS)/ir/$(4).log --shift-netlist $(HANDOFF_SCRIPTS)/$(4)/$(1).v --output $(5)

$(HANDOFF)/ir/$(PARTITION).txt: $(HANDOFF_PARTITION_GDS) flow/common/ir_report.py FORCE
	@mkdir -p $(@D)
	@$(call ir_report,$(PARTITION),$(HANDOFF_PARTITION_FINAL),$(HANDOFF_SIGNOFF_PARTITION),partition,$@)

$(HANDOFF)/ir/$(TOP).txt: $(HANDOFF_TOP_GDS) flow/common/ir_report.py FORCE
	@mkdir -p $(@D)
	@$(call ir_report,$(TOP),$(HANDOFF_TOP_FINAL),$(HANDOFF_SIGNOFF_TOP),top,$@)

handoff-ir: $(HANDOFF)/ir/$(PARTITION).txt $(HANDOFF)/ir/$(TOP).txt

# Stagger of the routed top, from the stagger script's results, which must
# rest on the top handed off

$(HANDOFF)/stagger/$(TOP).txt: $(HANDOFF_TOP_GDS) flow/common/stagger_report.py FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@python3 flow/common/stagger_report.py --netlist $(HANDOFF_TOP_FINAL)/$(TOP).v --source $(HANDOFF_SCRIPTS)/top/source.txt \
	  --slow $(HANDOFF_SCRIPTS)/stagger/slow.log --fast $(HANDOFF_SCRIPTS)/stagger/fast.log --output $@

handoff-stagger: $(HANDOFF)/stagger/$(TOP).txt
