# ==================================================================
# eco_timing.tcl  Timing ECO on the routed database
# ==================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(BPU_FLOW)/setup.tcl
load_design 5_route.odb 5_route.sdc

# The database's SDC holds the port budgets as resolved after the tree,
# which the final report reads too. With the project SDC sourced again
# over it, hold on the scan inputs read up to 13 ps worse than sign-off,
# and the arrival search once stopped on a stale reference pin (ORD-2018).
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
bpu::fetch_ready_margin

set corners      $::env(CORNERS)
set hold_target  $::env(BPU_ECO_HOLD_TARGET)
set setup_target $::env(BPU_ECO_SETUP_TARGET)
set slew_limit   $::env(BPU_ECO_SLEW_LIMIT)
set started      [clock seconds]

# Sign-off's limit is 320 ps at the slow corner; the ECO reports against its own
set_max_transition $slew_limit [current_design]

# ------------------------------------------------------------------
# Extracted parasitics, read at every corner
# ------------------------------------------------------------------

# flow/extract.tcl wrote them in a session of its own, since extraction
# reorders the wires and this session writes the database. The swaps
# below change no wire, so the same parasitics serve after them.
foreach corner $corners {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

# ------------------------------------------------------------------
# Port budgets as sign-off resolves them
# ------------------------------------------------------------------

# The database's SDC names, for each clock, the register that the tree
# step found nearest the mean clock arrival on the placement estimate.
# Sign-off resolves the budgets again on the extracted layout, one
# corner at a time, and takes the register nearest the mean there. On
# route-sp3 the tree step's register (train.tail_up_q[6]) came 18.2 ps
# after the mean at the fast corner, so the flow read hold from
# scan_in[9] 16.5 ps better than sign-off did. The hold of each input
# port's paths is read here against the register that sign-off takes:
# the shift below is that register's latency less the SDC's.
source /opt/signoff/sdc.tcl

set bpu_port_refs  [dict create]
set bpu_port_ports [dict create]
set stream [open $::env(RESULTS_DIR)/5_route.sdc]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^set_input_delay \S+ -clock \[get_clocks \{(\S+)\}\] -min .*-reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$} \
            $line -> clock reference port]} {
        if {[dict exists $bpu_port_refs $clock] && [dict get $bpu_port_refs $clock] ne $reference} {
            error "ECO: the inputs of $clock name two reference registers"
        }
        dict set bpu_port_refs $clock $reference
        dict lappend bpu_port_ports $clock $port
    }
}
close $stream
if {![dict size $bpu_port_refs]} {
    error "ECO: 5_route.sdc has no input delay with a reference register"
}

set bpu_port_shift [dict create]
dict for {clock reference} $bpu_port_refs {
    lassign [::clock_arrival::measure $clock] name latencies means
    set pin [sta::find_pin $reference]
    if {$pin eq "" || ![dict exists $latencies $pin]} {
        error "ECO: reference register $reference of $clock has no latency"
    }
    dict set bpu_port_ports $clock [get_ports [dict get $bpu_port_ports $clock]]
    foreach corner $corners {
        if {![dict exists $means $corner]} {
            error "ECO: no mean arrival of $clock at $corner"
        }
        set mean [dict get $means $corner]
        set nearest ""
        dict for {other times} $latencies {
            set off [expr {abs([dict get $times $corner] - $mean)}]
            if {$nearest eq "" || $off < $best} {
                set best $off
                set nearest $other
            }
        }
        set shift [expr {([dict get $latencies $nearest $corner] - [dict get $latencies $pin $corner]) * 1e12}]
        dict set bpu_port_shift $clock $corner $shift
        puts [format "ECO: %s inputs at %s: sign-off's register %s, %+.1f ps from the SDC's %s" $clock $corner \
            [sta::get_full_name $nearest] $shift $reference]
    }
}

# ------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------

proc bpu::ends {kind corner limit} {
    return [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $limit]
}

