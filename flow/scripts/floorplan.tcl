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

set channels {}
set column 0
foreach pair $pairs {
    lassign $pair west_bank east_bank
    set centre [expr {$core_left + (2 * $column + 1) * $core_width / 6.0}]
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
