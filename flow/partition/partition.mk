# Partition build, from RTL to abstract and GDS

PARTITION := hb_partition
PARTITION_JSON := designs/$(PARTITION).json
PARTITION_CONFIG := flow/partition/config.mk
PARTITION_RTL := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PARTITION_JSON))
PARTITION_SDC := flow/constraints/$(PARTITION)_flow.sdc
PARTITION_SDC_FILES := $(PARTITION_SDC) flow/constraints/$(PARTITION)_interface.sdc
PARTITION_VIEWS_SDC := flow/constraints/$(PARTITION)_views.sdc

# Flavours and macros, as the layout configuration names them
PARTITION_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(PARTITION_CONFIG))
PARTITION_TOP_LAYER := $(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' $(PARTITION_CONFIG))
PARTITION_MACROS := fakeregfile_128x64 fakeram7_128x64
PARTITION_MACRO_LIBS := $(foreach macro,$(PARTITION_MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)
PARTITION_MACRO_LEFS := $(foreach macro,$(PARTITION_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
PARTITION_SLOW_LIBS = $(call asap7_corner_libs,slow,$(PARTITION_VT)) $(PARTITION_MACRO_LIBS)
PARTITION_FAST_LIBS = $(call asap7_corner_libs,fast,$(PARTITION_VT)) $(PARTITION_MACRO_LIBS)
PARTITION_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(PARTITION_VT),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
  $(PARTITION_MACRO_LEFS)

# Folders
PARTITION_SYNTH := build/synth/$(PARTITION)
PARTITION_BUILD := build/$(PARTITION)
PARTITION_STAMPS := $(PARTITION_BUILD)/stamps
PARTITION_WORK := $(PARTITION_BUILD)/flow
PARTITION_RESULTS := $(PARTITION_WORK)/results/asap7/$(PARTITION)/base
PARTITION_ABSTRACT := $(PARTITION_BUILD)/abstract

partition_flow = $(call orfs,$(PARTITION_CONFIG)) WORK_HOME=$(abspath $(PARTITION_WORK)) \
  PROJECT_SDC=$(abspath $(PARTITION_SDC))

# Each stage's stamp holds its own part of the layout settings, so that a
# changed setting reruns the flow from its stage
partition_settings = $(shell sed -n '$(1)' $(PARTITION_CONFIG) | sha256sum | cut -c1-16)
PARTITION_FLOOR_SETTINGS = $(call partition_settings,1$(comma)/^# Placement/p)
PARTITION_PLACE_SETTINGS = $(call partition_settings,/^# Placement/$(comma)/^# Clock tree/p)
PARTITION_CTS_SETTINGS = $(call partition_settings,/^# Clock tree/$(comma)/^# Routing/p)
PARTITION_ROUTE_SETTINGS = $(call partition_settings,/^# Routing/$(comma)$$p)

PARTITION_FLOOR_HOOKS := flow/partition/pins.tcl flow/partition/macros.tcl \
  flow/partition/tapcell.tcl flow/partition/pdn.tcl flow/partition/floorplan_post.tcl \
  flow/common/scan_swap.tcl
PARTITION_PLACE_HOOKS := flow/partition/stitch.tcl flow/common/scan_stitch.tcl \
  flow/partition/repair.tcl
PARTITION_CTS_HOOKS := flow/partition/cts_pre.tcl flow/partition/cts_post.tcl

.PHONY: synth-partition floorplan-partition place-partition cts-partition grt-partition \
  route-partition map-partition pins-partition final-partition abstract-partition abstract-partition-early \
  check-partition gate-partition early-partition image-partition signoff-partition-design signoff-partition-bench

# Synthesis
$(eval $(call content_stamp,$(PARTITION_STAMPS)/synth.sum,$(PARTITION_RTL) $(SYNTH_SCRIPT) $(PARTITION_SDC_FILES),$(PARTITION_VT) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SYNTH_DEFINES)))

$(PARTITION_SYNTH)/$(PARTITION).v: $(PARTITION_STAMPS)/synth.sum
	@echo "synthesis: $(PARTITION)"
	@mkdir -p $(@D)
	SYNTH_CELL_LIBS="$(call asap7_ss_libs,$(PARTITION_VT))" \
	SYNTH_MACRO_LIBS="$(PARTITION_MACRO_LIBS)" \
	SYNTH_SDC=$(PARTITION_SDC) SYNTH_BLACKBOXES="" \
	  $(call synthesize,$(PARTITION),$(@D),$(PARTITION_RTL)) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h . $(@D)/counts.txt

synth-partition: $(PARTITION_SYNTH)/$(PARTITION).v

# Floorplan: outline, pins, scan flops, macros, taps and power grid
$(eval $(call content_stamp,$(PARTITION_STAMPS)/floorplan.sum,$(PARTITION_SYNTH)/$(PARTITION).v $(PARTITION_SDC_FILES) $(PARTITION_FLOOR_HOOKS),$(PARTITION_FLOOR_SETTINGS)))

$(PARTITION_RESULTS)/2_floorplan.odb: $(PARTITION_STAMPS)/floorplan.sum
	@echo "floorplan: $(PARTITION)"
	@mkdir -p $(@D)
	cp $(PARTITION_SYNTH)/$(PARTITION).v $(@D)/1_2_yosys.v
	echo "source $(abspath $(PARTITION_SDC))" > $(@D)/1_2_yosys.sdc
	$(partition_flow) do-1_synth do-floorplan

floorplan-partition: $(PARTITION_RESULTS)/2_floorplan.odb

# Placement, with the scan chains stitched after a first global placement
$(eval $(call content_stamp,$(PARTITION_STAMPS)/place.sum,$(PARTITION_RESULTS)/2_floorplan.odb $(PARTITION_PLACE_HOOKS),$(PARTITION_PLACE_SETTINGS)))

$(PARTITION_RESULTS)/3_place.odb: $(PARTITION_STAMPS)/place.sum
	@echo "placement: $(PARTITION)"
	$(partition_flow) do-place
	$(call odb_to_def,$@,$(PARTITION_BUILD)/place/$(PARTITION).def)
	$(call stage_report,$@,$(PARTITION_BUILD)/place,placement,$(PARTITION_SLOW_LIBS))

place-partition: $(PARTITION_RESULTS)/3_place.odb

# Clock tree and repair against the port budgets at the mean clock arrival
$(eval $(call content_stamp,$(PARTITION_STAMPS)/cts.sum,$(PARTITION_RESULTS)/3_place.odb $(PARTITION_CTS_HOOKS) $(PARTITION_SDC_FILES),$(PARTITION_CTS_SETTINGS)))

$(PARTITION_RESULTS)/4_cts.odb: $(PARTITION_STAMPS)/cts.sum
	@echo "clock tree: $(PARTITION)"
	$(partition_flow) do-cts
	$(call stage_report,$@,$(PARTITION_BUILD)/cts,clock tree,$(PARTITION_SLOW_LIBS))

cts-partition: $(PARTITION_RESULTS)/4_cts.odb

# Global route
$(eval $(call content_stamp,$(PARTITION_STAMPS)/grt.sum,$(PARTITION_RESULTS)/4_cts.odb,$(PARTITION_ROUTE_SETTINGS)))

$(PARTITION_RESULTS)/5_1_grt.odb: $(PARTITION_STAMPS)/grt.sum
	@echo "global route: $(PARTITION)"
	$(partition_flow) do-5_1_grt
	$(call stage_report,$@,$(PARTITION_BUILD)/grt,global route,$(PARTITION_SLOW_LIBS))

grt-partition: $(PARTITION_RESULTS)/5_1_grt.odb

# Detailed route and fill
$(eval $(call content_stamp,$(PARTITION_STAMPS)/route.sum,$(PARTITION_RESULTS)/5_1_grt.odb tools/hooks/partition_route_post.tcl \
  flow/partition/supply_vias.tcl,$(PARTITION_ROUTE_SETTINGS)))

$(PARTITION_RESULTS)/5_route.odb: $(PARTITION_STAMPS)/route.sum
	@echo "detailed route: $(PARTITION)"
	$(partition_flow) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route-partition: $(PARTITION_RESULTS)/5_route.odb

# Current map of the functional workload on the routed layout, binned into
# columns and rows of regions over the die
PARTITION_PINS := $(PARTITION_BUILD)/pins
PARTITION_MAP_REGIONS := 4 3
PARTITION_SUPPLY := 0.7
PARTITION_MAP_LIBS = $(call asap7_corner_libs,typical,$(PARTITION_VT)) $(PARTITION_MACRO_LIBS)
$(eval $(call content_stamp,$(PARTITION_STAMPS)/map.sum,$(PARTITION_RESULTS)/5_route.odb flow/partition/current_map.tcl \
  flow/constraints/$(PARTITION)_func.sdc flow/constraints/$(PARTITION)_interface.sdc,$(PARTITION_MAP_REGIONS) $(PARTITION_SUPPLY)))

$(PARTITION_PINS)/current_map.csv: $(PARTITION_STAMPS)/map.sum
	@echo "current map: $(PARTITION)"
	@mkdir -p $(@D)
	@MAP_ODB=$(abspath $(PARTITION_RESULTS)/5_route.odb) MAP_OUT=$(abspath $(@D)) MAP_LIBS="$(PARTITION_MAP_LIBS)" \
	  MAP_SDC=$(abspath flow/constraints/$(PARTITION)_func.sdc) MAP_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  MAP_REGIONS="$(PARTITION_MAP_REGIONS)" MAP_SUPPLY=$(PARTITION_SUPPLY) \
	  $(pnr_script) flow/partition/current_map.tcl > $(@D)/map.log 2>&1 || { tail -20 $(@D)/map.log; exit 1; }
	@grep "^current_map.tcl: " $(@D)/map.log

map-partition: $(PARTITION_PINS)/current_map.csv

# Supply pins cut at the top's M7 straps and shared out by the map. The
# stamp holds the lines of the top's grid script and settings that the cut
# reads, so that other changes to the top leave the partition as it is.
#
# One pin a net. Sign-off's lvs at the top traces each pin of a hardened
# block as a terminal of its own, holding all of the block's metal that the
# pin's shapes join, once for each of the four instances; every supply pin
# of a net joins the same metal. On t25's layout with p12's strap pieces,
# lvs alone peaked at 9.4 GB in 11 minutes with one pin a net, was stopped
# at its 42 GB limit after 18 minutes with 13 pins a net (one a region of the
# map, two in the busiest), and was stopped by the machine at 49 GB with 48
# (Runs, section Partition pins and sign-off memory). The region counts of
# the map no longer shape the pins; the strap pieces, cut at the top's straps,
# stay as they are.
PARTITION_PINS_PER_NET := 1
PARTITION_TOP_GRID := flow/top/pdn.tcl
PARTITION_TOP_CHANNEL := $(shell sed -n 's/^export TOP_CHANNEL_WIDTH *= *//p' flow/top/config.mk)
PARTITION_TOP_STRAPS := $(shell grep -E '^(set_voltage_domain|define_pdn_grid|add_pdn_stripe .*-layer M7)' $(PARTITION_TOP_GRID) | sha256sum | cut -c1-16)
$(eval $(call content_stamp,$(PARTITION_STAMPS)/pins.sum,$(PARTITION_RESULTS)/5_route.odb $(PARTITION_PINS)/current_map.csv \
  flow/partition/supply_pins.tcl,$(PARTITION_PINS_PER_NET) $(PARTITION_TOP_CHANNEL) $(PARTITION_TOP_STRAPS)))

$(PARTITION_RESULTS)/5_4_supply_pins.odb: $(PARTITION_STAMPS)/pins.sum
	@echo "supply pins: $(PARTITION)"
	@mkdir -p $(PARTITION_PINS)
	@PINS_ODB=$(abspath $(PARTITION_RESULTS)/5_route.odb) PINS_OUT_ODB=$(abspath $@) \
	  PINS_MAP=$(abspath $(PARTITION_PINS)/current_map.csv) PINS_TOP_GRID=$(abspath $(PARTITION_TOP_GRID)) \
	  PINS_PER_NET=$(PARTITION_PINS_PER_NET) PINS_CHANNEL=$(PARTITION_TOP_CHANNEL) PINS_REPORT=$(abspath $(PARTITION_PINS)/pins.csv) \
	  $(pnr_script) flow/partition/supply_pins.tcl > $(PARTITION_PINS)/pins.log 2>&1 || { tail -20 $(PARTITION_PINS)/pins.log; exit 1; }
	@grep "^supply_pins.tcl: " $(PARTITION_PINS)/pins.log

pins-partition: $(PARTITION_RESULTS)/5_4_supply_pins.odb

# Final database, parasitics, netlist and GDS, from the layout with its
# supply pins. The partition takes no metal fill, so that layout stands in
# for the fill step's database.
$(eval $(call content_stamp,$(PARTITION_STAMPS)/final.sum,$(PARTITION_RESULTS)/5_4_supply_pins.odb,$(PARTITION_ROUTE_SETTINGS)))

$(PARTITION_BUILD)/final/$(PARTITION).gds: $(PARTITION_STAMPS)/final.sum
	@echo "final: $(PARTITION)"
	cp $(PARTITION_RESULTS)/5_4_supply_pins.odb $(PARTITION_RESULTS)/6_1_fill.odb
	$(partition_flow) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@mkdir -p $(@D)
	cp $(PARTITION_RESULTS)/6_final.def $(@D)/$(PARTITION).def
	cp $(PARTITION_RESULTS)/6_final.v $(@D)/$(PARTITION).v
	cp $(PARTITION_RESULTS)/6_final.gds $@
	$(call stage_report,$(PARTITION_RESULTS)/6_final.odb,$(@D),final,$(PARTITION_SLOW_LIBS))

final-partition: $(PARTITION_BUILD)/final/$(PARTITION).gds

# Abstract views for the top, one Liberty file a corner
PARTITION_CORNERS := slow typical fast
partition_abstract = $(foreach corner,$(PARTITION_CORNERS),\
  ABSTRACT_ODB=$(abspath $(1)) ABSTRACT_SDC=$(abspath $(PARTITION_VIEWS_SDC)) ABSTRACT_CORNER=$(corner) \
  ABSTRACT_LIBS="$(call asap7_corner_libs,$(corner),$(PARTITION_VT)) $(PARTITION_MACRO_LIBS)" \
  ABSTRACT_OUT=$(abspath $(PARTITION_ABSTRACT)) ABSTRACT_NAME=$(PARTITION) \
  $(pnr_script) flow/common/write_abstract.tcl > $(PARTITION_ABSTRACT)/$(corner).log 2>&1 \
  || { tail -20 $(PARTITION_ABSTRACT)/$(corner).log; exit 1; };)

# The views hold the stage they were written from in source.txt; a routed
# layout's views replace those of the placement
$(eval $(call content_stamp,$(PARTITION_STAMPS)/abstract_early.sum,$(PARTITION_RESULTS)/3_place.odb $(PARTITION_VIEWS_SDC) $(PARTITION_SDC_FILES) flow/common/write_abstract.tcl))
$(eval $(call content_stamp,$(PARTITION_STAMPS)/abstract.sum,$(PARTITION_BUILD)/final/$(PARTITION).gds $(PARTITION_VIEWS_SDC) $(PARTITION_SDC_FILES) flow/common/write_abstract.tcl))

$(PARTITION_ABSTRACT)/early.done: $(PARTITION_STAMPS)/abstract_early.sum
	@echo "abstract from placement: $(PARTITION)"
	@mkdir -p $(@D)
	@$(call partition_abstract,$(PARTITION_RESULTS)/3_place.odb)
	echo "placement, $(PARTITION_RESULTS)/3_place.odb" > $(@D)/source.txt
	touch $@

$(PARTITION_ABSTRACT)/final.done: $(PARTITION_STAMPS)/abstract.sum
	@echo "abstract from the routed layout: $(PARTITION)"
	@mkdir -p $(@D)
	@$(call partition_abstract,$(PARTITION_RESULTS)/6_final.odb)
	echo "routed layout, $(PARTITION_RESULTS)/6_final.odb" > $(@D)/source.txt
	touch $@

abstract-partition-early: $(PARTITION_ABSTRACT)/early.done
abstract-partition: $(PARTITION_ABSTRACT)/final.done

# Floorplan and scan targets on the placed and the routed layout
check-partition: $(PARTITION_RESULTS)/3_place.odb $(PARTITION_RESULTS)/5_route.odb
	$(call check_targets,$(PARTITION_RESULTS)/3_place.odb,flow/partition/targets.tcl,placed,$(PARTITION_LEFS),$(PARTITION_TOP_LAYER))
	$(call check_targets,$(PARTITION_RESULTS)/5_route.odb,flow/partition/targets.tcl,routed,$(PARTITION_LEFS),$(PARTITION_TOP_LAYER))

# The flow's result: constraints, supply, routing, router violations and slack
gate-partition: $(PARTITION_RESULTS)/5_route.odb
	GATE_NAME=$(PARTITION) GATE_ODB=$(abspath $<) GATE_PENDING=signoff/pending \
	GATE_SLOW_LIBS="$(PARTITION_SLOW_LIBS)" GATE_FAST_LIBS="$(PARTITION_FAST_LIBS)" \
	GATE_DRC=$(abspath $(PARTITION_WORK)/reports/asap7/$(PARTITION)/base/5_route_drc.rpt) \
	  $(pnr_script) flow/common/check_flow.tcl

# Sign-off of the constraints and taps on the placed layout
early-partition: $(PARTITION_RESULTS)/3_place.odb
	$(SIGNOFF) run signoff/$(PARTITION).toml --early $(PARTITION_BUILD)/place/$(PARTITION).def \
	  --out build/signoff/$(PARTITION).early -j $(THREADS)

# Sign-off of the lock, the design description and the bench
signoff-partition-design:
	$(SIGNOFF) run signoff/$(PARTITION).toml --only lock,design --out build/signoff/$(PARTITION).design -j $(THREADS)

signoff-partition-bench:
	$(SIGNOFF) run signoff/$(PARTITION).toml --only lock,design,bench --out build/signoff/$(PARTITION).bench -j $(THREADS)

# Pictures of the placed and the routed layout
image-partition: $(PARTITION_RESULTS)/3_place.odb
	$(call def_to_image,$(PARTITION_BUILD)/place/$(PARTITION).def,$(PARTITION_BUILD)/place/$(PARTITION).png,$(PARTITION_LEFS))
	@if [ -f $(PARTITION_BUILD)/final/$(PARTITION).def ]; then \
	  $(call def_to_image,$(PARTITION_BUILD)/final/$(PARTITION).def,$(PARTITION_BUILD)/final/$(PARTITION).png,$(PARTITION_LEFS)); fi
