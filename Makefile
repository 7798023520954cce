# Elbaite-PTM build and check targets

NUM_CORES ?= 4
PYTHON ?= python3
SIGNOFF_OUT := build/signoff-ci

# threads of each sign-off run in CI; .ci/run pins them for its parallel make
FUNCTION_THREADS_ptm ?= $(NUM_CORES)
FUNCTION_THREADS_ptm_lane ?= $(NUM_CORES)
EARLY_THREADS ?= $(NUM_CORES)

FLOW_HOME ?= /opt/orfs/flow

# A stage hands ORFS several goals in one call (do-yosys-canonicalize do-yosys), which a parallel
# make would start together, so the ORFS make runs one job at a time
override FLOW_ORFS_ARGS += -j1

.PHONY: sim all test model-test cases-check unit-test signoff-ptm signoff-ptm_lane early-ptm_lane early-ptm check-bad-ptm_lane scan-shift-gpl signoff own-checks gate-check gate-check-bad

all: test

# the test command of the README, run by CI as make -j4 test
# The benches read the cases that cases-check writes again, so every other part waits for it
# (.WAIT needs GNU make 4.4). The lane's chain to global placement is the longest part and
# starts first.
test: model-test cases-check .WAIT gpl-ptm_lane unit-test xcheck xcheck-bad gate-check gate-check-bad signoff-ptm \
  signoff-ptm_lane check-ptm_lane check-bad-ptm_lane scan-shift-gpl early-ptm_lane early-ptm

# reference model
model-test:
	$(PYTHON) -m unittest discover -s model -v

# generated cases and unit vectors match their generators
cases-check:
	for generator in model/gen_*.py; do $(PYTHON) $$generator || exit 1; done
	git diff --exit-code --stat -- tests/cases

# unit benches of the lane, centre and control units
UNIT_BENCHES := ptm_lane_front_tb ptm_lane_tb ptm_unwrap_tb ptm_fit_tb ptm_tracker_tb ptm_histogram_tb ptm_control_tb
UNIT_RTL = rtl/ptm_pkg.sv $(filter-out rtl/ptm_pkg.sv,$(wildcard rtl/*.sv))

unit-test: $(addprefix build/unit/,$(addsuffix .pass,$(UNIT_BENCHES)))
	@echo "$(words $(UNIT_BENCHES)) passed, 0 failed"

build/unit/%.pass: tb/%.sv $(UNIT_RTL) tb/sram_models.sv tb/icg_model.sv
	@mkdir -p build/unit
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module $* -Mdir build/unit/$* \
	  $(UNIT_RTL) tb/sram_models.sv tb/icg_model.sv tb/$*.sv > build/unit/$*.build.log 2>&1
	build/unit/$*/V$* > build/unit/$*.log 2>&1; tail -3 build/unit/$*.log
	@grep -q "BENCH PASS" build/unit/$*.log && ! grep -q "BENCH FAIL" build/unit/$*.log && touch $@

# sign-off groups that need only the sources; pending rows leave them OPEN
signoff-ptm:
	signoff run signoff/ptm.toml -j $(FUNCTION_THREADS_ptm) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ptm-function

signoff-ptm_lane:
	signoff run signoff/ptm_lane.toml -j $(FUNCTION_THREADS_ptm_lane) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ptm_lane-function

# constraints and taps before routing: the lane on its global placement, the top on its netlist
early-ptm_lane: gpl-ptm_lane
	signoff run signoff/ptm_lane.toml -j $(EARLY_THREADS) --early build/ptm_lane/5_1_gpl.odb --out $(SIGNOFF_OUT)/ptm_lane-early

early-ptm: synth-ptm
	signoff run signoff/ptm.toml -j $(EARLY_THREADS) --early build/ptm/1_synth.v --out $(SIGNOFF_OUT)/ptm-early

# floorplan and scan targets on the lane's global placement, and once against a wrong target
check-ptm_lane: gpl-ptm_lane
check-ptm_lane: CHECK_ODB_ptm_lane = $(FLOW_ROOT)/build/ptm_lane/5_1_gpl.odb

# scan shift through the lane's chains on its global placement, and once with two links swapped
scan-shift-gpl: gpl-ptm_lane
	$(MAKE) --no-print-directory scan-shift-ptm_lane scan-shift-bad SCAN_SHIFT_LANE_ODB=$(FLOW_ROOT)/build/ptm_lane/5_1_gpl.odb

# Run after the passing check, since both write the lane's logs/check.log
check-bad-ptm_lane: gpl-ptm_lane check-ptm_lane
	@echo "the floorplan check must fail with the lane's pins asked on the top edge"
	! $(MAKE) --no-print-directory check-ptm_lane FLOOR_PIN_EDGE=top

# full sign-off of every level, outside CI
# Every level is rebuilt to GDS with its ECO stage, then both sign-off runs and the own checks run;
# a failing sign-off run does not stop the rest, and the target fails at the end
signoff: gds-ptm_lane abstract-ptm_lane gds-ptm
	status=0; \
	signoff run signoff/ptm_lane.toml -j $(NUM_CORES) || status=1; \
	signoff run signoff/ptm.toml -j $(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

# the project's own checks of the routed block
# The scan shift reads the final databases here, since the clock-tree stage stitches the chains
# again and the top's slew stage adds cells on scan inputs and clock pins.
own-checks: xcheck scan-shift-ptm_lane scan-shift-ptm layout-checks power-ratio gate-check-netlist
own-checks: SCAN_SHIFT_LANE_ODB = $(FLOW_ROOT)/build/ptm_lane/6_final.odb
own-checks: SCAN_SHIFT_TOP_ODB = $(FLOW_ROOT)/build/ptm/6_final.odb

# own Verilator build of the top-level bench: make sim TEST=sustained
TEST ?= sustained
SIM_DIR := build/sim
RTL_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SRAM_MODELS = tb/sram_models.sv

$(SIM_DIR)/Vptm_tb: $(RTL_FILES) tb/ptm_tb.sv tb/icg_model.sv $(SRAM_MODELS) design.json
	verilator --binary --timing -j $(NUM_CORES) -Wno-fatal -Wno-lint -Wno-style --top-module ptm_tb \
	  -Mdir $(SIM_DIR) $(RTL_FILES) $(SRAM_MODELS) tb/icg_model.sv tb/ptm_tb.sv > $(SIM_DIR).log 2>&1

sim: $(SIM_DIR)/Vptm_tb
	$(SIM_DIR)/Vptm_tb +test=$(TEST) +period_ns=0.941

-include scripts/xcheck.mk
-include scripts/scan_shift.mk
-include scripts/gate_check.mk
-include flow/flow.mk
-include scripts/power_checks.mk
-include scripts/layout_checks.mk
-include flow/handoff.mk

# layout pictures for the README and the run records: the routed level, or PICTURE_STAGE=5_place PICTURE_NAME=placed
PICTURE_STAGE ?= 6_final
PICTURE_NAME ?= routed
PICTURE_WIRES ?= 1
picture-%:
	PICTURE_ODB=$(FLOW_ROOT)/build/$*/$(PICTURE_STAGE).odb PICTURE_PNG=$(FLOW_ROOT)/doc/images/$*_$(PICTURE_NAME).png PICTURE_WIRES=$(PICTURE_WIRES) PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -threads 2 flow/picture.tcl
