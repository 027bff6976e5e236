# LIBERTY
# Stages set lib_corners before this file. With one corner the libraries are read plainly, and with more each
# corner gets its own, so that repair sees all of them.
if {![info exists lib_corners]} { set lib_corners [list $setup_corner] }
set lib_dir $platform/lib/NLDM
if {[llength $lib_corners] > 1} { define_corners {*}$lib_corners }
foreach corner $lib_corners {
    set tag [dict get $corner_tag $corner]
    set files {}
    foreach vt {LVT RVT SLVT} {
        lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach macro $macro_masters { lappend files $lib_dir/$macro.lib }
    if {[info exists block_views]} {
        foreach view $block_views { lappend files [string map [list @CORNER@ $corner] $view] }
    }
    foreach file $files {
        if {[llength $lib_corners] > 1} { read_liberty -corner $corner $file } else { read_liberty $file }
    }
}
