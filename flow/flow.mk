# Elbaite-PTM flow stages
# Included from the top Makefile. Targets: <stage>-<level>, for example place-ptm_lane.

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
FLOW_OUT ?= $(FLOW_ROOT)/build
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_LEVELS := ptm_lane ptm
FLOW_STAGES := synth floorplan pdn scan place cts grt route eco slew swap gds abstract
# The lane views that the top is built with: the routed lane's, or those of a stage before it
FLOW_LANE_VIEWS ?= $(FLOW_OUT)/ptm_lane

# The platform overwrites DONT_USE_CELLS, so it goes on make's command line.
# DFFHQx4 has no scan twin, so flops map to DFFHQN and the scan stage swaps those for SDFH.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ORFS call for one level, with every output folder under FLOW_OUT/<level>
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(FLOW_OUT)/$(1) \
  RESULTS_DIR=$(FLOW_OUT)/$(1) \
  LOG_DIR=$(FLOW_OUT)/$(1)/logs \
  REPORTS_DIR=$(FLOW_OUT)/$(1)/reports \
  OBJECTS_DIR=$(FLOW_OUT)/$(1)/objects \
  NUM_CORES=$(NUM_CORES) \
  FLOW_OUT=$(FLOW_OUT) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  FLOW_LANE_VIEWS=$(FLOW_LANE_VIEWS) \
  QT_QPA_PLATFORM=offscreen \
  $(FLOW_ORFS_ARGS)

# Stage inputs
# A stage is redone when the hash of its inputs differs from the one in its stamp.
# A stage's inputs are its own files, its sections of the level's config.mk and the stamp
# of the stage before it, never that stage's dates.
flow_rtl_ptm_lane = $(FLOW_ROOT)/rtl/ptm_pkg.sv $(sort $(wildcard $(FLOW_ROOT)/rtl/ptm_lane*.sv))
flow_rtl_ptm = $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
flow_sdc = $(FLOW_ROOT)/constraints/$(1).sdc $(FLOW_ROOT)/constraints/$(1)_func.sdc $(FLOW_ROOT)/constraints/$(1)_shift.sdc

flow_inputs_synth = $(flow_rtl_$(1)) $(call flow_sdc,$(1)) $(FLOW_ROOT)/flow/synth.tcl
flow_inputs_floorplan = $(FLOW_OUT)/$(1)/synth.stamp $(FLOW_ROOT)/flow/$(1)/floorplan.tcl \
  $(if $(filter ptm,$(1)),$(FLOW_LANE_VIEWS)/abstract.stamp)
flow_inputs_pdn = $(FLOW_OUT)/$(1)/floorplan.stamp $(FLOW_ROOT)/flow/$(1)/pdn.tcl
flow_inputs_scan = $(FLOW_OUT)/$(1)/pdn.stamp $(FLOW_ROOT)/flow/scan.tcl $(FLOW_ROOT)/flow/load.tcl
flow_inputs_place = $(FLOW_OUT)/$(1)/scan.stamp $(FLOW_ROOT)/flow/place.tcl $(FLOW_ROOT)/flow/scan_stitch.tcl \
  $(FLOW_ROOT)/flow/load.tcl $(call flow_sdc,$(1))
flow_inputs_gpl = $(FLOW_OUT)/$(1)/scan.stamp $(FLOW_ROOT)/flow/global_place.tcl $(FLOW_ROOT)/flow/scan_stitch.tcl \
  $(FLOW_ROOT)/flow/load.tcl $(call flow_sdc,$(1))
flow_inputs_cts = $(FLOW_OUT)/$(1)/place.stamp $(FLOW_ROOT)/flow/cts.tcl $(wildcard $(FLOW_ROOT)/flow/$(1)/cts_hooks.tcl) \
  $(FLOW_ROOT)/flow/scan_stitch.tcl $(FLOW_ROOT)/flow/load.tcl $(call flow_sdc,$(1))
