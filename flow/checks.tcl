# ==================================================================
# checks.tcl  Flow checks that stop the build
# ==================================================================

source $::env(BPU_FLOW)/setup.tcl

proc bpu::fail {check message} {
    puts "FLOW CHECK FAILED ($check): $message"
    error "flow check $check failed: $message"
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# Every object that the SDC names must exist: read it again and
# catch the timer's warnings about names that match nothing
proc bpu::check_sdc_matches {sdc} {
    utl::teeStringBegin
    set status [catch {source $sdc} message]
    set log [utl::teeStringEnd]
    if {$status} {
        bpu::fail sdc "reading $sdc: $message"
    }
    set unmatched {}
    foreach line [split $log "\n"] {
        if {[regexp {WARNING STA-\d+.*not found} $line]} {
            lappend unmatched [string trim $line]
        }
    }
    if {$unmatched ne {}} {
        bpu::fail sdc "[llength $unmatched] names in $sdc match nothing:\n  [join $unmatched "\n  "]"
    }
    puts "Flow check sdc: every name in [file tail $sdc] matches"
}

# No endpoint, register or input may go unconstrained
proc bpu::check_constrained {} {
    utl::teeStringBegin
    check_setup -verbose
    set log [string trim [utl::teeStringEnd]]
    if {$log ne ""} {
        bpu::fail constrained "check_setup reports:\n$log"
    }
    puts "Flow check constrained: check_setup is clean"
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# On the site and M4 grids, inside the core, R0 or MY, no overlaps
proc bpu::check_macros {} {
    lassign [bpu::core_box] xl yl xh yh
    set faults {}
    set boxes {}
    foreach inst [[bpu::block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
            lappend faults "$name is not placed"
            continue
        }
        if {[$inst getOrient] ni {R0 MY}} {
            lappend faults "$name is oriented [$inst getOrient], not R0 or MY"
        }
        set box [$inst getBBox]
        set x1 [bpu::um [$box xMin]]
        set y1 [bpu::um [$box yMin]]
        set x2 [bpu::um [$box xMax]]
        set y2 [bpu::um [$box yMax]]
        set column [expr {($x1 - $xl) / $bpu::site_width}]
        set track  [expr {$y1 / $bpu::m4_pitch}]
        if {abs($column - round($column)) > 1e-3 || abs($track - round($track)) > 1e-3} {
            lappend faults [format "%s at (%.3f, %.3f) is off the site and M4 grids" $name $x1 $y1]
        }
        if {$x1 < $xl - 1e-6 || $y1 < $yl - 1e-6 || $x2 > $xh + 1e-6 || $y2 > $yh + 1e-6} {
            lappend faults [format "%s (%.3f %.3f %.3f %.3f) lies outside the core" $name $x1 $y1 $x2 $y2]
        }
        foreach other $boxes {
            lassign $other other_name ox1 oy1 ox2 oy2
            if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
                lappend faults "$name overlaps $other_name"
            }
        }
        lappend boxes [list $name $x1 $y1 $x2 $y2]
    }
    if {$boxes eq {}} {
        bpu::fail macros "no macro found"
    }
    if {$faults ne {}} {
        bpu::fail macros "[llength $faults] illegal macros:\n  [join $faults "\n  "]"
    }
    puts "Flow check macros: [llength $boxes] macros legal"
}

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

# Before placement only fixed cells (taps, macros) are held to the grid
proc bpu::check_supplies {{stage placed}} {
    set faults {}
    foreach inst [[bpu::block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
    if {$faults ne {}} {
        bpu::fail supplies "[llength $faults] supply pins unconnected, first: [lindex $faults 0]"
    }
    foreach net {VDD VSS} {
        set options [expr {$stage eq "floorplan" ? "-floorplanning" : ""}]
        if {[catch {check_power_grid -net $net {*}$options} message]} {
            bpu::fail supplies "check_power_grid on $net: $message"
        }
    }
    puts "Flow check supplies: VDD and VSS reach every supply pin"
}
