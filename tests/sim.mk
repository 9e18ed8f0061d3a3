STACKER_NETLIST ?= build/stacker/6_final.v
LANE_NETLIST ?= build/lane/6_final.v
RAM_MODELS = rtl/lib/models/fakeram_256x64.sv rtl/lib/models/fakeregfile_128x64.sv
FOUR_STATE_CASE ?=
SCAN_SHIFT_CASE ?=

.PHONY: four-state scan-shift clock-phase-netlist sim-netlists

# RTL from every flop at X, resets at their minimum length
four-state:
	tests/four_state/run.sh $(if $(FOUR_STATE_CASE),--case $(FOUR_STATE_CASE))

# shift through every chain of the top and its lanes
scan-shift:
	tests/scan_shift/run.sh $(if $(SCAN_SHIFT_CASE),--case $(SCAN_SHIFT_CASE)) $(STACKER_NETLIST) $(LANE_NETLIST)

clock-phase-netlist:
	CLOCK_PHASE_BUILD=build/sim/clock_phase tests/clock_phase/run.sh $(STACKER_NETLIST) $(LANE_NETLIST) $(RAM_MODELS)

# Netlists of the latest databases, for use before the final ones exist. The databases are
# not prerequisites, so that this never starts the flow.
sim-netlists:
	mkdir -p build/sim
	printf 'read_db %s\nwrite_verilog build/sim/lane.v\n' \
	  $(firstword $(wildcard build/lane/5_cts.odb) build/lane/4_place.odb) > build/sim/lane_netlist.tcl
	printf 'read_db %s\nwrite_verilog build/sim/stacker.v\n' \
	  $(firstword $(wildcard build/stacker/5_cts.odb) build/stacker/4_place.odb) > build/sim/stacker_netlist.tcl
	openroad -no_init -threads 4 -exit build/sim/lane_netlist.tcl > build/sim/lane_netlist.log 2>&1
	openroad -no_init -threads 4 -exit build/sim/stacker_netlist.tcl > build/sim/stacker_netlist.log 2>&1

# The reset testbench has a top of its own, since it reads lane pins, RAM pins and the
# bridge handshake. RESET_KNOWN_MISSES lists checks that fail until the RTL is fixed at
# their cause. A run that fails only on listed checks is reported as a known miss, any
# other failure fails the target, and so does a listed check that no run shows any more.
RESET_BENCH_BUILD ?= build/sim/reset_bench
RESET_RUNS ?= mid_rst_n:1 mid_rst_n:2 mid_hresetn:1 first_hresetn:1 first_rst_n:1 release_phase:1 release_phase:2 \
  min_rst_n:1 min_rst_n:2 min_rst_n:3 min_hresetn:1 min_hresetn:2 min_hresetn:3 min_both:1 min_both:2 min_both:3 \
  bridge_hresetn:1 bridge_hresetn:2 bridge_rst_n:1 bridge_rst_n:2 bridge_stale:1 bridge_stale:2
RESET_KNOWN_MISSES ?=
RESET_FAULTS = tests/cases/reset_faults.txt
RESET_PATCHES = tests/cases/reset_patches.txt
RESET_TEST ?= mid_rst_n
RESET_SEED ?= 1
RESET_PLUSARGS ?=
RESET_PERIOD_NS = 0.8889
RESET_THREADS ?= 2

RESET_DESIGN = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RESET_CELLS = $(sort $(foreach cell,$(sort $(shell cat $(RESET_DESIGN) | grep -o '\b[A-Za-z0-9]*_ASAP7_75t_R\b')), \
  $(firstword $(shell grep -l "^module $(cell)\b" $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v))))
RESET_BENCH_FILES = tb/ahb_master.sv tb/stream_source.sv tb/dac_monitor.sv tb/reset_checks.sv tb/reset_tb.sv
RESET_BENCH = $(RESET_BENCH_BUILD)/obj/reset_bench
RESET_SIM = $(RESET_BENCH) +verilator+rand+reset+2 +period_ns=$(RESET_PERIOD_NS)

