# ==================================================================
# eco_revision.tcl  Functional ECO on the base routed database
# ==================================================================

set started [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(BPU_FLOW)/setup.tcl
source $::env(BPU_FLOW)/eco_route.tcl
load_design $::env(BPU_ECO_START) $::env(BPU_ECO_START_SDC)

# The database's own SDC already holds the tree's port budgets, with
# reference pins. With the project SDC read again over it, the arrival
# search once stopped on a pin that was no longer there (ORD-2018).
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# BPU_ECO_ROUTE=0 leaves the touched nets unrouted, for trials on a
# database from before the route
set route [expr {![info exists ::env(BPU_ECO_ROUTE)] || $::env(BPU_ECO_ROUTE)}]

namespace eval bpu {
    # Signature width: two uniform batches, then one biased low and one
    # biased high, so that rarely true terms are still exercised
    variable width        4096
    variable mask         [expr {(1 << 4096) - 1}]
    variable uniform      [expr {(1 << 2048) - 1}]
    variable biased_low   [expr {((1 << 3072) - 1) ^ ((1 << 2048) - 1)}]
    variable biased_high  [expr {((1 << 4096) - 1) ^ ((1 << 3072) - 1)}]
    variable least_ones   16
    variable new_index    0
}

# ------------------------------------------------------------------
# Cell functions from Liberty, outputs from the LEF
# ------------------------------------------------------------------

# Output pin -> Tcl lambda over the sorted input pins, or "" for a pin
# whose value is state (flops, latches, clock gates, macros)
proc bpu::functions {master_name} {
    variable functions
    if {[info exists functions($master_name)]} {
        return $functions($master_name)
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: master $master_name is not in the libraries"
    }
    set result [dict create]
    set cell [lindex [get_lib_cells -quiet $master_name] 0]
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "OUTPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set text ""
        if {$cell ne ""} {
            set iterator [$cell liberty_port_iterator]
            while {[$iterator has_next]} {
                set port [$iterator next]
                if {[$port bus_name] eq [$mterm getName]} {
                    set text [$port function]
                }
            }
            $iterator finish
        }
        dict set result [$mterm getName] [bpu::lambda $text]
    }
    set functions($master_name) $result
    return $result
}

# Liberty function such as (A*!B)+C as a lambda over bit vectors
proc bpu::lambda {text} {
    set text [string trim $text]
    if {$text eq "" || [regexp {IQ|IQN|IQNN} $text]} {
        return ""
    }
    if {[regexp {[^A-Za-z0-9_ ()!*+^]} $text]} {
        error "ECO: cannot read the function '$text'"
    }
    set pins [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $text]]
    set body [string map {! ~ * & + |} $text]
    regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $body {$\1} body
    regsub -all {\m1\M} $body {-1} body
    return [list $pins [list $pins "expr {($body) & \$::bpu::mask}"]]
}

# The lambda object is kept, so that it is compiled once
proc bpu::evaluate {function values} {
    return [apply [lindex $function 1] {*}$values]
}

# ------------------------------------------------------------------
# Random patterns, one vector per state bit, port or macro output
# ------------------------------------------------------------------

# Joined pairwise from 64-bit words, since growing one bignum a word
# at a time takes quadratic time
proc bpu::random_vector {} {
    set parts {}
    for {set word 0} {$word < $bpu::width / 64} {incr word} {
        lappend parts [expr {(int(rand() * 4294967296.0) << 32) | int(rand() * 4294967296.0)}]
    }
    set size 64
    while {[llength $parts] > 1} {
        set parts [lmap {low high} $parts {expr {($high << $size) | $low}}]
        set size [expr {$size * 2}]
    }
    return [lindex $parts 0]
}

proc bpu::random_of {key} {
    variable variables
    if {![info exists variables($key)]} {
        set first [bpu::random_vector]
        set second [bpu::random_vector]
        set third [bpu::random_vector]
        set variables($key) [expr {($first & $bpu::uniform)
                                   | ($first & $second & $third & $bpu::biased_low)
                                   | (($first | $second | $third) & $bpu::biased_high)}]
    }
    return $variables($key)
}

