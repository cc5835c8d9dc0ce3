# ============================================================================
# dumaguete_ec_common.sdc
# Clocks, port budgets and derates shared by every mode
# ============================================================================

# Times in ps, loads in fF. The sourcing mode file sets dumaguete_mode.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$dumaguete_mode eq "shift"} {
    set core_period   10000
    set fabric_period 10000
} else {
    set core_period   833
    set fabric_period 2000
}

create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk fabric_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The sign-off modes hold scan_en at its mode value. The flow leaves it
# free, so that shift paths get hold repair beside the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
    if {$dumaguete_mode eq "shift"} {
        # Shift mode: every scan flop takes SI and clock gates stay open
        set_case_analysis 1 [get_ports scan_en]
    } else {
        # Functional mode: scan muxes pass D and clock gates follow ENA
        set_case_analysis 0 [get_ports scan_en]
    }
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# A timing view for integration is written without the drivers, which it
# would count into every arc
if {![info exists ::dumaguete_timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

set north_inputs   [get_ports {req_valid req_op* req_tag* req_addr* req_index* req_data* rsp_ready}]
set north_outputs  [get_ports {req_ready rsp_valid rsp_status* rsp_tag* rsp_data*}]
set south_inputs   [get_ports {ch_credit* ch_ret_valid ch_ret_chan* ch_ret_slot* ch_ret_data*}]
set south_outputs  [get_ports {ch_dat_* ch_par_* ch_ret_credit}]
set ahb_inputs     [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs    [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

# Chain 0 runs on fabric_clk, chains 1 to 31 on core_clk
set fabric_scan_inputs  [get_ports {scan_in[0]}]
set fabric_scan_outputs [get_ports {scan_out[0]}]
set core_scan_inputs    {}
set core_scan_outputs   {}
for {set chain 1} {$chain < 32} {incr chain} {
    lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}

if {$dumaguete_mode eq "shift"} {
    set north_delay 2000
    set south_delay 2000
    set ahb_delay   2000
    set other_delay 2000
} else {
    set north_delay 415
    set south_delay 330
    set ahb_delay   900
    set other_delay 415
}

# North: request and response, across a mesh stop from the home agent
set_input_delay  -max $north_delay {*}$core_outside $north_inputs
set_input_delay  -min 0            {*}$core_outside $north_inputs
set_output_delay -max $north_delay {*}$core_outside $north_outputs
set_output_delay -min 0            {*}$core_outside $north_outputs

# South: command, credit and return ports of the abutting controllers
set_input_delay  -max $south_delay {*}$core_outside $south_inputs
set_input_delay  -min 0            {*}$core_outside $south_inputs
set_output_delay -max $south_delay {*}$core_outside $south_outputs
set_output_delay -min 0            {*}$core_outside $south_outputs

# West: AHB-Lite on the fabric clock
set_input_delay  -max $ahb_delay   {*}$fabric_outside $ahb_inputs
set_input_delay  -min 0            {*}$fabric_outside $ahb_inputs
set_output_delay -max $ahb_delay   {*}$fabric_outside $ahb_outputs
set_output_delay -min 0            {*}$fabric_outside $ahb_outputs

# West: scan chains
set_input_delay  -max $other_delay {*}$core_outside   $core_scan_inputs
set_input_delay  -min 0            {*}$core_outside   $core_scan_inputs
set_output_delay -max $other_delay {*}$core_outside   $core_scan_outputs
set_output_delay -min 0            {*}$core_outside   $core_scan_outputs
set_input_delay  -max $other_delay {*}$fabric_outside $fabric_scan_inputs
set_input_delay  -min 0            {*}$fabric_outside $fabric_scan_inputs
set_output_delay -max $other_delay {*}$fabric_outside $fabric_scan_outputs
set_output_delay -min 0            {*}$fabric_outside $fabric_scan_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# Each reset is timed from its own domain's clock edge with no delay of its
# own, so that its bound below is the whole budget
set_input_delay 0 {*}$core_outside   [get_ports core_rst_n]
set_input_delay 0 {*}$fabric_outside [get_ports fabric_rst_n]

set reset_ports [get_ports {core_rst_n fabric_rst_n}]

# Both resets are asserted asynchronously and reach only two-flop
# synchronizers, so they are bounded to one core cycle instead of a budget
set_max_delay 833 -ignore_clock_latency -from $reset_ports

# The synchronizers sample the reset pins without a hold requirement
set_false_path -hold -from $reset_ports

if {![info exists ::env(SIGNOFF_MODE)]} {
    # The flow times scan_en as a static input, bounded to one core cycle
    # from the clock's source. Counted from the mean register arrival, as a
    # port budget, the tree's insertion delay would come out of that cycle.
    set_input_delay 0 -clock core_clk [get_ports scan_en]
    set_max_delay 833 -ignore_clock_latency -from [get_ports scan_en]

    # scan_en is static while either clock runs, so it has no hold requirement
    set_false_path -hold -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# core_clk and fabric_clk are asynchronous. Every crossing is a two-flop
# synchronizer or a payload held until its toggle is acknowledged, so each
# path is bounded to one core cycle whatever the clock latencies.
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# The same crossings have no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10%
set typical_only_macros [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $typical_only_macros
set_timing_derate -late  1.10 -cell_delay $typical_only_macros
