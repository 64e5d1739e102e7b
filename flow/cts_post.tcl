# ==================================================================
# cts_post.tcl  Macro clock buffers, constraints and repair after the tree
# ==================================================================

source $::env(BPU_FLOW)/setup.tcl

# ------------------------------------------------------------------
# Register clock pins on branch nets, and leaf drivers off their sinks
# ------------------------------------------------------------------

# The tree builder hangs some registers on branch nets, which carry the
# slew of a long wire into several leaf buffers, and places some leaf
# buffers at their branch point, far from the registers that they drive.
# Both break the 60 ps clock-pin slew limit. Each such register joins the
# nearest leaf buffer below its branch, one level later and so level with
# its neighbours. A leaf buffer far from its sinks moves halfway towards
# them, with its dummy loads, so that its input and output wires share
# the distance.
proc bpu::tree_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[regexp {^(BUF|INV|CKINV|HB)} $master] && ![string match clkload* [$inst getName]]}]
}

proc bpu::tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [bpu::tree_cell [$iterm getInst]]} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

# Only nets whose clock pins read over 45 ps at the slow corner are
# changed, so that the rest of the tree keeps the builder's balance
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slow_nets [dict create]
foreach pin [get_pins [all_registers -clock_pins]] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [get_property $pin slew_max] > 45.0} {
        dict set slow_nets [$net getName] 1
    }
}

set rehung 0
foreach pin [get_pins [all_registers -clock_pins]] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[$iterm getNet] eq "NULL" || ![dict exists $slow_nets [[$iterm getNet] getName]]
        || [string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    for {set depth 0} {$depth < 4} {incr depth} {
        set buffers [bpu::tree_loads [$iterm getNet]]
        if {$buffers eq {}} {
            break
        }
        set best ""
        set best_distance 1e18
        foreach buffer $buffers {
            lassign [$buffer getLocation] buffer_x buffer_y
            set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
            if {$distance < $best_distance} {
                set best $buffer
                set best_distance $distance
            }
        }
        set output [$best findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            break
        }
        $iterm disconnect
        $iterm connect [$output getNet]
        incr rehung
    }
}

# Sinks of one leaf that lie apart (the builder leaves some leaves
# spanning 100 um) are split by position into groups of at most 30 um.
# Each further group gets a buffer of its own on the same input, a third of
# the way from the leaf buffer to the group, so that the branch above gains
# one small input and little wire.
set span [bpu::dbu 30.0]
set split_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set split 0
foreach net [[bpu::block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [bpu::tree_loads $net] ne {} || ![dict exists $slow_nets [$net getName]]} {
        continue
    }
    lassign [bpu::net_driver $net] kind driver
    if {$kind ne "inst" || ![bpu::tree_cell [$driver getInst]]} {
        continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
            lappend sinks [list {*}[[$iterm getInst] getLocation] $iterm]
        }
    }
    set groups {}
    set group {}
    foreach sink [lsort -integer -index 0 $sinks] {
        if {$group ne {} && [lindex $sink 0] - [lindex $group 0 0] > $span} {
            lappend groups $group
            set group {}
        }
        lappend group $sink
    }
    if {$group ne {}} {
        lappend groups $group
    }
    set buffer [$driver getInst]
    set input [[lindex [lsearch -inline -all -not [lmap term [$buffer getITerms] {expr {[$term isInputSignal] ? $term : ""}}] ""] 0] getNet]
    foreach group [lrange $groups 1 end] {
        set name [$buffer getName]_split_$split
        set copy [odb::dbInst_create [bpu::block] $split_buffer $name]
        set branch [odb::dbNet_create [bpu::block] ${name}_net]
        $branch setSigType CLOCK
        foreach term [$copy getITerms] {
            if {[$term isInputSignal]} {
                $term connect $input
            } elseif {[$term isOutputSignal]} {
                $term connect $branch
            }
        }
        foreach sink $group {
            [lindex $sink 2] disconnect
            [lindex $sink 2] connect $branch
        }
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            incr sum_x [lindex $sink 0]
            incr sum_y [lindex $sink 1]
        }
        lassign [$buffer getLocation] buffer_x buffer_y
        $copy setLocation [expr {(2 * $buffer_x + $sum_x / [llength $group]) / 3}] \
            [expr {(2 * $buffer_y + $sum_y / [llength $group]) / 3}]
        $copy setPlacementStatus PLACED
        incr split
    }
}

