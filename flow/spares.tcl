# ==================================================================
# spares.tcl  Spare cells placed by query
# ==================================================================

source $::env(BPU_FLOW)/setup.tcl

set block [bpu::block]
set db [ord::get_db]

# ------------------------------------------------------------------
# Free sites: rows less the fixed cells, blockages and placed spares
# ------------------------------------------------------------------

set ::bpu::rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::bpu::rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::bpu::site [bpu::dbu $bpu::site_width]

set ::bpu::taken [dict create]
proc bpu::take {row_index x1 x2} {
    dict lappend ::bpu::taken $row_index [list $x1 $x2]
}

proc bpu::take_box {x1 y1 x2 y2} {
    set index 0
    foreach row $::bpu::rows {
        lassign $row - rx1 ry1 rx2 ry2
        if {$y1 < $ry2 && $ry1 < $y2 && $x1 < $rx2 && $rx1 < $x2} {
            bpu::take $index $x1 $x2
        }
        incr index
    }
}

foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        bpu::take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    bpu::take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Nearest free place to an anchor for a cell of this width, with the gap
# kept clear on both sides: {row_index x cost}
proc bpu::free_place {anchor_x anchor_y width gap} {
    set best {}
    set index -1
    foreach row $::bpu::rows {
        incr index
        lassign $row - rx1 ry1 rx2 ry2
        set dy [expr {abs(($ry1 + $ry2) / 2.0 - $anchor_y)}]
        if {$best ne {} && $dy >= [lindex $best 2]} {
            continue
        }
        set busy [lsort -integer -index 0 [expr {[dict exists $::bpu::taken $index] ? [dict get $::bpu::taken $index] : {}}]]
        set start $rx1
        foreach interval [concat $busy [list [list $rx2 $rx2]]] {
            lassign $interval bx1 bx2
            set low [expr {$start + $gap}]
            set high [expr {$bx1 - $gap - $width}]
            if {$high >= $low} {
                set x [expr {min(max($anchor_x - $width / 2, $low), $high)}]
                set x [expr {$rx1 + int(ceil(double($x - $rx1) / $::bpu::site)) * $::bpu::site}]
                if {$x > $high} {
                    set x [expr {$x - $::bpu::site}]
                }
                if {$x >= $low} {
                    set cost [expr {abs($x + $width / 2.0 - $anchor_x) + $dy}]
                    if {$best eq {} || $cost < [lindex $best 2]} {
                        set best [list $index $x $cost]
                    }
                }
            }
            set start [expr {max($start, $bx2)}]
        }
    }
    return $best
}

# ------------------------------------------------------------------
# Spare regions
# ------------------------------------------------------------------

set ::bpu::clk_net [[$block findBTerm clk] getNet]
set ::bpu::scan_en_net [[$block findBTerm scan_en] getNet]
set ::bpu::gap [bpu::dbu $::env(BPU_SPARES_GAP)]
set ::bpu::regions {}

