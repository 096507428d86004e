# Scan flop swap

set skip_constraints 1
source flow/load.tcl

# Swap each plain flop for the scan flop of its size and threshold
# SDFH has QN only, like DFFHQN, so the data polarity is unchanged. The reset synchronizer flops have an asynchronous clear and no scan twin, so they stay plain.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: no net on scan_en"
}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_\w+)$} [$old_master getName] -> size suffix]} {
        if {[string match DFF* [$old_master getName]]} {
            incr kept
        }
        continue
    }
    set new_master [[ord::get_db] findMaster SDFHx${size}_$suffix]
    if {$new_master eq "NULL"} {
        error "scan: no scan twin for [$old_master getName]"
    }

    # Rebuild the instance under its own name
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops, $kept plain flops kept"

# Join the new supply pins
global_connect

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