# A leaf is routed as a signal net from M2 (the clock layer range holds
# for branch nets only), and M1 to M4 are blocked over the macros, so a
# leaf whose buffer stands across a macro from its registers runs round
# the macro on M2 and M3. The estimate draws it straight across. In
# route-rel1 the bank[5] leaf across bank[6] routed 78.5 um on M2 and M3
# for 35.5 um of span and read 59.0 ps at TT, 42.2 ps after the tree.
# Such a buffer moves to the middle of its registers whatever its
# estimated slew, so that the branch above, on M4 to M7 with its rule,
# crosses the macro instead.
proc bpu::across_macro {from_x from_y to_x to_y} {
    set low_x [expr {min($from_x, $to_x)}]
    set high_x [expr {max($from_x, $to_x)}]
    set low_y [expr {min($from_y, $to_y)}]
    set high_y [expr {max($from_y, $to_y)}]
    set across_first 0
    set down_first 0
    foreach inst [[bpu::block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set spans_x [expr {$low_x < [$box xMax] && $high_x > [$box xMin]}]
        set spans_y [expr {$low_y < [$box yMax] && $high_y > [$box yMin]}]
        if {($spans_x && [$box yMin] < $from_y && $from_y < [$box yMax])
            || ($spans_y && [$box xMin] < $to_x && $to_x < [$box xMax])} {
            set across_first 1
        }
        if {($spans_y && [$box xMin] < $from_x && $from_x < [$box xMax])
            || ($spans_x && [$box yMin] < $to_y && $to_y < [$box yMax])} {
            set down_first 1
        }
    }
    return [expr {$across_first && $down_first}]
}

set reach [bpu::dbu 12.0]
set moved 0
set moved_across 0
foreach net [[bpu::block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [bpu::tree_loads $net] ne {}} {
        continue
    }
    lassign [bpu::net_driver $net] kind driver
    if {$kind ne "inst" || ![bpu::tree_cell [$driver getInst]]} {
        continue
    }
    set sinks {}
    set dummies {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[string match clkload* [[$iterm getInst] getName]]} {
            lappend dummies [$iterm getInst]
        } else {
            lappend sinks [$iterm getInst]
        }
    }
    if {$sinks eq {}} {
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        lassign [$sink getLocation] sink_x sink_y
        incr sum_x $sink_x
        incr sum_y $sink_y
    }
    set center_x [expr {$sum_x / [llength $sinks]}]
    set center_y [expr {$sum_y / [llength $sinks]}]
    set buffer [$driver getInst]
    lassign [$buffer getLocation] buffer_x buffer_y
    if {[bpu::across_macro $buffer_x $buffer_y $center_x $center_y]} {
        foreach inst [concat [list $buffer] $dummies] {
            $inst setLocation $center_x $center_y
            $inst setPlacementStatus PLACED
        }
        incr moved_across
        continue
    }
    if {![dict exists $slow_nets [$net getName]]
        || abs($center_x - $buffer_x) + abs($center_y - $buffer_y) <= $reach} {
        continue
    }
    foreach inst [concat [list $buffer] $dummies] {
        $inst setLocation [expr {($buffer_x + $center_x) / 2}] [expr {($buffer_y + $center_y) / 2}]
        $inst setPlacementStatus PLACED
    }
    incr moved
}
puts "Clock: $rehung register clock pins moved from branch nets to leaves, $split leaf buffers added to split spread leaves, $moved leaf drivers moved to their sinks, $moved_across moved across a macro to their sinks"
detailed_placement

# ------------------------------------------------------------------
# Late port-register branches hang one level higher
# ------------------------------------------------------------------

# The builder's level-1 buffers stand near the middle of the strip and
# its level-2 buffers 40 to 140 um east of the west control area, where
# the port registers are. In route-cl4 that area hung on the level-2 net
# clknet_2_2_0 (387 um routed, 79 ps of wire to one leaf at FF) and on
# repair buffers behind clkbuf_2_3_0, clkbuf_2_1_0 and clkbuf_2_0_0, and
# its port registers reached the clock 55 to 68 ps after the register
# mean at FF, against 5% of the period. A tree buffer that hangs on a
# level-2 buffer and has a port register more than bpu_port_late ps after
# the mean below it on this estimate is late. The port registers are those
# of the fetch, redirect and retire ports and the scan-chain ends, whose
# ports have budgets in func (signoff-cl5 failed at SS on the head of chain
# 8, datapath.bank[2].weight_bank.weight[31], behind a clock gate). A late repeater (one that
# drives tree buffers) moves to the nearest level-1 net of its tree, which
# takes one buffer and the long level-2 wire out of its path. A late leaf
# then joins the nearest repeater so moved, level with the leaves around
# it; on a level-1 net of its own it would come 40 to 60 ps early at SS.
# A level-2 buffer left with only dummy loads is removed with them.
set bpu_port_late 35.0

