set tech [[ord::get_db] getTech]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 and M7 strap pitch
# A 0.544 um strap takes every track on which a minimum-width signal wire would break the
# wide-metal spacing, 11 tracks for a strap centred on a track. The pitch of each VDD and VSS
# pair is the smallest number of tracks that keeps the pair within the share.
proc ::strap_pitch {tech name width share} {
    set layer [$tech findLayer $name]
    set dbu [$tech getDbUnitsPerMicron]
    set track [expr {[$layer getPitch] / double($dbu)}]
    set signal_width [expr {[$layer getWidth] / double($dbu)}]
    set spacing [expr {[$layer getSpacing [expr {round($width * $dbu)}] 0] / double($dbu)}]
    set reach [expr {$width / 2 + $spacing + $signal_width / 2}]
    set taken [expr {2 * int(ceil($reach / $track - 1e-6) - 1) + 1}]
    set tracks [expr {int(ceil(2.0 * $taken / $share))}]
    return [list [expr {$tracks * $track}] $track $taken $tracks]
}

set strap_width 0.544
set share $::env(GRID_TRACK_SHARE)
foreach layer {M6 M7} {
    lassign [::strap_pitch $tech $layer $strap_width $share] pitch track taken tracks
    set strap_pitch($layer) $pitch
    set strap_offset($layer) [expr {$track * int($pitch / 4 / $track) - $strap_width / 2}]
    utl::info FLW 941 [format "%s straps: %.3f um pitch, %d of %d tracks taken by each pair (%.1f%%)" \
        $layer $pitch [expr {2 * $taken}] $tracks [expr {200.0 * $taken / $tracks}]]
}

# standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins {M7}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_width -pitch $strap_pitch(M6) -offset $strap_offset(M6) \
    -spacing [expr {$strap_pitch(M6) / 2 - $strap_width}]
add_pdn_stripe -grid core -layer M7 -width $strap_width -pitch $strap_pitch(M7) -offset $strap_offset(M7) \
    -spacing [expr {$strap_pitch(M7) / 2 - $strap_width}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7 straps put cuts 34 nm apart, and the kit's deck
# wants 45 nm, so the cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# macros
# Their supply pins are M4 bars across the whole macro, so the M5 straps that run over them
# join them directly.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeregfile_128x64} \
    -halo {1 1 1 1} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}
