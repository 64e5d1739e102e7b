# ==================================================================
# floorplan.tcl  Macro bays, keep-outs and ECO space
# ==================================================================

source $::env(BPU_FLOW)/setup.tcl

lassign [bpu::core_box] xl yl xh yh
set control_east [bpu::control_east]
set halo         $::env(MACRO_ROWS_HALO_X)

set banks [bpu::instances_of $bpu::bank_master]
set ckpts [bpu::instances_of $bpu::ckpt_master]
if {[llength $banks] != [tcl::mathop::+ {*}$bpu::bay_banks] || [llength $ckpts] != [llength $bpu::bay_banks]} {
    error "bpu: expected [tcl::mathop::+ {*}$bpu::bay_banks] weight banks and [llength $bpu::bay_banks]\
           checkpoint macros, found [llength $banks] and [llength $ckpts]"
}

# ------------------------------------------------------------------
# West to east: each bay's banks at the north edge, then its
# checkpoint macro at the south edge, every pin edge facing west
# ------------------------------------------------------------------

set sequence {}
set next_bank 0
foreach bank_count $bpu::bay_banks ckpt $ckpts {
    for {set i 0} {$i < $bank_count} {incr i} {
        lappend sequence [list [lindex $banks $next_bank] north]
        incr next_bank
    }
    lappend sequence [list $ckpt south]
}

# Channel at each pin edge, and what is left of the strip spread evenly over them
set needed 0.0
foreach item $sequence {
    set master [[[lindex $item 0] getMaster] getName]
    lassign [bpu::master_size $master] width height
    set needed [expr {$needed + [bpu::pin_channel $master] + $halo + $width + $halo}]
}
set spare [expr {$xh - $control_east - $needed}]
if {$spare < 0} {
    error [format "bpu: the macros and their channels need %.1f um more than the strip has" [expr {-$spare}]]
}
set extra [bpu::snap_down [expr {$spare / [llength $sequence]}] $bpu::site_width]

puts [format "Floorplan: control area to x = %.2f um, %.2f um of spare width, %.2f um added to each pin channel" \
    $control_east $spare $extra]

set x $control_east
set macro_rows {}
foreach item $sequence {
    lassign $item inst edge
    set master [[$inst getMaster] getName]
    lassign [bpu::master_size $master] width height
    set hold_zone [bpu::pin_channel $master]
    set channel [expr {$hold_zone + $extra}]

    # Pins on M4 tracks: the origin sits on the M4 pitch
    set left [bpu::snap_up [expr {$x + $halo + $channel}] $bpu::site_width $xl]
    if {$edge eq "north"} {
        set bottom [bpu::snap_down [expr {$yh - $height}] $bpu::m4_pitch]
    } else {
        set bottom [bpu::snap_up $yl $bpu::m4_pitch]
    }

    $inst setOrient R0
    $inst setLocation [bpu::dbu $left] [bpu::dbu $bottom]
    $inst setPlacementStatus FIRM

    # Keep-out on every side; the west one is inside the pin channel
    odb::dbBox_create $inst [bpu::dbu $halo] [bpu::dbu $halo] [bpu::dbu $halo] [bpu::dbu $halo]

    lappend macro_rows [list $inst $edge $left $bottom $channel]
    set x [expr {$left + $width}]
}

puts "Floorplan: macro        edge   x (um)    y (um)  channel (um)"
foreach row $macro_rows {
    lassign $row inst edge left bottom channel
    puts [format "Floorplan: %-12s %-5s %8.3f %8.3f %8.2f   %s" \
        [[$inst getMaster] getName] $edge $left $bottom $channel [$inst getName]]
}
