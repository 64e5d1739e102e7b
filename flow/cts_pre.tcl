# ==================================================================
# cts_pre.tcl  Clock tree setup: wire model, macro clock pins
# ==================================================================

source $::env(BPU_FLOW)/setup.tcl

# The platform estimates clock wires at 51 ohm/um; the tree runs on M5
set_wire_rc -clock -layer M5

# The tree builder gives macros a tree of their own, clocked well ahead
# of the flops that feed their inputs. Their clock pins are taken off
# here, and after the tree each gets a buffer of its own at its pin edge.
namespace eval bpu {
    variable macro_clock_pins  {}
    variable macro_clock_buffer BUFx4_ASAP7_75t_L
    variable macro_clock_reach  45.0
}
foreach inst [[bpu::block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [regexp {clk} [[$iterm getMTerm] getName]]} {
            lappend bpu::macro_clock_pins [list $iterm [bpu::clock_domain $iterm]]
            $iterm disconnect
        }
    }
}
puts "Clock: [llength $bpu::macro_clock_pins] macro clock pins held back from the tree"
