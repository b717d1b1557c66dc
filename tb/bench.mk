# Testbench runs: make bench, or make bench-run TEST=workload SEED=1
BENCH_DIR := build/tb
BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
BENCH_TOP ?= tb/fde_tb.sv
BENCH_PKG ?= rtl/fde_pkg.sv
BENCH_RTL ?= $(filter-out rtl/fde_pkg.sv,$(wildcard rtl/*.sv))
BENCH_FILES := $(BENCH_PKG) model/fde_model.sv $(BENCH_RTL) $(BENCH_CELLS) \
  $(BENCH_KIT)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(BENCH_KIT)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(BENCH_KIT)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(BENCH_TOP)
BENCH_TESTS := workload reset_core reset_all sync contexts tx_phase registers limits reset_sweep uplink_start \
  rx_arming tx_realign
BENCH_THREADS ?= 8
TEST ?= workload
SEED ?= 1

# Runs that start from a random state. Sign-off gives these the same options, with its own
# simulator seed; here each run takes its own.
BENCH_RANDOM := reset_all contexts registers limits reset_sweep
bench_start = $(if $(filter $(1),$(BENCH_RANDOM)),+verilator+rand+reset+2 +verilator+seed+$(2))
bench_index = $(strip $(foreach i,1 2 3 4 5 6 7 8 9 10 11 12,$(if $(filter $(1),$(word $(i),$(BENCH_TESTS))),$(i))))

.PHONY: bench bench-build bench-run reset-sweep reset-sweep-bad rtd-offset0 rtd-offset0-bad FORCE

bench-build: $(BENCH_DIR)/obj/fde_tb

# The file list is kept so that a change of sources, not only of their dates, rebuilds the bench.
$(BENCH_DIR)/files.txt: FORCE
	@mkdir -p $(BENCH_DIR)
	@echo $(BENCH_FILES) | cmp -s - $@ || echo $(BENCH_FILES) > $@

# The build options follow those of sign-off, so that run times compare, and add the runs of the
# sweeps (BENCH_SWEEPS), which the sign-off bench leaves out. A bench that runs none of them can
# leave them out too (BENCH_DEFINES empty), which saves most of its build time.
BENCH_DEFINES ?= -DBENCH_SWEEPS
$(BENCH_DIR)/obj/fde_tb: $(BENCH_FILES) tb/fde_tb_tests.svh $(BENCH_DIR)/files.txt
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL $(BENCH_DEFINES) -Itb \
	  --x-assign unique --output-groups $(BENCH_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module fde_tb --Mdir $(BENCH_DIR)/obj -o fde_tb -j $(BENCH_THREADS) $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; false)

bench-run: bench-build
	$(BENCH_DIR)/obj/fde_tb +test=$(TEST) +seed=$(SEED) $(call bench_start,$(TEST),$(SEED)) +period_ns=8 \
	  | tee $(BENCH_DIR)/$(TEST).log

bench: bench-build
	@$(foreach test,$(BENCH_TESTS),start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/fde_tb +test=$(test) +seed=$(SEED) $(call bench_start,$(test),$(call bench_index,$(test))) \
	    +period_ns=8 > $(BENCH_DIR)/$(test).log 2>&1; \
	  end=$$(date +%s.%N); \
	  printf '%-14s %-12s %6.2f s\n' $(test) "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$(test).log | tail -1)" \
	    $$(echo "$$end - $$start" | bc);)

# FULL RESET SWEEP
# Every step of the receive, core and transmit sweeps, as three runs side by side. It fails when
# any run does not end in BENCH PASS, unless signoff/pending lists it as bench-reset-sweep.
SWEEP_PARTS := rx core tx

reset-sweep: bench-build
	@start=$$(date +%s); \
	$(foreach part,$(SWEEP_PARTS),$(BENCH_DIR)/obj/fde_tb +test=reset_sweep +sweep=full +part=$(part) +seed=$(SEED) \
	  +verilator+rand+reset+2 +verilator+seed+$(SEED) +period_ns=8 > $(BENCH_DIR)/sweep_$(part).log 2>&1 &) \
	wait; \
	status=0; \
	for part in $(SWEEP_PARTS); do \
	  result="$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/sweep_$$part.log | tail -1)"; \
	  printf '%-6s %-24s %s\n' $$part "$${result:-no verdict}" "$$(grep -h 'reset sweep' $(BENCH_DIR)/sweep_$$part.log)"; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; \
	echo "reset sweep took $$(( $$(date +%s) - start )) s"; \
	listed=$$(grep -c '^bench-reset-sweep ' signoff/pending); \
	if [ $$status -ne 0 ] && [ $$listed -gt 0 ]; then echo "PENDING bench-reset-sweep: listed in signoff/pending"; status=0; \
	elif [ $$status -eq 0 ] && [ $$listed -gt 0 ]; then echo "FAIL bench-reset-sweep: passes, but signoff/pending lists it"; status=1; fi; \
	exit $$status

# The sample sweep must fail on the frozen RTL of releases 1.0 and 1.1, whose false round-trip
# stamp after a receive reset (design review, row 24) it meets: RTD read with its valid bit set
# after a receive reset, where the pins give another count or no stamp. Build this bench from the frozen RTL for it
# (BENCH_RTL and BENCH_DIR, as make bench-sweeps does).
reset-sweep-bad: bench-build
	@$(BENCH_DIR)/obj/fde_tb +test=reset_sweep +seed=$(SEED) +verilator+rand+reset+2 +verilator+seed+$(SEED) \
	  +period_ns=8 > $(BENCH_DIR)/sweep_bad.log 2>&1; \
	if grep -q '^BENCH PASS' $(BENCH_DIR)/sweep_bad.log; then echo "reset sweep passed the frozen RTL"; exit 1; fi; \
	grep -m 3 -E 'ERROR .*receive reset .* RTD reads [89a-f]' $(BENCH_DIR)/sweep_bad.log || { tail -n 5 $(BENCH_DIR)/sweep_bad.log; \
	  echo "reset sweep failed, but not on a false round-trip stamp"; exit 1; }

# ROUND-TRIP DELAY AT BIT OFFSET 0
# RTD missed the one-word bound with the comma at bit offset 0 (design review, row 25) until the
# aligner fix of release 1.1. The run fails on any error unless signoff/pending lists it under
# bench-rtd-offset0, and fails when it passes while still listed. Its bad case runs the bench of
# the frozen RTL of releases 1.0 and 1.1, where RTD reads one word low at bit offset 0.
rtd-offset0: bench-build
	@$(BENCH_DIR)/obj/fde_tb +test=tx_phase +seed=$(SEED) +rtd_offset=0 +period_ns=8 > $(BENCH_DIR)/rtd_offset0.log 2>&1; \
	result="$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/rtd_offset0.log | tail -1)"; \
	grep -E 'RTD [0-9]+ words|RTD is' $(BENCH_DIR)/rtd_offset0.log; \
	others=$$(grep 'ERROR' $(BENCH_DIR)/rtd_offset0.log | grep -vc 'RTD'); \
	listed=$$(grep -c '^bench-rtd-offset0 ' signoff/pending); \
	if [ "$$result" = "BENCH PASS" ] && [ $$listed -eq 0 ]; then echo "PASS bench-rtd-offset0"; \
	elif [ "$$result" = "BENCH PASS" ]; then echo "FAIL bench-rtd-offset0: passes, but signoff/pending lists it"; exit 1; \
	elif [ $$listed -gt 0 ] && [ $$others -eq 0 ] && [ -n "$$result" ]; then echo "PENDING bench-rtd-offset0: RTD off by more than one word"; \
	else echo "FAIL bench-rtd-offset0: $${result:-no verdict}, $$others other errors"; exit 1; fi

rtd-offset0-bad: bench-build
	@$(BENCH_DIR)/obj/fde_tb +test=tx_phase +seed=$(SEED) +rtd_offset=0 +period_ns=8 > $(BENCH_DIR)/rtd_offset0_bad.log 2>&1; \
	if grep -q '^BENCH PASS' $(BENCH_DIR)/rtd_offset0_bad.log; then echo "RTD at bit offset 0 passed the frozen RTL"; exit 1; fi; \
	grep -m 3 -E 'ERROR .*RTD is [0-9]+ words' $(BENCH_DIR)/rtd_offset0_bad.log || { tail -n 5 $(BENCH_DIR)/rtd_offset0_bad.log; \
	  echo "RTD at bit offset 0 failed, but not on the RTD count"; exit 1; }

# RUNS OF THE MENDS OF 2.1
# Build this bench from the RTL of release 2.0 with the simulated synchronizer route (BENCH_RTL,
# BENCH_PKG and BENCH_DIR, as make bench-sweeps does). Each run that came with a mend must fail
# there on every fault that it covers, so each run raises the error limit and every listed
# message must appear.
MENDS_CASES := uplink_start rx_arming tx_realign
mends_faults_uplink_start := 'samples left .* off DELAY' 'hop delay into link .* moved' 'sent the container of basic frame'
mends_faults_rx_arming := 'was not released within' 'LINK_STATUS is .* after rx_rst1_n fell'
mends_faults_tx_realign := 'control word Z.64 is' 'RTD reads .* at the fourth core_clk edge'

mends-bad: bench-build
	@status=0; \
	$(foreach test,$(MENDS_CASES),$(BENCH_DIR)/obj/fde_tb +test=$(test) +seed=$(SEED) +error_limit=100 +period_ns=8 \
	  > $(BENCH_DIR)/$(test)_bad.log 2>&1; \
	if grep -q '^BENCH PASS' $(BENCH_DIR)/$(test)_bad.log; then echo "FAIL $(test) passed the RTL of 2.0"; status=1; fi; \
	for fault in $(mends_faults_$(test)); do \
	  if grep -m 1 -E "ERROR .*$$fault" $(BENCH_DIR)/$(test)_bad.log; then :; \
	  else echo "FAIL $(test) on the RTL of 2.0 did not show: $$fault"; status=1; fi; \
	done;) \
	exit $$status

# HOP DELAY ACROSS BRING-UPS
# test=uplink_start, with its second bring-up, the whole run moved against the
# free-running clocks in 20 steps of 70 ns. A step fails when a hop's delay moves at a re-enable
# or at the second bring-up.
# The target fails on any failed step unless signoff/pending lists bench-hop-bringup, and fails
# when every step passes while it is still listed.
HOP_SHIFTS := 0 70 140 210 280 350 420 490 560 630 700 770 840 910 980 1050 1120 1190 1260 1330

hop-bringup: bench-build
	@start=$$(date +%s); \
	echo $(HOP_SHIFTS) | tr ' ' '\n' | xargs -P 4 -I SHIFT sh -c '$(BENCH_DIR)/obj/fde_tb +test=uplink_start \
	  +seed=$(SEED) +start_shift_ns=SHIFT +period_ns=8 > $(BENCH_DIR)/hop_shift_SHIFT.log 2>&1'; \
	moved=0; other=0; \
	for shift in $(HOP_SHIFTS); do \
	  log=$(BENCH_DIR)/hop_shift_$$shift.log; \
	  result="$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)"; \
	  if grep -q 'hop delay into link .* moved' $$log; then moved=$$((moved + 1)); grep -m 1 'hop delay into link .* moved' $$log; fi; \
	  if [ "$$result" != "BENCH PASS" ] && [ $$(grep ERROR $$log | grep -vc 'hop delay into link .* moved') -gt 0 -o -z "$$result" ]; then \
	    other=$$((other + 1)); echo "shift $$shift ns: $${result:-no verdict}"; grep -m 3 ERROR $$log; fi; \
	done; \
	echo "hop bring-up: $$moved of $(words $(HOP_SHIFTS)) shifts moved a hop delay, $$other failed otherwise, $$(( $$(date +%s) - start )) s"; \
	listed=$$(grep -c '^bench-hop-bringup ' signoff/pending); \
	if [ $$other -gt 0 ]; then echo "FAIL bench-hop-bringup: runs failed on other checks"; exit 1; \
	elif [ $$moved -gt 0 ] && [ $$listed -gt 0 ]; then echo "PENDING bench-hop-bringup: listed in signoff/pending"; \
	elif [ $$moved -gt 0 ]; then echo "FAIL bench-hop-bringup"; exit 1; \
	elif [ $$listed -gt 0 ]; then echo "FAIL bench-hop-bringup: passes, but signoff/pending lists it"; exit 1; \
	else echo "PASS bench-hop-bringup"; fi

# HOP DELAY AFTER A RE-ARM
# The four parts of test=hop_rearm side by side: a hop delay kept at later enables after a
# TMG_CTRL re-arm (1a, 1b) and after a transmit alignment off the core count (3), and a hop-fed
# context that neither underflows nor misses a sample after a re-arm (2). The target fails unless
# every part ends in BENCH PASS. Its bad case runs the bench of the RTL of release 2.2 (BENCH_RTL,
# BENCH_PKG and BENCH_DIR, as make bench-sweeps does), where every part must fail on its own check,
# so each run raises the error limit.
HOP_REARM_PARTS := 1a 1b 2 3
hop_rearm_fault_1a := part 1a: hop delay from link .* moved after
hop_rearm_fault_1b := part 1b: hop delay from link .* moved after
hop_rearm_fault_2 := part 2: after the re-arm .* underflowed and carried
hop_rearm_fault_3 := part 3: hop delay from link .* moved after

.PHONY: hop-rearm hop-rearm-bad

hop-rearm: bench-build
	@start=$$(date +%s); \
	$(foreach part,$(HOP_REARM_PARTS),$(BENCH_DIR)/obj/fde_tb +test=hop_rearm +part=$(part) +seed=$(SEED) +period_ns=8 \
	  > $(BENCH_DIR)/hop_rearm_$(part).log 2>&1 &) \
	wait; \
	status=0; \
	for part in $(HOP_REARM_PARTS); do \
	  log=$(BENCH_DIR)/hop_rearm_$$part.log; \
	  result="$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)"; \
	  printf 'part %-3s %s\n' $$part "$${result:-no verdict}"; \
	  grep -m 3 ERROR $$log; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; \
	echo "hop re-arm took $$(( $$(date +%s) - start )) s"; \
	exit $$status

hop-rearm-bad: bench-build
	@status=0; \
	$(foreach part,$(HOP_REARM_PARTS),$(BENCH_DIR)/obj/fde_tb +test=hop_rearm +part=$(part) +seed=$(SEED) +error_limit=100 \
	  +period_ns=8 > $(BENCH_DIR)/hop_rearm_bad_$(part).log 2>&1 &) \
	wait; \
	for part in $(HOP_REARM_PARTS); do \
	  log=$(BENCH_DIR)/hop_rearm_bad_$$part.log; \
	  if grep -q '^BENCH PASS' $$log; then echo "FAIL part $$part of hop_rearm passed the RTL of 2.2"; status=1; fi; \
	done; \
	$(foreach part,$(HOP_REARM_PARTS),if grep -m 1 -E "ERROR .*hop_rearm $(hop_rearm_fault_$(part))" \
	  $(BENCH_DIR)/hop_rearm_bad_$(part).log; then :; \
	else echo "FAIL part $(part) of hop_rearm on the RTL of 2.2 did not show: $(hop_rearm_fault_$(part))"; status=1; fi;) \
	exit $$status

# HOP DELAY AFTER A TRANSMIT ALIGNMENT AND ACROSS CORE RESETS, RECEIVE RESET NEXT TO A READ
# test=hop_tx_align (parts a, b and c), test=hop_core_reset and test=rx_reset_race, the parts of a
# run side by side. A target fails unless every part ends in BENCH PASS. Its bad case runs the
# bench of the RTL of release 2.3 (BENCH_RTL, BENCH_PKG and BENCH_DIR, as make bench-sweeps does),
# where every part must fail on its own check, so each part raises the error limit: a hop delay
# that moves at a later enable after a transmit alignment off the core count, a hop delay that
# moves across a core reset alone, and the demapper's assertion hold_alone, which stops the run.
.PHONY: hop-align hop-align-bad hop-core-reset hop-core-reset-bad rx-reset-race rx-reset-race-bad

hop-align hop-align-bad: RUN_TEST := hop_tx_align
hop-align hop-align-bad: RUN_PARTS := a b c
hop-align-bad: RUN_FAULT := ERROR .*hop_tx_align part PART: hop delay from link .* moved after
hop-core-reset hop-core-reset-bad: RUN_TEST := hop_core_reset
hop-core-reset hop-core-reset-bad: RUN_PARTS := a
hop-core-reset-bad: RUN_FAULT := ERROR .*hop_core_reset part PART: hop delay from link .* moved after core reset
rx-reset-race rx-reset-race-bad: RUN_TEST := rx_reset_race
rx-reset-race rx-reset-race-bad: RUN_PARTS := all
rx-reset-race-bad: RUN_FAULT := Error: .*Assertion failed in .*hold_alone

hop-align hop-core-reset rx-reset-race: bench-build
	@start=$$(date +%s); \
	$(foreach part,$(RUN_PARTS),$(BENCH_DIR)/obj/fde_tb +test=$(RUN_TEST) +part=$(part) +seed=$(SEED) +period_ns=8 \
	  > $(BENCH_DIR)/$(RUN_TEST)_$(part).log 2>&1 &) \
	wait; \
	status=0; \
	for part in $(RUN_PARTS); do \
	  log=$(BENCH_DIR)/$(RUN_TEST)_$$part.log; \
	  result="$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)"; \
	  printf '%s part %-3s %s\n' $(RUN_TEST) $$part "$${result:-no verdict}"; \
	  grep -m 3 -E 'ERROR|Error' $$log; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; \
	echo "$(RUN_TEST) took $$(( $$(date +%s) - start )) s"; \
	exit $$status

hop-align-bad hop-core-reset-bad rx-reset-race-bad: bench-build
	@status=0; \
	$(foreach part,$(RUN_PARTS),$(BENCH_DIR)/obj/fde_tb +test=$(RUN_TEST) +part=$(part) +seed=$(SEED) +error_limit=100 \
	  +period_ns=8 > $(BENCH_DIR)/$(RUN_TEST)_bad_$(part).log 2>&1 &) \
	wait; \
	for part in $(RUN_PARTS); do \
	  log=$(BENCH_DIR)/$(RUN_TEST)_bad_$$part.log; \
	  fault="$$(echo '$(RUN_FAULT)' | sed "s/PART/$$part/")"; \
	  if grep -q '^BENCH PASS' $$log; then echo "FAIL part $$part of $(RUN_TEST) passed the RTL of 2.3"; status=1; fi; \
	  if grep -m 1 -E "$$fault" $$log; then :; \
	  else echo "FAIL part $$part of $(RUN_TEST) on the RTL of 2.3 did not show: $$fault"; status=1; fi; \
	done; \
	exit $$status
