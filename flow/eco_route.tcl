# ==================================================================
# eco_route.tcl  Windowed detailed route of an ECO's nets
# ==================================================================

namespace eval bpu {
    # Window margin around the touched guides, and the reach in which
    # routed signal nets are released to the router (gcells)
    variable window_margin     3
    variable neighbour_reach   1
    variable route_iterations  30
    variable objects           [dict create]
    # Highest routing layer of the ECO's nets, for their guides and for the
    # detailed router. V6 and M7 to M9 above it are held as the base has
    # them (ECO_HELD_LAYERS in the Makefile).
    variable top_layer         M6
}

# ------------------------------------------------------------------
# Wire paths
# ------------------------------------------------------------------

# A wire as separate parts, each segment, via and patch on its own.
# Parasitic extraction rewrites every wire as a tree of long paths with
# junctions, and the router reads a path that runs on through several
# vias with stale layers (an M2 jog after a down via comes in as M3).
# Written one part to a path, as the router itself writes, a wire reads
# right. A short joins by overlap only, so it adds no part.
proc bpu::wire_parts {wire} {
    variable decoder
    variable encoder
    if {![info exists decoder]} {
        set decoder [odb::dbWireDecoder]
        set encoder [odb::dbWireEncoder]
    }
    $decoder begin $wire
    set parts {}
    set layer ""
    set rule ""
    set at {}
    set at_ext ""
    while {1} {
        set op [$decoder next]
        switch -- $op {
            0 - 1 - 2 - 3 {
                set layer [$decoder getLayer]
                set rule ""
                set at {}
                set at_ext ""
            }
            4 - 5 {
                if {$op == 4} {
                    set point [$decoder getPoint]
                    set ext ""
                } else {
                    lassign [$decoder getPoint_ext] x y ext
                    set point [list $x $y]
                }
                if {[llength $at] > 0 && $point ne $at} {
                    set first [list {*}$at $at_ext]
                    set second [list {*}$point $ext]
                    if {[lrange $second 0 1] < [lrange $first 0 1]} {
                        lassign [list $second $first] first second
                    }
                    lappend parts [list segment [$layer getName] {*}$first {*}$second $rule]
                }
                set at $point
                set at_ext $ext
            }
            6 - 7 {
                set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                lappend parts [list [expr {$op == 6 ? "via" : "tech_via"}] [$via getName] {*}$at]
                set layer [$decoder getLayer]
                set at_ext ""
            }
            8 {
                set id [$decoder getJunctionId]
                lappend parts [list rect [$layer getName] {*}$at [$wire getData $id] \
                    [$wire getData [expr {$id + 1}]] [$wire getData [expr {$id + 2}]] \
                    [$wire getData [expr {$id + 3}]]]
            }
            11 { set rule [$decoder getRule] }
            12 { break }
        }
    }
    return $parts
}

proc bpu::write_parts {net parts type} {
    variable encoder
    variable objects
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        set wire [odb::dbWire_create $net]
    }
    $encoder begin $wire
    foreach part $parts {
        set rest [lassign $part kind name]
        if {![dict exists $objects $kind $name]} {
            set tech [[bpu::block] getTech]
            dict set objects $kind $name [switch -- $kind {
                via      { [bpu::block] findVia $name }
                tech_via { $tech findVia $name }
                default  { $tech findLayer $name }
            }]
        }
        set object [dict get $objects $kind $name]
        switch -- $kind {
            segment {
                lassign $rest x1 y1 ext1 x2 y2 ext2 rule
                $encoder newPath $object $type {*}$rule
                $encoder addPoint $x1 $y1 {*}$ext1
                $encoder addPoint $x2 $y2 {*}$ext2
            }
            via - tech_via {
                $encoder newPath [$object getBottomLayer] $type
                $encoder addPoint {*}$rest
                $encoder [expr {$kind eq "via" ? "addVia" : "addTechVia"}] $object
            }
            rect {
                lassign $rest x y dx1 dy1 dx2 dy2
                $encoder newPath $object $type
                $encoder addPoint $x $y
                $encoder addRect $dx1 $dy1 $dx2 $dy2
            }
        }
    }
    $encoder end

    # Extraction orders a net's wire once and marks it, and it would
    # take this wire for ordered too
    $net setWireOrdered 0
}

