# ==================================================================
# outline.tcl  Strip outline from the synthesized area
# ==================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(BPU_FLOW)/setup.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb

# ------------------------------------------------------------------
# Synthesized area
# ------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set cells      0
set macros     0
foreach inst [[bpu::block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[bpu::um [$master getWidth]] * [bpu::um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

# ------------------------------------------------------------------
# Core at the starting utilization, rows in pairs, width on the sites
# ------------------------------------------------------------------

set utilization $::env(BPU_UTILIZATION)
set aspect      $::env(BPU_ASPECT)
set margin      $::env(BPU_CORE_MARGIN)

set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set height      [expr {round(sqrt($core_area / $aspect) / $bpu::row_pair) * $bpu::row_pair}]
set width       [bpu::snap_up [expr {$aspect * $height}] $bpu::site_width]

set die_area  [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set core_box  [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]

# An outline fixed at RTL freeze takes the place of the estimate
if {[env_var_exists_and_non_empty BPU_DIE_AREA] && [env_var_exists_and_non_empty BPU_CORE_AREA]} {
    puts "Outline: fixed in the design config"
    set die_area $::env(BPU_DIE_AREA)
    set core_box $::env(BPU_CORE_AREA)
    lassign $core_box x1 y1 x2 y2
    set width  [expr {$x2 - $x1}]
    set height [expr {$y2 - $y1}]
}

puts [format "Outline: %d cells %.1f um2, %d macros %.1f um2" $cells $cell_area $macros $macro_area]
puts [format "Outline: core %.3f x %.3f um (%.2f:1), %.1f um2, utilization %.1f%%" \
    $width $height [expr {$width / $height}] [expr {$width * $height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
puts "Outline: die {$die_area} core {$core_box}"

set file [open $::env(BPU_OUTLINE) w]
puts $file "DIE_AREA=[join [lmap value $die_area {format %.3f $value}]]"
puts $file "CORE_AREA=[join [lmap value $core_box {format %.3f $value}]]"
puts $file [format "UTILIZATION=%.1f" [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
close $file