# The kit's cell models set a precision of 10 ps, too coarse for the testbench's delays, so
# 1 ps is forced.
RESET_VERILATOR = verilator --binary --timing --assert -j $(RESET_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -Wno-MODDUP --timescale-override 1ns/1ps --x-initial unique --x-assign unique --top-module reset_tb -o reset_bench

.PHONY: reset-bench reset-run reset-faults reset-fault reset-patches

$(RESET_BENCH): $(RESET_DESIGN) $(RAM_MODELS) $(RESET_BENCH_FILES)
	@mkdir -p $(RESET_BENCH_BUILD)
	@test -n "$(RESET_CELLS)" || { echo "RESET BENCH FAIL: no kit cell models under $(FLOW_HOME)"; exit 1; }
	$(RESET_VERILATOR) --Mdir $(RESET_BENCH_BUILD)/obj $(RESET_CELLS) $(RAM_MODELS) $(RESET_DESIGN) $(RESET_BENCH_FILES) \
	  > $(RESET_BENCH_BUILD)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(RESET_BENCH_BUILD)/build.log; echo "RESET BENCH FAIL: the bench does not build"; exit 1; }

# one run, with any plusargs such as +fault=NAME
reset-run: $(RESET_BENCH)
	@log=$(RESET_BENCH_BUILD)/$(RESET_TEST).$(RESET_SEED).log; \
	$(RESET_SIM) +test=$(RESET_TEST) +seed=$(RESET_SEED) +verilator+seed+$(RESET_SEED) $(RESET_PLUSARGS) > $$log 2>&1 < /dev/null; \
	grep -v '^- ' $$log | tail -n 30; \
	if grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL\|%Error' $$log; then echo "reset run $(RESET_TEST) seed $(RESET_SEED) passed"; \
	else echo "reset run $(RESET_TEST) seed $(RESET_SEED) failed, see $$log"; exit 1; fi

