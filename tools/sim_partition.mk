# Partition testbench in the Poppy simulator

PARTITION_BENCH_FILES := tests/partition/bench.f
PARTITION_BENCH_OUT := build/part_rtl/sim
PARTITION_SEED ?= 1

.PHONY: test-partition test-partition-lanes2 test-partition-lanes1

test-partition: test-partition-lanes2 test-partition-lanes1

# The bench prints "N passed, N failed" last. A run passes only when it
# exits 0 and that line shows no failure.
test-partition-lanes2 test-partition-lanes1: test-partition-lanes%:
	@mkdir -p $(PARTITION_BENCH_OUT)
	poppy sim -f $(PARTITION_BENCH_FILES) --top hb_partition_tb --seed $(PARTITION_SEED) --threads 4 \
	  +define+HB_LANES=$* +seed=$(PARTITION_SEED) > $(PARTITION_BENCH_OUT)/lanes$*.log 2>&1; \
	  status=$$?; tail -n 12 $(PARTITION_BENCH_OUT)/lanes$*.log; \
	  test $$status -eq 0 && tail -n 1 $(PARTITION_BENCH_OUT)/lanes$*.log | grep -Eq '^[0-9]+ passed, 0 failed$$'
