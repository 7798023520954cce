# Elbaite-PTM lane constraints
# Sourced by ptm_lane_func.sdc and ptm_lane_shift.sdc after they set core_period and test_value.
source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk_core]
}

# Hold the scan enable at the mode's value; the flow frees it again so that shift paths get hold repair.
set_case_analysis $test_value [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set lane_inputs [get_ports {rst_n scan_in* in_* ax_n* nb_r* nb_n* k_in* mom_sel*}]
set lane_outputs [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $lane_inputs
set_load 4 $lane_outputs

# Leave the clock port undriven in a timing-view session, because write_timing_model would add the driver's delay to every arc.
if {![info exists ::lane_timing_views] || !$::lane_timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk_core]
}

# Port budgets
# Every lane port is registered on both sides, since the top drives and captures it from its own registers:
# the top's clock-to-output and centre-band wire get 60% of the period, the lane's pin-to-register wire the rest.
set lane_outside [expr {round(0.60 * $core_period)}]
set core_edge [at_mean_arrival clk_core]
set_input_delay {*}$core_edge -max $lane_outside $lane_inputs
set_input_delay {*}$core_edge -min 0 $lane_inputs
set_output_delay {*}$core_edge -max $lane_outside $lane_outputs
set_output_delay {*}$core_edge -min 0 $lane_outputs
