proc fail {message} {
    puts stderr "approved_cells: error: $message"
    exit 1
}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc read_text {path} {
    if {![file isfile $path] || ![file readable $path]} {
        fail "cannot read $path"
    }
    if {[catch {
        set channel [open $path rb]
        if {[string match *.gz $path]} {
            zlib push gunzip $channel
        }
        set text [read $channel]
        close $channel
    } message]} {
        fail "cannot read $path: $message"
    }
    return [encoding convertfrom iso8859-1 $text]
}

# liberty groups down to pin level
proc parse_liberty {path} {
    set text [read_text $path]
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {\\\r?\n} $text { } text
    set cells [dict create]
    set stack {}
    set children {}
    foreach pair [regexp -all -indices -inline {[{}]} $text] {
        set at [lindex $pair 0]
        if {[string index $text $at] eq "\{"} {
            if {[llength $stack] > 2} {
                lappend stack [list "" $at]
                continue
            }
            set start [expr {max([string last ";" $text $at], [string last "\n" $text $at], [string last "\{" $text [expr {$at - 1}]], [string last "\}" $text $at])}]
            lappend stack [list [string trim [string range $text [expr {$start + 1}] [expr {$at - 1}]]] $at]
            continue
        }
        if {![llength $stack]} {
            fail "$path: unbalanced '\}' at character $at"
        }
        lassign [lindex $stack end] header open
        set stack [lrange $stack 0 end-1]
        if {[llength $stack] > 2 || [llength $stack] == 0} {
            continue
        }
        if {![regexp {^(\w+)\s*\((.*)\)$} $header -> group arguments]} {
            fail "$path: cannot parse group header '$header'"
        }
        set arguments [string trim $arguments { "}]
        if {[llength $stack] == 2} {
            if {$group in {pin ff latch statetable}} {
                lappend children [list $group $arguments [string range $text [expr {$open + 1}] [expr {$at - 1}]]]
            }
            continue
        }
        if {$group eq "cell"} {
            if {[dict exists $cells $arguments]} {
                fail "$path: cell $arguments defined twice"
            }
            set body [string range $text [expr {$open + 1}] [expr {$at - 1}]]
            dict set cells $arguments [liberty_cell $arguments $body $children]
        }
        set children {}
    }
    if {[llength $stack]} {
        set open_groups [lsearch -all -inline -not -exact [lmap entry $stack {lindex $entry 0}] ""]
        fail "$path: truncated, [lindex $open_groups end] is not closed"
    }
    if {![dict size $cells]} {
        fail "$path: no cells"
    }
    return $cells
}

proc liberty_cell {name body children} {
    set inputs {}
    set outputs {}
    set functions [dict create]
    set sequential [regexp {\mclock_gating_integrated_cell\s*:} $body]
    set flop 0
    set clocked_on ""
    set asynchronous 0
    foreach child $children {
        lassign $child group arguments text
        switch -- $group {
            pin {
                if {![regexp {\mdirection\s*:\s*"?(\w+)} $text -> direction]} {
                    fail "cell $name pin $arguments has no direction"
                }
                switch -- $direction {
                    input {lappend inputs $arguments}
                    output - inout {lappend outputs $arguments}
                }
                if {[regexp {\mfunction\s*:\s*"([^"]*)"} $text -> function]} {
                    dict set functions $arguments [string map {" " ""} $function]
                }
            }
            ff {
                set sequential 1
                set flop 1
                regexp {\mclocked_on\s*:\s*"([^"]*)"} $text -> clocked_on
                if {[regexp {\m(clear|preset)\s*:} $text]} {
                    set asynchronous 1
                }
            }
            latch - statetable {
                set sequential 1
            }
        }
    }
    return [dict create inputs [lsort $inputs] outputs [lsort $outputs] \
        functions $functions sequential $sequential flop $flop \
        clocked_on [string map {" " ""} $clocked_on] asynchronous $asynchronous]
}

proc parse_cdl {path model_vt} {
    set subcircuits [dict create]
    set lines [split [read_text $path] "\n"]
    set joined {}
    set number 0
    foreach line $lines {
        incr number
        set line [string trimright $line "\r"]
        if {[string index $line 0] eq "+"} {
            if {![llength $joined]} {
                fail "$path:$number: continuation without a statement"
            }
            lset joined end 1 "[lindex $joined end 1] [string range $line 1 end]"
            continue
        }
        lappend joined [list $number $line]
    }
    set current ""
    foreach entry $joined {
        lassign $entry number line
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "*"} {
            continue
        }
        if {[regexp -nocase {^\.subckt\s+(\S+)\s*(.*)$} $line -> name pins]} {
            if {$current ne ""} {
                fail "$path:$number: .SUBCKT $name inside $current"
            }
            if {[dict exists $subcircuits $name]} {
                fail "$path:$number: subcircuit $name defined twice"
            }
            set current $name
            dict set subcircuits $name pins $pins
            dict set subcircuits $name devices {}
            continue
        }
        if {[regexp -nocase {^\.ends(\s+(\S+))?\s*$} $line -> - name]} {
            if {$current eq "" || ($name ne "" && $name ne $current)} {
                fail "$path:$number: unmatched .ENDS"
            }
            set current ""
            continue
        }
        if {[regexp {^M\S*\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+([np])mos_(\w+)((\s+\w+=\S+)*)\s*$} $line -> drain gate source bulk type vt]} {
            if {$current eq ""} {
                fail "$path:$number: device outside a subcircuit"
            }
            if {$vt ne $model_vt} {
                fail "$path:$number: ${type}mos_$vt in a $model_vt netlist"
            }
            dict with subcircuits $current {
                lappend devices [list $type $drain $gate $source]
            }
            continue
        }
        fail "$path:$number: cannot parse '$line'"
    }
    if {$current ne ""} {
        fail "$path: truncated, subcircuit $current has no .ENDS"
    }
    if {![dict size $subcircuits]} {
        fail "$path: no subcircuits"
    }
    return $subcircuits
}

proc parse_lef {path} {
    set macros [dict create]
    set macro ""
    set pin ""
    foreach line [split [read_text $path] "\n"] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            MACRO {
                set macro [lindex $words 1]
                dict set macros $macro signals {}
            }
            PIN {
                if {$macro ne ""} {
                    set pin [lindex $words 1]
                    dict with macros $macro {lappend signals $pin}
                }
            }
            USE {
                if {$pin ne "" && [lindex $words 1] in {POWER GROUND}} {
                    dict with macros $macro {
                        set signals [lsearch -all -inline -not -exact $signals $pin]
                    }
                }
            }
            END {
                if {$pin ne "" && [lindex $words 1] eq $pin} {
                    set pin ""
                } elseif {$macro ne "" && [lindex $words 1] eq $macro} {
                    set macro ""
                }
            }
        }
    }
    if {$macro ne ""} {
        fail "$path: truncated, macro $macro is not closed"
    }
    if {![dict size $macros]} {
        fail "$path: no macros"
    }
    return $macros
}

