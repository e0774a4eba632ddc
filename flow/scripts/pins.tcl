# ------------------------------------------------------------------------------
# pins.tcl
# Port sides for pin placement
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc port_names {args} {
    set names {}
    foreach pattern $args {
        set found [get_ports -quiet $pattern]
        if {![llength $found]} {
            error "pins.tcl: no port matches $pattern"
        }
        set matched {}
        foreach port $found {
            lappend matched [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# ==============================================================================
# West: operand load
# ==============================================================================

set_io_pin_constraint -region left:* -group -order \
    -pin_names [port_names ld_valid ld_ready ld_data*]

# ==============================================================================
# East: operation and result
# ==============================================================================

set_io_pin_constraint -region right:* -group -order \
    -pin_names [port_names op_valid op_ready op_data*]
set_io_pin_constraint -region right:* -group -order \
    -pin_names [port_names res_valid res_ready res_data*]

# ==============================================================================
# South: clock and reset, register port, test
# ==============================================================================

# clk and rst_n sit within 5 um of the middle of the south edge.
set middle [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
set_io_pin_constraint -region bottom:[expr {$middle - 5}]-[expr {$middle + 5}] \
    -pin_names [port_names clk rst_n]

set_io_pin_constraint -region bottom:* -group -order \
    -pin_names [port_names cfg_clk cfg_rst_n cfg_req cfg_ack cfg_write cfg_addr* cfg_wdata* cfg_rdata*]
set_io_pin_constraint -region bottom:* -group -order \
    -pin_names [port_names scan_en scan_mode scan_in* scan_out*]
