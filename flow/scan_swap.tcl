# scan flops
# Every DFFHQN becomes the SDFH of the same drive and flavour, keeping its name, place and
# connections. scan_replace crashes on this kit, so the swap is done in the database. SE and SI
# stay open until the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[regexp {^(SDF|ICG)} $master_name] || [$master getType] eq "BLOCK"} continue
    if {![regexp {^DFF([HL])QN(x\d+)_(ASAP7_75t_\w+)$} $master_name -> edge drive flavour]} {
        if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
            utl::error FLW 951 "[$inst getName] is a $master_name, which has no scan twin"
        }
        continue
    }
    set scan_master [$db findMaster "SDF${edge}${drive}_$flavour"]
    if {$scan_master eq "NULL"} {
        utl::error FLW 952 "no SDF${edge}${drive}_$flavour for [$inst getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    incr swapped
}
utl::info FLW 953 "$swapped flops swapped for scan flops"
