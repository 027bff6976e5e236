# M6 tracks in the phase of M4's. Both levels of the twelve-channel build source this after the platform's tracks.
# The platform puts the M4 tracks 12 nm past a multiple of 16 nm (the greatest common divisor of the two pitches)
# and the M6 tracks on one, so a block mirrored about the x axis could have its M4 pins or its M6 pins on the
# top's tracks, never both. With both layers in one phase at both levels, a placement exists for each orientation
# that puts every pin of the block on a track. The pitches and the vertical tracks of M6 stay the platform's.
proc gcd {a b} { expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]} }
proc phase_m6_tracks {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set m4 [$block findTrackGrid [$tech findLayer M4]]
    set m6 [$block findTrackGrid [$tech findLayer M6]]
    if {[$m4 getNumGridPatternsY] != 1 || [$m6 getNumGridPatternsY] != 1 || [$m6 getNumGridPatternsX] != 1} {
        error "track_phase: M4 or M6 has more than one track pattern"
    }
    lassign [$m4 getGridPatternY 0] m4_origin m4_count m4_step
    lassign [$m6 getGridPatternX 0] x_origin x_count x_step
    lassign [$m6 getGridPatternY 0] y_origin y_count y_step
    set common [gcd $m4_step $y_step]
    # the first track moves up by less than the common step, and the last stays inside the platform's last
    set origin [expr {$y_origin + (($m4_origin - $y_origin) % $common + $common) % $common}]
    set last [expr {$y_origin + ($y_count - 1) * $y_step}]
    set count [expr {($last - $origin) / $y_step + 1}]
    odb::dbTrackGrid_destroy $m6
    set m6 [odb::dbTrackGrid_create $block [$tech findLayer M6]]
    $m6 addGridPatternX $x_origin $x_count $x_step
    $m6 addGridPatternY $origin $count $y_step
    puts [format "track_phase: M6 tracks from %.3f um, %d of them, pitch %.3f um; M4 tracks from %.3f um, pitch %.3f um" \
        [ord::dbu_to_microns $origin] $count [ord::dbu_to_microns $y_step] [ord::dbu_to_microns $m4_origin] \
        [ord::dbu_to_microns $m4_step]]
}
phase_m6_tracks
