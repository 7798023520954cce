# Elbaite-PTM hand-off to chip integration

# Folders, for example make handoff HANDOFF_OUT=/tmp/ptm_handoff
HANDOFF_OUT ?= $(FLOW_OUT)/handoff
HANDOFF_WORK ?= $(HANDOFF_OUT)_work
HANDOFF_THREADS := 3
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SRAMS := fakeram_256x128 fakeram_256x64
handoff_out = $(abspath $(HANDOFF_OUT))
handoff_work = $(abspath $(HANDOFF_WORK))

# Views, by level
handoff_level_names = $(1).gds $(1).lef $(1).v $(1)_pin_order.csv \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)
handoff_power_names := power.txt $(foreach level,ptm_lane ptm,power_$(level)_idle.txt power_$(level)_sustained.txt)
handoff_names := $(call handoff_level_names,ptm_lane) $(call handoff_level_names,ptm) $(handoff_power_names)

.PHONY: handoff handoff-views handoff-bad

# One openroad session of a level on its routed database, logs in the work folder
# The top is timed with the routed lane's views, whichever views it was built with.
# $(1) level, $(2) script, $(3) log name
handoff_session = mkdir -p $(handoff_out) $(handoff_work)/$(1) && \
  HANDOFF_ODB=$(FLOW_OUT)/$(1)/6_final.odb HANDOFF_WORK=$(handoff_work)/$(1) HANDOFF_LANE_VIEWS=$(FLOW_OUT)/ptm_lane \
  $(call orfs,$(1)) NUM_CORES=$(HANDOFF_THREADS) FLOW_LANE_VIEWS=$(FLOW_OUT)/ptm_lane \
  WORK_HOME=$(handoff_work)/$(1) RESULTS_DIR=$(handoff_work)/$(1) LOG_DIR=$(handoff_work)/logs \
  REPORTS_DIR=$(handoff_work)/$(1)/reports OBJECTS_DIR=$(handoff_work)/$(1)/objects \
  run RUN_SCRIPT=$(FLOW_ROOT)/flow/$(2) RUN_LOG_NAME_STEM=$(3)

handoff_sdc_inputs = $(FLOW_ROOT)/constraints/$(1).sdc $(FLOW_ROOT)/constraints/$(1)_$(2).sdc \
  $(FLOW_ROOT)/flow/handoff_sdc.tcl $(FLOW_ROOT)/flow/load.tcl

# Sessions of a level, one at a time
# Each session waits for the one before it, so that a parallel make never holds two OpenROAD
# sessions at once. A session writes NAME.new, which takes its name only once the session has
# ended well.
# $(1) level, $(2) the session that the level's first waits for
define handoff_sessions
$(handoff_out)/$(1)_SS.spef: $(FLOW_OUT)/$(1)/6_final.odb $(FLOW_ROOT)/flow/handoff_spef.tcl | $(2)
	@echo "hand-off: $(1) parasitics"
	@$$(call handoff_session,$(1),handoff_spef.tcl,$(1)_spef) HANDOFF_SPEF=$$@.new
	@mv $$@.new $$@

$(handoff_out)/$(1)_pin_order.csv: $(FLOW_OUT)/$(1)/6_final.odb $(FLOW_ROOT)/flow/pin_order.tcl | $(handoff_out)/$(1)_SS.spef
	@echo "hand-off: $(1) pin order"
	@$$(call handoff_session,$(1),pin_order.tcl,$(1)_pin_order) HANDOFF_PIN_ORDER=$$@.new
	@mv $$@.new $$@

$(handoff_out)/$(1)_func.sdc: $(handoff_out)/$(1)_SS.spef $(call handoff_sdc_inputs,$(1),func) | $(handoff_out)/$(1)_pin_order.csv
	@echo "hand-off: $(1) constraints, func"
	@$$(call handoff_session,$(1),handoff_sdc.tcl,$(1)_sdc_func) HANDOFF_MODE=func HANDOFF_SPEF=$$< HANDOFF_SDC=$$@.new
	@mv $$@.new $$@

$(handoff_out)/$(1)_shift.sdc: $(handoff_out)/$(1)_SS.spef $(call handoff_sdc_inputs,$(1),shift) | $(handoff_out)/$(1)_func.sdc
	@echo "hand-off: $(1) constraints, shift"
	@$$(call handoff_session,$(1),handoff_sdc.tcl,$(1)_sdc_shift) HANDOFF_MODE=shift HANDOFF_SPEF=$$< HANDOFF_SDC=$$@.new
	@mv $$@.new $$@
endef

$(eval $(call handoff_sessions,ptm_lane,))
$(eval $(call handoff_sessions,ptm,$(handoff_out)/ptm_lane_shift.sdc))

# The top's abstract
$(handoff_out)/ptm.lef: $(FLOW_OUT)/ptm/6_final.odb $(FLOW_ROOT)/flow/handoff_lef.tcl | $(handoff_out)/ptm_shift.sdc
	@echo "hand-off: ptm abstract"
	@$(call handoff_session,ptm,handoff_lef.tcl,ptm_lef) HANDOFF_LEF=$@.new
	@mv $@.new $@

