# ==================================================================
# eco_timing.tcl  Timing and slew ECO on the routed database
# ==================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(BPU_FLOW)/setup.tcl

set source_stage [expr {[info exists ::env(BPU_ECO_SOURCE)] ? $::env(BPU_ECO_SOURCE) : "6_final"}]
load_design $source_stage.odb $source_stage.sdc

set ::clock_tree_built 1
source $::env(BPU_SDC)
set_wire_rc -clock -layer M5

foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$source_stage.spef
}

# ------------------------------------------------------------------
# Targets and limits
# ------------------------------------------------------------------

# Pins named by the sign-off report
set hold_pins    [expr {[info exists ::env(BPU_ECO_HOLD_PINS)] ? $::env(BPU_ECO_HOLD_PINS) :
    {repair.flush_tag[4]$_DFF_P_/D repair.flush_tag[3]$_DFF_P_/D}}]
set clock_pins   [expr {[info exists ::env(BPU_ECO_CLOCK_PINS)] ? $::env(BPU_ECO_CLOCK_PINS) :
    {datapath.bank[6].weight_bank.up_stage2$_DFF_P_/CLK}}]
set slew_pins    [expr {[info exists ::env(BPU_ECO_SLEW_PINS)] ? $::env(BPU_ECO_SLEW_PINS) :
    {_66472_/A _66470_/B}}]
set setup_pins   [expr {[info exists ::env(BPU_ECO_SETUP_PINS)] ? $::env(BPU_ECO_SETUP_PINS) :
    {train.tail_row_q[73]$_DFFE_PP_/D train.tail_row_q[75]$_DFFE_PP_/D train.head_row_q[165]$_DFFE_PP_/D}}]
set hold_margin  $::env(HOLD_SLACK_MARGIN)
set hold_cell    HB4xp67_ASAP7_75t_R
set hold_limit   6

# ------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------

proc bpu::worst_slack {kind corner {pin ""}} {
    set options [list -path_delay $kind -corner $corner -group_path_count 1 -endpoint_path_count 1]
    if {$pin ne ""} {
        lappend options -to [get_pins $pin]
    }
    set worst 1e9
    foreach path_end [find_timing_paths {*}$options] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    return $worst
}

proc bpu::failing {kind corner} {
    return [llength [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]]
}

proc bpu::slew {pin} {
    if {[catch {get_property [get_pins $pin] slew_max} value]} {
        return -1
    }
    return $value
}

proc bpu::eco_report {label} {
    foreach corner {slow fast} {
        puts [format "ECO %-6s %-4s setup WNS %8.1f ps  %5d failing   hold WNS %8.1f ps  %5d failing" \
            $label $corner [bpu::worst_slack max $corner] [bpu::failing max $corner] \
            [bpu::worst_slack min $corner] [bpu::failing min $corner]]
    }
    foreach pin [concat $::setup_pins $::hold_pins] {
        puts [format "ECO %-6s %-48s setup %8.1f  hold %8.1f" $label $pin \
            [bpu::worst_slack max slow $pin] [bpu::worst_slack min fast $pin]]
    }
    foreach pin [concat $::clock_pins $::slew_pins] {
        puts [format "ECO %-6s %-48s slew %8.1f ps" $label $pin [bpu::slew $pin]]
        report_slews [get_pins $pin]
    }
    report_check_types -max_slew -violators -max_count 20
}

# Cell, location and connections of every instance
proc bpu::snapshot {} {
    set state [dict create]
    foreach inst [[bpu::block] getInsts] {
        set links {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend links [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] $links]
    }
    return $state
}

# Next drive strength of the same family and flavour
proc bpu::upsize {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_.*)$} $master -> family size suffix flavour]} {
        puts "ECO: no drive family for $master"
        return 0
    }
    set best ""
    set best_size 1e9
    foreach cell [get_lib_cells ${family}*${flavour}] {
        set name [get_name $cell]
        if {[regexp "^${family}(\\d+)f?${flavour}\$" $name -> candidate] && ([catch {get_property $cell dont_use} barred] || !$barred)
            && $candidate > $size && $candidate < $best_size} {
            set best $name
            set best_size $candidate
        }
    }
    if {$best eq ""} {
        puts "ECO: $master is the largest of its family"
        return 0
    }
    puts "ECO: [$inst getName] $master -> $best"
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $best] 0]
    return 1
}

proc bpu::iterm {pin} {
    return [sta::sta_to_db_pin [get_pins $pin]]
}

proc bpu::driver_inst {pin} {
    set net [[bpu::iterm $pin] getNet]
    lassign [bpu::net_driver $net] kind object
    if {$kind ne "inst"} {
        return ""
    }
    return [$object getInst]
}

