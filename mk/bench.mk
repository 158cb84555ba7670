BENCH_DIR := build/bench
BENCH_BIN := $(BENCH_DIR)/Vlfib_tb
BENCH_RTL := rtl/lfib_pkg.sv $(filter-out rtl/lfib_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := $(sort $(wildcard tb/models/*.sv))
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_MODELS) tb/lfib_tb_pkg.sv tb/lfib_tb.sv
BENCH_JOBS ?= 8

# one word per run, with commas between its plusargs
BENCH_RUNS := test=workload test=vectors test=forwarding test=secded test=replace test=corners \
              test=core_reset test=core_reset,seed=2 test=fabric_reset test=both_resets,seed=1 \
              test=both_resets,seed=2 test=staging \
              test=power_on,seed=1,verilator+rand+reset+2,verilator+seed+11 \
              test=power_on,seed=2,verilator+rand+reset+2,verilator+seed+12 test=reset_sweep

.PHONY: bench bench-one bench-build

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_SOURCES) mk/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module lfib_tb -j $(BENCH_JOBS) --Mdir $(BENCH_DIR)/obj -o ../Vlfib_tb \
	  $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

# a run passes only when its last line is BENCH PASS; lines that start with '- ' are the simulator's own
bench: $(BENCH_BIN)
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$args +period_ns=1 > $(BENCH_DIR)/$$run.log 2>&1; \
	  last=$$(grep -v "^- " $(BENCH_DIR)/$$run.log | tail -n 1); \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" $(BENCH_DIR)/$$run.log; then \
	    printf "%-26s PASS %6.2f s\n" $$run $$seconds; \
	  else \
	    printf "%-26s FAIL %6.2f s  (%s)\n" $$run $$seconds $(BENCH_DIR)/$$run.log; failed=1; \
	  fi; \
	done; \
	printf "all runs %.2f s\n" $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed

bench-one: $(BENCH_BIN)
	@test -n "$(RUN)" || { echo "usage: make bench-one RUN=test=NAME[,seed=N]"; exit 2; }
	$(BENCH_BIN) +$$(echo $(RUN) | sed 's/,/ +/g') +period_ns=1 | tee $(BENCH_DIR)/$(RUN).log; \
	test "$$(grep -v '^- ' $(BENCH_DIR)/$(RUN).log | tail -n 1)" = "BENCH PASS"
