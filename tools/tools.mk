# Tool commands and options

# Threads of every synthesis, layout and sign-off run
THREADS ?= 6
export THREADS
export OMP_NUM_THREADS := $(THREADS)

# Synthesis
GATESYN ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
export SYNTH_EFFORT ?= medium
export SYNTH_DEFINES ?=

# Flops without a scan twin, latches and the cells that layout adds itself
export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*

# Liberty of the kit for a corner (slow, typical, fast) and flavours (LVT RVT SLVT)
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
asap7_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
asap7_corner_libs = $(foreach vt,$(2),$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_$(call asap7_corner,$(1))_nldm_211120.lib.gz INVBUF_$(vt)_$(call asap7_corner,$(1))_nldm_220122.lib.gz \
  OA_$(vt)_$(call asap7_corner,$(1))_nldm_211120.lib.gz SEQ_$(vt)_$(call asap7_corner,$(1))_nldm_220123.lib \
  SIMPLE_$(vt)_$(call asap7_corner,$(1))_nldm_211120.lib.gz))
asap7_ss_libs = $(call asap7_corner_libs,slow,$(1))

# Run a synthesis: $(call synthesize,LEVEL,OUT_DIR,RTL_FILES)
synthesize = $(GATESYN) --run-record $(2)/run.json $(SYNTH_SCRIPT) $(1) $(2) $(3)

# Sign-off's port budget helper, which the constraints read
SIGNOFF ?= signoff
export SIGNOFF_SDC_DIR := $(abspath $(dir $(realpath $(shell command -v $(SIGNOFF))))..)
export SIGNOFF_SDC_HELPER := $(SIGNOFF_SDC_DIR)/sdc.tcl

# Layout: the stock flow, with laypnr in place of openroad
LAYPNR ?= $(shell command -v laypnr)
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(1)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)

# Layout scripts of the project, run in the same tool
pnr_script = $(LAYPNR) -exit -no_splash -threads $(THREADS)

# The top's clock tree: sink clustering, clock net repair, and the late
# latency that the stream port registers are given built as skew
export TOP_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -latency_as_skew

# Pictures and DEF reading: open OpenROAD, which cannot read laypnr's databases
OPENROAD_VIEW ?= openroad
view_script = QT_QPA_PLATFORM=offscreen $(OPENROAD_VIEW) -exit -no_splash

# Simulation and equivalence
POPPY ?= poppy
EQCHECK ?= eqcheck

# Commands that the build needs
TOOL_COMMANDS := $(GATESYN) laypnr $(POPPY) $(EQCHECK) $(SIGNOFF) $(OPENROAD_VIEW) klayout
