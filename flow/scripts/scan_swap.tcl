# Scan flop swap

source flow/scripts/settings.tcl
set stage_start [clock seconds]

# Read the power grid stage
puts "scan: reading $build_dir/3_pdn.odb"
load_stage $build_dir/3_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    error "scan: scan_en drives nothing"
}

# Find the plain flops. Flops with an asynchronous reset stay, because no scan
# flop has one: they are the synchronizers' first stages and reset flops.
set flops {}
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFF[HL]QN} $master_name]} {
        lappend flops $inst
    } elseif {[regexp {^DFFASR} $master_name]} {
        incr kept
    }
}
puts "scan: [llength $flops] flops to swap, $kept asynchronous-reset flops kept"

# Swap each flop for the scan flop of its edge, drive and threshold, under the
# same name and in the same fence. The kit's swap refuses masters with other
# pins, so the flop is rebuilt. SE goes to scan_en, and SI loops back from the
# flop's own QN until the chains are stitched.
set swapped 0
foreach inst $flops {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    regsub {^DFF([HL])QN} $master_name {SDF\1} scan_name
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "scan: no scan flop $scan_name for $name"
    }
    set nets {}
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "scan: $name has no net on $pin"
        }
        dict set nets $pin $net
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_en_net
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    incr swapped
}
global_connect
puts "scan: swapped $swapped flops"

# Save
write_db $build_dir/4_scan.odb
puts "scan: wrote $build_dir/4_scan.odb in [expr {[clock seconds] - $stage_start}] s"