# longest chain of one device type from a node to its rail
proc longest_chain {adjacency node rail barriers visited} {
    if {$node eq $rail} {
        return 0
    }
    set best -1
    if {![dict exists $adjacency $node]} {
        return $best
    }
    lappend visited $node
    foreach next [dict get $adjacency $node] {
        if {$next in $visited || ($next ne $rail && $next in $barriers)} {
            continue
        }
        set length [longest_chain $adjacency $next $rail $barriers $visited]
        if {$length >= 0 && $length + 1 > $best} {
            set best [expr {$length + 1}]
        }
    }
    return $best
}

proc series_stack {name devices outputs} {
    set adjacency(n) [dict create]
    set adjacency(p) [dict create]
    set channel [dict create]
    foreach device $devices {
        lassign $device type drain gate source
        if {$drain eq $source} {
            continue
        }
        foreach {from to} [list $drain $source $source $drain] {
            if {![dict exists $adjacency($type) $from] || $to ni [dict get $adjacency($type) $from]} {
                dict lappend adjacency($type) $from $to
            }
            dict set channel $from $type 1
        }
    }
    set starts {}
    dict for {node types} $channel {
        if {$node in {VDD VSS}} {
            continue
        }
        if {[dict size $types] == 2 || $node in $outputs} {
            lappend starts $node
        }
    }
    if {![llength $starts]} {
        fail "cell $name: no stage output found in its netlist"
    }
    set result [dict create n 0 p 0]
    foreach start [lsort $starts] {
        foreach {type rail} {n VSS p VDD} {
            set length [longest_chain $adjacency($type) $start $rail $starts {}]
            if {$length > [dict get $result $type]} {
                dict set result $type $length
            }
        }
    }
    return $result
}

