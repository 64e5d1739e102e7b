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

# The base's own setup margin on the fetch_ready flop is the flow's;
# the revision is read as sign-off reads it
unset_clock_uncertainty -setup [get_pins {fetch.fetch_ready_q*/CLK}]

set block [ord::get_db_block]

# BPU_ECO_ROUTE=0 leaves the touched nets unrouted, for trials on a
# database from before the route
set route [expr {![info exists ::env(BPU_ECO_ROUTE)] || $::env(BPU_ECO_ROUTE)}]

namespace eval bpu {
    # Signature width: two uniform batches, then one biased low and one
    # biased high, so that rarely true terms are still exercised. With 4096
    # patterns the rebuilt fetch_ready cone of rel18a equalled the ECO
    # netlist on every pattern but not in every state: the sign-off's
    # equivalence check and one bench run found the case.
    variable width        65536
    variable mask         [expr {(1 << 65536) - 1}]
    variable uniform      [expr {(1 << 32768) - 1}]
    variable biased_low   [expr {((1 << 49152) - 1) ^ ((1 << 32768) - 1)}]
    variable biased_high  [expr {((1 << 65536) - 1) ^ ((1 << 49152) - 1)}]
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
            set key [bpu::register_key [$inst getName]]
            if {[info exists bpu::spare_registers([$inst getName])]} {
                set key $bpu::spare_registers([$inst getName])
            }
            set db_signatures($current) [bpu::random_of "state $key $pin"]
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
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && ![string match {spares.*} [$inst getName]]} {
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
# Spares
# ------------------------------------------------------------------

set anchor_register [dict get $base_registers [lindex $changed 0]]
lassign [bpu::middle $anchor_register] anchor_x anchor_y

# Spares of one key share their input pins and Liberty functions,
# whatever their drive and threshold
proc bpu::function_key {master_name} {
    if {[regexp {^SDF} $master_name]} {
        return scan_flop
    }
    set inputs {}
    foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            lappend inputs [$mterm getName]
        }
    }
    set outputs {}
    dict for {pin function} [bpu::functions $master_name] {
        lappend outputs $pin [lindex $function 1 1]
    }
    return [list [lsort $inputs] $outputs]
}

# A spare is free while its inputs, a flop's D among them, sit on a tie
set spare_pool [dict create]
set spare_ties {}
foreach inst [$block getInsts] {
    if {![string match {spares.*} [$inst getName]]} {
        continue
    }
    set master_name [[$inst getMaster] getName]
    # The tie nets are dont_touch in the base, which would stop every
    # connection to them here
    if {[string match TIE* $master_name]} {
        set tie_net [[$inst findITerm L] getNet]
        $tie_net setDoNotTouch 0
        lappend spare_ties [list $tie_net {*}[bpu::middle $inst]]
        continue
    }
    # A gate is free while its inputs sit on a tie and its outputs are
    # open; a flop while its D sits on a tie
    set flop [regexp {^SDF} $master_name]
    set free 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SI SE}
            && ($net eq "NULL" || ![string match {spares.*.tie_lo} [$net getName]])} {
            set free 0
        }
        if {!$flop && [$iterm isOutputSignal] && $net ne "NULL"} {
            set free 0
        }
    }
    if {$free} {
        dict lappend spare_pool [bpu::function_key $master_name] $inst
    }
}
if {$spare_ties eq {}} {
    error "ECO: the base has no spare tie cells, so it holds no spares"
}
puts "ECO: [tcl::mathop::+ {*}[lmap {key insts} $spare_pool {llength $insts}]] free spares of [dict size $spare_pool] functions, [llength $spare_ties] tie nets"

