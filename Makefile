# Elbaite-PTM build and check targets

NUM_CORES ?= 4
PYTHON ?= python3
SIGNOFF_OUT := build/signoff-work

FLOW_HOME ?= /opt/orfs/flow

.PHONY: sim all test ci model-test cases-check unit-test bench-lane bench-top early-lane early-top floorplan-check signoff clean-signoff

all: test

# the test command of the README, run by CI
test: ci

ci: model-test cases-check bench-top bench-lane place-ptm_lane floorplan-check early-lane early-top

# reference model
model-test:
	$(PYTHON) -m unittest discover -s model -v

# generated cases match their generator
cases-check:
	$(PYTHON) model/gen_cases.py --check

# sign-off groups that need only the sources
bench-top:
	signoff run signoff/ptm.toml -j $(NUM_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/ptm-bench

bench-lane:
	signoff run signoff/ptm_lane.toml -j $(NUM_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/ptm_lane-bench

# constraints and taps before routing
early-lane:
	signoff run signoff/ptm_lane.toml -j $(NUM_CORES) --early build/ptm_lane/3_place.odb --out $(SIGNOFF_OUT)/ptm_lane-early

early-top:
	signoff run signoff/ptm.toml -j $(NUM_CORES) --early build/ptm/1_synth.v --out $(SIGNOFF_OUT)/ptm-early

# full sign-off of every level, outside CI
signoff:
	signoff run signoff/ptm_lane.toml -j $(NUM_CORES)
	signoff run signoff/ptm.toml -j $(NUM_CORES)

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

-include flow/flow.mk
