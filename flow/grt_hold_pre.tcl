# ==================================================================
# grt_hold_pre.tcl  Extra hold margin on port inputs in global route
# ==================================================================

# The global-route estimate reads the long port nets at the die edge
# with the platform's mean layer capacitance, about twice what the
# extraction gives there (scan_in[9]: 5.7 fF against 3.1 fF), so the
# port-input paths lost up to 15 ps of hold between the repair after
# global routing and the routed database (route-rel1). The minimum input
# delays are lowered by that much for the repair in this stage alone;
# flow/grt_hold_post.tcl puts them back before the stage writes its SDC.
set ::bpu_port_hold_margin $::env(BPU_PORT_HOLD_MARGIN)
set ::bpu_port_min_delays {}
set stream [open $::env(RESULTS_DIR)/4_cts.sdc]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^set_input_delay (\S+) (-clock \[get_clocks \{(\S+)\}\] -min .*\[get_ports \{(\S+)\}\])$} $line -> value rest clock port]
        && $port ni {rst_n scan_en test_mode}} {
        lappend ::bpu_port_min_delays [list $value $rest $clock $port]
        eval set_input_delay [expr {$value - $::bpu_port_hold_margin}] $rest
    }
}
close $stream
puts "Timing: minimum input delay of [llength $::bpu_port_min_delays] ports lowered by $::bpu_port_hold_margin ps for the repair"

# A net of many loads spread along a bank is routed on M2 and M3 in short
# steps, whose resistance the estimate does not see: on rel12 a BUFx10 with
# 89 loads over 26 um read 170 ps of slew on the placement estimate and
# 322.7 ps at FF on the extracted layout, over sign-off's 320 ps. The
# repair of this stage splits every signal net of more loads than the
# limit below. The spare cells' tie nets stay whole for the ECO, and are
# held for the repair only (flow/grt_hold_post.tcl frees them).
set_max_fanout $::env(BPU_GRT_MAX_FANOUT) [current_design]
set ::bpu_held_nets [get_nets -quiet spares.*]
if {[llength $::bpu_held_nets] == 0} {
    error "grt_hold_pre: no spare tie net found"
}
set_dont_touch $::bpu_held_nets
puts "Timing: fanout limited to $::env(BPU_GRT_MAX_FANOUT) for the repair, [llength $::bpu_held_nets] spare nets held"

source $::env(BPU_FLOW)/setup.tcl
bpu::fetch_ready_margin
