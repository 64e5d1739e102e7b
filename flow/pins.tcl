# ==================================================================
# pins.tcl  Port placement on the strip edges
# ==================================================================

source $::env(BPU_FLOW)/setup.tcl

# Ports of one bus or scalar, lowest bit first
proc bpu::ports {pattern} {
    set names {}
    foreach bterm [[bpu::block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] || [string match "$pattern\\\[*\\\]" $name]} {
            lappend names $name
        }
    }
    if {$names eq {}} {
        error "bpu: no port matches $pattern"
    }
    return [lsort -dictionary $names]
}

# Spread ports evenly over a span of one edge, on the pin layer's tracks
proc bpu::spread_pins {names edge low high} {
    lassign [bpu::die_box] dxl dyl dxh dyh
    if {$edge in {north south}} {
        set layer M5
        set pitch $bpu::m5_pitch
        set offset $bpu::m5_offset
        set size {0.024 0.192}
    } else {
        set layer M4
        set pitch $bpu::m4_pitch
        set offset $bpu::m4_offset
        set size {0.192 0.024}
    }
    set count [llength $names]
    set step [expr {($high - $low) / $count}]
    if {$step < 2 * $pitch} {
        error "bpu: $count pins do not fit in [format %.1f [expr {$high - $low}]] um of the $edge edge"
    }
    set index 0
    foreach name $names {
        set along [bpu::snap_down [expr {$low + ($index + 0.5) * $step}] $pitch $offset]
        switch $edge {
            north { set location [list $along $dyh] }
            south { set location [list $along $dyl] }
            west  { set location [list $dxl $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

lassign [bpu::core_box] xl yl xh yh
set control_east [bpu::control_east]

# ------------------------------------------------------------------
# North: fetch over the control area, core clock and reset at the centre
# ------------------------------------------------------------------

set fetch_pins {}
foreach pattern {fetch_valid fetch_ready fetch_addr fetch_slot_mask
                 fetch_resp_valid fetch_resp_ready fetch_resp_taken fetch_resp_low_conf fetch_resp_tag} {
    lappend fetch_pins {*}[bpu::ports $pattern]
}
bpu::spread_pins $fetch_pins north [expr {$xl + 1.0}] [expr {$control_east - 1.0}]

set centre [expr {($xl + $xh) / 2.0}]
bpu::spread_pins {clk rst_n} north [expr {$centre - 1.0}] [expr {$centre + 1.0}]

# ------------------------------------------------------------------
# South: redirect and retire over the control area
# ------------------------------------------------------------------

set back_pins {}
foreach pattern {redirect_valid redirect_ready redirect_tag redirect_slot_mask redirect_taken
                 retire_valid retire_ready retire_tag retire_slot_mask retire_taken} {
    lappend back_pins {*}[bpu::ports $pattern]
}
bpu::spread_pins $back_pins south [expr {$xl + 1.0}] [expr {$control_east - 1.0}]

# ------------------------------------------------------------------
# West: AHB-Lite, fabric clock and reset, test
# ------------------------------------------------------------------

set west_pins {}
foreach pattern {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready
                 ahb_hrdata ahb_hreadyout ahb_hresp hclk hresetn scan_en test_mode} {
    lappend west_pins {*}[bpu::ports $pattern]
}
foreach chain [lsort -integer [lmap name [bpu::ports scan_in] {regexp -inline {\d+} $name}]] {
    lappend west_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
bpu::spread_pins $west_pins west [expr {$yl + 0.5}] [expr {$yh - 0.5}]

set unplaced {}
foreach bterm [[bpu::block] getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {$unplaced ne {}} {
    error "bpu: ports left without a place: $unplaced"
}