proc bpu::middle {inst} {
    set box [$inst getBBox]
    return [list [bpu::um [expr {([$box xMin] + [$box xMax]) / 2}]] [bpu::um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc bpu::plain {name} {
    return [string map {\\ ""} $name]
}

# Register name without the synthesis suffix ($_SDFFE_PN0P_ and the like)
proc bpu::register_key {name} {
    regsub {\$_[A-Z0-9_]+_$} [bpu::plain $name] "" key
    return $key
}

proc bpu::ones {value} {
    set count 0
    foreach digit [split [format %llx $value] ""] {
        incr count [string map {0 0 1 1 2 1 3 2 4 1 5 2 6 2 7 3 8 1 9 2 a 2 b 3 c 2 d 3 e 3 f 4} $digit]
    }
    return $count
}

# A vector that is almost constant cannot tell functions apart
proc bpu::telling {value} {
    set ones [bpu::ones $value]
    return [expr {$ones >= $bpu::least_ones && $bpu::width - $ones >= $bpu::least_ones}]
}

# ------------------------------------------------------------------
# ECO netlist: the synthesized Verilog, flattened
# ------------------------------------------------------------------

proc bpu::identifier {text} {
    set text [string trim $text]
    if {[regexp {^1'[bh]([01])$} $text -> bit]} {
        return "1'b$bit"
    }
    return [bpu::plain $text]
}

proc bpu::read_verilog {path} {
    set stream [open $path]
    set lines [split [read $stream] "\n"]
    close $stream

    set modules [dict create]
    set module ""
    set header 0
    set current ""
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || [string match "(\\**" $line]} {
            continue
        }
        if {$header} {
            set header [expr {![string match "*);" $line]}]
            continue
        }
        if {[regexp {^module\s+(\S+)\s*\(} $line -> name]} {
            set module [bpu::plain $name]
            dict set modules $module [dict create ports {} cells {}]
            set header [expr {![string match "*);" $line]}]
        } elseif {$line eq "endmodule"} {
            set module ""
        } elseif {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;$} $line -> kind high low name]} {
            dict set modules $module ports [bpu::plain $name] [list $kind $high $low]
        } elseif {[regexp {^assign\s+(.+?)\s*=\s*(.+?)\s*;$} $line -> target source]} {
            dict set modules $module cells "assign_[dict size [dict get $modules $module cells]]" \
                [list BUF [dict create A [bpu::identifier $source] Y [bpu::identifier $target]]]
        } elseif {[regexp {^(\\\S+|[\w$]+)\s+(\\\S+|\S+)\s*\($} $line -> master name]} {
            set current [list [bpu::plain $master] [bpu::plain $name]]
            set pins [dict create]
        } elseif {$current ne "" && [regexp {^\.(\w+)\((.*)\),?$} $line -> pin expression]} {
            dict set pins $pin $expression
        } elseif {$current ne "" && $line eq ");"} {
            lassign $current master name
            dict set modules $module cells $name [list $master $pins]
            set current ""
        }
    }
    return $modules
}

# Bits of a port connection, most significant first
proc bpu::connection_bits {expression width} {
    set expression [string trim $expression]
    if {[regexp {^\{(.*)\}$} $expression -> inner]} {
        return [lmap part [split $inner ","] {bpu::identifier $part}]
    }
    set name [bpu::identifier $expression]
    if {$width == 1} {
        return [list $name]
    }
    set bits {}
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Leaf cells of a module, with hierarchical names as the database has them
proc bpu::flatten {modules module prefix nets result} {
    foreach {name cell} [dict get $modules $module cells] {
        lassign $cell master pins
        if {[dict exists $modules $master]} {
            set inner [dict create]
            foreach {port declaration} [dict get $modules $master ports] {
                lassign $declaration kind high low
                set width [expr {$high eq "" ? 1 : abs($high - $low) + 1}]
                if {![dict exists $pins $port]} {
                    continue
                }
                set bits [bpu::connection_bits [dict get $pins $port] $width]
                set outer [lmap bit $bits {bpu::local_net $bit $prefix $nets}]
                if {$width == 1} {
                    dict set inner $port [lindex $outer 0]
                } else {
                    for {set index 0} {$index < $width} {incr index} {
                        set bit [expr {$high > $low ? $high - $index : $high + $index}]
                        dict set inner "$port\[$bit\]" [lindex $outer $index]
                    }
                }
            }
            set result [bpu::flatten $modules $master "$prefix$name/" $inner $result]
            continue
        }
        set flat [dict create]
        dict for {pin expression} $pins {
            dict set flat $pin [bpu::local_net [bpu::identifier $expression] $prefix $nets]
        }
        dict set result "$prefix$name" [list $master $flat]
    }
    return $result
}

proc bpu::local_net {name prefix nets} {
    if {[dict exists $nets $name] || $prefix eq "" || [string match "1'b?" $name]} {
        return [expr {[dict exists $nets $name] ? [dict get $nets $name] : $name}]
    }
    return "$prefix$name"
}

# ------------------------------------------------------------------
# Signatures of the ECO netlist's nets
# ------------------------------------------------------------------

puts "ECO: reading $::env(BPU_ECO_NETLIST)"
set modules [bpu::read_verilog $::env(BPU_ECO_NETLIST)]
set top_ports [dict get $modules $::env(DESIGN_NAME) ports]
set eco_cells [bpu::flatten $modules $::env(DESIGN_NAME) "" [dict create] [dict create]]

set eco_driver [dict create]
set eco_registers [dict create]
dict for {name cell} $eco_cells {
    lassign $cell master pins
    set outputs [expr {$master eq "BUF" ? [list Y [list A {A {expr {$A}}}]] : [bpu::functions $master]}]
    foreach {pin function} $outputs {
        if {[dict exists $pins $pin]} {
            dict set eco_driver [dict get $pins $pin] [list $name $pin $function]
        }
    }
    if {[regexp {^DFF} $master]} {
        dict set eco_registers [bpu::register_key $name] $name
    }
}
puts "ECO: [dict size $eco_cells] cells and [dict size $eco_registers] flops in the ECO netlist"

proc bpu::constant {net} {
    return [expr {$net eq "1'b1" ? $bpu::mask : 0}]
}

# Iterative, since cones run deeper than the interpreter's recursion
proc bpu::eco_signature {net} {
    variable eco_signatures
    set stack [list $net]
    while {[llength $stack]} {
        set current [lindex $stack end]
        if {[info exists eco_signatures($current)]} {
            set stack [lrange $stack 0 end-1]
            continue
        }
        if {[string match "1'b?" $current]} {
            set eco_signatures($current) [bpu::constant $current]
            continue
        }
        if {![dict exists $::eco_driver $current]} {
            set key [expr {[dict exists $::top_ports [regsub {\[\d+\]$} $current ""]] ? "port $current" : "open $current"}]
            set eco_signatures($current) [bpu::random_of $key]
            continue
        }
        lassign [dict get $::eco_driver $current] cell pin function
        if {$function eq ""} {
            set eco_signatures($current) [bpu::random_of "state [bpu::register_key $cell] $pin"]
            continue
        }
        set pins [lindex [dict get $::eco_cells $cell] 1]
        set missing {}
        set values {}
        foreach input [lindex $function 0] {
            set source [expr {[dict exists $pins $input] ? [dict get $pins $input] : "1'b0"}]
            if {[info exists eco_signatures($source)]} {
                lappend values $eco_signatures($source)
            } else {
                lappend missing $source
            }
        }
        if {[llength $missing]} {
            lappend stack {*}$missing
            continue
        }
        set eco_signatures($current) [bpu::evaluate $function $values]
    }
    return $eco_signatures($net)
}

# ------------------------------------------------------------------
# Signatures of the base database's nets
# ------------------------------------------------------------------

proc bpu::db_drivers {} {
    variable db_driver
    array unset db_driver
    foreach inst [[bpu::block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL"} {
                set db_driver([$net getName]) $iterm
            }
        }
    }
}

proc bpu::db_signature {net_name} {
    variable db_signatures
    variable db_driver
    set stack [list $net_name]
    while {[llength $stack]} {
        set current [lindex $stack end]
        if {[info exists db_signatures($current)]} {
            set stack [lrange $stack 0 end-1]
            continue
        }
        set net [[bpu::block] findNet $current]
        if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
            set db_signatures($current) [bpu::random_of "port [[lindex [$net getBTerms] 0] getName]"]
            continue
        }
        if {![info exists db_driver($current)]} {
            set db_signatures($current) [bpu::random_of "open $current"]
            continue
        }
        set iterm $db_driver($current)
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set function [dict get [bpu::functions [[$inst getMaster] getName]] $pin]
        if {$function eq ""} {
            set db_signatures($current) [bpu::random_of "state [bpu::register_key [$inst getName]] $pin"]
            continue
        }
        set missing {}
        set values {}
        foreach input [lindex $function 0] {
            set source [[$inst findITerm $input] getNet]
            if {$source eq "NULL"} {
                lappend values 0
                continue
            }
            set source [$source getName]
            if {[info exists db_signatures($source)]} {
                lappend values $db_signatures($source)
            } else {
                lappend missing $source
            }
        }
        if {[llength $missing]} {
            lappend stack {*}$missing
            continue
        }
        set db_signatures($current) [bpu::evaluate $function $values]
    }
    return $db_signatures($net_name)
}

# ------------------------------------------------------------------
# Registers that the ECO changes or adds
# ------------------------------------------------------------------

set base_registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        dict set base_registers [bpu::register_key [$inst getName]] $inst
    }
}

