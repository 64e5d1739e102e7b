# ==================================================================
# setup.tcl  Strip plan figures and object queries
# ==================================================================

namespace eval bpu {
    # Strip plan, in um at the planned 380 um core width
    variable planned_width   380.0
    variable control_width   70.0

    # Weight banks per bay, west to east; one checkpoint macro per bay
    variable bay_banks       {3 2 2 2}
    variable bank_master     fakeregfile_128x64
    variable ckpt_master     fakeram7_64x256

    # Pin-edge channel: room for this many hold buffers per macro input
    variable hold_buffers    5
    variable hold_cell       BUFx2_ASAP7_75t_L
    variable channel_fill    0.5

    # Placement and routing grids (um)
    variable site_width      0.054
    variable row_pair        0.54
    variable m4_pitch        0.048
    variable m5_pitch        0.048
    variable m5_offset       0.012
    variable m4_offset       0.012
}

# ------------------------------------------------------------------
# Units and grids
# ------------------------------------------------------------------

proc bpu::block {} {
    return [ord::get_db_block]
}

proc bpu::um {dbu} {
    return [expr {double($dbu) / [[bpu::block] getDbUnitsPerMicron]}]
}

proc bpu::dbu {um} {
    return [expr {round($um * [[bpu::block] getDbUnitsPerMicron])}]
}

proc bpu::snap_down {value grid {origin 0.0}} {
    return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}

proc bpu::snap_up {value grid {origin 0.0}} {
    return [expr {$origin + ceil(($value - $origin) / $grid - 1e-6) * $grid}]
}

# Core box in um: xl yl xh yh
proc bpu::core_box {} {
    set core [[bpu::block] getCoreArea]
    return [list [bpu::um [$core xMin]] [bpu::um [$core yMin]] [bpu::um [$core xMax]] [bpu::um [$core yMax]]]
}

proc bpu::die_box {} {
    set die [[bpu::block] getDieArea]
    return [list [bpu::um [$die xMin]] [bpu::um [$die yMin]] [bpu::um [$die xMax]] [bpu::um [$die yMax]]]
}

# East edge of the control and fabric area, scaled with the outline
proc bpu::control_east {} {
    lassign [bpu::core_box] xl yl xh yh
    return [expr {$xl + $bpu::control_width * ($xh - $xl) / $bpu::planned_width}]
}

# ------------------------------------------------------------------
# Object queries
# ------------------------------------------------------------------

# Instances of one master, ordered by the index that tells them apart
proc bpu::instances_of {master_name} {
    set found {}
    foreach inst [[bpu::block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [bpu::by_index $found]
}

# The first number position at which the names differ is the index
proc bpu::by_index {insts} {
    if {[llength $insts] < 2} {
        return $insts
    }
    set keyed {}
    foreach inst $insts {
        lappend keyed [list [regexp -all -inline {\d+} [$inst getName]] $inst]
    }
    set width [llength [lindex $keyed 0 0]]
    for {set position 0} {$position < $width} {incr position} {
        set values {}
        foreach item $keyed {
            lappend values [lindex $item 0 $position]
        }
        if {[llength [lsort -unique $values]] == [llength $insts]} {
            set ordered {}
            foreach item [lsort -integer -index [list 0 $position] $keyed] {
                lappend ordered [lindex $item 1]
            }
            return $ordered
        }
    }
    error "bpu: no index tells apart [llength $insts] instances of [[[lindex $insts 0] getMaster] getName]"
}

proc bpu::master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "bpu: master $master_name is not loaded"
    }
    return [list [bpu::um [$master getWidth]] [bpu::um [$master getHeight]]]
}

# Signal inputs of a master other than clocks
proc bpu::data_inputs {master_name} {
    set count 0
    foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"
            && ![regexp {clk} [$mterm getName]]} {
            incr count
        }
    }
    return $count
}

# Width of the channel at a macro's pin edge that holds its hold buffers
proc bpu::pin_channel {master_name} {
    lassign [bpu::master_size $master_name] width height
    lassign [bpu::master_size $bpu::hold_cell] cell_width cell_height
    set buffer_area [expr {[bpu::data_inputs $master_name] * $bpu::hold_buffers * $cell_width * $cell_height}]
    set channel [expr {$buffer_area / ($height * $bpu::channel_fill)}]
    return [bpu::snap_up $channel $bpu::site_width]
}

# Driver instance of a net, or the port name when a port drives it
proc bpu::net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list inst $iterm]
        }
    }
    return {}
}

# Clock port that reaches a clock pin through buffers, inverters and gates
proc bpu::clock_domain {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver [bpu::net_driver $net]
        if {$driver eq {}} {
            return ""
        }
        lassign $driver kind object
        if {$kind eq "port"} {
            return $object
        }
        set inst [$object getInst]
        set input ""
        foreach candidate {CLK A} {
            set term [$inst findITerm $candidate]
            if {$term ne "NULL"} {
                set input $term
                break
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# ------------------------------------------------------------------
# Flow margins
# ------------------------------------------------------------------

# The ECO rebuilds the fetch_ready flop's next state on fixed spare
# sites, where nothing can be resized, so the flow's repairs give that
# flop's paths a setup uncertainty of its own (the clock's and a margin).
# Sign-off reads the SDC alone and never sees it.
proc bpu::fetch_ready_margin {} {
    set clock_pins [get_pins -quiet {fetch.fetch_ready_q*/CLK}]
    if {[llength $clock_pins] != 1} {
        error "bpu: expected one fetch_ready flop, found [llength $clock_pins]"
    }
    group_path -name fetch_ready -to [get_pins {fetch.fetch_ready_q*/D}]
    set_clock_uncertainty -setup $::env(BPU_FETCH_READY_UNCERTAINTY) $clock_pins
    puts "Timing: setup uncertainty of $::env(BPU_FETCH_READY_UNCERTAINTY) ps on [get_full_name $clock_pins]"
}
