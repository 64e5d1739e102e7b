# ==================================================================
# grt_hold_post.tcl  Port input delays restored after global route
# ==================================================================

# A second minimum delay on the same clock adds to the first, so the
# lowered one is removed before the original is set again
foreach item $::bpu_port_min_delays {
    lassign $item value rest clock port
    unset_input_delay -clock [get_clocks $clock] -min [get_ports $port]
    eval set_input_delay $value $rest
}
puts "Timing: minimum input delay of [llength $::bpu_port_min_delays] ports restored"
