# ==================================================================
# bpu.sdc  Timing constraints of the bpu strip, all modes
# ==================================================================

# Units are ps and fF. SIGNOFF_MODE selects func or shift; without it
# (the implementation flow) scan_en and test_mode are left free, so
# that shift paths are repaired together with the functional ones.

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "bpu.sdc: unknown mode '$mode'"
}

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

if {$mode eq "shift"} {
    set core_period   10000
    set fabric_period 10000
} else {
    set core_period   1111
    set fabric_period 4000
}

create_clock -name clk  -period $core_period   [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]

set_clock_uncertainty -setup 33  [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold  8   [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk hclk}]
}

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

if {$mode eq "func"} {
    # Functional mode: no shifting, core reset through its synchronizer
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

if {$mode eq "shift"} {
    # Shift mode: every flop shifts, clock gates open, reset synchronizer bypassed
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# ------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only, so they carry twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Fetch request and response, from and to instruction fetch
set fetch_inputs  [get_ports {fetch_valid fetch_addr[*] fetch_slot_mask[*] fetch_resp_ready}]
set fetch_outputs [get_ports {fetch_ready fetch_resp_valid fetch_resp_taken[*] fetch_resp_low_conf[*] fetch_resp_tag[*]}]
set_input_delay  {*}$core -max 500 $fetch_inputs
set_input_delay  {*}$core -min 0   $fetch_inputs
set_output_delay {*}$core -max 500 $fetch_outputs
set_output_delay {*}$core -min 0   $fetch_outputs

# Redirect and retire, from the far back end
set back_inputs  [get_ports {redirect_valid redirect_tag[*] redirect_slot_mask[*] redirect_taken[*]
                             retire_valid retire_tag[*] retire_slot_mask[*] retire_taken[*]}]
set back_outputs [get_ports {redirect_ready retire_ready}]
set_input_delay  {*}$core -max 610 $back_inputs
set_input_delay  {*}$core -min 0   $back_inputs
set_output_delay {*}$core -max 610 $back_outputs
set_output_delay {*}$core -min 0   $back_outputs

# AHB-Lite slave; hresetn is released synchronously to hclk
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$fabric -max 1600 $ahb_inputs
set_input_delay  {*}$fabric -min 0    $ahb_inputs
set_output_delay {*}$fabric -max 1600 $ahb_outputs
set_output_delay {*}$fabric -min 0    $ahb_outputs

# Scan chains 0 to 14 shift on clk, chain 15 on hclk
set scan_budget [expr {0.3 * $core_period}]
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core   -max $scan_budget $core_scan_inputs
set_input_delay  {*}$core   -min 0            $core_scan_inputs
set_output_delay {*}$core   -max $scan_budget $core_scan_outputs
set_output_delay {*}$core   -min 0            $core_scan_outputs
set_input_delay  {*}$fabric -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay  {*}$fabric -min 0            [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0            [get_ports {scan_out[15]}]

# Test controls are static in both sign-off modes. The flow times them
# from the clock edge, so that shift paths get their hold repair without
# a budget pulling on the reset and scan-enable trees.
if {$mode eq "flow"} {
    set_input_delay {*}$core   -max 0 [get_ports {scan_en test_mode}]
    set_input_delay {*}$core   -min 0 [get_ports {scan_en test_mode}]
    set_input_delay {*}$fabric -max 0 [get_ports scan_en] -add_delay
    set_input_delay {*}$fabric -min 0 [get_ports scan_en] -add_delay
}

# ------------------------------------------------------------------
# Core reset
# ------------------------------------------------------------------

# rst_n has no budget: it counts from the clock edge, not from the
# clocks' mean arrival, because its bound below ignores clock latency
set_input_delay -clock clk -max 0 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]

# rst_n is asserted asynchronously and lands on two two-flop synchronizers,
# one that gates the ports and one that resets the core state, so its paths
# into them (and, with test_mode high, straight to the core flops) are
# bounded by one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# No removal or hold check against an asynchronous source
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

# clk and hclk are asynchronous and every crossing lands on a two-flop
# synchronizer, so a crossing is bounded by one core period, not a cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Same bound for the fabric-to-core direction
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Same for the fabric-to-core direction
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
