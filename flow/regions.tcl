# the PE array's region: between the macro columns, over the south band, under the accumulator row
proc array_region {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set west [expr {[$core xMin] / double($dbu)}]
    set east [expr {[$core xMax] / double($dbu)}]
    set north [expr {[$core yMax] / double($dbu)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[regexp {^u_(tlb|abuf)[./]} $name]} {
            set west [expr {max($west, [$box xMax] / double($dbu))}]
        } elseif {[regexp {^u_(wbuf|fault)[./]} $name]} {
            set east [expr {min($east, [$box xMin] / double($dbu))}]
        } elseif {[regexp {^u_acc[./]} $name]} {
            set north [expr {min($north, [$box yMin] / double($dbu))}]
        }
    }
    set south [expr {[$core yMin] / double($dbu) + $::south_band}]
    list [expr {$west + $::macro_channel}] $south [expr {$east - $::macro_channel}] [expr {$north - $::macro_channel}]
}
