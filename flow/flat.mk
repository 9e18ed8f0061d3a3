FLAT_MK := $(lastword $(MAKEFILE_LIST))
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
FLAT_TOP_V ?= build/stacker/6_final.v
FLAT_LANE_V ?= build/lane/6_final.v
FLAT_TOP_SPEF ?= build/stacker/6_final.spef
FLAT_LANE_SPEF ?= build/lane/6_final.spef
# the effective SDC of the top's sign-off, mode/corner/effective.sdc, whose reference pins the flat
# sessions take for the port budgets
FLAT_REFERENCE ?= build/signoff/stacker/timing
FLAT_THREADS ?= 2
FLAT_OUT ?= build/flat

FLAT_RESULTS = $(foreach mode,func shift,$(foreach corner,SS FF,$(FLAT_OUT)/$(mode)_$(corner).json))

.PHONY: flat-timing flat-report

# The sessions always run, two at a time, since the inputs can be switched on the command line.
# They read the top's sign-off (FLAT_REFERENCE), so they run after it.
flat-timing: $(FLAT_TOP_V) $(FLAT_LANE_V) $(FLAT_TOP_SPEF) $(FLAT_LANE_SPEF)
	@mkdir -p $(FLAT_OUT)
	rm -f $(FLAT_RESULTS) $(FLAT_OUT)/crossings.rst $(FLAT_OUT)/clock_targets.txt
	$(MAKE) --no-print-directory -f $(FLAT_MK) -j 2 $(FLAT_RESULTS)
	$(MAKE) --no-print-directory -f $(FLAT_MK) flat-report

# The bus protocol of the lane's multicycle paths is asserted in the lane RTL, which the testbench runs.
flat-report:
	$(PYTHON) flow/flat_report.py --results $(FLAT_OUT) --sdc sdc --testbench tb rtl

$(FLAT_RESULTS): $(FLAT_OUT)/%.json:
	MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) RESULT=$@ FLOW_HOME=$(FLOW_HOME) \
	  TOP_V=$(FLAT_TOP_V) LANE_V=$(FLAT_LANE_V) TOP_SPEF=$(FLAT_TOP_SPEF) LANE_SPEF=$(FLAT_LANE_SPEF) \
	  REFERENCE_SDC=$(FLAT_REFERENCE)/$(firstword $(subst _, ,$*))/$(lastword $(subst _, ,$*))/effective.sdc \
	  sta -no_init -threads $(FLAT_THREADS) -exit flow/scripts/flat_timing.tcl > $(FLAT_OUT)/$*.log 2>&1 \
	  || { tail -20 $(FLAT_OUT)/$*.log; exit 1; }

.PHONY: flat-report-test
flat-report-test:
	$(PYTHON) -m pytest -q tests/test_flat_report.py

# hold that the crossings inside each lane lose at the top (the specification's clock budget)
.PHONY: flat-lane-pins
flat-lane-pins: $(FLAT_TOP_V) $(FLAT_LANE_V) $(FLAT_TOP_SPEF) $(FLAT_LANE_SPEF)
	@mkdir -p $(FLAT_OUT)
	@for corner in FF SS; do \
	  CORNER=$$corner FLOW_HOME=$(FLOW_HOME) TOP_V=$(FLAT_TOP_V) LANE_V=$(FLAT_LANE_V) TOP_SPEF=$(FLAT_TOP_SPEF) \
	    LANE_SPEF=$(FLAT_LANE_SPEF) sta -no_init -threads $(FLAT_THREADS) -exit flow/scripts/flat_lane_pins.tcl \
	    > $(FLAT_OUT)/lane_pins_$$corner.log 2>&1 || { tail -5 $(FLAT_OUT)/lane_pins_$$corner.log; exit 1; }; \
	  grep -E "^(common|$$corner )" $(FLAT_OUT)/lane_pins_$$corner.log; \
	done
