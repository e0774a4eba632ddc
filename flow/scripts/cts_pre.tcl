# ------------------------------------------------------------------------------
# cts_pre.tcl
# SRAM clock pins off the tree before CTS
# ------------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own and clock
# them well before the registers. Their clock pins are taken off here and hung
# on the register tree in cts_post.tcl.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "cts_pre.tcl: [$inst getName]/clk is not connected"
    }
    dict set ::sram_clock_nets [$inst getName] [$net getName]
    $pin disconnect
}
if {[dict size $::sram_clock_nets] != 6} {
    error "cts_pre.tcl: found [dict size $::sram_clock_nets] SRAMs, expected 6"
}
puts "cts_pre.tcl: clock pins of [dict size $::sram_clock_nets] SRAMs disconnected"

# Clock nets are routed on M4 and above, not at the platform's average layer.
set_wire_rc -clock -layer M5