proc name_fields {name} {
    if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $name -> base flavour]} {
        fail "cannot read the flavour of $name"
    }
    if {![regexp {^([A-Z][A-Z0-9]*?)x(\d*p\d+|\d+)[A-Za-z]*$} $base -> prefix drive]} {
        fail "cannot read the drive strength of $name"
    }
    return [list $prefix $drive $flavour]
}

# A file whose content is the same as the earlier run's keeps that file and its date, so that its date does not make the stages that read it
# (synthesis reads dont_use.txt) out of date.
proc write_lines {path lines} {
    set text ""
    foreach line $lines {
        append text $line "\n"
    }
    set previous [file join [file dirname $path] .previous [file tail $path]]
    if {[file exists $previous]} {
        if {[catch {
            set channel [open $previous rb]
            set old [read $channel]
            close $channel
        } message]} {
            fail "cannot read $previous: $message"
        }
        if {$old eq $text} {
            file rename -force $previous $path
            return
        }
    }
    if {[catch {
        set channel [open $path wb]
        puts -nonewline $channel $text
        close $channel
    } message]} {
        fail "cannot write $path: $message"
    }
}

# inputs
set flow_home [env_or FLOW_HOME /opt/orfs/flow]
set pdk_root [env_or PDK_ROOT /opt/pdk]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set netlist_dir $pdk_root/asap7/netlist
set lef_dir $flow_home/platforms/asap7/lef
set out_dir build/cells
if {[llength $argv] % 2} {
    fail "options come in pairs: -out DIR -libdir DIR -netlistdir DIR -lefdir DIR"
}
foreach {option value} $argv {
    switch -- $option {
        -out {set out_dir $value}
        -libdir {set lib_dir $value}
        -netlistdir {set netlist_dir $value}
        -lefdir {set lef_dir $value}
        default {fail "unknown option $option"}
    }
}
foreach dir [list $lib_dir $netlist_dir $lef_dir] {
    if {![file isdirectory $dir]} {
        fail "missing directory $dir"
    }
}

set outputs {approved.txt excluded.tsv dont_use.txt clock_cells.txt not_on_clock.txt physical.txt stacks.tsv summary.txt}
# Earlier outputs are moved aside, so that a run that stops leaves none behind; write_lines puts an earlier file back
# where the new content is the same.
file delete -force [file join $out_dir .previous]
file mkdir [file join $out_dir .previous]
foreach output $outputs {
    if {[file exists [file join $out_dir $output]]} {
        file rename [file join $out_dir $output] [file join $out_dir .previous $output]
    }
}

set flavours {R RVT rvt L LVT lvt SL SLVT slvt}

# transistor netlists and abstracts
set subcircuits [dict create]
set macros [dict create]
set physical {}
foreach {flavour vt model_vt} $flavours {
    set cdl [file join $netlist_dir asap7sc7p5t_28_$flavour.cdl]
    dict for {name data} [parse_cdl $cdl $model_vt] {
        dict set subcircuits $name $data
        dict set subcircuits $name file $cdl
    }
    set lefs [glob -nocomplain -directory $lef_dir asap7sc7p5t_28_${flavour}_1x_*.lef]
    if {[llength $lefs] != 1} {
        fail "expected one asap7sc7p5t_28_${flavour}_1x_*.lef in $lef_dir, found [llength $lefs]"
    }
    dict for {name data} [parse_lef [lindex $lefs 0]] {
        dict set macros $name $data
        dict set macros $name file [lindex $lefs 0]
    }
}

# liberty files by group, flavour and corner
set libraries [dict create]
foreach path [lsort [glob -nocomplain -directory $lib_dir asap7sc7p5t_*]] {
    if {[regexp {^asap7sc7p5t_([A-Z]+)_(RVT|LVT|SLVT)_(TT|SS|FF)_nldm_(\d+)\.lib(\.gz)?$} [file tail $path] -> group vt corner date]} {
        dict lappend libraries [list $vt $group $corner] $path
    }
}

