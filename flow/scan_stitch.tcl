# ==================================================================
# scan_stitch.tcl  Scan chains stitched by location
# ==================================================================

source $::env(BPU_FLOW)/setup.tcl

namespace eval bpu {
    # Chains 0 to 14 on the core clock, chain 15 on the fabric clock
    variable core_chains   15
    variable fabric_chain  15
    variable column_width  4.0
}

set block [bpu::block]

# ------------------------------------------------------------------
# Cell positions: with every port fixed the stock step places nothing
# ------------------------------------------------------------------

set placed 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [$inst isPlaced]} {
        set placed 1
        break
    }
}
if {!$placed} {
    global_placement -skip_io -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Spares are placed from these positions, so that their flops join the
# chains with the rest
source $::env(BPU_FLOW)/spares.tcl

# ------------------------------------------------------------------
# Scan flops by clock domain
# ------------------------------------------------------------------

proc bpu::centre {inst} {
    set box [$inst getBBox]
    return [list [bpu::um [expr {([$box xMin] + [$box xMax]) / 2}]] [bpu::um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc bpu::is_flop {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# First stage of a synchronizer: named so, fed by a flop of the other domain,
# or fed by the asynchronous core reset rst_n
proc bpu::first_stage {inst domain} {
    if {[string match *stage1_q* [$inst getName]]} {
        return 1
    }
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
        set driver [bpu::net_driver $net]
        if {$driver eq [list port rst_n]} {
            return 1
        }
        if {[lindex $driver 0] ne "inst"} {
            return 0
        }
        set source [[lindex $driver 1] getInst]
        if {[bpu::is_flop $source]} {
            set other [bpu::clock_domain [$source findITerm CLK]]
            return [expr {$other ne "" && $other ne $domain}]
        }
        if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
            return 0
        }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

set flops [dict create clk {} hclk {}]
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set domain [bpu::clock_domain [$inst findITerm CLK]]
    if {![dict exists $flops $domain]} {
        error "bpu: scan flop [$inst getName] is clocked from '$domain', neither clk nor hclk"
    }
    dict lappend flops $domain [list $inst {*}[bpu::centre $inst]]
    if {[bpu::first_stage $inst $domain]} {
        lappend first_stages $inst
    }
}

# ------------------------------------------------------------------
# Order: equal slices west to east, a serpentine in each
# ------------------------------------------------------------------

proc bpu::serpentine {items} {
    set xs [lmap item $items {lindex $item 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set keyed {}
    foreach item $items {
        lassign $item inst x y
        set column [expr {int(($x - $x0) / $bpu::column_width)}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

proc bpu::split_by_x {items count} {
    set sorted [lsort -real -index 1 $items]
    set total [llength $sorted]
    set groups {}
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * $total / $count}]
        set last [expr {($i + 1) * $total / $count - 1}]
        lappend groups [lrange $sorted $first $last]
    }
    return $groups
}

# A chain never ends on a synchronizer's first stage
proc bpu::settle_end {chain first_stages} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {[lindex $chain $index] ni $first_stages} {
            break
        }
    }
    if {$index < 0} {
        error "bpu: a scan chain holds only synchronizer first stages"
    }
    set last [lindex $chain $index]
    return [concat [lreplace $chain $index $index] [list $last]]
}

# A spare flop never starts or ends a chain. A chain's first and last
# flops are port registers, whose clocks the tree step balances against
# the ports, and in sp1 that moved a spare at the strip's east end onto a
# buffer 168 um away (162 ps of clock-pin slew at SS).
proc bpu::is_spare {inst} {
    return [string match {spares.*} [$inst getName]]
}

proc bpu::settle_spares {chain first_stages} {
    set start -1
    for {set index 0} {$index < [llength $chain]} {incr index} {
        if {![bpu::is_spare [lindex $chain $index]]} {
            set start $index
            break
        }
    }
    if {$start < 0} {
        error "bpu: a scan chain holds only spare flops"
    }
    set chain [concat [list [lindex $chain $start]] [lreplace $chain $start $start]]
    for {set index [expr {[llength $chain] - 1}]} {$index > 0} {incr index -1} {
        set inst [lindex $chain $index]
        if {![bpu::is_spare $inst] && $inst ni $first_stages} {
            break
        }
    }
    if {$index == 0} {
        error "bpu: a scan chain has no flop to end on"
    }
    return [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
}

set chains {}
set index 0
foreach group [bpu::split_by_x [dict get $flops clk] $bpu::core_chains] {
    dict set chains $index [list clk [bpu::settle_spares [bpu::serpentine $group] $first_stages]]
    incr index
}
dict set chains $bpu::fabric_chain [list hclk [bpu::settle_end [bpu::serpentine [dict get $flops hclk]] $first_stages]]

# ------------------------------------------------------------------
# Stitching: scan_in, SI, QN to the next SI, the last QN to scan_out
# ------------------------------------------------------------------

# Remove what drove a port before the chain took it over
proc bpu::remove_dead {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        return
    }
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            bpu::remove_dead $input
        }
    }
    odb::dbNet_destroy $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {chain content} $chains {
    lassign $content domain members
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            error "bpu: scan flop [$inst getName] drives nothing"
        }
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    bpu::remove_dead $old

    puts [format "Scan: chain %2d  %-4s %5d flops  %s ... %s" $chain $domain [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
    puts $report "chain $chain $domain [llength $members]"
    foreach inst $members {
        puts $report "  [$inst getName]"
    }
}
close $report
puts "Scan: [llength $first_stages] synchronizer first stages kept off the chain ends"