proc bpu::port_registers {} {
    set cells {}
    foreach pattern {fetch_* redirect_* retire_* scan_in* scan_out*} {
        set inputs [get_ports -quiet $pattern -filter "direction==input"]
        set outputs [get_ports -quiet $pattern -filter "direction==output"]
        set pins {}
        if {[llength $inputs]} {
            lappend pins {*}[get_fanout -from $inputs -flat -endpoints_only]
        }
        if {[llength $outputs]} {
            lappend pins {*}[get_fanin -to $outputs -flat -startpoints_only]
        }
        foreach pin $pins {
            if {![get_property $pin is_port]} {
                dict set cells [get_full_name [get_cells -of_objects $pin]] 1
            }
        }
    }
    return $cells
}

# Mean clock arrival of the clk registers, and each port register's
# offset from it, on the placement estimate at the latest corner
proc bpu::port_offsets {port_cells} {
    set sum 0.0
    set count 0
    set ports {}
    foreach pin [get_pins [all_registers -clock clk -clock_pins]] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match fake* $master] || [string match ICG* $master]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        set sum [expr {$sum + $arrival}]
        incr count
        if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
            lappend ports [list $pin $arrival]
        }
    }
    set mean [expr {$sum / $count}]
    return [lmap item $ports {list [lindex $item 0] [expr {[lindex $item 1] - $mean}]}]
}

proc bpu::input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set port_cells [bpu::port_registers]
set offsets [bpu::port_offsets $port_cells]
set worst [tcl::mathfunc::max {*}[lmap item $offsets {lindex $item 1}]]
set earliest [tcl::mathfunc::min {*}[lmap item $offsets {lindex $item 1}]]
set to_move [dict create]
set pin_moves {}
foreach item $offsets {
    lassign $item pin offset
    if {$offset <= $bpu_port_late} {
        continue
    }
    # Up the chain from the register: the tree buffer whose driver is a
    # level-2 buffer of the builder (clkbuf_2_*); none behind a clock gate
    set child ""
    set found 0
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        lassign [bpu::net_driver $net] kind driver
        if {$kind ne "inst" || ![bpu::tree_cell [$driver getInst]]} {
            break
        }
        set inst [$driver getInst]
        if {[regexp {^clkbuf_2_\d+_\d+_(.+)$} [$inst getName]]} {
            if {$child ne ""} {
                dict set to_move [$child getName] [list $child $inst]
                set found 1
            }
            break
        }
        set child $inst
        set net [bpu::input_net $inst]
    }
    if {!$found} {
        lappend pin_moves $pin
    }
}

proc bpu::distance {inst_a inst_b} {
    lassign [$inst_a getLocation] ax ay
    lassign [$inst_b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc bpu::nearest {inst candidates} {
    set best ""
    set best_distance 1e18
    foreach candidate $candidates {
        set distance [bpu::distance $inst $candidate]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    return $best
}

proc bpu::move_input {inst net} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            set old [$term getNet]
            $term disconnect
            $term connect $net
            puts "Clock: [$inst getName] moved from [$old getName] to [$net getName]"
            return $old
        }
    }
}

# The level-1 buffers of a tree are the drivers of its level-2 buffers
proc bpu::level1_buffers {level2} {
    regexp {^clkbuf_2_\d+_\d+_(.+)$} [$level2 getName] -> tree
    set buffers {}
    foreach inst [[bpu::block] getInsts] {
        if {[regexp {^clkbuf_2_\d+_\d+_(.+)$} [$inst getName] -> other] && $other eq $tree} {
            lassign [bpu::net_driver [bpu::input_net $inst]] kind driver
            if {$kind eq "inst" && [lsearch -exact $buffers [$driver getInst]] < 0} {
                lappend buffers [$driver getInst]
            }
        }
    }
    return $buffers
}

