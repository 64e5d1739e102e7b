# ==================================================================
# cts_post.tcl  Macro clock buffers, constraints and repair after the tree
# ==================================================================

source $::env(BPU_FLOW)/setup.tcl

# ------------------------------------------------------------------
# Macro clock pins, each behind its own buffer at the pin edge
# ------------------------------------------------------------------

# The ungated nets that feed the clock gates are the last level of the
# tree ahead of the flops, and one buffer after them a macro clock lands
# 10 to 30 ps ahead of the flops that launch its inputs. Of the gates
# within reach, the latest one is taken, so that the read address keeps
# its setup and the write pins need little hold delay.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set gate_inputs {}
foreach inst [[bpu::block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set clock [$inst findITerm CLK]
        lappend gate_inputs [list $clock [bpu::clock_domain $clock] {*}[$inst getLocation] \
            [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]]
    }
}

set macro_buffer [[ord::get_db] findMaster $bpu::macro_clock_buffer]
set reach [bpu::dbu $bpu::macro_clock_reach]
set index 0
foreach item $bpu::macro_clock_pins {
    lassign $item iterm domain
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_arrival -1e18
    set nearest ""
    set nearest_distance 1e18
    foreach gate $gate_inputs {
        lassign $gate clock gate_domain gate_x gate_y arrival
        if {$gate_domain ne $domain} {
            continue
        }
        set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $gate
            set nearest_distance $distance
        }
        if {$distance <= $reach && $arrival > $best_arrival} {
            set best $gate
            set best_arrival $arrival
        }
    }
    if {$best eq ""} {
        set best $nearest
    }
    if {$best eq ""} {
        error "bpu: no $domain clock gate for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set source [[lindex $best 0] getNet]

    set name clkbuf_macro_$index
    incr index
    set buffer [odb::dbInst_create [bpu::block] $macro_buffer $name]
    set net [odb::dbNet_create [bpu::block] ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {[[[$iterm getInst] getBBox] xMin] - [$macro_buffer getWidth] - [bpu::dbu 1.2]}] $y
    $buffer setPlacementStatus PLACED
    puts [format "Clock: %s/%s behind %s on %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name \
        [$source getName]]
}

# ------------------------------------------------------------------
# Port budgets follow the built tree
# ------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(BPU_SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

# The platform bars every *xp* cell, and with them the hold buffers.
# They are released for this repair only, because each macro input
# needs about 50 ps of hold.
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing_helper
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
