# ==================================================================
# eco_space.tcl  Free space kept for the functional ECO
# ==================================================================

source $::env(BPU_FLOW)/setup.tcl

# Partial blockages beside each bank's read-address pins and under
# fetch_ready. The placer fills them to a quarter at most. They are made
# after the taps, because a tap or end cap inside a blockage fails the
# legality check, and they keep one site clear of every fixed cell.

lassign [bpu::core_box] xl yl xh yh
set halo $::env(MACRO_ROWS_HALO_X)
set bpu::core_yl $yl

set fixed_boxes {}
foreach inst [[bpu::block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        set box [$inst getBBox]
        lappend fixed_boxes [list [bpu::um [$box xMin]] [bpu::um [$box yMin]] [bpu::um [$box xMax]] [bpu::um [$box yMax]]]
    }
}

proc bpu::clear_of {x1 y1 x2 y2 boxes} {
    set margin $bpu::site_width
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 + $margin && $bx1 - $margin < $x2 && $y1 < $by2 && $by1 < $y2} {
            return 0
        }
    }
    return 1
}

# Slide a box west, a site at a time, until no fixed cell is inside
proc bpu::eco_blockage {east y1 y2 west_limit boxes} {
    set y1 [bpu::snap_down $y1 0.27 $::bpu::core_yl]
    set y2 [bpu::snap_up $y2 0.27 $::bpu::core_yl]
    for {set x2 $east} {$x2 - $bpu::eco_width >= $west_limit} {set x2 [expr {$x2 - $bpu::site_width}]} {
        set x1 [expr {$x2 - $bpu::eco_width}]
        if {[bpu::clear_of $x1 $y1 $x2 $y2 $boxes]} {
            set blockage [odb::dbBlockage_create [bpu::block] [bpu::dbu $x1] [bpu::dbu $y1] [bpu::dbu $x2] [bpu::dbu $y2]]
            $blockage setMaxDensity $bpu::eco_density
            return [format "%.3f %.3f %.3f %.3f" $x1 $y1 $x2 $y2]
        }
    }
    error "bpu: no room for ECO space west of x = $east um between y = $y1 and $y2 um"
}

# ------------------------------------------------------------------
# Beside each bank's read-address pins
# ------------------------------------------------------------------

set raddr_low  1e9
set raddr_high -1e9
foreach mterm [[[ord::get_db] findMaster $bpu::bank_master] getMTerms] {
    if {[string match "raddr_in*" [$mterm getName]]} {
        set box [$mterm getBBox]
        set raddr_low  [expr {min($raddr_low, [bpu::um [$box yMin]])}]
        set raddr_high [expr {max($raddr_high, [bpu::um [$box yMax]])}]
    }
}
set raddr_middle [expr {($raddr_low + $raddr_high) / 2.0}]

set macro_east {}
foreach inst [[bpu::block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_east [bpu::um [[$inst getBBox] xMax]]
    }
}

foreach bank [bpu::instances_of $bpu::bank_master] {
    set box [$bank getBBox]
    set left [bpu::um [$box xMin]]
    set y [expr {[bpu::um [$box yMin]] + $raddr_middle}]
    set west_limit [bpu::control_east]
    foreach east $macro_east {
        if {$east < $left} {
            set west_limit [expr {max($west_limit, $east + $halo)}]
        }
    }
    set region [bpu::eco_blockage [expr {$left - $halo}] [expr {$y - $bpu::eco_height / 2}] \
                    [expr {$y + $bpu::eco_height / 2}] $west_limit $fixed_boxes]
    puts "Floorplan: ECO space {$region} beside [$bank getName]"
}

# ------------------------------------------------------------------
# Near fetch_ready
# ------------------------------------------------------------------

set ready_box [[lindex [[[bpu::block] findBTerm fetch_ready] getBPins] 0] getBBox]
set ready_x [bpu::um [expr {([$ready_box xMin] + [$ready_box xMax]) / 2}]]
set region [bpu::eco_blockage [expr {min($ready_x + $bpu::eco_width / 2, [bpu::control_east])}] \
                [expr {$yh - $bpu::eco_height}] $yh $xl $fixed_boxes]
puts "Floorplan: ECO space {$region} near fetch_ready"
