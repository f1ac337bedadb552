set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set result_dir $::env(RESULT_DIR)

# typical corner for power
foreach vt {LVT RVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib]
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz]
    }
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# estimated wires would move power between tiles, so the extraction is required
if {![info exists ::env(SPEF_FILE)] || ![file exists $::env(SPEF_FILE)]} {
    puts "power_tiles: no SPEF_FILE given or found"
    exit 1
}
read_spef $::env(SPEF_FILE)

# die and instance boxes in um
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set handle [open $result_dir/die.txt w]
puts $handle [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    expr {double($value) / $dbu}
}]]
close $handle

set places {}
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        dict set physical [$inst getName] 1
        continue
    }
    set box [$inst getBBox]
    dict set places [$inst getName] [format "%s %.3f %.3f %.3f %.3f" [$master getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [expr {double([$box xMax] - [$box xMin]) / $dbu}] [expr {double([$box yMax] - [$box yMin]) / $dbu}]]
}

# one pass of the dump per step, in the dump's picoseconds
set handle [open $::env(STEPS_FILE)]
set steps [lsearch -all -inline -not [split [read $handle] \n] {}]
close $handle

foreach step $steps {
    lassign $step index begin end
    set stem [format "%s/step_%02d" $result_dir $index]
    read_vcd -scope mxu_tb/dut {*}[string map [list BEGIN $begin END $end] $::env(ACTIVITY_OPTIONS)] $::env(VCD_FILE)
    report_activity_annotation > $stem.annotation
    report_power -instances [get_cells *] -digits 6 > $stem.report

    # total power of each instance beside its place
    set report [open $stem.report]
    set out [open $stem.power w]
    set count 0
    foreach line [split [read $report] \n] {
        if {[llength $line] != 5 || ![string is double -strict [lindex $line 3]]} continue
        set name [lindex [regexp -inline {\S+$} $line] 0]
        if {[dict exists $physical $name]} continue
        if {![dict exists $places $name]} {
            puts "power_tiles: step $index reports $name, which the database does not place"
            exit 1
        }
        puts $out "$name [dict get $places $name] [lindex $line 3]"
        incr count
    }
    close $report
    close $out
    if {$count != [dict size $places]} {
        puts "power_tiles: step $index has power for $count of [dict size $places] instances"
        exit 1
    }
    file delete $stem.report
    puts "step $index: $begin to $end ps, $count instances"
}