# The worst hold path into a pin at a corner, the input ports' paths read
# against sign-off's reference register: {slack path_end}. A path end is
# stale once another search has run, so the worst search is run again last.
proc bpu::hold_path {corner pin} {
    set search [list -path_delay min -corner $corner -to $pin]
    set path_end [lindex [find_timing_paths {*}$search] 0]
    set worst [expr {$path_end eq "" ? 1e9 : [get_property $path_end slack]}]
    set worst_search $search
    dict for {clock ports} $::bpu_port_ports {
        set shift [dict get $::bpu_port_shift $clock $corner]
        if {$shift >= 0} {
            continue
        }
        set port_search [list -path_delay min -corner $corner -from $ports -to $pin]
        set port_end [lindex [find_timing_paths {*}$port_search] 0]
        if {$port_end ne "" && [get_property $port_end slack] + $shift < $worst} {
            set worst [expr {[get_property $port_end slack] + $shift}]
            set worst_search $port_search
        }
    }
    return [list $worst [lindex [find_timing_paths {*}$worst_search] 0]]
}

# Endpoints of input ports' paths under a limit, and the worst of them,
# read against sign-off's reference register: {worst endpoints}
proc bpu::port_holds {corner limit} {
    set worst 1e9
    set ends {}
    dict for {clock ports} $::bpu_port_ports {
        set shift [dict get $::bpu_port_shift $clock $corner]
        foreach path_end [find_timing_paths -path_delay min -corner $corner -from $ports \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {$limit - $shift}]] {
            set slack [expr {[get_property $path_end slack] + $shift}]
            set worst [expr {min($worst, $slack)}]
            if {$slack < $limit} {
                lappend ends [get_full_name [get_property $path_end endpoint]]
            }
        }
    }
    return [list $worst $ends]
}

proc bpu::worst {kind corner {pin ""}} {
    set options [list -path_delay $kind -corner $corner -group_path_count 1 -endpoint_path_count 1]
    if {$pin ne ""} {
        lappend options -to $pin
    }
    set worst 1e9
    foreach path_end [find_timing_paths {*}$options] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    return $worst
}

# Signal pins over the limit, read from the slew check report
proc bpu::slew_violators {} {
    set report $::env(REPORTS_DIR)/5_4_eco_slew.rpt
    report_check_types -max_slew -violators > $report
    set stream [open $report]
    set pins {}
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
            set pin [get_pins -quiet $name]
            if {$pin ne ""} {
                lappend pins $pin
            }
        }
    }
    close $stream
    return $pins
}

proc bpu::clock_slews {} {
    set slews {}
    foreach pin [get_pins [all_registers -clock_pins]] {
        lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
    }
    return [lsort -real -decreasing -index 0 $slews]
}

proc bpu::report {label} {
    foreach corner $::corners {
        puts [format "ECO %-7s %-4s setup WNS %7.1f ps %5d under %g   hold WNS %7.1f ps %5d under %g" \
            $label $corner [bpu::worst max $corner] [llength [bpu::ends max $corner $::setup_target]] \
            $::setup_target [bpu::worst min $corner] [llength [bpu::ends min $corner $::hold_target]] \
            $::hold_target]
        lassign [bpu::port_holds $corner $::hold_target] port_worst port_ends
        puts [format "ECO %-7s %-4s input ports' hold WNS %s %5d under %g, against sign-off's reference register" \
            $label $corner [expr {$port_worst < 1e9 ? [format "%7.1f ps" $port_worst] : "   none   "}] \
            [llength $port_ends] $::hold_target]
    }
    set slews [bpu::clock_slews]
    puts [format "ECO %-7s worst clock-pin slew %.1f ps (%s), signal pins over %g ps: %d" $label \
        {*}[lindex $slews 0] $::slew_limit [llength [bpu::slew_violators]]]
}

# ------------------------------------------------------------------
# What the route left
# ------------------------------------------------------------------

bpu::report before