# The top's timing views, one corner a session
# $(1) corner, $(2) the session before it
define handoff_liberty
$(handoff_out)/ptm_$(1).lib: $(handoff_out)/ptm_SS.spef $(FLOW_OUT)/ptm_lane/ptm_lane_$(1).lib $(FLOW_ROOT)/flow/handoff_liberty.tcl \
  $(FLOW_ROOT)/constraints/ptm.sdc $(FLOW_ROOT)/constraints/ptm_func.sdc | $(2)
	@echo "hand-off: ptm timing view, $(1)"
	@$$(call handoff_session,ptm,handoff_liberty.tcl,ptm_lib_$(1)) HANDOFF_CORNER=$(1) HANDOFF_SPEF=$$< HANDOFF_LIB=$$@.new
	@mv $$@.new $$@
endef

$(eval $(call handoff_liberty,SS,$(handoff_out)/ptm.lef))
$(eval $(call handoff_liberty,TT,$(handoff_out)/ptm_SS.lib))
$(eval $(call handoff_liberty,FF,$(handoff_out)/ptm_TT.lib))

# The same parasitics at every corner
$(handoff_out)/%_TT.spef: $(handoff_out)/%_SS.spef
	cp $< $@

$(handoff_out)/%_FF.spef: $(handoff_out)/%_SS.spef
	cp $< $@

# Copies of the flow's own views
$(handoff_out)/%.gds: $(FLOW_OUT)/%/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(handoff_out)/%.v: $(FLOW_OUT)/%/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(handoff_out)/ptm_lane.lef $(addprefix $(handoff_out)/ptm_lane_,$(addsuffix .lib,$(HANDOFF_CORNERS))): $(handoff_out)/%: $(FLOW_OUT)/ptm_lane/%
	@mkdir -p $(@D)
	cp $< $@

# Every view is there and holds something
# $(1) folder
handoff_check = status=0; \
  for name in $(handoff_names); do \
    if [ ! -s $(1)/$$name ]; then echo "HANDOFF FAIL: $(1)/$$name is missing or empty"; status=1; fi; \
  done; \
  exit $$status

# Views alone, without the power figures
handoff-views: $(addprefix $(handoff_out)/,$(filter-out $(handoff_power_names),$(handoff_names)))

# Power figures of the final netlists, with the SRAMs at their stated power beside them
# The views follow the power sessions rather than run beside them.
handoff: power-ratio
	@$(MAKE) --no-print-directory handoff-views
	@echo "hand-off: power figures from $(POWER_RESULTS)"
	@for level in ptm_lane ptm; do for run in idle sustained; do \
	  cp $(POWER_RESULTS)/$$level/$$run.txt $(handoff_out)/power_$${level}_$$run.txt || exit 1; \
	done; done
	@{ $(PYTHON) $(FLOW_ROOT)/scripts/power_ratio.py judge --dir $(POWER_RESULTS) --levels ptm_lane ptm && \
	  echo && echo "SRAMs at their stated power, outside the standard-cell figures" && \
	  for master in $(HANDOFF_SRAMS); do \
	    count=$$(grep -c "^ *$$master " $(FLOW_OUT)/ptm/6_final.v); \
	    power=$$($(PYTHON) -c "import tomllib; print(tomllib.load(open('$(FLOW_ROOT)/signoff/ptm.limits.toml', 'rb'))['power']['macro_mw']['$$master'])") && \
	    awk -v master=$$master -v count=$$count -v power=$$power \
	      'BEGIN {printf "%-16s %d x %.1f mW = %.1f mW\n", master, count, power, count * power}' || exit 1; \
	  done; } > $(handoff_out)/power.txt.new
	@mv $(handoff_out)/power.txt.new $(handoff_out)/power.txt
	@cat $(handoff_out)/power.txt
	@$(call handoff_check,$(handoff_out))
	@cd $(handoff_out) && ls -l $(handoff_names)
	@echo "hand-off complete: $(words $(handoff_names)) views in $(handoff_out)"

# The check must pass on a folder of stand-ins for every view, and fail once one is empty
handoff-bad:
	@echo "the hand-off check must fail with the top's SS timing view empty"
	@rm -rf $(handoff_work)/bad && mkdir -p $(handoff_work)/bad
	@cd $(handoff_work)/bad && for name in $(handoff_names); do echo "stand-in" > $$name; done
	@($(call handoff_check,$(handoff_work)/bad)) || { echo "HANDOFF FAIL: the check failed on a full folder"; exit 1; }
	@: > $(handoff_work)/bad/ptm_SS.lib
	@if ($(call handoff_check,$(handoff_work)/bad)) > $(handoff_work)/bad.log 2>&1; then \
	  echo "HANDOFF FAIL: the check passed with an empty view"; exit 1; fi
	@cat $(handoff_work)/bad.log
	@grep -q "^HANDOFF FAIL: .*/ptm_SS.lib is missing or empty" $(handoff_work)/bad.log || \
	  { echo "HANDOFF FAIL: the check failed, but not on ptm_SS.lib"; exit 1; }
	@echo "failed on the empty ptm_SS.lib as intended"
