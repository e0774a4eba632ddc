# ------------------------------------------------------------------------------
# scan_replace.tcl
# Scan flop swap and reset flop scan muxes
# ------------------------------------------------------------------------------

# The ASAP7 scan flop has no asynchronous reset, so DFFASRHQNx1 keeps its cell
# and takes an AO22 in front of D, because the kit has no MUX2 cell. The scan
# inputs stay open until scan_stitch.tcl connects them after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

proc scan_master {db name} {
    set master [$db findMaster $name]
    if {$master == "NULL"} {
        error "scan_replace: master $name not loaded"
    }
    return $master
}

proc scan_recreate {block inst master} {
    set name   [$inst getName]
    set status [$inst getPlacementStatus]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set group  [$inst getGroup]
    set module [$inst getModule]
    set touch  [$inst isDoNotTouch]
    set pins   {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL"} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $master $name]
    if {$new == "NULL"} {
        error "scan_replace: cannot create $name as [$master getName]"
    }
    foreach {pin net} $pins {
        set iterm [$new findITerm $pin]
        if {$iterm == "NULL"} {
            error "scan_replace: [$master getName] has no pin $pin for $name"
        }
        $iterm connect $net
    }

    if {$module != "NULL" && ![$module isTop]} {
        $module addInst $new
    }
    if {$group != "NULL"} {
        $group addInst $new
    }
    $new setOrient $orient
    $new setOrigin {*}$origin
    $new setPlacementStatus $status
    $new setDoNotTouch $touch
    return $new
}

# ==============================================================================
# Register census
# ==============================================================================

set scan_en_term [$block findBTerm scan_en]
if {$scan_en_term == "NULL" || [$scan_en_term getNet] == "NULL"} {
    error "scan_replace: no net on port scan_en"
}
set scan_en_net [$scan_en_term getNet]

set plain_flops {}
set reset_flops {}
set clock_gates 0
set unknown     {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        continue
    } elseif {[regexp {^DFFHQNx[123]_ASAP7_75t_[A-Z]+$} $name]} {
        lappend plain_flops $inst
    } elseif {[regexp {^DFFASRHQNx1_ASAP7_75t_[A-Z]+$} $name]} {
        lappend reset_flops $inst
    } elseif {[regexp {^ICGx[0-9p]+(DC)?_ASAP7_75t_[A-Z]+$} $name]} {
        incr clock_gates
    } elseif {[regexp {^SDF} $name]} {
        error "scan_replace: [$inst getName] is a scan flop already, run this on the synthesis netlist"
    } elseif {[$master isSequential]} {
        lappend unknown "[$inst getName] ($name)"
    }
}

if {[llength $unknown]} {
    foreach entry [lrange $unknown 0 19] {
        puts "scan_replace: unknown register $entry"
    }
    error "scan_replace: [llength $unknown] registers of an unknown kind"
}
if {![llength $plain_flops] || ![llength $reset_flops]} {
    error "scan_replace: [llength $plain_flops] DFFHQN and [llength $reset_flops]\
        DFFASRHQN registers found, expected both kinds"
}

# ==============================================================================
# Scan flops
# ==============================================================================

array set swapped {}
foreach inst $plain_flops {
    regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt
    set master [scan_master $db SDFHx${drive}_ASAP7_75t_$vt]
    set scan   [scan_recreate $block $inst $master]
    [$scan findITerm SE] connect $scan_en_net
    incr swapped([$master getName])
}

# ==============================================================================
# Reset flop scan muxes
# ==============================================================================

# One inverter gives the low-active select of every mux, and repair_design
# buffers its fanout after placement.
regexp {_ASAP7_75t_([A-Z]+)$} [[[lindex $reset_flops 0] getMaster] getName] -> vt
set scan_en_n_net [odb::dbNet_create $block scan_en_n]
set inverter      [odb::dbInst_create $block [scan_master $db INVx2_ASAP7_75t_$vt] scan_en_inv]
if {$scan_en_n_net == "NULL" || $inverter == "NULL"} {
    error "scan_replace: scan_en_inv exists already, the database has been through this step"
}
[$inverter findITerm A] connect $scan_en_net
[$inverter findITerm Y] connect $scan_en_n_net

set muxes 0
foreach inst $reset_flops {
    regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt
    set d_term [$inst findITerm D]
    set d_net  [$d_term getNet]
    if {$d_net == "NULL"} {
        error "scan_replace: [$inst getName] has no D net"
    }

    set mux   [odb::dbInst_create $block [scan_master $db AO22x1_ASAP7_75t_$vt] scan_mux_$muxes]
    set y_net [odb::dbNet_create $block scan_mux_${muxes}_y]
    if {$mux == "NULL" || $y_net == "NULL"} {
        error "scan_replace: scan_mux_$muxes exists already"
    }
    $d_term disconnect
    [$mux findITerm A1] connect $d_net
    [$mux findITerm A2] connect $scan_en_n_net
    [$mux findITerm B2] connect $scan_en_net
    [$mux findITerm Y]  connect $y_net
    $d_term connect $y_net
    if {[$inst getGroup] != "NULL"} {
        [$inst getGroup] addInst $mux
    }
    incr muxes
}

# ==============================================================================
# Summary
# ==============================================================================

puts "scan_replace: [llength $plain_flops] DFFHQN registers swapped to SDFH"
foreach master [lsort [array names swapped]] {
    puts [format "  %-24s %6d" $master $swapped($master)]
}
puts "scan_replace: $muxes DFFASRHQN registers behind a scan mux"
puts "scan_replace: $clock_gates clock gates kept"
