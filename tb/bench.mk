# Testbench runs: make bench, or make bench-run TEST=workload SEED=1
BENCH_DIR := build/tb
BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
BENCH_TOP ?= tb/fde_tb.sv
BENCH_RTL ?= $(filter-out rtl/fde_pkg.sv,$(wildcard rtl/*.sv))
BENCH_FILES := rtl/fde_pkg.sv model/fde_model.sv $(BENCH_RTL) $(BENCH_CELLS) \
  $(BENCH_KIT)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(BENCH_KIT)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(BENCH_KIT)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(BENCH_TOP)
BENCH_TESTS := workload reset_core reset_all sync contexts tx_phase registers limits
BENCH_THREADS ?= 8
TEST ?= workload
SEED ?= 1

.PHONY: bench bench-build bench-run FORCE

bench-build: $(BENCH_DIR)/obj/fde_tb

# The file list is kept so that a change of sources, not only of their dates, rebuilds the bench.
$(BENCH_DIR)/files.txt: FORCE
	@mkdir -p $(BENCH_DIR)
	@echo $(BENCH_FILES) | cmp -s - $@ || echo $(BENCH_FILES) > $@

$(BENCH_DIR)/obj/fde_tb: $(BENCH_FILES) tb/fde_tb_tests.svh $(BENCH_DIR)/files.txt
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -Itb \
	  --top-module fde_tb --Mdir $(BENCH_DIR)/obj -o fde_tb -j $(BENCH_THREADS) $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; false)

bench-run: bench-build
	$(BENCH_DIR)/obj/fde_tb +test=$(TEST) +seed=$(SEED) +period_ns=8 | tee $(BENCH_DIR)/$(TEST).log

bench: bench-build
	@for test in $(BENCH_TESTS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/fde_tb +test=$$test +seed=$(SEED) +period_ns=8 > $(BENCH_DIR)/$$test.log 2>&1; \
	  end=$$(date +%s.%N); \
	  printf '%-14s %-12s %6.2f s\n' $$test "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$test.log | tail -1)" \
	    $$(echo "$$end - $$start" | bc); \
	done
