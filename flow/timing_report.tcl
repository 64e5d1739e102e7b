# ==================================================================
# timing_report.tcl  Worst paths of a stage at both corners
# ==================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(BPU_TIMING_STAGE)
load_design $stage.odb $stage.sdc
if {$stage ne "3_place"} {
    set_propagated_clock [all_clocks]
}

# Clock wires are read as M5, as the tree step builds them; the
# platform's clock model (51 ohm/um) reads them 2.7 times too resistive
set_wire_rc -clock -layer M5

# A routed stage is read from its extracted parasitics, once per corner
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
} else {
    estimate_parasitics -placement
}

set report $::env(REPORTS_DIR)/${stage}_worst_paths.rpt

# ------------------------------------------------------------------
# Totals at each corner
# ------------------------------------------------------------------

# Slack in ps of the worst path of any group
proc bpu_worst {kind corner} {
    set worst 1e9
    foreach path_end [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    return $worst
}

foreach corner {slow fast} {
    set failing [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path_end $failing {
        set total [expr {$total + [get_property $path_end slack]}]
    }
    set hold_failing [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
    puts [format "Timing: %-4s setup WNS %8.1f ps  TNS %10.1f ps  %6d failing   hold WNS %7.1f ps  %6d failing" \
        $corner [bpu_worst max $corner] $total [llength $failing] [bpu_worst min $corner] [llength $hold_failing]]
}

# ------------------------------------------------------------------
# Ten worst endpoints at the slow corner
# ------------------------------------------------------------------

set ranked {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1] {
    lappend ranked [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
}
puts "Timing: slack (ps)  start -> end"
foreach item [lrange [lsort -real -index 0 $ranked] 0 9] {
    puts [format "Timing: %9.1f  %s -> %s" {*}$item]
}

report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $report
puts "Timing: full paths in $report"