set emptied {}
set moved_repeaters {}
dict for {name item} $to_move {
    lassign $item child level2
    if {[bpu::tree_loads [[$child findITerm Y] getNet]] eq {}} {
        continue
    }
    set level1 [bpu::nearest $child [bpu::level1_buffers $level2]]
    lappend emptied [list [bpu::move_input $child [[$level1 findITerm Y] getNet]] $level2]
    lappend moved_repeaters $child
}
dict for {name item} $to_move {
    lassign $item child level2
    if {[bpu::tree_loads [[$child findITerm Y] getNet]] ne {}} {
        continue
    }
    if {$moved_repeaters ne {}} {
        set target [[[bpu::nearest $child $moved_repeaters] findITerm Y] getNet]
    } else {
        set target [[[bpu::nearest $child [bpu::level1_buffers $level2]] findITerm Y] getNet]
    }
    lappend emptied [list [bpu::move_input $child $target] $level2]
}
# By name, so that the order of removal (and with it the database's reuse
# of the freed entries) does not follow the handles' addresses
set by_name [dict create]
foreach item $emptied {
    dict set by_name [[lindex $item 1] getName] $item
}
set removed 0
foreach name [lsort [dict keys $by_name]] {
    lassign [dict get $by_name $name] old_net level2
    if {[bpu::tree_loads $old_net] ne {} || [lsearch -not -inline -all \
            [lmap term [$old_net getITerms] {expr {[$term isInputSignal] ? [[$term getInst] getName] : [continue]}}] clkload*] ne {}} {
        continue
    }
    foreach term [$old_net getITerms] {
        if {[$term isInputSignal]} {
            odb::dbInst_destroy [$term getInst]
        }
    }
    puts "Clock: [$level2 getName] removed, with its dummy loads"
    odb::dbInst_destroy $level2
    odb::dbNet_destroy $old_net
    incr removed
}
# A late port register that no such branch carries (one behind a clock
# gate, such as a scan-chain end in a weight bank) moves one buffer
# earlier: to a buffer of its own that stands beside the driver of its
# leaf's input net and hangs on that driver's input. In cl7 such
# registers hung on that input net itself, the root net of bank[2]'s
# gated tree (a BUFx24 driving eight BUFx24 over 45 um), 27 um from its
# driver, and read 57.7 ps of clock-pin slew at TT after routing (44.4 ps
# on the estimate after the tree), against the 55 ps aim. On the same
# tree (probe port-buf, on the tree stage of run cl8), a BUFx6f beside
# the root buffer gave the three registers 17.0 ps of slew at TT and
# +9.7 ps from the mean at SS on the estimate, where on the root net
# they read 44.4 ps and +20.1 ps. Where the driver is not
# a plain buffer (an inverter, or the clock gate itself), the register
# joins the input net as before, since a buffer beside it would invert
# or bypass it.
set port_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
estimate_parasitics -placement
set still [dict create]
foreach item [bpu::port_offsets $port_cells] {
    dict set still [get_full_name [lindex $item 0]] [lindex $item 1]
}
set pins_moved 0
set port_buffers [dict create]
foreach pin $pin_moves {
    set name [get_full_name $pin]
    if {![dict exists $still $name] || [dict get $still $name] <= $bpu_port_late} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [bpu::net_driver [$iterm getNet]] kind driver
    if {$kind ne "inst" || ![bpu::tree_cell [$driver getInst]]} {
        continue
    }
    set target [bpu::input_net [$driver getInst]]
    if {$target eq "NULL"} {
        continue
    }
    lassign [bpu::net_driver $target] target_kind target_driver
    set source NULL
    if {$target_kind eq "inst" && [regexp {^BUF} [[[$target_driver getInst] getMaster] getName]]} {
        set source [bpu::input_net [$target_driver getInst]]
    }
    if {$source ne "NULL"} {
        if {![dict exists $port_buffers [$target getName]]} {
            set buffer_name clkbuf_port_[dict size $port_buffers]
            set buffer [odb::dbInst_create [bpu::block] $port_buffer $buffer_name]
            set branch [odb::dbNet_create [bpu::block] ${buffer_name}_net]
            $branch setSigType CLOCK
            [$buffer findITerm A] connect $source
            [$buffer findITerm Y] connect $branch
            lassign [[$target_driver getInst] getLocation] driver_x driver_y
            $buffer setLocation $driver_x [expr {$driver_y + [bpu::dbu [expr {4 * $bpu::row_pair}]]}]
            $buffer setPlacementStatus PLACED
            dict set port_buffers [$target getName] $branch
        }
        set target [dict get $port_buffers [$target getName]]
    }
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $target
    puts [format "Clock: %s moved from %s to %s (%+.1f ps)" $name [$old getName] [$target getName] [dict get $still $name]]
    incr pins_moved
}