set listed {}
foreach pattern $::env(BPU_ECO_REGISTERS) {
    set found [lsearch -all -inline -glob [dict keys $eco_registers] $pattern]
    if {$found eq {}} {
        error "ECO: no register of the ECO netlist matches $pattern"
    }
    lappend listed {*}$found
}
set changed {}
set added_registers {}
foreach key [lsort -unique $listed] {
    if {[dict exists $base_registers $key]} {
        lappend changed $key
    } else {
        lappend added_registers $key
    }
}

# Synthesis merges equal registers and keeps either name, so a register
# that is neither listed nor in the base only changed its name; the
# proof at sign-off covers it
foreach key [lsort [dict keys $eco_registers]] {
    if {![dict exists $base_registers $key] && $key ni $listed} {
        puts "ECO: $key is not in the base and not listed; taken as a merged register under another name"
    }
}
foreach key [lsort [dict keys $base_registers]] {
    if {![dict exists $eco_registers $key]} {
        puts "ECO: $key of the base is not in the ECO netlist; taken as a merged register under another name"
    }
}
puts "ECO: changed registers: $changed"
puts "ECO: new registers: $added_registers"
if {$changed eq {}} {
    error "ECO: no listed register exists in the base, so there is nothing to place the change beside"
}

# ------------------------------------------------------------------
# Every net of the base by its signature
# ------------------------------------------------------------------

set clock_start [clock milliseconds]
expr {srand(7919)}
bpu::db_drivers
set by_signature [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    dict lappend by_signature [format %llx [bpu::db_signature [$net getName]]] [$net getName]
}
puts "ECO: [dict size $by_signature] distinct functions over [llength [$block getNets]] nets in [expr {([clock milliseconds] - $clock_start) / 1000.0}] s"

# ------------------------------------------------------------------
# ECO region beside the fetch path
# ------------------------------------------------------------------

# The floorplan leaves partial blockages beside each bank's read-address
# pins, one region width or less from the bank, and one for the
# fetch_ready path away from every macro
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [bpu::um [$box xMin]] [bpu::um [$box yMin]] [bpu::um [$box xMax]] [bpu::um [$box yMax]]]
    }
}
set anchor_register [dict get $base_registers [lindex $changed 0]]
lassign [bpu::middle $anchor_register] anchor_x anchor_y

set region {}
set best 1e9
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] >= 100} {
        continue
    }
    set box [$blockage getBBox]
    lassign [list [bpu::um [$box xMin]] [bpu::um [$box yMin]] [bpu::um [$box xMax]] [bpu::um [$box yMax]]] x1 y1 x2 y2
    set beside_macro 0
    foreach macro $macro_boxes {
        lassign $macro mx1 my1 mx2 my2
        if {$mx1 >= $x2 && $mx1 - $x2 <= $x2 - $x1 && $my1 < $y2 && $y1 < $my2} {
            set beside_macro 1
        }
    }
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {!$beside_macro && $distance < $best} {
        set best $distance
        set region [list $x $y $x1 $y1 $x2 $y2]
        set region_blockage $blockage
    }
}
if {$region eq {}} {
    error "ECO: the database has no ECO region away from the macros"
}
lassign $region region_x region_y
puts [format "ECO: region {%.3f %.3f %.3f %.3f}, %.1f um from %s" {*}[lrange $region 2 5] $best [$anchor_register getName]]

