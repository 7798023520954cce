# Elbaite-PTM top-level constraints
# Sourced by ptm_func.sdc and ptm_shift.sdc after they set core_period, axil_period and test_value.
source /opt/signoff/sdc.tcl

# clk_core and clk_axil
# clk_axil is divided from clk_core at the source with coincident rising edges, so both are timed together.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_axil -period $axil_period [get_ports clk_axil]
set_clock_uncertainty -setup 28 [get_clocks {clk_core clk_axil}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_axil}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk_core clk_axil}]
}

# Hold the test pins at the mode's value; the flow frees them again so that shift paths get hold repair.
set_case_analysis $test_value [get_ports {scan_en test_mode}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10%, because their views are typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk_core clk_axil}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {rst_core_n rst_axil_n fde_t* tlm_tready axil_* scan_in*}]
set_load 4 [get_ports {fde_tready scan_out*}]
set_load 10 [get_ports {tlm_tdata* tlm_tvalid tlm_tlast alarm axil_*ready axil_bresp* axil_bvalid axil_rdata* axil_rresp* axil_rvalid}]

# FDE stream, source next door
set core_edge [at_mean_arrival clk_core]
set fde_inputs [get_ports {fde_tdata* fde_tvalid fde_tlast}]
set_input_delay {*}$core_edge -max 376 $fde_inputs
set_input_delay {*}$core_edge -min 0 $fde_inputs
set_output_delay {*}$core_edge -max 376 [get_ports fde_tready]
set_output_delay {*}$core_edge -min 0 [get_ports fde_tready]

# Telemetry and alarm, collector across the die
set tlm_outputs [get_ports {tlm_tdata* tlm_tvalid tlm_tlast alarm}]
set_input_delay {*}$core_edge -max 518 [get_ports tlm_tready]
set_input_delay {*}$core_edge -min 0 [get_ports tlm_tready]
set_output_delay {*}$core_edge -max 518 $tlm_outputs
set_output_delay {*}$core_edge -min 0 $tlm_outputs

# AXI4-Lite, 45% of the host period in and out
set axil_edge [at_mean_arrival clk_axil]
set axil_budget [expr {ceil(0.45 * $axil_period)}]
set axil_inputs [get_ports {axil_awaddr* axil_awvalid axil_wdata* axil_wstrb* axil_wvalid axil_bready axil_araddr* axil_arvalid axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bresp* axil_bvalid axil_arready axil_rdata* axil_rresp* axil_rvalid}]
set_input_delay {*}$axil_edge -max $axil_budget $axil_inputs
set_input_delay {*}$axil_edge -min 0 $axil_inputs
set_output_delay {*}$axil_edge -max $axil_budget $axil_outputs
set_output_delay {*}$axil_edge -min 0 $axil_outputs

# Scan chains, 40% of the period in and out
# Chain 3 runs on clk_axil; chains 0 to 2 and the lanes' 4 to 7 run on clk_core.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set core_scan_budget [expr {round(0.40 * $core_period)}]
set axil_scan_budget [expr {round(0.40 * $axil_period)}]
set_input_delay {*}$core_edge -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$axil_edge -max $axil_scan_budget [get_ports {scan_in[3]}]
set_input_delay {*}$axil_edge -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$axil_edge -max $axil_scan_budget [get_ports {scan_out[3]}]
set_output_delay {*}$axil_edge -min 0 [get_ports {scan_out[3]}]

# Resets
# Both reset ports are asynchronous. Bound the wire to the synchronizers (in shift mode, through the
# test_mode bypass to the reset logic) to one core period, and leave hold unchecked, since the
# synchronizer's two flops absorb any arrival.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_axil_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_axil_n}]
