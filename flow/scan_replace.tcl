# ==================================================================
# scan_replace.tcl  Plain flops swapped for scan flops
# ==================================================================

source $::env(BPU_FLOW)/setup.tcl

set block [bpu::block]
set scan_en [[$block findBTerm scan_en] getNet]

# Each DFFHQN becomes the SDFH of the same drive and flavour, its scan
# enable on scan_en; its scan input is stitched after placement.
# Flops with an asynchronous clear (the reset synchronizer) stay plain.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
        if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
            lappend plain "[$inst getName] ($master_name)"
        }
        continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "bpu: no scan flop for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_en
    incr swapped
}

puts "Scan: $swapped flops replaced by SDFH scan flops"
puts "Scan: [llength $plain] sequential cells left as they are"
foreach item $plain {
    puts "Scan:   $item"
}
