# ------------------------------------------------------------------------------
# pdn.tcl
# Power grid with M7 supply lines on free tracks
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# M7 track plan
# ==============================================================================

# Every third M7 track, counted from the first track of the die, is reserved
# for the chip. VDD takes the track after a reserved one and VSS the next, so
# both lines are 0.032 um wide and keep the reserved track open.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set m7    [[ord::get_db_tech] findLayer M7]
set tracks [$block findTrackGrid $m7]
if {$tracks eq "NULL" || [$tracks getNumGridPatternsX] != 1} {
    error "pdn.tcl: expected one vertical M7 track pattern"
}
lassign [$tracks getGridPatternX 0] first_track track_count track_pitch
if {$track_pitch != [expr {round(0.064 * $dbu)}]} {
    error "pdn.tcl: M7 track pitch is [expr {double($track_pitch) / $dbu}] um, expected 0.064"
}

# The supply pair repeats every 90 tracks (5.76 um), a multiple of three.
set core_left [[$block getCoreArea] xMin]
set vdd_track [expr {$first_track + $track_pitch}]
while {$vdd_track - $track_pitch / 2 < $core_left} {
    incr vdd_track [expr {3 * $track_pitch}]
}
set m7_offset [expr {double($vdd_track - $core_left) / $dbu}]

# ==============================================================================
# Core grid
# ==============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch 5.76 -offset $m7_offset \
    -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The DRC deck wants 0.045 um between V6 cuts, more than the LEF's 0.034.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ==============================================================================
# SRAM grid
# ==============================================================================

# The SRAM supply pins are horizontal M4 bars at 0.768 um. Denser M5 straps
# collect them, and M6 carries the current to the core grid.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe -grid sram -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}