# ------------------------------------------------------------------
# Held wires under placed cells
# ------------------------------------------------------------------

# Boxes of a wire's parts by layer name: {layer xl yl xh yh} each. A
# segment is grown by its end extension or half its width, whichever is
# larger, on all sides; a via gives the boxes of all its layers.
proc bpu::wire_boxes {wire} {
    set tech [[bpu::block] getTech]
    set boxes {}
    foreach part [bpu::wire_parts $wire] {
        set rest [lassign $part kind name]
        switch -- $kind {
            segment {
                lassign $rest x1 y1 ext1 x2 y2 ext2
                set grow [expr {[[$tech findLayer $name] getWidth] / 2}]
                foreach ext [list $ext1 $ext2] {
                    if {$ext ne "" && $ext > $grow} {
                        set grow $ext
                    }
                }
                lappend boxes [list $name [expr {min($x1, $x2) - $grow}] [expr {min($y1, $y2) - $grow}] \
                    [expr {max($x1, $x2) + $grow}] [expr {max($y1, $y2) + $grow}]]
            }
            via - tech_via {
                lassign $rest x y
                set via [expr {$kind eq "via" ? [[bpu::block] findVia $name] : [$tech findVia $name]}]
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL"} {
                        continue
                    }
                    lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
            rect {
                lassign $rest x y dx1 dy1 dx2 dy2
                lappend boxes [list $name [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
            }
        }
    }
    return $boxes
}

# Shapes of a placed cell on routing layers (pins and obstructions), by
# layer, each grown by one pitch of its layer
proc bpu::cell_boxes {inst} {
    set transform [$inst getTransform]
    set master [$inst getMaster]
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend shapes {*}[$mpin getGeometry]
        }
    }
    set boxes {}
    foreach shape $shapes {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            continue
        }
        # The Tcl interface transforms points, not rectangles
        set corners {}
        foreach {x y} [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
            set point [odb::Point]
            $point setX $x
            $point setY $y
            $transform apply $point
            lappend corners [$point x] [$point y]
        }
        lassign $corners x1 y1 x2 y2
        set grow [$layer getPitch]
        lappend boxes [list [$layer getName] [expr {min($x1, $x2) - $grow}] [expr {min($y1, $y2) - $grow}] \
            [expr {max($x1, $x2) + $grow}] [expr {max($y1, $y2) + $grow}]]
    }
    return $boxes
}

# Routed signal nets, other than those named in skip, whose wires come
# within a pitch of a shape of the named cells on the same layer. The
# legalizer places an ECO's cells between held wires, and a wire over a
# cell's M1 pins or M2 obstructions is a short that the router never
# sees, since it holds that wire as it is.
proc bpu::covered_nets {inst_names skip} {
    set block [bpu::block]
    set cells {}
    foreach name $inst_names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "ECO route: no cell $name"
        }
        set bbox [$inst getBBox]
        lappend cells [list [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] [bpu::cell_boxes $inst] $name]
    }
    set found [dict create]
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $skip $name]} {
            continue
        }
        # Guides cover a net's wires; a cell that no guide reaches is clear
        set near {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set guide_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            foreach cell $cells {
                if {[lsearch -exact $near $cell] < 0 && [bpu::overlaps $guide_box [lindex $cell 0]]} {
                    lappend near $cell
                }
            }
        }
        if {[llength $near] == 0} {
            continue
        }
        foreach wire_box [bpu::wire_boxes [$net getWire]] {
            set wire_layer [lindex $wire_box 0]
            foreach cell $near {
                foreach cell_box [lindex $cell 1] {
                    if {[lindex $cell_box 0] eq $wire_layer \
                            && [bpu::overlaps [lrange $wire_box 1 4] [lrange $cell_box 1 4]]} {
                        dict lappend found $name [lindex $cell 2]
                        break
                    }
                }
            }
        }
    }
    dict for {name over} $found {
        dict set found $name [lsort -unique $over]
    }
    return $found
}

# ------------------------------------------------------------------
# Guides and the gcell grid
# ------------------------------------------------------------------

proc bpu::guides_of {net} {
    return [lmap guide [$net getGuides] {
        set box [$guide getBox]
        list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isConnectedToTerm]
    }]
}