set cells [dict create]
set cell_flavour [dict create]
foreach {flavour vt model_vt} $flavours {
    set groups {}
    foreach key [dict keys $libraries] {
        if {[lindex $key 0] eq $vt} {
            lappend groups [lindex $key 1]
        }
    }
    if {![llength $groups]} {
        fail "no $vt liberty files in $lib_dir"
    }
    foreach group [lsort -unique $groups] {
        set by_corner [dict create]
        foreach corner {TT SS FF} {
            if {![dict exists $libraries [list $vt $group $corner]]} {
                fail "no $corner liberty file for $group $vt in $lib_dir"
            }
            dict set by_corner $corner [dict get $libraries [list $vt $group $corner]]
        }

        # newest typical file lists the cells
        set typical [lsort -decreasing [dict get $by_corner TT]]
        set reference [parse_liberty [lindex $typical 0]]
        set names [lsort [dict keys $reference]]
        foreach path [concat [lrange $typical 1 end] [dict get $by_corner SS] [dict get $by_corner FF]] {
            set other [lsort [dict keys [parse_liberty $path]]]
            if {$other ne $names} {
                set missing {}
                foreach name $names {
                    if {$name ni $other} {
                        lappend missing $name
                    }
                }
                set extra {}
                foreach name $other {
                    if {$name ni $names} {
                        lappend extra $name
                    }
                }
                fail "cell set of [file tail $path] differs from [file tail [lindex $typical 0]]: missing {$missing} extra {$extra}"
            }
        }
        dict for {name data} $reference {
            if {[dict exists $cells $name]} {
                fail "cell $name appears in more than one $vt group"
            }
            dict set cells $name $data
            dict set cell_flavour $name $flavour
        }
    }
}

# cross-check liberty, netlist and abstract
foreach name [lsort [dict keys $cells]] {
    set data [dict get $cells $name]
    if {![dict exists $subcircuits $name]} {
        fail "liberty cell $name has no subcircuit in the [dict get $cell_flavour $name] netlist"
    }
    if {![dict exists $macros $name]} {
        fail "liberty cell $name has no LEF macro"
    }

    # netlist names are case-insensitive (RESETn against RESETN)
    set liberty_pins [lsort [string toupper [concat [dict get $data inputs] [dict get $data outputs]]]]
    set netlist_pins [lsort [string toupper [lsearch -all -inline -not -regexp [dict get $subcircuits $name pins] {^(VDD|VSS)$}]]]
    if {$liberty_pins ne $netlist_pins} {
        fail "cell $name: liberty pins {$liberty_pins} but netlist pins {$netlist_pins}"
    }
}
foreach name [lsort [dict keys $subcircuits]] {
    if {[dict exists $cells $name]} {
        continue
    }
    set signals [lsearch -all -inline -not -regexp [dict get $subcircuits $name pins] {^(VDD|VSS)$}]
    if {[llength $signals]} {
        fail "subcircuit $name in [dict get $subcircuits $name file] has no liberty cell"
    }
    if {![dict exists $macros $name]} {
        fail "physical subcircuit $name has no LEF macro"
    }
    lappend physical $name
}
foreach name [lsort [dict keys $macros]] {
    if {[dict exists $cells $name]} {
        continue
    }
    if {[llength [dict get $macros $name signals]]} {
        fail "LEF macro $name in [dict get $macros $name file] has signal pins but no liberty cell"
    }
    if {$name ni $physical} {
        lappend physical $name
    }
}
set physical [lsort $physical]

# scan flops by clock edge, outputs and drive
set scan_keys {}
dict for {name data} $cells {
    if {[dict get $data flop] && "SE" in [dict get $data inputs] && "SI" in [dict get $data inputs]} {
        lassign [name_fields $name] prefix drive flavour
        lappend scan_keys [list $flavour [dict get $data clocked_on] [dict get $data outputs] $drive]
    }
}