# Each port buffer then stands at the middle of its registers, so that its
# long wire is the input one. Beside the driver, in sp2, 26 registers hung
# on two such buffers up to 90 um away and read up to 122.5 ps of
# clock-pin slew at TT.
dict for {target branch} $port_buffers {
    set xs {}
    set ys {}
    set buffer ""
    foreach iterm [$branch getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        } else {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {$buffer ne "" && [llength $xs]} {
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $buffer setLocation $x $y
        puts [format "Clock: %s placed at the middle of its %d registers (%.1f, %.1f)" [$buffer getName] \
            [llength $xs] [bpu::um $x] [bpu::um $y]]
    }
}
estimate_parasitics -placement
set offsets [lmap item [bpu::port_offsets $port_cells] {lindex $item 1}]
puts [format "Clock: %d branches of late port registers moved up a level, %d level-2 buffers removed, %d registers moved alone, %d buffers added for them; port registers %+.1f to %+.1f ps from the mean before, %+.1f to %+.1f ps after (placement estimate, latest corner)" \
    [dict size $to_move] $removed $pins_moved [dict size $port_buffers] $earliest $worst [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

# ------------------------------------------------------------------
# Macro clock pins, each behind its own buffer at the pin edge
# ------------------------------------------------------------------

# The ungated nets that feed the clock gates are the last level of the
# tree ahead of the flops, and one buffer after them a macro clock lands
# 10 to 30 ps ahead of the flops that launch its inputs. Of the gates
# within reach, the latest one is taken, so that the read address keeps
# its setup and the write pins need little hold delay.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set gate_inputs {}
foreach inst [[bpu::block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set clock [$inst findITerm CLK]
        lappend gate_inputs [list $clock [bpu::clock_domain $clock] {*}[$inst getLocation] \
            [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]]
    }
}

set macro_buffer [[ord::get_db] findMaster $bpu::macro_clock_buffer]
set reach [bpu::dbu $bpu::macro_clock_reach]
set index 0
foreach item $bpu::macro_clock_pins {
    lassign $item iterm domain
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_arrival -1e18
    set nearest ""
    set nearest_distance 1e18
    foreach gate $gate_inputs {
        lassign $gate clock gate_domain gate_x gate_y arrival
        if {$gate_domain ne $domain} {
            continue
        }
        set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $gate
            set nearest_distance $distance
        }
        if {$distance <= $reach && $arrival > $best_arrival} {
            set best $gate
            set best_arrival $arrival
        }
    }
    if {$best eq ""} {
        set best $nearest
    }
    if {$best eq ""} {
        error "bpu: no $domain clock gate for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set source [[lindex $best 0] getNet]

    set name clkbuf_macro_$index
    incr index
    set buffer [odb::dbInst_create [bpu::block] $macro_buffer $name]
    set net [odb::dbNet_create [bpu::block] ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {[[[$iterm getInst] getBBox] xMin] - [$macro_buffer getWidth] - [bpu::dbu 1.2]}] $y
    $buffer setPlacementStatus PLACED
    puts [format "Clock: %s/%s behind %s on %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name \
        [$source getName]]
}

# ------------------------------------------------------------------
# Port budgets follow the built tree
# ------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(BPU_SDC)
bpu::fetch_ready_margin
estimate_parasitics -placement

# ------------------------------------------------------------------
# Redirect tag registers on a branch of their own
# ------------------------------------------------------------------

# redirect_tag also feeds the redirect window test, the input path with
# the least setup margin, and its registers need about 60 ps of hold at
# the fast corner. Each register gets a buffer of its own, so that the
# hold repair pads that branch alone.
set branch_buffer BUFx2_ASAP7_75t_R
set index 0
foreach cell [get_cells {repair.flush_tag*}] {
    set pin [get_pins [get_full_name $cell]/D]
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] < 2} {
        continue
    }
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    insert_buffer -buffer_cell $branch_buffer -load_pins $pin -location [list [bpu::um $x] [bpu::um $y]] \
        -buffer_name redirect_branch_$index -net_name redirect_branch_net_$index
    incr index
}
puts "Timing: $index redirect tag registers moved to a branch of their own"

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

# The platform bars every *xp* cell, and with them the hold buffers.
# They are released for this repair only, because each macro input
# needs about 50 ps of hold.
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing_helper
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
