# Top build, from RTL to routed layout

TOP := columbine_hb
TOP_CONFIG := flow/top/config.mk
TOP_BUILD := build/$(TOP)
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_WORK := $(TOP_BUILD)/flow
TOP_RESULTS := $(TOP_WORK)/results/asap7/$(TOP)/base

# RTL of the top alone; the partition is synthesized as its own level
TOP_ALL_RTL := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)
TOP_RTL := $(filter-out $(filter-out rtl/hb_pkg.sv rtl/common/%,$(PARTITION_RTL)),$(TOP_ALL_RTL))
TOP_SDC := flow/constraints/$(TOP)_flow.sdc
TOP_SDC_FILES := $(TOP_SDC) flow/constraints/$(TOP)_interface.sdc \
  flow/constraints/$(TOP)_func.sdc flow/constraints/$(TOP)_shift.sdc flow/constraints/$(TOP)_capture.sdc

# Partition views from its own flow
TOP_PARTITION_VIEWS ?= $(PARTITION_ABSTRACT)
TOP_PARTITION_SLOW := $(TOP_PARTITION_VIEWS)/$(PARTITION)_slow.lib
TOP_PARTITION_NETLIST ?= build/$(PARTITION)/final/$(PARTITION).v

# Flavours and macros, as the layout configuration names them
TOP_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(TOP_CONFIG))
TOP_MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram7_64x256.lib
TOP_SLOW_LIBS = $(call asap7_ss_libs,$(TOP_VT)) $(TOP_MACRO_LIBS) $(TOP_PARTITION_SLOW)
TOP_FAST_LIBS = $(call asap7_corner_libs,fast,$(TOP_VT)) $(TOP_MACRO_LIBS) $(TOP_PARTITION_VIEWS)/$(PARTITION)_fast.lib
TOP_TOP_LAYER := $(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' $(TOP_CONFIG))
TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(TOP_VT),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(TOP_PARTITION_VIEWS)/$(PARTITION).lef

top_flow = $(call orfs,$(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_WORK)) \
  PARTITION_VIEWS=$(abspath $(TOP_PARTITION_VIEWS)) TOP_SDC_FILE=$(abspath $(TOP_SDC)) \
  TOP_PARTITION_NETLIST=$(abspath $(TOP_PARTITION_NETLIST))

TOP_FLOOR_HOOKS := $(TOP_CONFIG) flow/top/outline.tcl flow/top/floorplan.tcl flow/top/pdn.tcl \
  flow/top/pins.tcl flow/common/scan_swap.tcl
TOP_PLACE_HOOKS := $(TOP_CONFIG) flow/top/stitch.tcl flow/top/ready.tcl flow/top/repair.tcl flow/common/scan_stitch.tcl \
  $(TOP_PARTITION_NETLIST)
TOP_CTS_HOOKS := $(TOP_CONFIG) flow/top/cts_pre.tcl flow/top/cts.tcl flow/top/port_clocks.tcl \
  flow/top/lockup_clocks.tcl flow/top/useful_skew.tcl flow/top/shift_balance.tcl \
  flow/top/clock_slew.tcl flow/top/clock_leaves.tcl
TOP_GRT_HOOKS := $(TOP_CONFIG) tools/hooks/top_grt_pre.tcl
TOP_ROUTE_HOOKS := $(TOP_CONFIG) tools/hooks/top_route_post.tcl flow/top/supply_vias.tcl \
  $(TOP_SDC_FILES)

.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top final-top gate-top gate-top-shift-bad check-top \
  early-top early-top-synth image-top signoff-top-design

# Synthesis, with the partitions and memories as their Liberty cells
$(eval $(call content_stamp,$(TOP_STAMPS)/synth.sum,$(TOP_RTL) $(SYNTH_SCRIPT) $(TOP_SDC_FILES) $(TOP_PARTITION_SLOW),$(TOP_VT) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SYNTH_DEFINES)))

$(TOP_SYNTH)/$(TOP).v: $(TOP_STAMPS)/synth.sum
	@echo "synthesis: $(TOP)"
	@mkdir -p $(@D)
	SYNTH_CELL_LIBS="$(call asap7_ss_libs,$(TOP_VT))" \
	SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS) $(TOP_PARTITION_SLOW)" \
	SYNTH_SDC=$(TOP_SDC) SYNTH_BLACKBOXES="$(PARTITION)" \
	  $(call synthesize,$(TOP),$(@D),$(TOP_RTL)) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h . $(@D)/counts.txt