# classify
set simple_families {INV BUF NAND NOR AND OR XOR XNOR TIE}
set approved {}
set excluded [dict create]
set clock_cells {}
set not_on_clock {}
set stack_rows {}
foreach name [lsort [dict keys $cells]] {
    set data [dict get $cells $name]
    lassign [name_fields $name] prefix drive flavour
    if {$flavour ne [dict get $cell_flavour $name]} {
        fail "cell $name found in a [dict get $cell_flavour $name] library"
    }
    set family [string trimright $prefix 0123456789]
    if {[string match TIE* $family]} {
        set family TIE
    }
    set inputs [dict get $data inputs]
    set outputs [dict get $data outputs]
    set sequential [dict get $data sequential]
    if {!$sequential && [llength $inputs] == 1 && [llength $outputs] == 1 \
            && [dict exists $data functions [lindex $outputs 0]]} {
        set function [dict get $data functions [lindex $outputs 0]]
        set input [lindex $inputs 0]
        if {$function in [list "!$input" "(!$input)"]} {
            set family INV
        } elseif {$function in [list $input "($input)"]} {
            set family BUF
        }
    }

    # the kit names its clock buffers and inverters with a CK prefix
    set clock_cell [string match CK* $prefix]
    set reasons {}
    if {[string first p $drive] >= 0} {
        lappend reasons fractional_drive
    }
    if {!$sequential} {
        set stack [series_stack $name [dict get $subcircuits $name devices] $outputs]
        lappend stack_rows [format "%s\t%s\t%d\t%d" $name $family [dict get $stack n] [dict get $stack p]]
        if {$family ni $simple_families && max([dict get $stack n], [dict get $stack p]) >= 3} {
            lappend reasons series_stack
        }
    }
    if {$flavour eq "SL" && $sequential} {
        lappend reasons slvt_sequential
    } elseif {$flavour eq "SL" && $clock_cell} {
        lappend reasons slvt_clock
    }
    if {[dict get $data flop] && ![dict get $data asynchronous] && !("SE" in $inputs && "SI" in $inputs)} {
        if {[list $flavour [dict get $data clocked_on] $outputs $drive] ni $scan_keys} {
            lappend reasons no_scan_twin
        }
    }

    if {[llength $reasons]} {
        dict set excluded $name $reasons
        continue
    }
    lappend approved $name
    if {$family in {INV BUF}} {
        if {$flavour eq "SL"} {
            lappend not_on_clock $name
        } else {
            lappend clock_cells $name
        }
    }
}

foreach {label list} [list approved $approved excluded [dict keys $excluded] "clock cells" $clock_cells \
        "SLVT buffers and inverters" $not_on_clock "physical cells" $physical] {
    if {![llength $list]} {
        fail "no $label"
    }
}

# counts
set reason_names {fractional_drive series_stack slvt_sequential slvt_clock no_scan_twin}
set reason_count [dict create]
foreach reason $reason_names {
    dict set reason_count $reason 0
}
dict for {name reasons} $excluded {
    foreach reason $reasons {
        dict incr reason_count $reason
    }
}
set summary {}
lappend summary "liberty_cells=[dict size $cells]"
lappend summary "physical_cells=[llength $physical]"
lappend summary "approved_logic_cells=[llength $approved]"
lappend summary "approved_total=[expr {[llength $approved] + [llength $physical]}]"
lappend summary "excluded=[dict size $excluded]"
foreach reason $reason_names {
    lappend summary "excluded_$reason=[dict get $reason_count $reason]"
}
lappend summary "clock_cells=[llength $clock_cells]"
lappend summary "not_on_clock=[llength $not_on_clock]"
foreach {flavour vt model_vt} $flavours {
    set flavour_approved [llength [lsearch -all -glob $approved *_$flavour]]
    set flavour_excluded [llength [lsearch -all -glob [dict keys $excluded] *_$flavour]]
    lappend summary "approved_logic_$vt=$flavour_approved"
    lappend summary "excluded_$vt=$flavour_excluded"
}

# results
if {[catch {file mkdir $out_dir} message]} {
    fail "cannot create $out_dir: $message"
}
set excluded_rows [list "cell\treason"]
foreach name [lsort [dict keys $excluded]] {
    lappend excluded_rows "$name\t[join [dict get $excluded $name] ,]"
}
write_lines [file join $out_dir approved.txt] [lsort [concat $approved $physical]]
write_lines [file join $out_dir physical.txt] $physical
write_lines [file join $out_dir excluded.tsv] $excluded_rows
write_lines [file join $out_dir dont_use.txt] [list [join [lsort [dict keys $excluded]] " "]]
write_lines [file join $out_dir clock_cells.txt] [lsort $clock_cells]
write_lines [file join $out_dir not_on_clock.txt] [lsort $not_on_clock]
write_lines [file join $out_dir stacks.tsv] [concat [list "cell\tfamily\tnmos_series\tpmos_series"] $stack_rows]
write_lines [file join $out_dir summary.txt] $summary
puts [join $summary "\n"]
file delete -force [file join $out_dir .previous]
