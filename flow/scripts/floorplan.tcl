# ------------------------------------------------------------------------------
# floorplan.tcl
# SRAM row, logic channels and placement blockages
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {double([$core xMin]) / $dbu}]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

proc find_sram {bank} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
        if {[regexp "(^|\\W)${bank}\\W" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan.tcl: [llength $found] SRAM instances match $bank, expected 1"
    }
    return [lindex $found 0]
}

# ==============================================================================
# SRAM row
# ==============================================================================

# Each pair faces one channel, which holds the address, write-data and control
# registers of both SRAMs and about five hold buffers for each SRAM input:
# 276 registers and 1,380 buffers, or 210 um2, which need 5 um of rows at half
# density along the 84 um of SRAM height. About 400 nets leave the channel to
# the south (256 read data, the write-data bus, address and control). On
# half of the vertical tracks of M3, M5 and the free M7 tracks (30 a micron)
# they need 14 um, and the 2 um row halo on each side makes the channel 20 um.
set channel_width 20.0
set sram_width    16.72
set sram_height   84.0
set sram_bottom   [expr {$core_top - $sram_height}]

# One pair per third of the core width, from west to east.
set pairs {
    {u_obank0 u_obank1}
    {u_obank2 u_obank3}
    {u_pbank0 u_pbank1}
}

# The M7 supply pairs repeat every 5.76 um (pdn.tcl), and an SRAM is 16.72 um
# wide, so two or three pairs cross it depending on where it sits. Each
# channel is moved by less than half that pitch so that three VDD and three
# VSS lines cross both of its SRAMs: the first VDD line lies 3.65 um inside
# the west SRAM, and 1.49 um inside the east one, which is 36.72 um further.
set m7       [[ord::get_db_tech] findLayer M7]
set tracks   [$block findTrackGrid $m7]
if {$tracks eq "NULL" || [$tracks getNumGridPatternsX] != 1} {
    error "floorplan.tcl: expected one vertical M7 track pattern"
}
lassign [$tracks getGridPatternX 0] first_track track_count track_pitch
set vdd_track [expr {$first_track + $track_pitch}]
while {$vdd_track - $track_pitch / 2 < [$core xMin]} {
    incr vdd_track [expr {3 * $track_pitch}]
}
set supply_x     [expr {double($vdd_track) / $dbu}]
set supply_pitch 5.76
set west_phase   3.65

set channels {}
set column 0
foreach pair $pairs {
    lassign $pair west_bank east_bank
    set centre [expr {$core_left + (2 * $column + 1) * $core_width / 6.0}]
    set west_left [expr {$centre - $channel_width / 2 - $sram_width}]
    set phase [expr {fmod($supply_x - $west_left, $supply_pitch)}]
    if {$phase < 0} {
        set phase [expr {$phase + $supply_pitch}]
    }
    set shift [expr {$phase - $west_phase}]
    if {$shift > $supply_pitch / 2} {
        set shift [expr {$shift - $supply_pitch}]
    } elseif {$shift <= -$supply_pitch / 2} {
        set shift [expr {$shift + $supply_pitch}]
    }
    set centre [expr {$centre + $shift}]
    set channel_left  [expr {$centre - $channel_width / 2}]
    set channel_right [expr {$centre + $channel_width / 2}]

    # Mirrored about the y axis, the west SRAM has its pins on its east edge.
    set west [find_sram $west_bank]
    place_macro -macro_name [$west getName] -orientation MY \
        -location [list [expr {$channel_left - $sram_width}] $sram_bottom]
    set east [find_sram $east_bank]
    place_macro -macro_name [$east getName] -orientation R0 \
        -location [list $channel_right $sram_bottom]

    $west setPlacementStatus FIRM
    $east setPlacementStatus FIRM
    lappend channels [list $channel_left $channel_right]
    incr column
}

# ==============================================================================
# Channel blockages
# ==============================================================================

# Half of each channel stays free for the hold buffers that the SRAM inputs need.
foreach channel $channels {
    lassign $channel channel_left channel_right
    create_blockage -max_density 50 \
        -region [list $channel_left $sram_bottom $channel_right $core_top]
}