set hold_ends {}
foreach corner $corners {
    foreach path_end [bpu::ends min $corner $hold_target] {
        set pin [get_full_name [get_property $path_end endpoint]]
        if {$pin ni $hold_ends} {
            lappend hold_ends $pin
        }
    }
    foreach pin [lindex [bpu::port_holds $corner $hold_target] 1] {
        if {$pin ni $hold_ends} {
            lappend hold_ends $pin
        }
    }
}
set setup_count [llength [bpu::ends max slow $setup_target]]
set slew_pins [bpu::slew_violators]
puts "ECO: [llength $hold_ends] hold endpoints, $setup_count setup endpoints, [llength $slew_pins] slew pins to repair"

foreach item [lrange [bpu::clock_slews] 0 4] {
    puts [format "ECO: clock pin %s %.1f ps" [lindex $item 1] [lindex $item 0]]
}

if {[llength $hold_ends] == 0 && $setup_count == 0 && [llength $slew_pins] == 0} {
    puts "ECO: nothing to repair, the routed database is written unchanged"
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
    puts "ECO: 0 cells swapped, [llength $slew_pins] slew pins left, [expr {[clock seconds] - $started}] s"
    exit
}

# ------------------------------------------------------------------
# Threshold swaps
# ------------------------------------------------------------------

# The kit's three threshold flavours share every cell's layout, so a
# swap leaves the placement and every wire as routed. Hold gets the next
# slower flavour and setup the next faster one, on the failing paths only.
proc bpu::twin {inst direction} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TAP|FILL|DECAP)} $master]
        || ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
        return ""
    }
    set order {SL L R}
    set index [expr {[lsearch $order $flavour] + ($direction eq "slower" ? 1 : -1)}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    set cell [get_lib_cells -quiet $stem[lindex $order $index]]
    if {$cell eq "" || [get_property [lindex $cell 0] dont_use]} {
        return ""
    }
    return [lindex $cell 0]
}

# Cells driving the path's pins, from the endpoint back, each with the
# worst slack of the other kind through its output
proc bpu::path_cells {path_end other} {
    set cells {}
    foreach point [lreverse [get_property $path_end points]] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        lappend cells [list $inst [get_property $pin $other]]
    }
    return $cells
}