# Guides with every routing layer above top_layer taken down by two
# levels, to the next layer of the same direction, until it is no higher
proc bpu::lower_guides {guides} {
    variable top_layer
    set tech [[ord::get_db] getTech]
    set top [[$tech findLayer $top_layer] getRoutingLevel]
    set lowered 0
    set result {}
    foreach guide $guides {
        foreach field {0 1} {
            set layer [lindex $guide $field]
            if {$layer eq "NULL" || $layer eq ""} {
                continue
            }
            set level [$layer getRoutingLevel]
            if {$level > $top} {
                while {$level > $top} {
                    incr level -2
                }
                lset guide $field [$tech findRoutingLayer $level]
                incr lowered
            }
        }
        lappend result $guide
    }
    return [list $result $lowered]
}

# A net with a guide above top_layer, which the ECO must not reroute
proc bpu::above_top {guides} {
    return [expr {[lindex [bpu::lower_guides $guides] 1] > 0}]
}

# getGuides lists the newest guide first, so they are created in reverse
proc bpu::set_guides {net guides} {
    variable guide_box
    if {![info exists guide_box]} {
        set guide_box [odb::Rect]
    }
    $net clearGuides
    foreach guide [lreverse $guides] {
        lassign $guide layer via_layer xl yl xh yh congested terminal
        $guide_box init $xl $yl $xh $yh
        [odb::dbGuide_create $net $layer $via_layer $guide_box $congested] setIsConnectedToTerm $terminal
    }
}

# Gcell indices covered by a box in database units
proc bpu::gcells {xl yl xh yh} {
    variable grid_origin
    variable grid_step
    variable grid_count
    lassign $grid_origin x0 y0
    lassign $grid_step step_x step_y
    lassign $grid_count count_x count_y
    return [list [expr {max(0, min($count_x - 1, ($xl - $x0) / $step_x))}] \
                 [expr {max(0, min($count_y - 1, ($yl - $y0) / $step_y))}] \
                 [expr {max(0, min($count_x - 1, ($xh - 1 - $x0) / $step_x))}] \
                 [expr {max(0, min($count_y - 1, ($yh - 1 - $y0) / $step_y))}]]
}

proc bpu::grow {box amount} {
    variable grid_count
    lassign $box x1 y1 x2 y2
    lassign $grid_count count_x count_y
    return [list [expr {max(0, $x1 - $amount)}] [expr {max(0, $y1 - $amount)}] \
                 [expr {min($count_x - 1, $x2 + $amount)}] [expr {min($count_y - 1, $y2 + $amount)}]]
}

proc bpu::span {first second} {
    lassign $first ax1 ay1 ax2 ay2
    lassign $second bx1 by1 bx2 by2
    return [list [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}] [expr {max($ax2, $bx2)}] [expr {max($ay2, $by2)}]]
}

