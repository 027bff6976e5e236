lassign $argv file_list out_dir
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

# LIBRARIES
# LVT comes first, so it gives the units and the flops; RVT and SLVT follow for repair.
foreach vt {L RVT SL} tag {LVT RVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib]
}
set macros {fakeram_256x64 fakeram7_128x64 fakeram7_256x32}
foreach macro $macros { read_liberty $lib_dir/$macro.lib }
# A level above a hardened block reads the block's timing view where one is built.
set block_libs [expr {[info exists ::env(SYNTH_BLOCK_LIBS)] ? $::env(SYNTH_BLOCK_LIBS) : {}}]
foreach lib $block_libs { read_liberty $lib }

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro $macros { read_lef $platform/lef/$macro.lef }

# CELLS
# DFFHQx4 has no scan twin, and the scan flops are put in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}
set_thread_count $threads
# Leakier twins count larger, so that synthesis leaves most of the SLVT share to repair.
set_layout_estimate -figures {leak_price 0.25}

# SOURCES
set sources {}
set top [expr {[info exists ::env(SYNTH_TOP)] ? $::env(SYNTH_TOP) : "hoolock_fme"}]
set fh [open $file_list]
foreach line [split [read $fh] "\n"] {
    set line [string trim [regsub {//.*|#.*} $line ""]]
    if {$line eq ""} continue
    set beside [file join [file dirname $file_list] $line]
    lappend sources [file normalize [expr {[file exists $beside] ? $beside : $line}]]
}
close $fh

# A source may carry a stub for a macro; the Liberty view must stand in for it.
set boxes {}
foreach source $sources {
    set fh [open $source]
    set text [read $fh]
    close $fh
    foreach macro $macros {
        if {[regexp "module\\s+$macro\\M" $text] && $macro ni $boxes} { lappend boxes $macro }
    }
}
# A hardened block is a box too, and the derivative's define selects its build.
foreach box [expr {[info exists ::env(SYNTH_BLOCKS)] ? $::env(SYNTH_BLOCKS) : {}}] { lappend boxes $box }
set options {}
foreach box $boxes { lappend options -blackbox $box }
foreach define [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : {}}] { lappend options -define $define }
read_rtl -top $top {*}$options $sources

# REGISTERS AND HIERARCHY
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_keep_hierarchy -all -min_size 1500 -across

# CONSTRAINTS
set ::flow_test_free 1
set sdc [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/func.sdc"}]
read_sdc -read_dir /opt/signoff [file normalize [file join [file dirname [info script]] .. $sdc]]

# High effort builds the lane arithmetic for speed where medium left it 200 ps short after placement.
synthesize -effort high

# RESULTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_design_area > $out_dir/area.txt
write_netlist -flat -paths $out_dir/$top.v