# ------------------------------------------------------------------
# State before the edits
# ------------------------------------------------------------------

# Cell, location and connections of every instance
proc bpu::snapshot {} {
    set state [dict create]
    foreach inst [[bpu::block] getInsts] {
        set links {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend links [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] $links]
    }
    return $state
}

# Data inputs of the changed and new registers, scan inputs of the new
# flops and of the flops after them in their chains
proc bpu::eco_pins {} {
    set pins {}
    foreach inst [lmap key $::changed {dict get $::base_registers $key}] {
        lappend pins [list $inst D]
    }
    foreach inst $::new_flops {
        lappend pins [list $inst D] [list $inst SI]
    }
    foreach inst $::followers {
        lappend pins [list $inst SI]
    }
    return [lmap pin $pins {
        lassign $pin inst name
        get_pins -of_objects [get_cells [$inst getName]] -filter "name == $name"
    }]
}

proc bpu::worst {kind corner {pin ""}} {
    set options [list -path_delay $kind -corner $corner]
    if {$pin ne ""} {
        lappend options -to $pin
    }
    set worst 1e9
    foreach path_end [find_timing_paths {*}$options] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    return $worst
}

proc bpu::slack_report {label} {
    foreach corner $::env(CORNERS) {
        set setup 1e9
        set hold 1e9
        foreach pin [bpu::eco_pins] {
            set setup [expr {min($setup, [bpu::worst max $corner $pin])}]
            set hold [expr {min($hold, [bpu::worst min $corner $pin])}]
        }
        puts [format "ECO %-6s %-4s setup %7.1f ps, hold %7.1f ps into the changed and new registers; %7.1f and %7.1f ps over the block" \
            $label $corner $setup $hold [bpu::worst max $corner] [bpu::worst min $corner]]
    }
}

set new_insts {}
set new_flops {}
set followers {}
set used_nets {}

estimate_parasitics -placement
bpu::slack_report base

if {$route} {
    remove_fillers
    global_route -start_incremental
}
set before [bpu::snapshot]

# ------------------------------------------------------------------
# Copy of the changed cones
# ------------------------------------------------------------------

proc bpu::new_name {kind} {
    incr bpu::new_index
    return "eco_${kind}_$bpu::new_index"
}

proc bpu::create {master_name name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: master $master_name is not loaded"
    }
    set inst [odb::dbInst_create [bpu::block] $master $name]
    if {$inst eq "NULL"} {
        error "ECO: cannot create $name"
    }
    lappend ::new_insts $inst
    return $inst
}

proc bpu::connect_output {inst pin} {
    set net [odb::dbNet_create [bpu::block] [bpu::new_name net]]
    [$inst findITerm $pin] connect $net
    return [$net getName]
}

