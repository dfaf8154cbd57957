proc fail {message} {
    puts stderr "cell_report: error: $message"
    exit 2
}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# openroad passes no arguments to its command file, so they also come from CELL_REPORT_ARGS
set arguments $argv
if {![llength $arguments]} {
    set arguments [env_or CELL_REPORT_ARGS ""]
}
set odb ""
set netlist ""
set top ""
set lefs {}
set liberties {}
set approved_file build/cells/approved.txt
set out_file build/cells/cell_report.txt
set slvt_limit 25.0
if {[llength $arguments] % 2} {
    fail "options come in pairs: -odb FILE | -netlist FILE \[-top NAME -lef FILE -liberty FILE\], -approved FILE, -out FILE"
}
foreach {option value} $arguments {
    switch -- $option {
        -odb {set odb $value}
        -netlist {set netlist $value}
        -top {set top $value}
        -lef {lappend lefs $value}
        -liberty {lappend liberties $value}
        -approved {set approved_file $value}
        -out {set out_file $value}
        -slvt_limit {set slvt_limit $value}
        default {fail "unknown option $option"}
    }
}
if {($odb eq "") == ($netlist eq "")} {
    fail "give exactly one of -odb and -netlist"
}

# approved list
if {![file isfile $approved_file] || [catch {
    set channel [open $approved_file r]
    set approved_text [read $channel]
    close $channel
}]} {
    fail "cannot read approved list $approved_file"
}
set approved [dict create]
foreach line [split $approved_text "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
        dict set approved $line 1
    }
}
if {![dict size $approved]} {
    fail "approved list $approved_file is empty"
}

# design
if {$odb ne ""} {
    set source $odb
    if {![file isfile $odb] || ![file readable $odb]} {
        fail "cannot read $odb"
    }
    if {[catch {read_db $odb} message]} {
        fail "cannot read $odb: $message"
    }
} else {
    set source $netlist
    if {![file isfile $netlist] || ![file readable $netlist]} {
        fail "cannot read $netlist"
    }
    if {![llength $lefs]} {
        set lef_dir [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7/lef
        set lefs [concat [glob -nocomplain -directory $lef_dir asap7_tech_*.lef] \
            [lsort [glob -nocomplain -directory $lef_dir asap7sc7p5t_28_{R,L,SL}_1x_*.lef]]]
        if {[llength $lefs] != 4} {
            fail "expected the tech LEF and three cell LEFs in $lef_dir, found [llength $lefs]"
        }
    }
    if {$top eq ""} {
        set channel [open $netlist r]
        set modules [regexp -all -inline -line {^\s*module\s+(\w+)} [read $channel]]
        close $channel
        if {[llength $modules] != 2} {
            fail "$netlist holds [expr {[llength $modules] / 2}] modules, give -top"
        }
        set top [lindex $modules 1]
    }
    if {[catch {
        foreach lef $lefs {
            read_lef $lef
        }
        foreach liberty $liberties {
            read_liberty $liberty
        }
        read_verilog $netlist
        link_design $top
    } message]} {
        fail "cannot read $netlist: $message"
    }
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    fail "no design in $source"
}

# instances by kind and flavour
set counted 0
set physical 0
set macros 0
set outside {}
set flavour_count [dict create R 0 L 0 SL 0 other 0]
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {![dict exists $approved $name]} {
        lappend outside [list [$instance getName] $name]
    }
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
            break
        }
    }
    if {!$signal} {
        incr physical
        continue
    }
    incr counted
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        dict incr flavour_count $flavour
    } else {
        dict incr flavour_count other
    }
}
if {$counted == 0} {
    fail "no standard cells counted in $source"
}
set slvt_pct [expr {100.0 * [dict get $flavour_count SL] / $counted}]

# report
puts "cell report for $source"
puts [format "standard cells counted  %d (not counted: %d physical-only, %d macros)" $counted $physical $macros]
puts [format "by flavour              RVT %d, LVT %d, SLVT %d, other %d" \
    [dict get $flavour_count R] [dict get $flavour_count L] [dict get $flavour_count SL] [dict get $flavour_count other]]
puts [format "SLVT share              %.2f%% (limit %.1f%%)" $slvt_pct $slvt_limit]
puts [format "outside approved list   %d" [llength $outside]]
foreach entry [lrange [lsort -index 0 $outside] 0 19] {
    puts "  [lindex $entry 0] ([lindex $entry 1])"
}
if {[llength $outside] > 20} {
    puts "  ... [expr {[llength $outside] - 20}] more"
}

if {[catch {
    file mkdir [file dirname $out_file]
    set channel [open $out_file w]
    puts $channel "cells_outside_list=[llength $outside]"
    puts $channel [format "slvt_pct=%.2f" $slvt_pct]
    puts $channel "std_cells_counted=$counted"
    puts $channel "physical_cells=$physical"
    puts $channel "macros=$macros"
    foreach flavour {R L SL other} {
        puts $channel "cells_$flavour=[dict get $flavour_count $flavour]"
    }
    close $channel
} message]} {
    fail "cannot write $out_file: $message"
}

if {[llength $outside] > 0 || $slvt_pct > $slvt_limit} {
    puts stderr "cell_report: FAIL: [llength $outside] cells outside the approved list, SLVT share [format %.2f $slvt_pct]%"
    exit 1
}
exit 0
