# Clock-gate check: the top-level bench with the gated clocks watched at their clock-gate
# cells (specification, section Clocking, gate windows). The sign-off bench may not look
# inside the design, so this is the project's own check.

GATE_CHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
GATE_CHECK_OUT ?= $(GATE_CHECK_ROOT)/build/gate_check
GATE_CHECK_THREADS ?= 2
# the top mutants of sign-off's default draw that only add gated clock edges
GATE_CHECK_MUTANTS := 4 24 101 104
PYTHON ?= python3

gate_check = $(PYTHON) $(GATE_CHECK_ROOT)/scripts/gate_check.py --threads $(GATE_CHECK_THREADS)

.PHONY: gate-check gate-check-bad gate-check-netlist

# every run of the top-level bench on the RTL
gate-check:
	$(gate_check) --rtl --out $(GATE_CHECK_OUT)/rtl

# each hand copy of a mutant must pass the bench and fail the gate check on its unit's clock
gate-check-bad:
	status=0; for mutant in $(GATE_CHECK_MUTANTS); do \
	  $(gate_check) --mutant $$mutant --out $(GATE_CHECK_OUT)/mutant$$mutant || status=1; \
	done; exit $$status

# the synthesized and the final netlists of both levels, runs lone, idle and sustained
gate-check-netlist:
	status=0; \
	$(gate_check) --netlist $(GATE_CHECK_ROOT)/build/ptm/1_synth.v --lane-netlist $(GATE_CHECK_ROOT)/build/ptm_lane/1_synth.v \
	  --out $(GATE_CHECK_OUT)/synth || status=1; \
	$(gate_check) --netlist $(GATE_CHECK_ROOT)/build/ptm/6_final.v --lane-netlist $(GATE_CHECK_ROOT)/build/ptm_lane/6_final.v \
	  --out $(GATE_CHECK_OUT)/final || status=1; \
	exit $$status