bpu::eco_report before

# ------------------------------------------------------------------
# Open the routed database for edits
# ------------------------------------------------------------------

remove_fillers
global_route -start_incremental
set before [bpu::snapshot]

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

# The platform bars every *xp* cell, and with them the hold buffers
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -verbose

# ------------------------------------------------------------------
# Hold on the redirect registers
# ------------------------------------------------------------------

# The input buffer of redirect_tag also drives the window test, which
# is setup-critical, so the delay goes on the register branch only
set index 0
foreach pin $hold_pins {
    for {set count 0} {$count < $hold_limit} {incr count} {
        set hold [expr {min([bpu::worst_slack min fast $pin], [bpu::worst_slack min slow $pin])}]
        set setup [bpu::worst_slack max slow $pin]
        if {$hold >= $hold_margin || $setup < 2 * $hold_margin} {
            break
        }
        set register [[bpu::iterm $pin] getInst]
        lassign [$register getLocation] x y
        insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin] \
            -location [list [bpu::um $x] [bpu::um $y]] \
            -buffer_name eco_hold_$index -net_name eco_hold_net_$index
        puts [format "ECO: %s hold %.1f ps, setup %.1f ps, eco_hold_%d added" $pin $hold $setup $index]
        incr index
    }
}
set_dont_use $hold_cells

# ------------------------------------------------------------------
# Clock pin slew
# ------------------------------------------------------------------

# A clock net whose driver is already the largest buffer is split: a
# copy of the driver, on the same input, takes the sinks east of the
# median, so that both halves keep the same insertion delay
proc bpu::split_clock_net {driver} {
    set output [$driver findITerm Y]
    set input [$driver findITerm A]
    set net [$output getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
        }
    }
    set sinks [lsort -integer -index 0 $sinks]
    set half [expr {[llength $sinks] / 2}]
    set name [$driver getName]_split
    set copy [odb::dbInst_create [bpu::block] [$driver getMaster] $name]
    set branch [odb::dbNet_create [bpu::block] ${name}_net]
    $branch setSigType CLOCK
    [$copy findITerm A] connect [$input getNet]
    [$copy findITerm Y] connect $branch
    foreach item [lrange $sinks $half end] {
        [lindex $item 1] connect $branch
    }
    foreach {inst group} [list $driver [lrange $sinks 0 [expr {$half - 1}]] $copy [lrange $sinks $half end]] {
        set x 0
        set y 0
        foreach item $group {
            lassign [[[lindex $item 1] getInst] getLocation] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
        }
        $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $inst setPlacementStatus PLACED
    }
    puts "ECO: [$net getName] split, [llength $sinks] sinks, $name takes [expr {[llength $sinks] - $half}]"
}

foreach pin $clock_pins {
    set driver [bpu::driver_inst $pin]
    if {$driver ne "" && ![bpu::upsize $driver]} {
        bpu::split_clock_net $driver
    }
}

# ------------------------------------------------------------------
# Signal slew
# ------------------------------------------------------------------

# repair_design cannot rebuild its trees from an incremental global
# route (RSZ-0074), so the drivers of the pins over the limit are upsized
set slew_report $::env(REPORTS_DIR)/6_eco_slew.rpt
report_check_types -max_slew -violators > $slew_report
set stream [open $slew_report]
set drivers {}
foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
        set driver [bpu::driver_inst $pin]
        if {$driver ne "" && $driver ni $drivers} {
            lappend drivers $driver
        }
    }
}
close $stream
foreach driver $drivers {
    bpu::upsize $driver
}

bpu::eco_report edited

# ------------------------------------------------------------------
# Legalize new and resized cells only
# ------------------------------------------------------------------

set held {}
foreach inst [[bpu::block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lrange [dict get $before $name] 0 2] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------
# Nets whose pins changed or moved
# ------------------------------------------------------------------

set after [bpu::snapshot]
set touched [dict create]
dict for {name state} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $state} {
        foreach {mterm net} [lindex $state 3] {
            dict set touched $net 1
        }
    }
}
dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
        foreach {mterm net} [lindex $state 3] {
            dict set touched $net 1
        }
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [[bpu::block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "ECO: [dict size $touched] nets touched, $rerouted wires removed"

global_route -end_incremental

# ------------------------------------------------------------------
# Detailed route with the flow's settings
# ------------------------------------------------------------------

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 {*}$route_args

# ------------------------------------------------------------------
# Fill, supplies and the new database
# ------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# ------------------------------------------------------------------
# Extracted timing at both corners
# ------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_eco.spef
}
bpu::eco_report after

set violations 0
if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
}
puts "ECO: $violations detailed-route violations"