proc bpu::nearest_tie {x y} {
    set best ""
    set best_distance 1e9
    foreach tie $::spare_ties {
        lassign $tie net tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Nearest free spare of a master's function; HB delay cells come last
# for a buffer, so that they stay for hold
proc bpu::flavour_rank {master_name} {
    regexp {_ASAP7_75t_(\w+)$} $master_name -> flavour
    return [dict get {SL 0 L 1 R 2} $flavour]
}

# A spare slower than the cell that it stands for costs 10 um a flavour
proc bpu::take_spare {master_name x y {prefer ""}} {
    set key [bpu::function_key $master_name]
    set wanted_rank [bpu::flavour_rank $master_name]
    if {![dict exists $::spare_pool $key] || [dict get $::spare_pool $key] eq {}} {
        error "ECO: no free spare with the function of $master_name is left"
    }
    set best ""
    set best_cost 1e9
    foreach inst [dict get $::spare_pool $key] {
        lassign [bpu::middle $inst] sx sy
        set cost [expr {abs($sx - $x) + abs($sy - $y)}]
        set hold_cell [string match HB* [[$inst getMaster] getName]]
        if {($prefer eq "hold") != $hold_cell} {
            set cost [expr {$cost + 1000.0}]
        }
        set slower [expr {[bpu::flavour_rank [[$inst getMaster] getName]] - $wanted_rank}]
        if {$prefer ne "hold" && $slower > 0} {
            set cost [expr {$cost + 10.0 * $slower}]
        }
        if {$cost < $best_cost} {
            set best $inst
            set best_cost $cost
        }
    }
    dict set ::spare_pool $key [lsearch -all -inline -not -exact [dict get $::spare_pool $key] $best]
    lappend ::spares_used [list [$best getName] [[$best getMaster] getName]]
    $best setDoNotTouch 0
    return $best
}
set spares_used {}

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

# Data inputs of the changed and new registers, and the scan inputs of
# the new ones
proc bpu::eco_pins {} {
    set pins {}
    foreach inst [lmap key $::changed {dict get $::base_registers $key}] {
        lappend pins [list $inst D]
    }
    foreach inst $::new_flops {
        lappend pins [list $inst D] [list $inst SI]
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
set used_nets {}

estimate_parasitics -placement
bpu::slack_report base

if {$route} {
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

    # Constants come from the nearest spare tie, a one through an inverter
    if {[string match "1'b?" $eco_net]} {
        set tie [bpu::nearest_tie $::anchor_x $::anchor_y]
        if {$eco_net eq "1'b0"} {
            set realized($eco_net) [$tie getName]
        } else {
            set inst [bpu::create INVx1_ASAP7_75t_R [bpu::new_name cell]]
            [$inst findITerm A] connect $tie
            set realized($eco_net) [bpu::connect_output $inst Y]
        }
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

# Cells of the old next state stay in place as spares: their outputs
# are opened and their inputs go to the nearest spare tie
set retired {}

proc bpu::retire {net_name} {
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
        lappend ::retired [list [$inst getName] [[$inst getMaster] getName]]
        set tie [bpu::nearest_tie {*}[bpu::middle $inst]]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
                continue
            }
            $iterm disconnect
            if {[$iterm isInputSignal]} {
                $iterm connect $tie
            }
        }
        $inst setDoNotTouch 1
        foreach input $inputs {
            bpu::retire $input
        }
    }
    odb::dbNet_destroy $net
}

foreach net $old_inputs {
    bpu::retire $net
}
puts "ECO: [llength $retired] cells of the old next state left in place with tied inputs"

# ------------------------------------------------------------------
# New cells onto spares
# ------------------------------------------------------------------

# Each new cell starts at the mean of the pins that it joins, refined
# over a few rounds; it then takes the nearest free spare of its
# function, flops first, the others in the order the cone was built
foreach inst $new_insts {
    $inst setLocation [bpu::dbu $anchor_x] [bpu::dbu $anchor_y]
}
for {set round 0} {$round < 20} {incr round} {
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

# The spare takes the new cell's nets pin for pin. A spare flop keeps its
# clock, scan enable and scan input, and its QN net, which runs on to the
# next flop of its chain, takes the new flop's loads.
proc bpu::onto_spare {inst spare} {
    set block [bpu::block]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set target [$spare findITerm $pin]
        if {$target eq "NULL"} {
            error "ECO: spare [$spare getName] has no pin $pin of [$inst getName]"
        }
        $iterm disconnect
        set old [$target getNet]
        if {$old ne "NULL" && [$target isOutputSignal]} {
            foreach load [$net getITerms] {
                $load disconnect
                $load connect $old
            }
            odb::dbNet_destroy $net
            continue
        }
        if {$old ne "NULL"} {
            $target disconnect
        }
        $target connect $net
    }
    odb::dbInst_destroy $inst
}

# Clock of each new register in the ECO netlist: a port, or the gate
# that drives it
set wanted_clock [dict create]
foreach inst $new_flops {
    set eco_clock [dict get [lindex [dict get $eco_cells [bpu::plain [$inst getName]]] 1] CLK]
    if {[dict exists $top_ports $eco_clock]} {
        dict set wanted_clock [$inst getName] "port $eco_clock"
    } elseif {[dict exists $eco_driver $eco_clock]} {
        dict set wanted_clock [$inst getName] "gate [lindex [dict get $eco_driver $eco_clock] 0]"
    } else {
        error "ECO: the clock of [$inst getName] in the ECO netlist has no source"
    }
}

set mapped {}
set order $new_flops
foreach inst $new_insts {
    if {$inst ni $new_flops} {
        lappend order $inst
    }
}
set db_registers $base_registers
foreach inst $order {
    set name [$inst getName]
    lassign [bpu::middle $inst] x y
    set spare [bpu::take_spare [[$inst getMaster] getName] $x $y]
    lassign [bpu::middle $spare] sx sy
    puts [format "ECO: %s (%s) onto %s (%s), %.1f um from its connections" $name [[$inst getMaster] getName] \
        [$spare getName] [[$spare getMaster] getName] [expr {abs($sx - $x) + abs($sy - $y)}]]
    # A spare flop keeps its own name, so the proof below gives it the
    # state of the register that it now holds
    if {$inst in $new_flops} {
        dict set db_registers [bpu::register_key $name] $spare
        set bpu::spare_registers([$spare getName]) [bpu::register_key $name]
        dict set wanted_clock [$spare getName] [dict get $wanted_clock $name]
        lappend mapped $spare
    }
    bpu::onto_spare $inst $spare
}
set new_flops $mapped
set new_insts {}
puts "ECO: [llength $spares_used] spares used"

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

# The spare flops hang on clk leaves; a new register of the ECO netlist
# on another clock or behind a gate would need a spare that the base
# does not have
foreach inst $new_flops {
    set source [bpu::clock_source [[$inst findITerm CLK] getNet]]
    set wanted [dict get $wanted_clock [$inst getName]]
    if {$source ne $wanted} {
        error "ECO: spare flop [$inst getName] is clocked from '$source', and its register from '$wanted'"
    }
}

# The chains are the base's: each spare flop is on one already
file copy -force $::env(BPU_BASE_CHAINS) $::env(REPORTS_DIR)/scan_chains.txt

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
# Hold on spare delay cells
# ------------------------------------------------------------------

# Nothing can be resized or moved, so setup is only read. Hold gets a
# spare delay cell ahead of each data input of the changed and new
# registers, while its setup allows.
set setup_target $::env(BPU_ECO_SETUP_TARGET)
set hold_target  $::env(BPU_ECO_HOLD_TARGET)

estimate_parasitics -placement
bpu::slack_report before

set index 0
foreach pin [bpu::eco_pins] {
    for {set count 0} {$count < 4} {incr count} {
        set hold [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) {bpu::worst min $corner $pin}]]
        set setup [bpu::worst max slow $pin]
        if {$hold >= $hold_target || $setup < $hold_target - $hold + $setup_target} {
            break
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        lassign [bpu::middle $inst] x y
        set spare [bpu::take_spare HB1xp67_ASAP7_75t_R $x $y hold]
        set net [$iterm getNet]
        set delayed [odb::dbNet_create $block eco_hold_net_$index]
        $iterm disconnect
        $iterm connect $delayed
        [$spare findITerm A] disconnect
        [$spare findITerm A] connect $net
        [$spare findITerm Y] connect $delayed
        estimate_parasitics -placement
        puts [format "ECO: %s hold %.1f ps, setup %.1f ps, %s (%s) ahead of it" [get_full_name $pin] $hold $setup \
            [$spare getName] [[$spare getMaster] getName]]
        incr index
    }
}
bpu::slack_report after

# A trial on the base before its route stops here when the new cone
# misses setup at the slow corner
if {[info exists ::env(BPU_ECO_SETUP_FLOOR)]} {
    set setup 1e9
    foreach pin [bpu::eco_pins] {
        set slack [bpu::worst max slow $pin]
        if {$slack < $setup} {
            set setup $slack
            set worst_pin $pin
        }
    }
    report_checks -path_delay max -corner slow -to $worst_pin -fields {input_pins slew cap fanout} -digits 1
    if {$setup < $::env(BPU_ECO_SETUP_FLOOR)} {
        error [format "ECO: setup into the changed and new registers is %.1f ps at the slow corner, under %s ps" \
            $setup $::env(BPU_ECO_SETUP_FLOOR)]
    }
    puts [format "ECO: setup into the changed and new registers %.1f ps at the slow corner" $setup]
}

# ------------------------------------------------------------------
# What changed
# ------------------------------------------------------------------

set after [bpu::snapshot]
set counts [dict create added {} removed {} resized {} moved {}]
set physical_changes {}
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
    } else {
        lappend physical_changes "$name ($kind)"
    }
    if {$kind ne "added"} {
        foreach {mterm net} [lindex $state 3] {
            dict set rerouted $net 1
        }
    }
}
dict for {name state} $before {
    if {![dict exists $after $name]} {
        if {![is_physical_only_master [[ord::get_db] findMaster [lindex $state 0]]]} {
            dict lappend counts removed $name
        } else {
            lappend physical_changes "$name (removed)"
        }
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

# Longest touched logic net, by the half perimeter of its pins; the
# spare tie nets that the retired cells join are left out
set longest 0.0
set longest_net ""
foreach name [dict keys $rerouted] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [string match {spares.*.tie_lo} $name]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [bpu::middle [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] > 1} {
        set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$length > $longest} {
            set longest $length
            set longest_net $name
        }
    }
}
puts [format "ECO: longest touched net %s, %.1f um between its pins" $longest_net $longest]

# A metal-only change: every cell of the base, fill and taps too, stays
# as it was
if {$physical_changes ne {}} {
    error "ECO: [llength $physical_changes] fill or tap cells changed: [lrange $physical_changes 0 9]"
}
foreach kind {added removed resized moved} {
    if {[dict get $counts $kind] ne {}} {
        error "ECO: [llength [dict get $counts $kind]] cells $kind, which a change of metal alone cannot do: [lrange [dict get $counts $kind] 0 9]"
    }
}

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
} else {
    puts "ECO: BPU_ECO_ROUTE is 0, so the touched nets are left unrouted"
}

foreach tie $spare_ties {
    [lindex $tie 0] setDoNotTouch 1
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
puts $report "spares [llength $spares_used]"
foreach item [lsort -index 0 $spares_used] {
    puts $report "  [join $item { }]"
}
puts $report "retired [llength $retired]"
foreach item [lsort -index 0 $retired] {
    puts $report "  [join $item { }]"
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
