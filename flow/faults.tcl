# ==============================================================================
# faults.tcl -- deliberate faults for the stage checks
# ==============================================================================
# The check that meets the fault must stop the session with its error; a
# normal end means that the fault went through.

source flow/$::env(BLOCK)/setup.tcl
set fault [flow_setting FAULT]
set block_sdc [flow_setting FAULT_SDC $block_sdc]
set stage [flow_setting FAULT_STAGE 3_global]
puts "faults: $fault on $flow_block"

switch -- $fault {
    constraints {
        # The faulty SDC (FAULT_SDC) is read as every stage reads its own.
        open_block slow
    }
    supply {
        read_db $flow_build/$stage.odb
        set victim [lindex [insts_matching {^g_row\[0\]\.g_column\[0\]\.u_lane\.}] 0]
        [$victim findITerm VDD] disconnect
        puts "faults: [$victim getName] has VDD disconnected"
        check_supplies
    }
    macro_overlap {
        read_db $flow_build/$stage.odb
        set block [ord::get_db_block]
        set moved [$block findInst [flow_setting FAULT_MOVE]]
        set target [[$block findInst [flow_setting FAULT_ONTO]] getBBox]
        $moved setPlacementStatus PLACED
        $moved setLocation [expr {[$target xMin] + [dbu 5]}] [$target yMin]
        $moved setPlacementStatus LOCKED
        puts "faults: [$moved getName] moved 5 um onto [flow_setting FAULT_ONTO]"
        check_macros
    }
    macro_off_track {
        read_db $flow_build/$stage.odb
        set moved [[ord::get_db_block] findInst [flow_setting FAULT_MOVE]]
        lassign [$moved getLocation] x y
        $moved setPlacementStatus PLACED
        $moved setLocation [expr {$x + [dbu 0.01]}] [expr {$y + [dbu 0.01]}]
        $moved setPlacementStatus LOCKED
        puts "faults: [$moved getName] moved 10 nm off its place"
        check_macros
    }
    default {
        error "faults: unknown fault '$fault'"
    }
}

puts "faults: $fault was not caught"
exit 0