synth-top: $(TOP_SYNTH)/$(TOP).v

# Floorplan: outline, partitions, memories, scan flops, taps, grid and pins
$(eval $(call content_stamp,$(TOP_STAMPS)/floorplan.sum,$(TOP_SYNTH)/$(TOP).v $(TOP_SDC_FILES) $(TOP_FLOOR_HOOKS) $(TOP_PARTITION_VIEWS)/$(PARTITION).lef))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sum
	@echo "floorplan: $(TOP)"
	@mkdir -p $(@D)
	cp $(TOP_SYNTH)/$(TOP).v $(@D)/1_2_yosys.v
	echo "source $(abspath $(TOP_SDC))" > $(@D)/1_2_yosys.sdc
	$(top_flow) do-1_synth do-floorplan

floorplan-top: $(TOP_RESULTS)/2_floorplan.odb

# Placement, with the chains stitched after a first global placement
$(eval $(call content_stamp,$(TOP_STAMPS)/place.sum,$(TOP_RESULTS)/2_floorplan.odb $(TOP_PLACE_HOOKS)))

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.sum
	@echo "placement: $(TOP)"
	$(top_flow) do-place
	$(call odb_to_def,$@,$(TOP_BUILD)/place/$(TOP).def)
	$(call stage_report,$@,$(TOP_BUILD)/place,placement,$(TOP_SLOW_LIBS))

place-top: $(TOP_RESULTS)/3_place.odb

# Clock tree, balanced to the partitions' insertion delay, and repair
$(eval $(call content_stamp,$(TOP_STAMPS)/cts.sum,$(TOP_RESULTS)/3_place.odb $(TOP_CTS_HOOKS) $(TOP_SDC_FILES)))

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.sum
	@echo "clock tree: $(TOP)"
	$(top_flow) do-cts
	$(call stage_report,$@,$(TOP_BUILD)/cts,clock tree,$(TOP_SLOW_LIBS))

cts-top: $(TOP_RESULTS)/4_cts.odb

# Global route
$(eval $(call content_stamp,$(TOP_STAMPS)/grt.sum,$(TOP_RESULTS)/4_cts.odb $(TOP_GRT_HOOKS)))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt.sum
	@echo "global route: $(TOP)"
	$(top_flow) do-5_1_grt
	$(call stage_report,$@,$(TOP_BUILD)/grt,global route,$(TOP_SLOW_LIBS))

grt-top: $(TOP_RESULTS)/5_1_grt.odb

# Detailed route and fill, with a last repair on extracted wires
$(eval $(call content_stamp,$(TOP_STAMPS)/route.sum,$(TOP_RESULTS)/5_1_grt.odb $(TOP_ROUTE_HOOKS)))

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route.sum
	@echo "detailed route: $(TOP)"
	$(top_flow) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call odb_to_def,$@,$(TOP_BUILD)/route/$(TOP).def)
	$(call stage_report,$@,$(TOP_BUILD)/route,detailed route,$(TOP_SLOW_LIBS))

route-top: $(TOP_RESULTS)/5_route.odb