flow_inputs_grt = $(FLOW_OUT)/$(1)/cts.stamp $(FLOW_ROOT)/flow/global_route_layers.tcl
flow_inputs_route = $(FLOW_OUT)/$(1)/grt.stamp $(FLOW_ROOT)/flow/final_rc.tcl
flow_inputs_eco = $(FLOW_OUT)/$(1)/route.stamp $(FLOW_ROOT)/flow/eco.tcl $(wildcard $(FLOW_ROOT)/flow/$(1)/eco.tcl) \
  $(FLOW_ROOT)/flow/timing.tcl $(FLOW_ROOT)/flow/load.tcl \
  $(call flow_sdc,$(1)) \
  $(if $(filter ptm,$(1)),$(FLOW_LANE_VIEWS)/ptm_lane_insertion_FF.txt $(FLOW_OUT)/ptm_lane/6_final.v)
flow_inputs_slew = $(FLOW_OUT)/$(1)/eco.stamp $(FLOW_ROOT)/flow/$(1)/slew.tcl $(FLOW_ROOT)/flow/eco.tcl $(FLOW_ROOT)/flow/swap.tcl \
  $(FLOW_ROOT)/flow/timing.tcl $(FLOW_ROOT)/flow/load.tcl $(call flow_sdc,$(1))
flow_inputs_swap = $(FLOW_OUT)/$(1)/$(flow_before_swap_$(1)).stamp $(FLOW_ROOT)/flow/swap.tcl $(FLOW_ROOT)/flow/timing.tcl \
  $(FLOW_ROOT)/flow/load.tcl $(call flow_sdc,$(1))
flow_inputs_gds = $(FLOW_OUT)/$(1)/swap.stamp $(if $(filter ptm,$(1)),$(FLOW_OUT)/ptm_lane/gds.stamp)
flow_inputs_abstract = $(FLOW_OUT)/$(1)/swap.stamp $(FLOW_ROOT)/flow/abstract.tcl $(call flow_sdc,$(1))
flow_inputs_abstract_cts = $(FLOW_OUT)/$(1)/cts.stamp $(FLOW_ROOT)/flow/abstract.tcl $(call flow_sdc,$(1))

flow_sections_synth = Synthesis
flow_sections_floorplan = Floorplan
flow_sections_pdn = Floorplan
flow_sections_scan = Scan
flow_sections_place = Scan Placement Routing
flow_sections_gpl = Scan Placement
flow_sections_cts = Placement Clock
flow_sections_grt = Clock Global
flow_sections_route = Global
flow_sections_eco = Global ECO
flow_sections_slew = Global ECO
flow_sections_swap = Global ECO Swap
flow_sections_gds = Global
flow_sections_abstract = Routing Global
flow_sections_abstract_cts = Routing Clock

# Print the lines of the shared settings and of config.mk ahead of their first section, then the
# named sections of both
flow_settings = awk -v wanted=" $(flow_sections_$(2)) " \
  'FNR == 1 {section = ""} \
   /^\# (Synthesis|Floorplan|Scan|Placement|Routing|Clock|Global|ECO|Swap)( |$$)/ {section = $$2} \
   section == "" || index(wanted, " " section " ")' $(FLOW_ROOT)/flow/common.mk $(FLOW_ROOT)/flow/$(1)/config.mk

