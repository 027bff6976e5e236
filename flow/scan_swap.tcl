# SCAN SWAP
# Every flop takes its scan twin, with its test enable on scan_en; the scan inputs are stitched after placement.
# A flop with an asynchronous set or clear has no twin, so it gets a mux ahead of D instead.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en_net [[$block findBTerm scan_en] getNet]

proc scan_master {name} {
    foreach lib [[ord::get_db] getLibs] {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} { return $master }
    }
    error "scan_swap: no master $name"
}

set swapped 0
set muxed 0
set scan_en_n ""
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF[HL]QNx[0-9]+|DFFASRHQNx1)_ASAP7_75t_(L|R|SL)$} $master_name -> kind vt]} continue
    set name [$inst getName]
    if {[dict exists $scan_flop_map $kind]} {
        set twin [scan_master [dict get $scan_flop_map $kind]_ASAP7_75t_$vt]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
        [$inst findITerm SE] connect $scan_en_net
        incr swapped
    } else {
        if {$scan_en_n eq ""} {
            set scan_en_n [odb::dbNet_create $block scan_en_n]
            set inverter [odb::dbInst_create $block [scan_master $scan_inverter] scan_en_inv]
            [$inverter findITerm A] connect $scan_en_net
            [$inverter findITerm Y] connect $scan_en_n
        }
        set d [$inst findITerm D]
        set data [$d getNet]
        set mux [odb::dbInst_create $block [scan_master $scan_mux_master] ${name}_scan_mux]
        set muxed_net [odb::dbNet_create $block ${name}_scan_d]
        $d disconnect
        $d connect $muxed_net
        [$mux findITerm Y] connect $muxed_net
        [$mux findITerm A1] connect $scan_en_net
        [$mux findITerm B1] connect $data
        [$mux findITerm B2] connect $scan_en_n
        incr muxed
    }
}
global_connect
puts "scan_swap: $swapped flops swapped, $muxed flops behind a scan mux"