# Setup repair on the routed layout at the slow corner alone, with the port
# budgets as numbers as in sign-off. The two-corner sessions of the stages
# count the budgets from a register near the mean, whose shared tree gives
# some port paths a credit that sign-off does not (tools/hooks/top_eco.tcl).
# The session routes what it changed; the layout goes on to the final stage.
TOP_ECO_HOOKS := tools/hooks/top_eco.tcl flow/top/lockup_taps.tcl flow/top/shift_trim.tcl flow/top/clock_slew.tcl $(TOP_SDC_FILES)
top_setting = $(shell sed -n 's/^export $(1) *= *//p' $(TOP_CONFIG))
top_eco = ECO_CORNER=$(1) ECO_LIBS="$(2)" ECO_ODB=$(abspath $(3)) ECO_OUT=$(abspath $(4)) \
  ECO_SDC=$(abspath $(TOP_SDC)) ECO_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
  ECO_DRC=$(abspath $(TOP_BUILD)/eco/$(1)_drc.rpt) MIN_ROUTING_LAYER=$(call top_setting,MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(call top_setting,MAX_ROUTING_LAYER) MIN_CLK_ROUTING_LAYER=$(call top_setting,MIN_CLK_ROUTING_LAYER) \
  $(pnr_script) tools/hooks/top_eco.tcl > $(TOP_BUILD)/eco/$(1).log 2>&1 || { tail -20 $(TOP_BUILD)/eco/$(1).log; exit 1; }
$(eval $(call content_stamp,$(TOP_STAMPS)/eco.sum,$(TOP_RESULTS)/5_route.odb $(TOP_ECO_HOOKS)))

$(TOP_RESULTS)/5_5_eco.odb: $(TOP_STAMPS)/eco.sum
	@echo "routed repair at the slow corner: $(TOP)"
	@mkdir -p $(TOP_BUILD)/eco
	@$(call top_eco,slow,$(TOP_SLOW_LIBS),$(TOP_RESULTS)/5_route.odb,$@)
	@grep -h "^top_eco.tcl: " $(TOP_BUILD)/eco/slow.log

eco-top: $(TOP_RESULTS)/5_5_eco.odb

# Final database, parasitics, netlist without taps and fill, and the GDS
# merged with the partition's and the kit's
$(eval $(call content_stamp,$(TOP_STAMPS)/final.sum,$(TOP_RESULTS)/5_5_eco.odb $(TOP_CONFIG) $(PARTITION_BUILD)/final/$(PARTITION).gds))

$(TOP_BUILD)/final/$(TOP).gds: $(TOP_STAMPS)/final.sum
	@echo "final: $(TOP)"
	cp $(TOP_RESULTS)/5_5_eco.odb $(TOP_RESULTS)/6_1_fill.odb
	$(top_flow) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.def $(@D)/$(TOP).def
	cp $(TOP_RESULTS)/6_final.v $(@D)/$(TOP).v
	cp $(TOP_RESULTS)/6_final.spef $(@D)/$(TOP).spef
	cp $(TOP_RESULTS)/6_final.gds $@
	$(call stage_report,$(TOP_RESULTS)/6_final.odb,$(@D),final,$(TOP_SLOW_LIBS))
	$(call top_image,$(@D)/$(TOP).def,$(@D)/$(TOP))

final-top: $(TOP_BUILD)/final/$(TOP).gds

# The flow's result: constraints, supply, routing, router violations and slack
# The port budgets count from the mean clock arrival of one corner, so the
# gate reads the constraints once for each corner, as sign-off does, and
# for each mode: the flow's own and sign-off's three
TOP_GATE_MODES := flow func capture shift
top_gate = GATE_NAME=$(TOP) GATE_ODB=$(abspath $(1)) \
  GATE_PENDING=signoff/pending GATE_SLOW_LIBS="$(TOP_SLOW_LIBS)" GATE_FAST_LIBS="$(TOP_FAST_LIBS)" \
  GATE_CORNER=$(2) GATE_MODE=$(3) GATE_SDC=flow/constraints/$(TOP)_$(3).sdc GATE_DRC=$(abspath $(TOP_BUILD)/eco/slow_drc.rpt) \
  $(pnr_script) flow/common/check_flow.tcl

gate-top: $(TOP_RESULTS)/5_5_eco.odb
	$(foreach mode,$(TOP_GATE_MODES),$(foreach corner,slow fast,$(call top_gate,$<,$(corner),$(mode)) &&)) true

# A shift hold miss that the pending list does not name must fail the gate.
# The bad layout is the routed top with the first lockup latch into u_part1
# on u_part1's clock in place of top A's, read with the final parasitics,
# since the extraction refuses the moved pin's open net.
TOP_CASES := $(TOP_BUILD)/cases
gate-top-shift-bad: $(TOP_RESULTS)/5_5_eco.odb $(TOP_BUILD)/final/$(TOP).gds
	@mkdir -p $(TOP_CASES)
	@LOCKUP_ODB=$(abspath $<) LOCKUP_OUT=$(abspath $(TOP_CASES)/lockup_clock_bad.odb) \
	  $(pnr_script) tests/cases/lockup_clock_bad.tcl > $(TOP_CASES)/lockup_clock_bad.log 2>&1 \
	  || { tail -5 $(TOP_CASES)/lockup_clock_bad.log; exit 1; }
	@grep "^lockup_clock_bad.tcl: " $(TOP_CASES)/lockup_clock_bad.log
	@cp $(TOP_BUILD)/final/$(TOP).spef $(TOP_CASES)/lockup_clock_bad.spef
	@$(call top_gate,$(TOP_CASES)/lockup_clock_bad.odb,fast,shift) > $(TOP_CASES)/gate_shift.log 2>&1; status=$$?; \
	grep -E "^check_flow: |^  (ok|pending|miss) " $(TOP_CASES)/gate_shift.log; \
	if [ $$status -ne 1 ] || ! grep -q "^check_flow: 1 missed" $(TOP_CASES)/gate_shift.log \
	  || ! grep -Eq "^  miss +hold .* to scan_lockup_u_part1_in_0/D " $(TOP_CASES)/gate_shift.log; then \
	  echo "$@: the gate did not fail shift hold at the moved latch alone"; exit 1; fi
	@echo "$@: the gate failed shift hold at the moved latch, as it must"

# Floorplan and scan targets on the placed and the routed layout, and the
# bumps of the sign-off configuration against the layout's M9 straps
top_check = CHECK_PARTITION_NETLIST=$(abspath $(TOP_PARTITION_NETLIST)) \
  $(call check_targets,$(1),flow/top/targets.tcl,$(2),$(TOP_LEFS),$(TOP_TOP_LAYER))

check-top: $(TOP_RESULTS)/3_place.odb
	$(call top_check,$(TOP_RESULTS)/3_place.odb,placed)
	@if [ -f $(TOP_RESULTS)/5_route.odb ]; then \
	  $(call top_check,$(TOP_RESULTS)/5_route.odb,routed); \
	else echo "check-top: no routed layout yet, so only the placed one was checked"; fi
	BUMPS_ODB=$(abspath $(TOP_RESULTS)/2_floorplan.odb) BUMPS_OUT=$(abspath $(TOP_BUILD)/bumps.toml) \
	  $(pnr_script) flow/top/bumps.tcl
	@python3 -c 'import sys, tomllib; built = tomllib.loads(open(sys.argv[1]).read()); \
	  held = tomllib.load(open(sys.argv[2], "rb"))["power"]["sources"]; \
	  sys.exit(0 if built["sources"] == held else "check-top: the bumps in " + sys.argv[2] + " differ from the layout; see " + sys.argv[1])' \
	  $(TOP_BUILD)/bumps.toml signoff/$(TOP).toml
	@echo "check-top: the sign-off bumps match the layout's M9 straps"

# Sign-off of the constraints and taps, on the placed layout or the netlist
early-top: $(TOP_RESULTS)/3_place.odb
	$(SIGNOFF) run signoff/$(TOP).toml --early $(TOP_BUILD)/place/$(TOP).def \
	  --out build/signoff/$(TOP).early -j $(THREADS)

early-top-synth: $(TOP_SYNTH)/$(TOP).v
	$(SIGNOFF) run signoff/$(TOP).toml --early $(TOP_SYNTH)/$(TOP).v \
	  --out build/signoff/$(TOP).early-synth -j $(THREADS)

# Sign-off of the lock and the design description
signoff-top-design:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design --out build/signoff/$(TOP).design -j $(THREADS)

# Pictures of the placed, routed and final layout, without the supply mesh
top_image = IMAGE_DEF=$(abspath $(1)) IMAGE_OUT=$(abspath $(2)) IMAGE_LEFS="$(abspath $(TOP_LEFS))" \
  $(view_script) flow/top/picture.tcl

image-top: $(TOP_RESULTS)/3_place.odb
	$(call top_image,$(TOP_BUILD)/place/$(TOP).def,$(TOP_BUILD)/place/$(TOP))
	@if [ -f $(TOP_BUILD)/route/$(TOP).def ]; then \
	  $(call top_image,$(TOP_BUILD)/route/$(TOP).def,$(TOP_BUILD)/route/$(TOP)); fi
	@if [ -f $(TOP_BUILD)/final/$(TOP).def ]; then \
	  $(call top_image,$(TOP_BUILD)/final/$(TOP).def,$(TOP_BUILD)/final/$(TOP)); fi

TOP_SIGNOFF_TESTS := signoff-top-design
TOP_FLOW_TESTS := gate-top
TOP_EARLY_TESTS := early-top
TOP_CHECK_TESTS := check-top gate-top-shift-bad