# Of several nets with the function: one that a logic cell drives, else
# a buffer, else a hold delay cell, nearest the changed register; a
# port's own net only when nothing buffers it
proc bpu::choose {names} {
    set best ""
    set best_score 1e9
    foreach name $names {
        set net [[bpu::block] findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set score [expr {[llength [$net getBTerms]] ? 1e6 : 0.0}]
        if {[info exists bpu::db_driver($name)]} {
            set inst [$bpu::db_driver($name) getInst]
            switch -regexp -- [[$inst getMaster] getName] {
                {^BUF} { set score [expr {$score + 1000.0}] }
                {^HB}  { set score [expr {$score + 2000.0}] }
            }
            lassign [bpu::middle $inst] x y
            set score [expr {$score + abs($x - $::anchor_x) + abs($y - $::anchor_y)}]
        }
        if {$score < $best_score} {
            set best $name
            set best_score $score
        }
    }
    return $best
}

# Base net that carries the ECO net's function: an existing net with
# the same signature, an inverter on one with the opposite signature,
# or a copy of the ECO net's driver with its inputs realized in turn
proc bpu::realize {eco_net} {
    variable realized
    variable copies
    if {[info exists realized($eco_net)]} {
        return $realized($eco_net)
    }
    set signature [bpu::eco_signature $eco_net]
    set state [expr {![dict exists $::eco_driver $eco_net] || [lindex [dict get $::eco_driver $eco_net] 2] eq ""}]

    if {[string match "1'b?" $eco_net]} {
        set tie [expr {$eco_net eq "1'b1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
        set inst [bpu::create $tie [bpu::new_name cell]]
        set realized($eco_net) [bpu::connect_output $inst [expr {$eco_net eq "1'b1" ? "H" : "L"}]]
        return $realized($eco_net)
    }

    if {$state || [bpu::telling $signature]} {
        set key [format %llx $signature]
        if {[dict exists $::by_signature $key]} {
            set name [bpu::choose [dict get $::by_signature $key]]
            if {$name ne ""} {
                lappend ::used_nets $name
                set realized($eco_net) $name
                return $name
            }
        }
        if {$state} {
            error "ECO: the cone of a changed register reaches $eco_net, which has no counterpart in the base"
        }
        set key [format %llx [expr {$signature ^ $bpu::mask}]]
        if {[dict exists $::by_signature $key]} {
            set name [bpu::choose [dict get $::by_signature $key]]
            if {$name ne ""} {
                lappend ::used_nets $name
                set inst [bpu::create INVx1_ASAP7_75t_L [bpu::new_name cell]]
                [$inst findITerm A] connect [[bpu::block] findNet $name]
                set realized($eco_net) [bpu::connect_output $inst Y]
                return $realized($eco_net)
            }
        }
    }

    lassign [dict get $::eco_driver $eco_net] cell pin function
    lassign [dict get $::eco_cells $cell] master pins
    if {![info exists copies($cell)]} {
        set copies($cell) [bpu::create $master [bpu::new_name cell]]
        set inst $copies($cell)
        set realized($eco_net) [bpu::connect_output $inst $pin]
        foreach mterm [[$inst getMaster] getMTerms] {
            set input [$mterm getName]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || ![dict exists $pins $input]} {
                continue
            }
            [$inst findITerm $input] connect [[bpu::block] findNet [bpu::realize [dict get $pins $input]]]
        }
    } else {
        set realized($eco_net) [bpu::connect_output $copies($cell) $pin]
    }
    return $realized($eco_net)
}

# New flops first: their outputs feed their own next state
foreach key $added_registers {
    set eco_name [dict get $eco_registers $key]
    lassign [dict get $eco_cells $eco_name] master pins
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
        error "ECO: new register $eco_name is a $master, which has no scan twin"
    }
    set name [string map {\[ \\\[ \] \\\]} $eco_name]
    set inst [bpu::create SDFHx${drive}_ASAP7_75t_$flavour $name]
    set bpu::realized([dict get $pins QN]) [bpu::connect_output $inst QN]
    lappend new_flops $inst
}

set db_registers $base_registers
foreach inst $new_flops {
    dict set db_registers [bpu::register_key [$inst getName]] $inst
}

set old_inputs {}
foreach key $changed {
    set inst [dict get $base_registers $key]
    set pins [lindex [dict get $eco_cells [dict get $eco_registers $key]] 1]
    set target [bpu::realize [dict get $pins D]]
    set old [[$inst findITerm D] getNet]
    if {[$old getName] eq $target} {
        puts "ECO: $key already has the ECO's next state"
        continue
    }
    [$inst findITerm D] disconnect
    [$inst findITerm D] connect [$block findNet $target]
    lappend old_inputs [$old getName]
}
foreach inst $new_flops {
    set pins [lindex [dict get $eco_cells [bpu::plain [$inst getName]]] 1]
    [$inst findITerm D] connect [$block findNet [bpu::realize [dict get $pins D]]]
}
puts "ECO: [llength $new_insts] cells created, [llength [lsort -unique $used_nets]] base nets reused"

# ------------------------------------------------------------------
# Dead logic of the old next state
# ------------------------------------------------------------------

set removed {}

proc bpu::sweep {net_name} {
    set net [[bpu::block] findNet $net_name]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    foreach inst $drivers {
        set outputs [bpu::functions [[$inst getMaster] getName]]
        set inputs {}
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other isSpecial]} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                if {[dict get $outputs [[$iterm getMTerm] getName]] eq "" || [llength [$other getBTerms]]} {
                    return
                }
                foreach load [$other getITerms] {
                    if {[$load isInputSignal]} {
                        return
                    }
                }
            } else {
                lappend inputs [$other getName]
            }
        }
        lappend ::removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            bpu::sweep $input
        }
    }
    odb::dbNet_destroy $net
}

foreach net $old_inputs {
    bpu::sweep $net
}
puts "ECO: [llength $removed] cells removed with the old next state"

# ------------------------------------------------------------------
# Proof by simulation: fresh patterns on the edited database
# ------------------------------------------------------------------

# Sign-off proves the netlists equal; this only stops a wrong patch here
array unset bpu::variables
array unset bpu::eco_signatures
array unset bpu::db_signatures
expr {srand(104729)}
bpu::db_drivers
foreach key [concat $changed $added_registers] {
    set eco_pins [lindex [dict get $eco_cells [dict get $eco_registers $key]] 1]
    set eco_value [bpu::eco_signature [dict get $eco_pins D]]
    set inst [dict get $db_registers $key]
    set db_value [bpu::db_signature [[[$inst findITerm D] getNet] getName]]
    if {$eco_value != $db_value} {
        error "ECO: the next state of $key differs from the ECO netlist's in simulation"
    }
}
puts "ECO: next state of [llength [concat $changed $added_registers]] registers equal to the ECO netlist's over $bpu::width patterns"

# ------------------------------------------------------------------
# Placement, legalizing only the new cells
# ------------------------------------------------------------------

# Each new cell starts at the mean of the pins that it joins, refined
# over a few rounds. The fetch_ready region was made beside the port,
# and the placer put the flop some 55 um from it; with every new cell
# in the region, setup into fetch_ready_q was about 110 ps worse after
# the tree. BPU_ECO_PLACEMENT=region puts them there all the same.
set placement [expr {[info exists ::env(BPU_ECO_PLACEMENT)] ? $::env(BPU_ECO_PLACEMENT) : "connections"}]
if {$placement ni {connections region}} {
    error "ECO: BPU_ECO_PLACEMENT is '$placement', not connections or region"
}

