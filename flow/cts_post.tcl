# ==================================================================
# cts_post.tcl  Macro clock pins, constraints and repair after the tree
# ==================================================================

source $::env(BPU_FLOW)/setup.tcl

# ------------------------------------------------------------------
# Macro clock pins onto the nearest ungated leaf of their own clock
# ------------------------------------------------------------------

proc bpu::ungated_leaves {domain} {
    set leaves {}
    foreach inst [[bpu::block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [$inst findITerm CLK]
        set net [$clock getNet]
        set gated 0
        while {$net ne "NULL"} {
            set driver [bpu::net_driver $net]
            if {[lindex $driver 0] ne "inst"} {
                break
            }
            set source [[lindex $driver 1] getInst]
            if {[string match ICG* [[$source getMaster] getName]]} {
                set gated 1
                break
            }
            set input [$source findITerm A]
            set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        }
        if {!$gated && [bpu::clock_domain $clock] eq $domain} {
            lappend leaves [list [$clock getNet] {*}[$inst getLocation]]
        }
    }
    return $leaves
}

set leaves [dict create]
foreach item $bpu::macro_clock_pins {
    lassign $item iterm domain
    if {![dict exists $leaves $domain]} {
        dict set leaves $domain [bpu::ungated_leaves $domain]
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e18
    foreach leaf [dict get $leaves $domain] {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "bpu: no $domain leaf for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $best
    puts [format "Clock: %s/%s on %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$best getName] [bpu::um $best_distance]]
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