proc bpu::overlaps {first second} {
    lassign $first ax1 ay1 ax2 ay2
    lassign $second bx1 by1 bx2 by2
    return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

proc bpu::inside {inner outer} {
    lassign $inner ax1 ay1 ax2 ay2
    lassign $outer bx1 by1 bx2 by2
    return [expr {$ax1 >= $bx1 && $ay1 >= $by1 && $ax2 <= $bx2 && $ay2 <= $by2}]
}

proc bpu::touches {box boxes} {
    foreach other $boxes {
        if {[bpu::overlaps $box $other]} {
            return 1
        }
    }
    return 0
}

proc bpu::window_area {box} {
    variable window_margin
    lassign [bpu::grow $box $window_margin] x1 y1 x2 y2
    return [expr {($x2 - $x1 + 1) * ($y2 - $y1 + 1)}]
}

# Die and gcell grid cut to a range of gcells, or the whole grid again.
# The router takes its die, tracks and gcells from these, and keeps the
# tracks of the full die.
proc bpu::set_route_area {box} {
    variable grid_origin
    variable grid_step
    variable grid_count
    variable full_die
    lassign $box x1 y1 x2 y2
    lassign $grid_origin x0 y0
    lassign $grid_step step_x step_y
    lassign $grid_count count_x count_y
    lassign $full_die die_xl die_yl die_xh die_yh
    set xl [expr {$x1 == 0 ? $die_xl : $x0 + $x1 * $step_x}]
    set yl [expr {$y1 == 0 ? $die_yl : $y0 + $y1 * $step_y}]
    set xh [expr {$x2 == $count_x - 1 ? $die_xh : $x0 + ($x2 + 1) * $step_x}]
    set yh [expr {$y2 == $count_y - 1 ? $die_yh : $y0 + ($y2 + 1) * $step_y}]
    set die [odb::Rect]
    $die init $xl $yl $xh $yh
    [bpu::block] setDieArea $die
    set grid [[bpu::block] getGCellGrid]
    $grid resetGrid
    $grid addGridPatternX [expr {$x1 == 0 ? $x0 : $xl}] [expr {$x2 - $x1 + 1}] $step_x
    $grid addGridPatternY [expr {$y1 == 0 ? $y0 : $yl}] [expr {$y2 - $y1 + 1}] $step_y
}

# ------------------------------------------------------------------
# Router sessions
# ------------------------------------------------------------------

# The router builds its design once and keeps the die and gcells of its
# first call. Run through eco_route.py, the flow script is a coroutine
# that hands control back so that the router's design can be cleared.
proc bpu::separate_windows {} {
    return [expr {[info coroutine] eq "::bpu::session"}]
}

proc bpu::clear_router {} {
    if {[bpu::separate_windows]} {
        yield clear-router
    }
}

proc bpu::count_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set stream [open $report]
    set count [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
    return $count
}

# ------------------------------------------------------------------
# ECO route
# ------------------------------------------------------------------

# Routes the nets whose pins changed, after the edits and their
# legalization, inside windows around them. Every other routed net keeps
# its wiring, except signal nets beside the touched guides, which the
# router may move.
proc bpu::eco_route {touched_nets drc_report} {
    variable window_margin
    variable neighbour_reach
    variable route_iterations
    variable grid_origin
    variable grid_step
    variable grid_count
    variable full_die
    set started [clock milliseconds]
    set block [bpu::block]

    # Touched nets lose their wires
    set wires 0
    set routed_nets {}
    foreach name [lsort -unique $touched_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr wires
        }
        lappend routed_nets $net
    }
    global_route -end_incremental

    # Nets that global routing left without wires are routed as well
    set routable {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend routable $net
        }
    }
    set unwired {}
    foreach net $routable {
        if {[$net getWire] eq "NULL" && $net ni $routed_nets} {
            lappend unwired $net
        }
    }
    lappend routed_nets {*}$unwired
    puts "ECO route: [llength $routed_nets] nets to route, $wires wires removed, [llength $unwired] more without wires"
    if {[llength $routed_nets] == 0} {
        close [open $drc_report w]
        return [dict create windows 0 released 0 wires 0 seconds 0]
    }

    # Gcell grid of the full die
    set grid [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set grid_origin [list [lindex $grid_x 0] [lindex $grid_y 0]]
    set grid_step [list [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}] \
                        [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]]
    set grid_count [list [llength $grid_x] [llength $grid_y]]
    set die [$block getDieArea]
    set full_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set full_grid [list 0 0 [expr {[llength $grid_x] - 1}] [expr {[llength $grid_y] - 1}]]
    foreach lines [list $grid_x $grid_y] step $grid_step {
        for {set i 1} {$i < [llength $lines]} {incr i} {
            if {[lindex $lines $i] - [lindex $lines $i-1] != $step} {
                error "ECO route: the gcell grid is not uniform"
            }
        }
    }

    # Guides of every net, and the gcells that they cover. The routed
    # nets' guides above top_layer are taken down to it.
    set lowered_guides 0
    set guides [dict create]
    set reach [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set saved [bpu::guides_of $net]
        if {$net in $routed_nets} {
            lassign [bpu::lower_guides $saved] saved lowered
            incr lowered_guides $lowered
        }
        dict set guides $net $saved
        if {[llength $saved] > 0} {
            set boxes [lmap guide $saved {bpu::gcells {*}[lrange $guide 2 5]}]
            set extent [lindex $boxes 0]
            foreach box $boxes {
                set extent [bpu::span $extent $box]
            }
            dict set reach $net [list $extent $boxes]
        }
    }

    # ------------------------------------------------------------------
    # Windows: one for each cluster of routed nets
    # ------------------------------------------------------------------

    set clusters {}
    foreach net $routed_nets {
        set boxes {}
        if {[dict exists $reach $net]} {
            set boxes [lindex [dict get $reach $net] 1]
        }
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            set bbox [$term getBBox]
            lappend boxes [bpu::gcells [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        }
        if {[llength $boxes] == 0} {
            continue
        }
        set extent [lindex $boxes 0]
        foreach box $boxes {
            set extent [bpu::span $extent $box]
        }
        lappend clusters [list $extent [list $net]]
    }

    # Two clusters share a window when one window is no larger than both,
    # which needs their windows to overlap or abut. In a plain Tcl session
    # every cluster goes into one window.
    if {![bpu::separate_windows] && [llength $clusters] > 1} {
        set extent [lindex $clusters 0 0]
        foreach cluster $clusters {
            set extent [bpu::span $extent [lindex $cluster 0]]
        }
        set clusters [list [list $extent [concat {*}[lmap cluster $clusters {lindex $cluster 1}]]]]
    }
    set current 0
    while {$current < [llength $clusters]} {
        lassign [lindex $clusters $current] first first_nets
        set merged 0
        for {set other 0} {$other < [llength $clusters]} {incr other} {
            lassign [lindex $clusters $other] second second_nets
            if {$other == $current || ![bpu::overlaps [bpu::grow $first [expr {2 * $window_margin + 1}]] $second]} {
                continue
            }
            set union [bpu::span $first $second]
            if {[bpu::window_area $union] <= [bpu::window_area $first] + [bpu::window_area $second]} {
                lset clusters $current [list $union [concat $first_nets $second_nets]]
                set clusters [lreplace $clusters $other $other]
                if {$other < $current} {
                    incr current -1
                }
                set merged 1
                break
            }
        }
        if {!$merged} {
            incr current
        }
    }
    puts "ECO route: $lowered_guides guide layers of the routed nets taken down to $::bpu::top_layer"
    set index 0
    foreach cluster $clusters {
        lassign $cluster box nets
        puts [format "ECO route: window %d gcells %s (%d gcells), %d nets" $index \
            [bpu::grow $box $window_margin] [bpu::window_area $box] [llength $nets]]
        incr index
    }

    # ------------------------------------------------------------------
    # Freeze every routed net
    # ------------------------------------------------------------------

    set frozen [dict create]
    foreach net $routable {
        if {[$net getWire] ne "NULL"} {
            set parts [bpu::wire_parts [$net getWire]]
            dict set frozen $net [list [lsort $parts] [$net getWireType]]
            bpu::write_parts $net $parts FIXED
            $net setWireType FIXED
        }
    }
    foreach net [dict keys $guides] {
        $net clearGuides
    }
    puts "ECO route: [dict size $frozen] routed nets frozen"

    # ------------------------------------------------------------------
    # Route each window
    # ------------------------------------------------------------------

    # The detailed router's layers end at top_layer
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::bpu::top_layer

    set released_all [dict create]
    set violations 0
    set reports {}
    set index 0
    foreach cluster $clusters {
        lassign $cluster box nets
        set window [bpu::grow $box $window_margin]

        # Routed signal nets that share a gcell with the touched guides
        set near {}
        foreach net $nets {
            if {[dict exists $reach $net]} {
                foreach guide_box [lindex [dict get $reach $net] 1] {
                    lappend near [bpu::grow $guide_box $neighbour_reach]
                }
            }
        }
        set near_extent [lindex $near 0]
        foreach guide_box $near {
            set near_extent [bpu::span $near_extent $guide_box]
        }
        set released {}
        dict for {net extent_boxes} $reach {
            lassign $extent_boxes extent boxes
            # A net that reaches out of the window stays held, since the
            # router could not reach its pins outside to route it again,
            # and so does one with guides above top_layer
            if {$near_extent eq "" || ![bpu::overlaps $extent $near_extent] || ![dict exists $frozen $net]
                || [$net getSigType] eq "CLOCK" || ![bpu::inside $extent $window]
                || [bpu::above_top [dict get $guides $net]]} {
                continue
            }
            foreach guide_box $boxes {
                if {[bpu::overlaps $guide_box $near_extent] && [bpu::touches $guide_box $near]} {
                    lappend released $net
                    break
                }
            }
        }
        foreach net $released {
            bpu::write_parts $net [bpu::wire_parts [$net getWire]] ROUTED
            $net setWireType ROUTED
            bpu::set_guides $net [dict get $guides $net]
            dict set released_all $net 1
        }
        foreach net $nets {
            bpu::set_guides $net [dict get $guides $net]
        }
        puts "ECO route: window $index, [llength $released] neighbour nets released"

        # Pin access runs on the whole block in the first window only. It
        # writes the access points that the later windows read.
        if {$index > 0} {
            bpu::clear_router
        }
        set report "[file rootname $drc_report]_window$index.rpt"
        file delete $report
        set arguments [list -output_drc $report -droute_end_iter $route_iterations -verbose 1]
        if {$index > 0} {
            lappend arguments -no_pin_access
        }
        bpu::set_route_area $window
        set window_started [clock milliseconds]
        try {
            detailed_route {*}$arguments
        } finally {
            bpu::set_route_area $full_grid
        }
        set count [bpu::count_markers $report]
        incr violations $count
        lappend reports $report
        puts [format "ECO route: window %d routed in %.1f s, %d violations" $index \
            [expr {([clock milliseconds] - $window_started) / 1000.0}] $count]

        # The new wiring is held for the next windows
        foreach net [concat $released $nets] {
            if {[$net getWire] ne "NULL"} {
                bpu::write_parts $net [bpu::wire_parts [$net getWire]] FIXED
                $net setWireType FIXED
            }
            $net clearGuides
        }
        incr index
    }

    # Fillers are placed after this, and the router follows new cells
    # into its design, which is still cut to the last window
    bpu::clear_router

    # ------------------------------------------------------------------
    # Release, restore and check
    # ------------------------------------------------------------------

    # A frozen or released net whose geometry the router left as it was
    # comes back with its own wire type, one part to a path
    set changed {}
    set rerouted 0
    foreach net $routable {
        set held [expr {[dict exists $frozen $net] && ![dict exists $released_all $net]}]
        if {[$net getWire] eq "NULL"} {
            if {$held} {
                lappend changed $net
            }
            continue
        }
        set parts [bpu::wire_parts [$net getWire]]
        set type ROUTED
        if {[dict exists $frozen $net]} {
            lassign [dict get $frozen $net] original original_type
            if {[lsort $parts] eq $original} {
                set type $original_type
            } elseif {$held} {
                lappend changed $net
            } else {
                incr rerouted
            }
        }
        bpu::write_parts $net $parts $type
        $net setWireType $type
    }
    dict for {net saved} $guides {
        bpu::set_guides $net $saved
    }
    set die [$block getDieArea]
    if {[$grid getGridX] ne $grid_x || [$grid getGridY] ne $grid_y
        || [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne $full_die} {
        error "ECO route: the die or the gcell grid was not restored"
    }

    set unrouted {}
    foreach net $routable {
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }

    set stream [open $drc_report w]
    foreach report $reports {
        if {[file exists $report]} {
            set input [open $report]
            puts -nonewline $stream [read $input]
            close $input
        }
    }
    close $stream

    set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
    puts [format "ECO route: %d windows, %d neighbour nets released (%d rerouted), %d of %d frozen nets changed" \
        [llength $clusters] [dict size $released_all] $rerouted [llength $changed] \
        [expr {[dict size $frozen] - [dict size $released_all]}]]
    puts [format "ECO route: %d violations, %d unrouted nets, %.1f s" $violations [llength $unrouted] $seconds]
    foreach net [lrange $changed 0 9] {
        puts "ECO route: frozen net [$net getName] changed"
    }
    foreach name [lrange $unrouted 0 9] {
        puts "ECO route: $name unrouted"
    }
    if {[llength $changed] > 0 || [llength $unrouted] > 0 || $violations > 0} {
        error "ECO route: $violations violations, [llength $unrouted] unrouted nets,\
            [llength $changed] frozen nets changed"
    }
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    return [dict create windows [llength $clusters] released [dict size $released_all] wires $wires \
        seconds $seconds]
}