# Cells that existed before the edits stay where they are, unless the
# repair gave them another size
proc bpu::legalize {before} {
    set held {}
    foreach inst [[bpu::block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# The legalizer and the placement check treat the region's partial
# blockage as a hard one, so the base left it empty; the revision that
# fills it takes the blockage away
if {$placement eq "region"} {
    odb::dbBlockage_destroy $region_blockage
}
foreach inst $new_insts {
    $inst setLocation [expr {[bpu::dbu $region_x] - [[$inst getMaster] getWidth] / 2}] [bpu::dbu $region_y]
    $inst setPlacementStatus PLACED
}
for {set round 0} {$placement eq "connections" && $round < 20} {incr round} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lassign [bpu::middle [$other getInst]] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            $inst setLocation [expr {[bpu::dbu $x] - [[$inst getMaster] getWidth] / 2}] [bpu::dbu $y]
        }
    }
}
bpu::legalize $before

set inside 0
lassign [lrange $region 2 5] x1 y1 x2 y2
foreach inst $new_insts {
    lassign [bpu::middle $inst] x y
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        incr inside
    }
}
set spread 0.0
foreach inst $new_insts {
    lassign [bpu::middle $inst] x y
    set spread [expr {max($spread, abs($x - $anchor_x) + abs($y - $anchor_y))}]
}
puts [format "ECO: %d new cells placed (%s), %d inside the region, all within %.1f um of %s" \
    [llength $new_insts] $placement $inside $spread [$anchor_register getName]]

# ------------------------------------------------------------------
# New flops on an existing clock leaf
# ------------------------------------------------------------------

# Port or clock gate at the root of a clock net, through buffers
proc bpu::clock_source {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver [bpu::net_driver $net]
        if {$driver eq {}} {
            return ""
        }
        lassign $driver kind object
        if {$kind eq "port"} {
            return "port $object"
        }
        set inst [$object getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return "gate [bpu::plain [$inst getName]]"
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set flop_x 0.0
set flop_y 0.0
foreach inst $new_flops {
    lassign [bpu::middle $inst] x y
    set flop_x [expr {$flop_x + $x / [llength $new_flops]}]
    set flop_y [expr {$flop_y + $y / [llength $new_flops]}]
}

foreach inst $new_flops {
    set eco_clock [dict get [lindex [dict get $eco_cells [bpu::plain [$inst getName]]] 1] CLK]
    if {[dict exists $top_ports $eco_clock]} {
        set wanted "port $eco_clock"
    } elseif {[dict exists $eco_driver $eco_clock]} {
        set wanted "gate [lindex [dict get $eco_driver $eco_clock] 0]"
    } else {
        error "ECO: the clock of [$inst getName] in the ECO netlist has no source"
    }
    if {![info exists leaf($wanted)]} {
        set best 1e9
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
                continue
            }
            set driver ""
            set sinks 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                    incr sinks
                }
            }
            if {$driver eq "" || $sinks == 0} {
                continue
            }
            lassign [bpu::middle $driver] x y
            set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
            if {$distance < $best && [bpu::clock_source $net] eq $wanted} {
                set best $distance
                set leaf($wanted) [list $net $sinks $driver]
            }
        }
        if {![info exists leaf($wanted)]} {
            error "ECO: no clock leaf under $wanted"
        }
        lassign $leaf($wanted) net sinks driver
        puts [format "ECO: clock leaf %s (%s, %d sinks) under %s, %.1f um from the new flops" \
            [$net getName] [$driver getName] $sinks $wanted $best]
    }
    [$inst findITerm CLK] connect [lindex $leaf($wanted) 0]
}

# ------------------------------------------------------------------
# New flops in the core scan chains
# ------------------------------------------------------------------

set stream [open $::env(BPU_BASE_CHAINS)]
set chains {}
foreach line [split [read $stream] "\n"] {
    if {[regexp {^chain\s+(\d+)\s+(\w+)\s+(\d+)$} $line -> index domain count]} {
        lappend chains [list $index $domain {}]
    } elseif {[regexp {^\s+(\S+)$} $line -> member]} {
        lset chains end 2 [concat [lindex $chains end 2] [list $member]]
    } elseif {[string trim $line] ne ""} {
        error "ECO: cannot read '$line' in $::env(BPU_BASE_CHAINS)"
    }
}
close $stream

