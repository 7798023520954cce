# Scan shift simulation
# Each level's netlist is written from the database SCAN_SHIFT_<LEVEL>_ODB (the placed
# one unless a target names another), or taken as given by SCAN_SHIFT_<LEVEL>_NETLIST.
# The top links the lane's netlist.

SCAN_SHIFT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_SHIFT_OUT ?= $(SCAN_SHIFT_ROOT)/build/scan_shift
SCAN_SHIFT_THREADS ?= 2
SCAN_SHIFT_LANE_ODB ?= $(SCAN_SHIFT_ROOT)/build/ptm_lane/5_place.odb
SCAN_SHIFT_TOP_ODB ?= $(SCAN_SHIFT_ROOT)/build/ptm/5_place.odb
SCAN_SHIFT_LANE_NETLIST ?=
SCAN_SHIFT_TOP_NETLIST ?=
PYTHON ?= python3

scan_shift = $(PYTHON) $(SCAN_SHIFT_ROOT)/scripts/scan_shift.py --threads $(SCAN_SHIFT_THREADS)
scan_shift_lane = $(if $(SCAN_SHIFT_LANE_NETLIST),--netlist $(SCAN_SHIFT_LANE_NETLIST),--odb $(SCAN_SHIFT_LANE_ODB))
scan_shift_top = $(if $(SCAN_SHIFT_TOP_NETLIST),--netlist $(SCAN_SHIFT_TOP_NETLIST),--odb $(SCAN_SHIFT_TOP_ODB)) \
  $(if $(SCAN_SHIFT_LANE_NETLIST),--lane-netlist $(SCAN_SHIFT_LANE_NETLIST),--lane-odb $(SCAN_SHIFT_LANE_ODB))

.PHONY: scan-shift-ptm_lane scan-shift-ptm scan-shift-bad

scan-shift-ptm_lane:
	$(scan_shift) --level ptm_lane $(scan_shift_lane) --out $(SCAN_SHIFT_OUT)/ptm_lane

scan-shift-ptm:
	$(scan_shift) --level ptm $(scan_shift_top) --out $(SCAN_SHIFT_OUT)/ptm

# The lane's first chain with two links swapped must lose flops to a loop and shift wrong
scan-shift-bad:
	@mkdir -p $(SCAN_SHIFT_OUT)/bad
	@echo "the shift check must fail on a lane netlist with two chain links swapped"
	$(scan_shift) --level ptm_lane $(scan_shift_lane) --out $(SCAN_SHIFT_OUT)/bad --swap-links \
	  > $(SCAN_SHIFT_OUT)/bad/run.log 2>&1; status=$$?; tail -n 20 $(SCAN_SHIFT_OUT)/bad/run.log; \
	  test $$status -ne 0 && \
	  grep -q "TRACE ERROR in the copy: .* scan flops are not on any chain" $(SCAN_SHIFT_OUT)/bad/run.log && \
	  grep -q "^  MISMATCH chain 0 " $(SCAN_SHIFT_OUT)/bad/run.log && \
	  grep -q "^  SHIFT FAIL$$" $(SCAN_SHIFT_OUT)/bad/run.log && \
	  echo "the shift check failed as it must"