# Stage commands
flow_run_synth = $(call orfs,$(1)) do-yosys-canonicalize do-yosys && cp $(FLOW_OUT)/$(1)/1_2_yosys.v $(FLOW_OUT)/$(1)/1_synth.v
flow_run_tcl = $(call orfs,$(1)) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3)
flow_run_floorplan = $(call flow_run_tcl,$(1),$(FLOW_ROOT)/flow/$(1)/floorplan.tcl,2_floorplan)
flow_run_pdn = $(call flow_run_tcl,$(1),$(FLOW_ROOT)/flow/$(1)/pdn.tcl,3_pdn)
flow_run_scan = $(call flow_run_tcl,$(1),$(FLOW_ROOT)/flow/scan.tcl,4_scan)
flow_run_place = $(call flow_run_tcl,$(1),$(FLOW_ROOT)/flow/place.tcl,5_place)
flow_run_gpl = $(call flow_run_tcl,$(1),$(FLOW_ROOT)/flow/global_place.tcl,5_1_gpl)
flow_run_cts = $(call flow_run_tcl,$(1),$(FLOW_ROOT)/flow/cts.tcl,4_cts)
# Global and detailed routing, fill, the final database and the GDS run the platform flow's own stages
flow_run_grt = $(call orfs,$(1)) do-5_1_grt
flow_run_route = $(call orfs,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish
# Keep a stage's 6_final files under another name, once for each stamp of the stage that wrote them
# $(1) level, $(2) name to keep them under, $(3) stage, $(4) file types
flow_keep = if [ "$$(cat $(FLOW_OUT)/$(1)/$(2).source 2> /dev/null)" != "$$(cat $(FLOW_OUT)/$(1)/$(3).stamp)" ]; then \
  $(foreach type,$(4),cp $(FLOW_OUT)/$(1)/6_final.$(type) $(FLOW_OUT)/$(1)/$(2).$(type) && )\
  cp $(FLOW_OUT)/$(1)/$(3).stamp $(FLOW_OUT)/$(1)/$(2).source; fi
# The ECO repairs the routed database that the route stage left, kept as 6_routed.* for the
# route stamp it came from, and the platform's finishing steps then write the final database again;
# a second session times that database on the final report's extraction and writes the ECO report.
# A level's own flow/<level>/eco.tcl, where there is one, wraps the shared script.
flow_eco_script = $(firstword $(wildcard $(FLOW_ROOT)/flow/$(1)/eco.tcl) $(FLOW_ROOT)/flow/eco.tcl)
flow_run_eco = $(call flow_keep,$(1),6_routed,route,odb spef) && $(call flow_run_tcl,$(1),$(call flow_eco_script,$(1)),6_eco) && \
  cp $(FLOW_OUT)/$(1)/5_4_eco.odb $(FLOW_OUT)/$(1)/5_route.odb && $(call orfs,$(1)) do-finish && \
  $(call flow_run_tcl,$(1),$(call flow_eco_script,$(1)),6_eco_report) ECO_REPORT=1
# The top's slew repair on the ECO's finished database, kept as 6_eco_out.* for the ECO stamp it
# came from; the platform's finishing steps then write the final database again
flow_run_slew = $(call flow_keep,$(1),6_eco_out,eco,odb spef) && $(call flow_run_tcl,$(1),$(FLOW_ROOT)/flow/$(1)/slew.tcl,6_slew) && \
  cp $(FLOW_OUT)/$(1)/5_4_slew.odb $(FLOW_OUT)/$(1)/5_route.odb && $(call orfs,$(1)) do-finish
# Threshold swaps on the finished database, without touching a wire; the database that the stage
# before it finished is kept as 6_eco_final.odb for that stage's stamp
flow_before_swap_ptm_lane = eco
flow_before_swap_ptm = slew
flow_run_swap = $(call flow_keep,$(1),6_eco_final,$(flow_before_swap_$(1)),odb) && $(call flow_run_tcl,$(1),$(FLOW_ROOT)/flow/swap.tcl,6_swap)
flow_run_gds = $(call orfs,$(1)) do-gds
# One corner a session, each view from the routed lane with its extracted parasitics
flow_abstract = $(foreach corner,SS TT FF,$(call flow_run_tcl,$(1),$(FLOW_ROOT)/flow/abstract.tcl,$(3)_$(corner)) \
  ABSTRACT_CORNER=$(corner) ABSTRACT_SOURCE=$(2) ABSTRACT_OUT=$(4) &&) true
flow_run_abstract = $(call flow_abstract,$(1),6_final,6_abstract,$(FLOW_OUT)/$(1))
# Early views from the lane's clock tree stage, in a folder of their own, for a trial top
flow_run_abstract_cts = mkdir -p $(FLOW_OUT)/$(1)_cts && $(call flow_abstract,$(1),4_cts,4_abstract,$(FLOW_OUT)/$(1)_cts) && \
  cp $(FLOW_OUT)/$(1)/2_floorplan_cell_area.txt $(FLOW_OUT)/$(1)_cts/ && cp $(FLOW_OUT)/$(1)/abstract_cts.stamp.new $(FLOW_OUT)/$(1)_cts/abstract.stamp

# Stamp rule: hash the inputs, run the stage when the hash changed, then record it
# $(1) level, $(2) stage, $(3) stage it follows
define flow_stage
$(FLOW_OUT)/$(1)/$(2).stamp: $(if $(3),$(FLOW_OUT)/$(1)/$(3).stamp) $(if $(and $(filter ptm,$(1)),$(filter floorplan,$(2))),$(FLOW_LANE_VIEWS)/abstract.stamp) flow-force
	@mkdir -p $(FLOW_OUT)/$(1)
	@hash=$$$$({ cat $$(call flow_inputs_$(2),$(1)); $$(call flow_settings,$(1),$(2)); echo '$$(FLOW_DONT_USE)'; } | sha256sum | cut -d' ' -f1); \
	if [ -f $$@ ] && [ "$$$$(cat $$@)" = "$$$$hash" ]; then \
	  echo "$(2) $(1): inputs unchanged"; \
	else \
	  echo "$(2) $(1): running"; \
	  rm -f $$@; \
	  echo $$$$hash > $$@.new; \
	  $$(call flow_run_$(2),$(1)) && mv $$@.new $$@; \
	fi

.PHONY: $(2)-$(1)
$(2)-$(1): $(FLOW_OUT)/$(1)/$(2).stamp
endef

$(eval $(call flow_stage,ptm_lane,synth,))
$(eval $(call flow_stage,ptm_lane,floorplan,synth))
$(eval $(call flow_stage,ptm_lane,pdn,floorplan))
$(eval $(call flow_stage,ptm_lane,scan,pdn))
$(eval $(call flow_stage,ptm_lane,place,scan))
$(eval $(call flow_stage,ptm_lane,gpl,scan))
$(eval $(call flow_stage,ptm_lane,cts,place))
$(eval $(call flow_stage,ptm_lane,grt,cts))
$(eval $(call flow_stage,ptm_lane,route,grt))
$(eval $(call flow_stage,ptm_lane,eco,route))
$(eval $(call flow_stage,ptm_lane,swap,eco))
$(eval $(call flow_stage,ptm_lane,gds,swap))
$(eval $(call flow_stage,ptm_lane,abstract,swap))
$(eval $(call flow_stage,ptm_lane,abstract_cts,cts))
$(eval $(call flow_stage,ptm,synth,))
$(eval $(call flow_stage,ptm,floorplan,synth))
$(eval $(call flow_stage,ptm,pdn,floorplan))
$(eval $(call flow_stage,ptm,scan,pdn))
$(eval $(call flow_stage,ptm,place,scan))
$(eval $(call flow_stage,ptm,cts,place))
$(eval $(call flow_stage,ptm,grt,cts))
$(eval $(call flow_stage,ptm,route,grt))
$(eval $(call flow_stage,ptm,eco,route))
$(eval $(call flow_stage,ptm,slew,eco))
$(eval $(call flow_stage,ptm,swap,slew))
$(eval $(call flow_stage,ptm,gds,swap))

# The top's GDS takes in the routed lane's
$(FLOW_OUT)/ptm/gds.stamp: $(FLOW_OUT)/ptm_lane/gds.stamp

# The early lane views stand in for the routed ones when FLOW_LANE_VIEWS names them; make them
# first with abstract_cts-ptm_lane, since the top reads them as they are

.PHONY: flow-force
flow-force:

# Floorplan and scan check of a placed level
# CHECK_ODB_<level> names another database, for example one made wrong on purpose.
.PHONY: check-ptm_lane check-ptm
check-ptm_lane check-ptm: check-%:
	$(call orfs,$*) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check \
	  CHECK_ODB=$(or $(CHECK_ODB_$*),$(FLOW_OUT)/$*/5_place.odb)