proc bpu::distance {first second} {
    lassign $first x1 y1
    lassign $second x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Each new flop goes between the two neighbours where it adds the least
# length, in one of the shortest chains of its clock, so that the core
# chains stay within one flop of each other as the floorplan check wants
foreach inst $new_flops {
    set domain [bpu::clock_domain [$inst findITerm CLK]]
    set at [bpu::middle $inst]
    set lengths {}
    foreach chain $chains {
        if {[lindex $chain 1] eq $domain} {
            lappend lengths [llength [lindex $chain 2]]
        }
    }
    if {$lengths eq {}} {
        error "ECO: no scan chain on $domain"
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set best 1e9
    foreach chain $chains {
        lassign $chain index chain_domain members
        if {$chain_domain ne $domain || [llength $members] != $shortest} {
            continue
        }
        set places [lmap member $members {bpu::middle [$block findInst $member]}]
        for {set position 0} {$position < [llength $members] - 1} {incr position} {
            set here [lindex $places $position]
            set next [lindex $places $position+1]
            set cost [expr {[bpu::distance $here $at] + [bpu::distance $at $next] - [bpu::distance $here $next]}]
            if {$cost < $best} {
                set best $cost
                set insertion [list $index $position]
            }
        }
    }
    lassign $insertion chain_index position
    set chain_position [lsearch -index 0 $chains $chain_index]
    set members [lindex $chains $chain_position 2]
    set previous [$block findInst [lindex $members $position]]
    set following [$block findInst [lindex $members $position+1]]

    set shift_in [[$following findITerm SI] getNet]
    [$following findITerm SI] disconnect
    [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
    [$inst findITerm SI] connect $shift_in
    [$following findITerm SI] connect [[$inst findITerm QN] getNet]
    lappend followers $following

    lset chains $chain_position 2 [linsert $members $position+1 [$inst getName]]
    puts [format "ECO: %s stitched into chain %d between %s and %s, %.1f um added" [$inst getName] \
        $chain_index [$previous getName] [$following getName] $best]
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach chain $chains {
    lassign $chain index domain members
    puts $report "chain $index $domain [llength $members]"
    foreach member $members {
        puts $report "  $member"
    }
}
close $report

# ------------------------------------------------------------------
# Timing repair on the touched cells alone
# ------------------------------------------------------------------

# New cells, the changed registers, the scan successor and the drivers
# of the nets that gained loads may change; every other cell and net is
# dont_touch, and the clock nets stay as they are
set touched_insts [dict create]
foreach inst [concat [lmap key $changed {dict get $base_registers $key}] $followers] {
    dict set touched_insts [$inst getName] 1
}
foreach name [lsort -unique $used_nets] {
    if {[info exists bpu::db_driver($name)]} {
        dict set touched_insts [[$bpu::db_driver($name) getInst] getName] 1
    }
}

proc bpu::hold_untouched {before touched_insts cells} {
    set nets [dict create]
    foreach inst [[bpu::block] getInsts] {
        set free [expr {[dict exists $touched_insts [$inst getName]] || ![dict exists $before [$inst getName]]}]
        $inst setDoNotTouch [expr {$cells && !$free}]
        if {$free} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    dict set nets [$net getName] 1
                }
            }
        }
    }
    foreach net [[bpu::block] getNets] {
        if {![$net isSpecial]} {
            $net setDoNotTouch [expr {![dict exists $nets [$net getName]]}]
        }
    }
}

set setup_target $::env(BPU_ECO_SETUP_TARGET)
set hold_target  $::env(BPU_ECO_HOLD_TARGET)

estimate_parasitics -placement
bpu::slack_report before
set_dont_use $::env(DONT_USE_CELLS)

# The design repair buffers a net before its loads and stops on a load
# that is dont_touch, so only the nets are held for it
bpu::hold_untouched $before $touched_insts 0
repair_design_helper

# Buffering, cloning and pin swaps connect pins to nets, and the resizer
# stops with ODB-0373 where such a move reaches a held net (eco-cl5, on
# fetch_ready_q at -26.7 ps on the placement estimate), so the repair takes
# threshold and size changes only, which keep every connection
bpu::hold_untouched $before $touched_insts 1
repair_timing -setup -setup_margin $setup_target -skip_buffer_removal -skip_buffering -skip_gate_cloning \
    -skip_pin_swap -verbose

# Hold: a delay cell ahead of each data and scan input of the changed
# and new registers, while its setup allows; the timer's own hold repair
# also reaches base endpoints and stops on their dont_touch drivers
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
set index 0
foreach pin [bpu::eco_pins] {
    for {set count 0} {$count < 4} {incr count} {
        set hold [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) {bpu::worst min $corner $pin}]]
        set setup [bpu::worst max slow $pin]
        if {$hold >= $hold_target || $setup < $hold_target - $hold + $setup_target} {
            break
        }
        set cell [expr {$hold_target - $hold > 25 ? "HB4xp67_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R"}]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [bpu::middle $inst] x y
        insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
            -buffer_name eco_hold_$index -net_name eco_hold_net_$index
        puts [format "ECO: %s hold %.1f ps, setup %.1f ps, eco_hold_%d (%s)" [get_full_name $pin] $hold $setup $index $cell]
        incr index
    }
}
set_dont_use $hold_cells

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
bpu::legalize $before
estimate_parasitics -placement
bpu::slack_report after

# ------------------------------------------------------------------
# What changed
# ------------------------------------------------------------------

set after [bpu::snapshot]
set counts [dict create added {} removed {} resized {} moved {}]
set rerouted [dict create]
dict for {name state} $after {
    if {![dict exists $before $name]} {
        set kind added
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
        set kind resized
    } elseif {[lrange [dict get $before $name] 1 2] ne [lrange $state 1 2]} {
        set kind moved
    } else {
        continue
    }
    if {![is_physical_only_master [[ord::get_db] findMaster [lindex $state 0]]]} {
        dict lappend counts $kind $name
    }
    if {$kind ne "added"} {
        foreach {mterm net} [lindex $state 3] {
            dict set rerouted $net 1
        }
    }
}
dict for {name state} $before {
    if {![dict exists $after $name] && ![is_physical_only_master [[ord::get_db] findMaster [lindex $state 0]]]} {
        dict lappend counts removed $name
    }
}

# Nets whose pins changed, and the nets of moved or resized cells
proc bpu::net_pins {state} {
    set pins [dict create]
    dict for {name cell} $state {
        foreach {mterm net} [lindex $cell 3] {
            dict lappend pins $net "$name/$mterm"
        }
    }
    return $pins
}
set pins_before [bpu::net_pins $before]
set pins_after [bpu::net_pins $after]
foreach net [lsort -unique [concat [dict keys $pins_before] [dict keys $pins_after]]] {
    set old [expr {[dict exists $pins_before $net] ? [lsort [dict get $pins_before $net]] : {}}]
    set new [expr {[dict exists $pins_after $net] ? [lsort [dict get $pins_after $net]] : {}}]
    if {$old ne $new} {
        dict set rerouted $net 1
    }
}

