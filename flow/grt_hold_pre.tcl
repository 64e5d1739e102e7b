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

source $::env(BPU_FLOW)/setup.tcl
bpu::fetch_ready_margin