# Each mix entry is MASTER:COUNT. Flops are placed first, then the
# gates by falling width, nearest the anchor. A flop's D is tied and its
# QN waits for the scan stitch; gate outputs stay open.
proc bpu::spare_region {name anchor_x anchor_y mix} {
    set block [bpu::block]
    set cells {}
    foreach item $mix {
        lassign [split $item :] master_name count
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL" || ![string is integer -strict $count]} {
            error "bpu: spare mix entry '$item' is not MASTER:COUNT of a loaded master"
        }
        set flop [regexp {^SDF} $master_name]
        for {set i 0} {$i < $count} {incr i} {
            lappend cells [list [expr {!$flop}] [expr {-[$master getWidth]}] $master]
        }
    }
    set cells [lsort -integer -index 0 [lsort -integer -index 1 $cells]]
    set tie_master [[ord::get_db] findMaster $::env(BPU_SPARES_TIE)]
    set cells [concat [list [list 1 0 $tie_master]] $cells]

    set x [bpu::dbu $anchor_x]
    set y [bpu::dbu $anchor_y]
    set tie_net [odb::dbNet_create $block "spares.$name.tie_lo"]
    set index 0
    set placed {}
    foreach cell $cells {
        set master [lindex $cell 2]
        set width [$master getWidth]
        set place [bpu::free_place $x $y $width $::bpu::gap]
        if {$place eq {}} {
            error "bpu: no free site for spare $index of region $name"
        }
        lassign $place row_index cell_x
        lassign [lindex $::bpu::rows $row_index] row - row_y
        bpu::take $row_index [expr {$cell_x - $::bpu::gap}] [expr {$cell_x + $width + $::bpu::gap}]

        set inst_name [expr {$index == 0 ? "spares.$name.tie" : "spares.$name.cell$index"}]
        set inst [odb::dbInst_create $block $master $inst_name]
        $inst setOrient [$row getOrient]
        $inst setLocation $cell_x $row_y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            switch -glob -- [$mterm getIoType]/[$mterm getName] {
                OUTPUT/L   { $iterm connect $tie_net }
                INPUT/CLK  { $iterm connect $::bpu::clk_net }
                INPUT/SE   { $iterm connect $::bpu::scan_en_net }
                INPUT/SI   {}
                INPUT/*    { $iterm connect $tie_net }
                OUTPUT/QN  { $iterm connect [odb::dbNet_create $block "spares.$name.cell$index.qn"] }
            }
        }
        lappend placed $inst
        incr index
    }

    $tie_net setDoNotTouch 1

    set box [bpu::spare_box $placed]
    lappend ::bpu::regions [list $name $anchor_x $anchor_y $box $placed]
    puts [format "Spares: %-14s %3d cells at {%s}, anchor %.2f %.2f" $name [llength $placed] $box $anchor_x $anchor_y]
}

proc bpu::spare_box {insts} {
    set xs {}
    set ys {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    return [format "%.3f %.3f %.3f %.3f" [bpu::um [tcl::mathfunc::min {*}$xs]] [bpu::um [tcl::mathfunc::min {*}$ys]] \
        [bpu::um [tcl::mathfunc::max {*}$xs]] [bpu::um [tcl::mathfunc::max {*}$ys]]]
}

proc bpu::centre_of {inst} {
    set box [$inst getBBox]
    return [list [bpu::um [expr {([$box xMin] + [$box xMax]) / 2}]] [bpu::um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ------------------------------------------------------------------
# Beside the fetch_ready flop
# ------------------------------------------------------------------

# The starvation change of the 1.1 revision rebuilt this flop's next
# state, and its 45 cells were legalized within 36 um of it
set ready_flop {}
foreach inst [$block getInsts] {
    if {[string match {fetch.fetch_ready_q*} [$inst getName]] && [regexp {^SDF} [[$inst getMaster] getName]]} {
        lappend ready_flop $inst
    }
}
if {[llength $ready_flop] != 1} {
    error "bpu: expected one fetch_ready flop, found [llength $ready_flop]"
}
bpu::spare_region fetch_ready {*}[bpu::centre_of $ready_flop] $::env(BPU_SPARES_FETCH_READY)

# ------------------------------------------------------------------
# Beside each bank's read-address pins
# ------------------------------------------------------------------

set raddr_low  1e9
set raddr_high -1e9
foreach mterm [[$db findMaster $bpu::bank_master] getMTerms] {
    if {[string match "raddr_in*" [$mterm getName]]} {
        set box [$mterm getBBox]
        set raddr_low  [expr {min($raddr_low, [bpu::um [$box yMin]])}]
        set raddr_high [expr {max($raddr_high, [bpu::um [$box yMax]])}]
    }
}

set bank_index 0
foreach bank [bpu::instances_of $bpu::bank_master] {
    set box [$bank getBBox]
    set x [expr {[bpu::um [$box xMin]] - $::env(BPU_SPARES_HALO) - [bpu::pin_channel $bpu::bank_master]}]
    set y [expr {[bpu::um [$box yMin]] + ($raddr_low + $raddr_high) / 2.0}]
    bpu::spare_region bank$bank_index $x $y $::env(BPU_SPARES_BANK)
    incr bank_index
}

# ------------------------------------------------------------------
# Regular spread over the rest of the strip
# ------------------------------------------------------------------

# Grid points that fall on a macro or its halo are left out
lassign [bpu::core_box] xl yl xh yh
set pitch $::env(BPU_SPARES_PITCH)
set lines $::env(BPU_SPARES_LINES)
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[bpu::um [$box xMin]] - $::env(BPU_SPARES_HALO)}] \
                                  [expr {[bpu::um [$box yMin]] - $::env(BPU_SPARES_HALO)}] \
                                  [expr {[bpu::um [$box xMax]] + $::env(BPU_SPARES_HALO)}] \
                                  [expr {[bpu::um [$box yMax]] + $::env(BPU_SPARES_HALO)}]]
    }
}
set columns [expr {int(($xh - $xl) / $pitch)}]
for {set column 0} {$column < $columns} {incr column} {
    for {set line 0} {$line < $lines} {incr line} {
        set x [expr {$xl + ($column + 0.5) * ($xh - $xl) / $columns}]
        set y [expr {$yl + ($line + 0.5) * ($yh - $yl) / $lines}]
        set on_macro 0
        foreach macro $macro_boxes {
            lassign $macro mx1 my1 mx2 my2
            if {$x > $mx1 - 2.0 && $x < $mx2 + 2.0 && $y > $my1 - 2.0 && $y < $my2 + 2.0} {
                set on_macro 1
            }
        }
        if {!$on_macro} {
            bpu::spare_region spread_${column}_$line $x $y $::env(BPU_SPARES_SPREAD)
        }
    }
}

# ------------------------------------------------------------------
# Supplies, then dont_touch on the gates
# ------------------------------------------------------------------

# global_connect passes over dont_touch cells, so the spares take their
# supplies first
global_connect
foreach region $::bpu::regions {
    foreach inst [lindex $region 4] {
        if {![regexp {^SDF} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

# ------------------------------------------------------------------
# Plan as placed
# ------------------------------------------------------------------

set total 0
set report [open $::env(REPORTS_DIR)/spares.txt w]
foreach region $::bpu::regions {
    lassign $region name anchor_x anchor_y box insts
    puts $report [format "region %s %.3f %.3f %s" $name $anchor_x $anchor_y $box]
    foreach inst $insts {
        puts $report "  [$inst getName] [[$inst getMaster] getName]"
    }
    incr total [llength $insts]
}
close $report
puts "Spares: $total cells in [llength $::bpu::regions] regions"