# Held nets whose wires lie over a shape of a placed, moved or resized
# cell are rerouted too: the router holds them as they are and would
# leave the short (a new flop's M2 obstruction under scan_in[7] in
# eco-cl1e)
set placed [concat [dict get $counts added] [dict get $counts moved] [dict get $counts resized]]
set covered [bpu::covered_nets $placed $rerouted]
dict for {name cells} $covered {
    puts "ECO: held net $name lies over [join $cells {, }], so it is rerouted"
    dict set rerouted $name 1
}
puts "ECO: [dict size $covered] held nets lie over placed cells"

# ------------------------------------------------------------------
# Incremental route of the touched nets
# ------------------------------------------------------------------

set wires 0
foreach name [dict keys $rerouted] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wires
    }
}
puts "ECO: [dict size $rerouted] nets touched, $wires wires removed"

if {$route} {
    bpu::eco_route [dict keys $rerouted] $::env(REPORTS_DIR)/5_5_eco_revision_drc.rpt

    filler_placement $::env(FILL_CELLS)
    global_connect
} else {
    puts "ECO: BPU_ECO_ROUTE is 0, so the touched nets are left unrouted"
}

# ------------------------------------------------------------------
# Register names of widened memories
# ------------------------------------------------------------------

# Synthesis maps an RTL array that it infers as a memory to flip-flops
# named after the memory's words, and it widens those words: the base
# names the response queue's entries 0 to 3 response.entry_q[0][0..39]
# and entries 4 to 6 response.entry_q[1][0..29]. The name
# response.entry_q[1][3] is then entry 4's bit 3 in the netlist and
# entry 1's bit 3 in the RTL. The sign-off's rtl check of eco-cl5 paired
# the registers by those names and failed on 20 of them, while it passed
# the same registers with the RTL's names. Each memory named in
# BPU_ECO_RTL_NAMES (name:RTL word width) therefore takes the RTL's
# names here, after the route, so that no net or wire changes: word w,
# bit b of a memory whose first word holds F RTL words of width W
# becomes entry w*F + b/W, bit b%W.
set renamed {}
if {[info exists ::env(BPU_ECO_RTL_NAMES)]} {
    foreach item $::env(BPU_ECO_RTL_NAMES) {
        if {![regexp {^([^:]+):(\d+)$} $item -> memory width] || $width < 1} {
            error "ECO: BPU_ECO_RTL_NAMES entry '$item' is not name:width"
        }
        set escaped [string map {. \\.} $memory]
        set pattern "^$escaped"
        append pattern {\\\[(\d+)\\\]\\\[(\d+)\\\](.*)$}
        set found {}
        foreach inst [$block getInsts] {
            if {[regexp $pattern [$inst getName] -> word bit suffix]} {
                lappend found [list $inst $word $bit $suffix]
            }
        }
        if {$found eq {}} {
            error "ECO: no register of the memory $memory in the database"
        }
        set first_bits 0
        foreach entry $found {
            lassign $entry inst word bit
            if {$word == 0 && $bit + 1 > $first_bits} {
                set first_bits [expr {$bit + 1}]
            }
        }
        if {$first_bits % $width} {
            error "ECO: the first word of $memory holds $first_bits bits, no multiple of $width"
        }
        set factor [expr {$first_bits / $width}]
        set pairs {}
        set taken [dict create]
        foreach entry $found {
            lassign $entry inst word bit suffix
            set new "$memory\\\[[expr {$word * $factor + $bit / $width}]\\\]\\\[[expr {$bit % $width}]\\\]$suffix"
            if {[dict exists $taken $new]} {
                error "ECO: two registers of $memory would be named $new"
            }
            dict set taken $new 1
            if {$new ne [$inst getName]} {
                lappend pairs $inst $new
            }
        }
        # Through names of their own first, since the new names are
        # old names of other registers
        set index 0
        foreach {inst new} $pairs {
            lappend renamed [$inst getName] $new
            $inst rename "bpu_eco_renaming_$index"
            incr index
        }
        foreach {inst new} $pairs {
            $inst rename $new
        }
        puts "ECO: $memory: [llength $found] registers, $factor RTL words in a word of the netlist, [expr {[llength $pairs] / 2}] renamed"
    }
}

# The scan chains as the renamed database has them
if {$renamed ne {}} {
    set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
    foreach chain $chains {
        lassign $chain index domain members
        puts $report "chain $index $domain [llength $members]"
        foreach member $members {
            puts $report "  [expr {[dict exists $renamed $member] ? [dict get $renamed $member] : $member}]"
        }
    }
    close $report
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/eco_revision.txt w]
foreach kind {added removed resized moved} {
    puts $report "$kind [llength [dict get $counts $kind]]"
    foreach name [lsort [dict get $counts $kind]] {
        puts $report "  $name"
    }
}
puts $report "renamed [expr {[llength $renamed] / 2}]"
foreach {old new} $renamed {
    puts $report "  $old $new"
}
puts $report "nets [dict size $rerouted]"
foreach name [lsort [dict keys $rerouted]] {
    puts $report "  $name"
}
close $report

puts "ECO: touched nets: [lsort [dict keys $rerouted]]"
puts [format "ECO: %d cells added, %d removed, %d resized, %d moved; %d nets touched; %d s" \
    [llength [dict get $counts added]] [llength [dict get $counts removed]] [llength [dict get $counts resized]] \
    [llength [dict get $counts moved]] [dict size $rerouted] [expr {[clock seconds] - $started}]]
