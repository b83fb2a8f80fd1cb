# Equivalence of each level's last netlist with its RTL

EQUIV_BUILD := build/equiv
EQUIV_PYTHON ?= python3 -B
EQUIV_PROVE := bash tools/equiv/prove.sh
export EQUIV_THREADS ?= 4
export EQUIV_WALL_S ?= 1200
export EQCHECK

# Netlists. The top is proved on its final netlist once its flow writes
# one, and on its synthesized netlist until then.
EQUIV_PARTITION_NETLIST ?= $(PARTITION_BUILD)/final/$(PARTITION).v
EQUIV_TOP_FINAL ?= $(TOP_BUILD)/final/$(TOP).v
EQUIV_TOP_NETLIST ?= $(or $(wildcard $(EQUIV_TOP_FINAL)),$(TOP_SYNTH)/$(TOP).v)
EQUIV_TOP_PARTITIONS := 4

# Bad input: the output buffer of upd_valid turned into an inverter. A
# changed sum gate in the datapath took the proof 963 s to find at six
# threads, and this one took 9 s at four, both on the netlist of run p7. The
# gate is found from its port, because gate and net names change from one
# layout run to the next.
EQUIV_BAD_DRIVER ?= upd_valid
EQUIV_BAD_GATE ?= BUF
EQUIV_BAD_SWAP ?= INV

# Slow corner of each level's flavours, then its macros
EQUIV_PARTITION_LIBS = $(call asap7_ss_libs,$(PARTITION_VT)) $(PARTITION_MACRO_LIBS)
EQUIV_TOP_LIBS = $(call asap7_ss_libs,$(TOP_VT)) $(TOP_MACRO_LIBS)

# Write a level's reference without its scan outputs, as synthesis reads
# the RTL: $(call equiv_reference,FOLDER,TOP,LIBS,FILES,OPTIONS)
define equiv_reference
@rm -rf $(1) && mkdir -p $(1)/in
@echo "$@: reference of $(2) from $(words $(4)) RTL files"
@$(GATESYN) ref --top $(2) $(foreach lib,$(3),--lib $(lib)) $(foreach define,$(SYNTH_DEFINES),-D $(define)) \
  --remove-port scan_out $(5) --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(4) > $(1)/reference.log 2>&1 \
  || { tail -20 $(1)/reference.log; exit 1; }
endef

# Copy the partition's netlist without its scan outputs: $(call equiv_partition_copy,FOLDER,NETLIST)
define equiv_partition_copy
@echo "$@: netlist $(2)"
@$(EQUIV_PYTHON) tools/equiv/drop_ports.py $(2) --top $(PARTITION) --port scan_out -o $(1)/in/net.v
endef

.PHONY: equiv-partition equiv-partition-bad equiv-top test-equiv

# The partition's final netlist in functional mode
equiv-partition: $(PARTITION_BUILD)/final/$(PARTITION).gds
	$(call equiv_reference,$(EQUIV_BUILD)/$(PARTITION),$(PARTITION),$(EQUIV_PARTITION_LIBS),$(PARTITION_RTL))
	$(call equiv_partition_copy,$(EQUIV_BUILD)/$(PARTITION),$(EQUIV_PARTITION_NETLIST))
	@$(EQUIV_PROVE) $(EQUIV_BUILD)/$(PARTITION) tools/equiv/partition.yaml $(EQUIV_PARTITION_LIBS) \
	  || { echo "$@: the partition's netlist was not proved equal to its RTL"; exit 1; }
	@echo "$@: the partition's netlist equals its RTL"

# The same proof on a netlist with one gate changed must find the difference
equiv-partition-bad: $(PARTITION_BUILD)/final/$(PARTITION).gds
	$(call equiv_reference,$(EQUIV_BUILD)/$(PARTITION)_bad,$(PARTITION),$(EQUIV_PARTITION_LIBS),$(PARTITION_RTL))
	$(call equiv_partition_copy,$(EQUIV_BUILD)/$(PARTITION)_bad,$(EQUIV_PARTITION_NETLIST))
	@$(EQUIV_PYTHON) tools/equiv/swap_gate.py $(EQUIV_BUILD)/$(PARTITION)_bad/in/net.v \
	  --driver-of $(EQUIV_BAD_DRIVER) --from $(EQUIV_BAD_GATE) --to $(EQUIV_BAD_SWAP) \
	  $(foreach lib,$(EQUIV_PARTITION_LIBS),--lib $(lib)) -o $(EQUIV_BUILD)/$(PARTITION)_bad/in/net.v
	@$(EQUIV_PROVE) $(EQUIV_BUILD)/$(PARTITION)_bad tools/equiv/partition.yaml $(EQUIV_PARTITION_LIBS); status=$$?; \
	if [ $$status -ne 1 ]; then echo "$@: the proof exited $$status on the changed netlist, not 1"; exit 1; fi
	@echo "$@: the proof found the changed gate, as it must"

# The top with the partitions as black boxes. The RTL ties the partitions'
# scan inputs low, so the copy of the netlist does too; the partition's own
# proof shows that they are not read in functional mode.
equiv-top: $(EQUIV_TOP_NETLIST)
	@if [ "$(EQUIV_TOP_NETLIST)" != "$(EQUIV_TOP_FINAL)" ]; then \
	  echo "$@: no final netlist at $(EQUIV_TOP_FINAL) yet, so the synthesized netlist is proved"; fi
	$(call equiv_reference,$(EQUIV_BUILD)/$(TOP),$(TOP),$(EQUIV_TOP_LIBS),$(TOP_RTL) $(filter %/$(PARTITION).sv,$(PARTITION_RTL)),--blackbox $(PARTITION))
	@echo "$@: netlist $(EQUIV_TOP_NETLIST)"
	@$(EQUIV_PYTHON) tools/equiv/drop_ports.py $(EQUIV_TOP_NETLIST) --top $(TOP) --port scan_out \
	  -o $(EQUIV_BUILD)/$(TOP)/in/scan.v
	@$(EQUIV_PYTHON) tools/equiv/tie_pins.py $(EQUIV_BUILD)/$(TOP)/in/scan.v --boxes $(EQUIV_BUILD)/$(TOP)/in/ref.v.boxes \
	  --cell $(PARTITION) --pin scan_in --instances $(EQUIV_TOP_PARTITIONS) -o $(EQUIV_BUILD)/$(TOP)/in/net.v
	@rm $(EQUIV_BUILD)/$(TOP)/in/scan.v
	@$(EQUIV_PROVE) $(EQUIV_BUILD)/$(TOP) tools/equiv/top.yaml $(EQUIV_TOP_LIBS) \
	  || { echo "$@: the top's netlist was not proved equal to its RTL"; exit 1; }
	@echo "$@: the top's netlist equals its RTL"

test-equiv: equiv-partition equiv-partition-bad equiv-top
