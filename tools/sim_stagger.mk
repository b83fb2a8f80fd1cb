# Stagger loop simulation in Poppy
#
# make -f tools/sim_stagger.mk test-stagger    (from the repository root)

STAGGER_BUILD   ?= build/clock/stagger
STAGGER_CORNERS ?= SS FF SS_WIRE FF_WIRE
STAGGER_THREADS ?= 1

STAGGER_SOURCES := \
  tests/stagger/tb_stagger.sv \
  $(sort $(wildcard rtl/clock/*.sv)) \
  tests/cells/INVx1_ASAP7_75t_R.sv \
  tests/cells/NAND2x1_ASAP7_75t_R.sv \
  tests/cells/NAND2x2_ASAP7_75t_R.sv \
  tests/cells/BUFx4_ASAP7_75t_R.sv \
  tests/cells/DFFHQNx1_ASAP7_75t_R.sv

STAGGER_LOGS := $(STAGGER_CORNERS:%=$(STAGGER_BUILD)/%.log)

.PHONY: test-stagger
test-stagger: $(STAGGER_LOGS)
	@for corner in $(STAGGER_CORNERS); do \
	  grep -h "window ends on tap" $(STAGGER_BUILD)/$$corner.log | sed "s/^ */stagger: $$corner, /"; done
	@awk '/^[0-9]+ passed, [0-9]+ failed$$/ { p += $$1; f += $$3; n++ } \
	  END { if (n != $(words $(STAGGER_CORNERS))) { print "stagger: a corner gave no result line"; exit 1 } \
	        printf "stagger, all corners: %d passed, %d failed\n", p, f; exit (f > 0) }' $(STAGGER_LOGS)

# The bench must end with its own result line, and the simulator must exit 0.
$(STAGGER_BUILD)/%.log: $(STAGGER_SOURCES) tools/sim_stagger.mk
	@mkdir -p $(STAGGER_BUILD)
	@echo "stagger: corner $*"
	@poppy sim $(STAGGER_SOURCES) --top tb_stagger --timescale 1ps/10fs \
	  --threads $(STAGGER_THREADS) --build-threads $(STAGGER_THREADS) -D CORNER_$* > $@.part 2>&1; \
	  status=$$?; cat $@.part; \
	  if [ $$status -ne 0 ]; then echo "stagger: corner $* exited $$status"; exit 1; fi; \
	  tail -n 1 $@.part | grep -Eq '^[0-9]+ passed, 0 failed$$' || { echo "stagger: corner $* has no clean result line"; exit 1; }; \
	  mv $@.part $@
