# ==================================================================
# skew_ports.tcl  Clock arrival at the port registers, one corner
# ==================================================================

# Run by skew_ports.py, which reads the lines printed here

set corner  $::env(BPU_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# ------------------------------------------------------------------
# Libraries of the corner; the macros have one typical view
# ------------------------------------------------------------------

set corner_tag [dict get {slow SS fast FF} $corner]
foreach flavour {RVT LVT SLVT} {
    foreach {family date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 {}} {
        read_liberty $lib_dir/asap7sc7p5t_${family}_${flavour}_${corner_tag}_nldm_${date}.lib$suffix
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# ------------------------------------------------------------------
# Design, parasitics and constraints
# ------------------------------------------------------------------

if {[info exists ::env(BPU_ODB)]} {
    read_db $::env(BPU_ODB)
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_lef $platform/lef/fakeram7_64x256.lef
    read_def $::env(BPU_DEF)
}

if {[info exists ::env(BPU_SPEF)]} {
    read_spef $::env(BPU_SPEF)
    set parasitics "extracted ($::env(BPU_SPEF))"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(BPU_SDC)
puts "SESSION $corner $parasitics"

# ------------------------------------------------------------------
# Register clock pins by clock, with the tree's first net
# ------------------------------------------------------------------

proc arrival {pin} {
    return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# A register on the port's own net has no tree above it. Clock gates
# are not sinks of the tree and are left out.
set clock_pin_of {}
foreach clock {clk hclk} {
    set direct 0
    set registers 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match fake* $master]} {
            puts "MACRO $clock [join [arrival $pin]] [get_full_name $pin]"
            continue
        }
        if {[string match ICG* $master]} {
            continue
        }
        incr registers
        dict set clock_pin_of [get_full_name $cell] [list $clock $pin]
        if {[get_full_name [get_nets -of_objects $pin]] eq $clock} {
            incr direct
        }
        puts "TREE $clock [join [arrival $pin]] [get_full_name $cell]"
    }
    puts "ROOT $clock $registers $direct"
}

# ------------------------------------------------------------------
# Registers that capture each input and launch each output
# ------------------------------------------------------------------

foreach {group pattern} {fetch fetch_* redirect redirect_* retire retire_* ahb ahb_*} {
    set ports [get_ports -quiet $pattern]
    set inputs [get_ports -quiet $pattern -filter "direction==input"]
    set outputs [get_ports -quiet $pattern -filter "direction==output"]
    puts "GROUP $group [llength $ports] [llength $inputs] [llength $outputs]"

    set pins {}
    if {[llength $inputs]} {
        foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
            lappend pins input $pin
        }
    }
    if {[llength $outputs]} {
        foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
            lappend pins output $pin
        }
    }

    set seen {}
    foreach {direction pin} $pins {
        if {[get_property $pin is_port]} {
            continue
        }
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $seen $direction,$cell]} {
            continue
        }
        dict set seen $direction,$cell 1
        if {![dict exists $clock_pin_of $cell]} {
            puts "OTHER $group $direction [get_property [get_cells -of_objects $pin] ref_name] [get_full_name $pin]"
            continue
        }
        lassign [dict get $clock_pin_of $cell] clock clock_pin
        puts "PORTREG $group $direction $clock [join [arrival $clock_pin]] $cell"
    }
}

puts "DONE"