# every run, RESET_THREADS at a time; a run is TEST:SEED
reset-bench: $(RESET_BENCH)
	@mkdir -p $(RESET_BENCH_BUILD)
	@rm -f $(RESET_BENCH_BUILD)/*:*.log
	@printf '%s\n' $(RESET_RUNS) | xargs -P $(RESET_THREADS) -I RUN sh -c 'timeout 300 $(RESET_SIM) +test=$${1%:*} \
	  +seed=$${1#*:} +verilator+seed+$${1#*:} > $(RESET_BENCH_BUILD)/$$1.log 2>&1 < /dev/null; true' sh RUN
	@passed=0; missed=0; failed=0; seen=""; \
	for run in $(RESET_RUNS); do \
	  log=$(RESET_BENCH_BUILD)/$$run.log; \
	  if grep -q '^BENCH PASS$$' $$log 2>/dev/null && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    passed=$$((passed + 1)); echo "reset run $$run: pass"; continue; fi; \
	  checks=$$(grep -o 'check [a-z_]*:' $$log 2>/dev/null | sed 's/check //; s/://' | sort -u); \
	  other=$$(grep -c 'dac mismatch\|dac port:\|ahb:\|watchdog\|%Error' $$log 2>/dev/null); \
	  unknown=""; \
	  for check in $$checks; do \
	    case " $(RESET_KNOWN_MISSES) " in *" $$check "*) seen="$$seen $$check" ;; *) unknown="$$unknown $$check" ;; esac; \
	  done; \
	  if [ -n "$$checks" ] && [ "$${other:-1}" -eq 0 ] && [ -z "$$unknown" ]; then \
	    missed=$$((missed + 1)); echo "reset run $$run: known miss ("$$checks")"; \
	  else failed=$$((failed + 1)); echo "reset run $$run: FAIL, see $$log"; fi; \
	  grep -m 4 'check \|dac \|ahb:\|BENCH FAIL\|%Error' $$log 2>/dev/null | sed 's/^/    /'; \
	done; \
	for miss in $(RESET_KNOWN_MISSES); do \
	  case " $$seen " in *" $$miss "*) ;; \
	  *) failed=$$((failed + 1)); echo "known miss $$miss failed in no run: remove it from RESET_KNOWN_MISSES" ;; esac; \
	done; \
	echo "reset bench: $$passed runs pass, $$missed known misses, $$failed unexpected"; \
	test $$failed -eq 0

# Every check fails once on a wrong reference. A line of the list names the check, the
# test and its seed, and the run must fail with a message of that check.
reset-faults: $(RESET_BENCH)
	@bad=0; count=0; \
	while read fault test seed; do \
	  case "$$fault" in ''|'#'*) continue ;; esac; \
	  count=$$((count + 1)); log=$(RESET_BENCH_BUILD)/fault.$$fault.log; \
	  timeout 300 $(RESET_SIM) +test=$$test +seed=$$seed +verilator+seed+$$seed +fault=$$fault > $$log 2>&1 < /dev/null; \
	  if grep -q '^BENCH FAIL' $$log && grep -q "check $$fault:" $$log; then \
	    echo "fault $$fault in $$test: caught: $$(grep -m 1 "check $$fault:" $$log | sed 's/^.*check //')"; \
	  else bad=$$((bad + 1)); echo "fault $$fault in $$test: NOT caught, see $$log"; fi; \
	done < $(RESET_FAULTS); \
	echo "reset faults: $$((count - bad)) of $$count caught"; \
	test $$count -gt 0 && test $$bad -eq 0

# one fault, expected to fail
reset-fault: $(RESET_BENCH)
	@line=$$(grep "^$(FAULT) " $(RESET_FAULTS)); test -n "$$line" || { echo "no fault $(FAULT) in $(RESET_FAULTS)"; exit 2; }; \
	set -- $$line; $(MAKE) --no-print-directory reset-run RESET_TEST=$$2 RESET_SEED=$$3 RESET_PLUSARGS=+fault=$(FAULT)

# RTL faults, each a patch applied to a copy of one RTL file, and the check that must catch
# it. Each fault takes a build of its own, so this runs outside CI.
reset-patches:
	@bad=0; count=0; \
	while read patch check test seed; do \
	  case "$$patch" in ''|'#'*) continue ;; esac; \
	  count=$$((count + 1)); name=$$(basename $$patch .patch); work=$(RESET_BENCH_BUILD)/$$name; \
	  rm -rf $$work; mkdir -p $$work; work=$$(realpath $$work); \
	  target=$$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $$patch | head -1); \
	  if [ -z "$$target" ] || ! patch -s -o $$work/$$(basename $$target) $$target < $$patch; then \
	    bad=$$((bad + 1)); echo "patch $$name: does not apply"; continue; fi; \
	  design=$$(echo " $(RESET_DESIGN) " | sed "s| $$target | $$work/$$(basename $$target) |"); \
	  if ! $(RESET_VERILATOR) --Mdir $$work/obj $(RESET_CELLS) $(RAM_MODELS) $$design $(RESET_BENCH_FILES) \
	      > $$work/build.log 2>&1 < /dev/null; then \
	    bad=$$((bad + 1)); echo "patch $$name: does not build, see $$work/build.log"; continue; fi; \
	  timeout 300 $$work/obj/reset_bench +verilator+rand+reset+2 +period_ns=$(RESET_PERIOD_NS) +test=$$test +seed=$$seed \
	    +verilator+seed+$$seed > $$work/run.log 2>&1 < /dev/null; \
	  if grep -q '^BENCH FAIL' $$work/run.log && grep -q "check $$check:" $$work/run.log; then \
	    echo "patch $$name in $$test: caught: $$(grep -m 1 "check $$check:" $$work/run.log | sed 's/^.*check //')"; \
	  else bad=$$((bad + 1)); echo "patch $$name in $$test: NOT caught, see $$work/run.log"; fi; \
	done < $(RESET_PATCHES); \
	echo "reset patches: $$((count - bad)) of $$count caught"; \
	test $$count -gt 0 && test $$bad -eq 0

ci-function: reset-bench reset-faults