# A swap that gains the endpoint nothing, as where a parallel path of the
# same slack takes over, is undone
proc bpu::swap {inst direction reason measure} {
    set cell [bpu::twin $inst $direction]
    if {$cell eq ""} {
        return 0
    }
    set name [$inst getName]
    set original [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
    set before [{*}$measure]
    replace_cell [get_cells $name] $cell
    set after [{*}$measure]
    if {$after < $before + 0.1} {
        replace_cell [get_cells $name] $original
        return 0
    }
    puts [format "ECO: %s %s -> %s (%s, %.1f -> %.1f ps)" $name [get_name $original] [get_name $cell] \
        $reason $before $after]
    return 1
}

proc bpu::worst_of {kind pin} {
    set worst 1e9
    set worst_corner ""
    foreach corner $::corners {
        if {$kind eq "min"} {
            set slack [lindex [bpu::hold_path $corner $pin] 0]
        } else {
            set slack [bpu::worst $kind $corner $pin]
        }
        if {$slack < $worst} {
            set worst $slack
            set worst_corner $corner
        }
    }
    return [list $worst $worst_corner]
}

proc bpu::worst_hold {pin} {
    return [lindex [bpu::worst_of min $pin] 0]
}

set swapped [dict create]
set hold_left {}
foreach name $hold_ends {
    set end [get_pins $name]
    while {1} {
        lassign [bpu::worst_of min $end] hold corner
        if {$hold >= $hold_target} {
            break
        }
        set path_end [lindex [bpu::hold_path $corner $end] 1]
        set done 0
        foreach item [bpu::path_cells $path_end slack_max] {
            lassign $item inst setup
            if {$setup >= $setup_target + 3.0 * ($hold_target - $hold)
                && [bpu::swap $inst slower "hold on $name" [list bpu::worst_hold $end]]} {
                dict set swapped [$inst getName] 1
                set done 1
                break
            }
        }
        if {!$done} {
            puts [format "ECO: %s hold %.1f ps at %s, no cell on its path can be slowed" $name $hold $corner]
            lappend hold_left $name
            break
        }
    }
}

# Endpoints are taken by name first: a swap rebuilds the timing graph,
# and a path end found before it is stale (an assertion in get_property
# stopped route-sp1's stage on the second endpoint)
set setup_left {}
set setup_names {}
foreach path_end [bpu::ends max slow $setup_target] {
    lappend setup_names [get_full_name [get_property $path_end endpoint]]
}
foreach name $setup_names {
    set end [get_pins -quiet $name]
    if {$end eq ""} {
        set end [get_ports $name]
    }
    while {1} {
        set setup [bpu::worst max slow $end]
        if {$setup >= $setup_target} {
            break
        }
        set path_end [lindex [find_timing_paths -path_delay max -corner slow -to $end] 0]
        set done 0
        foreach item [bpu::path_cells $path_end slack_min] {
            lassign $item inst hold
            if {$hold >= $hold_target + 5.0
                && [bpu::swap $inst faster "setup on $name" [list bpu::worst max slow $end]]} {
                dict set swapped [$inst getName] 1
                set done 1
                break
            }
        }
        if {!$done} {
            puts [format "ECO: %s setup %.1f ps, no cell on its path can be sped up" $name $setup]
            lappend setup_left $name
            break
        }
    }
}

# ------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------

# A net over the slew limit gets the next faster flavour of its driver,
# which drives harder from the same layout, while the driver's own paths
# keep the hold target and 5 ps. A swap that lowers the slew by less than
# 5 ps is undone: on rel12's route a BUFx10 with 89 loads reached 322.7 ps
# at FF, and its SLVT twin only 320.2 ps, the rest being the wire's.
proc bpu::net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

set slew_drivers {}
foreach pin $slew_pins {
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set name [get_full_name [get_cells -of_objects $driver]]
        if {[list $name [get_full_name $net] [get_full_name $driver]] ni $slew_drivers} {
            lappend slew_drivers [list $name [get_full_name $net] [get_full_name $driver]]
        }
    }
}
set slew_swapped 0
foreach item $slew_drivers {
    lassign $item name net_name driver_name
    set inst [[ord::get_db_block] findInst $name]
    while {1} {
        set net [get_nets $net_name]
        set slew [bpu::net_slew $net]
        if {$slew <= $slew_limit} {
            break
        }
        set hold [get_property [get_pins $driver_name] slack_min]
        set cell [bpu::twin $inst faster]
        if {$cell eq "" || $hold < $hold_target + 5.0} {
            puts [format "ECO: net %s slew %.1f ps, its driver %s can't be sped up (hold %.1f ps)" $net_name $slew \
                $name $hold]
            break
        }
        set original [[$inst getMaster] getName]
        replace_cell [get_cells $name] $cell
        set after [bpu::net_slew [get_nets $net_name]]
        if {$after > $slew - 5.0} {
            # A net that its wire's resistance limits gains little
            replace_cell [get_cells $name] [lindex [get_lib_cells $original] 0]
            puts [format "ECO: net %s slew %.1f ps, a faster %s gives %.1f ps and is not kept" $net_name $slew \
                $name $after]
            break
        }
        dict set swapped $name 1
        incr slew_swapped
        puts [format "ECO: %s %s -> %s (slew on %s, %.1f -> %.1f ps)" $name $original [get_name $cell] $net_name \
            $slew $after]
    }
}
set slew_pins [bpu::slew_violators]

puts "ECO: [dict size $swapped] cells swapped, [llength $hold_left] hold and [llength $setup_left] setup endpoints\
    left, [llength $slew_pins] slew pins left"

# ------------------------------------------------------------------
# The new database
# ------------------------------------------------------------------

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

bpu::report after
puts "ECO: [dict size $swapped] cells swapped, 0 added, 0 moved, 0 nets rerouted,\
    [expr {[clock seconds] - $started}] s"
