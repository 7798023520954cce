# Elbaite-PTM layout checks
# Included from the top Makefile after flow/flow.mk. The checks read the routed databases of both
# levels; the variables that each script reads name other inputs, for example
#   make check-clock-tree-ptm_lane CLOCK_ODB=build/ptm_lane/4_cts.odb CLOCK_SPEF=estimate

LAYOUT_OUT = $(FLOW_OUT)/layout_checks
LAYOUT_THREADS := 2
comma := ,

# One check in a session with a level's settings, its log and report in LAYOUT_OUT
# $(1) level, $(2) script, $(3) name of the log and the report
layout_run = $(call orfs,$(1)) NUM_CORES=$(LAYOUT_THREADS) WORK_HOME=$(LAYOUT_OUT) RESULTS_DIR=$(LAYOUT_OUT) \
  LOG_DIR=$(LAYOUT_OUT) REPORTS_DIR=$(LAYOUT_OUT) OBJECTS_DIR=$(LAYOUT_OUT)/objects \
  run RUN_SCRIPT=$(FLOW_ROOT)/scripts/$(2).tcl RUN_LOG_NAME_STEM=$(3)$(LAYOUT_SUFFIX) \
  LAYOUT_REPORT=$(LAYOUT_OUT)/$(3)$(LAYOUT_SUFFIX).rpt

# A bad-input run must fail on the named line of its report, not on anything else
# $(1) check target with its settings, $(2) report name, $(3) start of the expected FAIL line
layout_must_fail = ! $(MAKE) --no-print-directory $(1) LAYOUT_SUFFIX=_bad && \
  grep -q '^FAIL $(3)' $(LAYOUT_OUT)/$(2)_bad.rpt && \
  echo "$(2): failed on '$(3)' as intended"

.PHONY: check-utilization check-utilization-bad check-vt-share check-vt-share-bad
.PHONY: check-clock-tree-ptm_lane check-clock-tree-ptm check-clock-tree-bad
.PHONY: flat-timing-ss flat-timing-ff flat-timing-bad layout-checks layout-checks-bad

layout-checks: check-utilization check-vt-share check-clock-tree-ptm_lane check-clock-tree-ptm flat-timing-ss flat-timing-ff
layout-checks-bad: check-utilization-bad check-vt-share-bad check-clock-tree-bad flat-timing-bad

# Utilization and core aspect
check-utilization:
	$(call layout_run,ptm,check_utilization,utilization)

check-utilization-bad:
	@echo "the utilization check must fail against a 40% target"
	$(call layout_must_fail,check-utilization UTIL_TARGET=0.40,utilization,utilization$(comma) floorplan)

# SLVT share
check-vt-share:
	$(call layout_run,ptm,check_vt_share,vt_share)

check-vt-share-bad:
	@echo "the SLVT check must fail against a 10% limit"
	$(call layout_must_fail,check-vt-share VT_MAX_SHARE=0.10,vt_share,SLVT share$(comma) block)

# Clock tree of a level, one corner a session; every corner runs before the result
check-clock-tree-ptm_lane check-clock-tree-ptm: check-clock-tree-%:
	@status=0; \
	for corner in SS FF TT; do \
	  $(call layout_run,$*,check_clock_tree,clock_tree_$*_$${corner}) CLOCK_CORNER=$${corner} || status=1; \
	done; \
	exit $$status

# The top at FF only, where the lane's registers pass their 20 ps, held to 1 ps of the top's
check-clock-tree-bad:
	@echo "the clock tree check must fail with the lane's registers held to 1 ps of the top's"
	$(call layout_must_fail,clock-tree-session LAYOUT_LEVEL=ptm CLOCK_CORNER=FF CLOCK_LANE_ARRIVAL_PS=1,clock_tree_ptm_FF,lane registers)

# One corner of one level, for the bad-input run and for trials
.PHONY: clock-tree-session
clock-tree-session:
	$(call layout_run,$(LAYOUT_LEVEL),check_clock_tree,clock_tree_$(LAYOUT_LEVEL)_$(CLOCK_CORNER))

# Flat timing of both levels, one corner a session, in OpenSTA
flat-timing-ss:
	$(call layout_run,ptm,flat_timing,flat_timing_ss) FLAT_CORNER=SS OPENROAD_EXE=$$(command -v sta)

flat-timing-ff:
	$(call layout_run,ptm,flat_timing,flat_timing_ff) FLAT_CORNER=FF OPENROAD_EXE=$$(command -v sta)

flat-timing-bad:
	@echo "flat timing must fail when every hold check needs a period of slack"
	$(call layout_must_fail,flat-timing-ff FLAT_MIN_SLACK_PS=941,flat_timing_ff,hold WNS)
