# Power grid

source [file join [file dirname [info script]] m7_bands.tcl]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, and straps on M5, M6, M8 and M9. Each M8 strap lies over the M6
# strap of the same net; the SoC grid joins the M9 straps.
set strap_width 0.288
set strap_spacing 0.096
set strap_pitch 5.4
set strap_offset 0.513

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
  -pitch [expr { 2 * $strap_pitch }] -offset 2.0

# M7 carries no power. These straps only make the grid builder place V6
# and V7 stacks where they cross M6 and M8; pdn_stacks.tcl cuts them back
# to landing pads. Pairs are centred in the free windows between the
# reserved bands, each strap on a track.
set tech [[ord::get_db] getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [[$block findTrackGrid [$tech findLayer M7]] getGridPatternX 0] m7_origin m7_count m7_step
set m7_pair_tracks 8
set m7_pitch [expr { 3 * $::env(PMC_M7_BAND_TRACKS) * $m7_step / double($dbu) }]
set m7_spacing [expr { $m7_pair_tracks * $m7_step / double($dbu) - $strap_width }]
set m7_first_centre [expr { ($m7_origin + ([m7_window_centre_track 1] - $m7_pair_tracks / 2) * $m7_step) \
  / double($dbu) }]
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset $m7_first_centre -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Memories: supply pins on M4, reached from the M5 straps over them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram.*} \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid memories -layers {M4 M5}
