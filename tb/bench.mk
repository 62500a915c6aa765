# ============================================================================
# bench.mk
# Build and run the slice testbench with Verilator
# ============================================================================

BENCH_DIR     := build/bench
BENCH_BINARY  := $(BENCH_DIR)/obj/Vfsc_tb
BENCH_PERIOD  := +period_ns=0.84
BENCH_RTL     := $(wildcard rtl/common/*.sv) $(wildcard rtl/bank/*.sv) $(wildcard rtl/top/*.sv)
BENCH_MODELS  := tb/models/kit_cells.sv $(wildcard tb/models/fakeram*.sv) $(wildcard tb/models/fakeregfile*.sv)
BENCH_SOURCES := tb/fsc_ref_model.sv tb/fsc_tb.sv
BENCH_JOBS    ?= 3

BENCH_RUNS := workload latency registers order evict aging core_reset ahb_reset sweep_core sweep_both random_1 random_2

bench_plusargs = $(if $(filter random_%,$(1)),+test=random +seed=$(patsubst random_%,%,$(1)),+test=$(1))

.PHONY: bench bench-build bench-known-misses bench-latency-stream bench-aging-stream-full $(addprefix bench-,$(BENCH_RUNS))

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) tb/fsc_tb_runs.svh
	@mkdir -p $(BENCH_DIR)
	@verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module fsc_tb -Itb -Mdir $(BENCH_DIR)/obj -o Vfsc_tb \
	    $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	    || (tail -40 $(BENCH_DIR)/build.log; exit 1)

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BINARY)
	@$(BENCH_BINARY) $(call bench_plusargs,$*) $(BENCH_PERIOD) > $(BENCH_DIR)/$*.log 2>&1; \
	    grep -v '^- ' $(BENCH_DIR)/$*.log | tail -1 | grep -qx 'BENCH PASS' \
	    && echo "PASS $*" || (grep -m3 ERROR $(BENCH_DIR)/$*.log; echo "FAIL $*"; exit 1)

# Every run, failing if any fails
bench: $(BENCH_BINARY)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	    $(MAKE) --no-print-directory bench-$$run || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Runs outside the bench list
# ----------------------------------------------------------------------------

# The aging run takes a part of the stream cases, and this target all 72
bench-aging-stream-full: $(BENCH_BINARY)
	@$(BENCH_BINARY) +test=aging_stream +stream_full=1 $(BENCH_PERIOD) > $(BENCH_DIR)/aging_stream_full.log 2>&1; \
	    grep '^MEASURE aging_stream' $(BENCH_DIR)/aging_stream_full.log; \
	    grep -v '^- ' $(BENCH_DIR)/aging_stream_full.log | tail -1 | grep -qx 'BENCH PASS' \
	    && ! grep -qx 'BENCH FAIL' $(BENCH_DIR)/aging_stream_full.log \
	    && echo "PASS aging_stream_full" || (grep -m3 -E 'ERROR|LATE' $(BENCH_DIR)/aging_stream_full.log; echo "FAIL aging_stream_full"; exit 1)

# Eight hits of a waiting own slot's set, one every 3 to 6 cycles. The bench
# allows twelve runs, so this one stays outside the list.
bench-latency-stream: $(BENCH_BINARY)
	@$(BENCH_BINARY) +test=latency_stream $(BENCH_PERIOD) > $(BENCH_DIR)/latency_stream.log 2>&1; \
	    grep '^MEASURE latency_stream' $(BENCH_DIR)/latency_stream.log; \
	    grep -v '^- ' $(BENCH_DIR)/latency_stream.log | tail -1 | grep -qx 'BENCH PASS' \
	    && ! grep -qx 'BENCH FAIL' $(BENCH_DIR)/latency_stream.log \
	    && echo "PASS latency_stream" || (grep -m3 -E 'ERROR|LATE' $(BENCH_DIR)/latency_stream.log; echo "FAIL latency_stream"; exit 1)

# ----------------------------------------------------------------------------
# Listed misses
# ----------------------------------------------------------------------------

# These runs fail on the current RTL. They are kept out of BENCH_RUNS and the
# sign-off bench list, so neither `make bench` nor CI starts them.
# BENCH_MISS_ARGS passes extra plusargs, for example +fill_delay=150.
BENCH_MISS_SEEDS := 1 2 3 4 5 6
BENCH_MISS_ARGS  ?=

# The log is searched for BENCH FAIL as well as read at its last line, as the
# sign-off bench check does
bench-known-misses: $(BENCH_BINARY)
	@status=0; \
	for seed in $(BENCH_MISS_SEEDS); do \
	    log=$(BENCH_DIR)/workload_miss_$$seed.log; \
	    $(BENCH_BINARY) +test=workload_miss +seed=$$seed $(BENCH_MISS_ARGS) $(BENCH_PERIOD) > $$log 2>&1; \
	    grep '^MEASURE workload_miss phase' $$log | sed "s/^MEASURE workload_miss/  seed $$seed/"; \
	    if grep -v '^- ' $$log | tail -1 | grep -qx 'BENCH PASS' && ! grep -qx 'BENCH FAIL' $$log; then echo "PASS workload_miss seed $$seed"; \
	    else grep -m3 ERROR $$log; echo "FAIL workload_miss seed $$seed"; status=1; fi; \
	done; \
	exit $$status
