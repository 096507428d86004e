# Design load

source flow/settings.tcl

# Read the previous stage, or the netlist at the floorplan
if {[file extension $::env(STAGE_IN)] eq ".odb"} {
    read_db $::env(STAGE_IN)
}

# Read one corner, or the slow and fast corners where a stage repairs both
# The SRAMs have a typical view only, so it serves in every corner.
if {![info exists corners]} {
    set corners slow
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set libs [dict get {slow SLOW_LIBS fast FAST_LIBS} $corner]
    foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
        if {[llength $corners] > 1} {
            read_liberty -corner $corner $lib
        } else {
            read_liberty $lib
        }
    }
}
if {[file extension $::env(STAGE_IN)] eq ".v"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $::env(STAGE_IN)
    link_design $::env(DESIGN)
}
# Read the constraints, except where a stage rebuilds the pins that they name
if {![info exists skip_constraints]} {
    read_sdc $::env(FUNC_SDC)
}

# Bar the cells that synthesis bars
set_dont_use $::env(LAYOUT_DONT_USE)

# Set wire values
foreach {layer rc} $layer_rc {
    set_layer_rc -layer $layer -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
}
foreach {layer ohms} $via_resistance {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}
set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock -layer $clock_wire_layer
if {[file extension $::env(STAGE_IN)] eq ".odb"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extract the routed wires
# The estimates read a cut layer's resistance in kohm and the extraction reads it in ohm, so the ohm values stand only while the extraction runs.
proc extract_routes {} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} $::via_resistance {
        set saved($layer) [[$tech findLayer $layer] getResistance]
        [$tech findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    foreach {layer ohms} $::via_resistance {
        [$tech findLayer $layer] setResistance $saved($layer)
    }
}

# List macro instances by master
proc macros_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match $pattern [$master getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}
