source flow/setup.tcl
set_thread_count 4

# REPORT_CORNER is slow (setup) or fast (hold), one corner a session as sign-off times them. REPORT_RUN names
# the sign-off run whose parasitics are read, by default the last whole run, and REPORT_DIR the report's folder.
proc fail {reason} {
    puts "report_worst_paths: FAIL $reason"
    exit 1
}

set corner [expr {[info exists env(REPORT_CORNER)] ? $env(REPORT_CORNER) : ""}]
if {$corner ni {slow fast}} {
    fail "REPORT_CORNER is '$corner', not slow or fast"
}
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
set worst_count [dict get {slow 10 fast 5} $corner]

# Endpoints under this slack count as near the limit in the table of units
set near_limit [dict get {slow 100.0 fast 20.0} $corner]

set run [expr {[info exists env(REPORT_RUN)] ? $env(REPORT_RUN) : "build/signoff/$design_name"}]
set report_dir [expr {[info exists env(REPORT_DIR)] ? $env(REPORT_DIR) : "$results_dir/reports"}]
set report_file $report_dir/worst_paths_$corner.txt
file delete -force $report_file

# INPUTS
# The parasitics are those that sign-off extracted from the final DEF, so the slack is sign-off's. They are
# taken only if that run read the DEF that the database was written with.
set database $results_dir/6_final.odb
set def $results_dir/6_final.def
set spef [file join $run parasitics [dict get $corner_tags $corner].spef]
set record [file join $run report.json]
foreach file [list $database $def $spef $record] {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "no file $file"
    }
}
set channel [open $record]
set record_text [read $channel]
close $channel
if {![regexp "\"[string map {. \\.} $def]\": \"(\[0-9a-f\]{64})\"" $record_text -> signed_checksum]} {
    fail "$record names no checksum of $def"
}
set checksum [lindex [exec sha256sum $def] 0]
if {$checksum ne $signed_checksum} {
    fail "$spef belongs to another layout: the sign-off run read $def with checksum $signed_checksum, now $checksum"
}

# DESIGN AND CORNER
read_db $database
define_corners $corner
foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
}
read_spef -corner $corner $spef

# FUNC MODE
# The port budgets take the tree's mean arrival while the constraints are read, so the parasitics come first
set ::clock_tree_built 1
read_sdc $sdc_file
read_sdc $func_sdc_file
set_propagated_clock [all_clocks]

# ANNOTATION
# Unloaded drivers (unread header bits, unused macro outputs) have no wire. Any other driver must be in the file.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.} $annotation \
    -> unannotated listed partial]} {
    fail "can't read the parasitic annotation report"
}
if {$partial} {
    fail "$partial drivers are only partly annotated by $spef"
}
set unannotated_loaded {}
foreach name [string trim $listed] {
    set driver [get_ports -quiet $name]
    if {![llength $driver]} {
        set driver [get_pins -quiet $name]
    }
    if {![llength $driver]} {
        fail "can't find the unannotated driver $name"
    }
    set net [get_nets -of_objects $driver]
    if {$net eq "NULL" || ![llength $net]} continue
    if {[llength [get_pins -of_objects $net]] + [llength [get_ports -of_objects $net]] > 1} {
        lappend unannotated_loaded $name
    }
}
if {[llength $unannotated_loaded]} {
    fail "[llength $unannotated_loaded] loaded drivers have no parasitics in $spef, such as [lindex $unannotated_loaded 0]"
}

# NAMES
proc interface_of {port_name} {
    switch -glob -- $port_name {
        ctl_* { return controller }
        cache_* { return cache }
        axi_* { return register }
        scan_* { return scan }
        rst_n - reg_rst_n { return reset }
        default { return clock }
    }
}

# A cell's unit is its top-level instance, which the flat netlist keeps as the prefix of its name
proc unit_of {pin} {
    if {[get_property $pin is_port]} {
        return "port [interface_of [get_full_name $pin]]"
    }
    set instance [get_full_name [get_property $pin instance]]
    if {[regexp {^(u_[a-z_]+)\.} $instance -> unit]} {
        return $unit
    }
    return top
}

proc is_macro {instance} {
    global macro_names
    return [expr {[get_property $instance ref_name] in $macro_names}]
}

proc clock_pin_of {instance} {
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return {}
}

# Midway between the early and late arrival of the rising edge, as the port budgets count it
proc clock_arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc ps {value} {
    return [format %.1f $value]
}

# The search gives one path for each path group, so the worst of them is picked
proc worst_of {ends} {
    set worst {}
    foreach end $ends {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    return $worst
}

# PATH DETAIL
# The data path starts at the launching register's clock pin or at the input port, whose external delay and
# driver are left out. Each step into a cell input or an output port is wire, each step to a cell output is cell
# delay, clock-to-output and macro access included.
proc describe {end} {
    global side
    set points [get_property $end points]
    set start_pin [get_property [lindex $points 0] pin]
    set end_pin [get_property $end endpoint]
    set launch_latency {}
    set origin [get_property [lindex $points 0] arrival]
    set macros {}
    if {![get_property $start_pin is_port]} {
        set start_instance [get_property $start_pin instance]
        if {[is_macro $start_instance]} {
            lappend macros [get_full_name $start_instance]
        }
        set clock_pin [clock_pin_of $start_instance]
        if {$clock_pin eq ""} {
            error "[get_full_name $start_instance] has no clock pin"
        }
        set launch_latency [get_property $clock_pin arrival_${side}_rise]

        # The launching edge may be a later one than the first, so the clock-to-output delay is taken modulo
        # the period of the launching clock
        set period [expr {[[$end source_clk] period] * 1e12}]
        set to_output [expr {fmod($origin - $launch_latency, $period)}]
        set origin [expr {$origin - $to_output}]
    }
    set cell [expr {[get_property [lindex $points 0] arrival] - $origin}]
    set wire 0.0
    set logic 0
    set buffers 0
    set previous [get_property [lindex $points 0] arrival]
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set step [expr {$arrival - $previous}]
        set previous $arrival
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            set wire [expr {$wire + $step}]
            continue
        }
        set cell [expr {$cell + $step}]
        set instance [get_property $pin instance]
        if {[get_property $instance is_buffer] || [get_property $instance is_inverter]} {
            incr buffers
        } else {
            incr logic
        }
    }
    if {![get_property $end_pin is_port]} {
        set end_instance [get_property $end_pin instance]
        if {[is_macro $end_instance] && [get_full_name $end_instance] ni $macros} {
            lappend macros [get_full_name $end_instance]
        }
    }
    set data [expr {$wire + $cell}]

    # What the two clock latencies give the slack, with the reconvergence credit; negative costs slack
    set clock -
    if {$launch_latency ne "" && ![get_property $end_pin is_port]} {
        set capture_latency [expr {([$end target_clk_arrival] - [$end target_clk_time]) * 1e12}]
        set apart [expr {$side eq "max" ? $capture_latency - $launch_latency : $launch_latency - $capture_latency}]
        set clock [ps [expr {$apart + [$end crpr] * 1e12}]]
    }
    set macro_leaves [lmap macro $macros { lindex [split $macro .] end }]
    return [dict create slack [get_property $end slack] start [get_full_name $start_pin] \
        end [get_full_name $end_pin] start_unit [unit_of $start_pin] end_unit [unit_of $end_pin] \
        logic $logic buffers $buffers data $data \
        wire_share [expr {$data > 0 ? 100.0 * $wire / $data : 0.0}] \
        cell_share [expr {$data > 0 ? 100.0 * $cell / $data : 0.0}] \
        clock $clock macros [expr {[llength $macro_leaves] ? [join $macro_leaves ,] : "-"}]]
}

set path_header [format "%3s %9s  %-25s %-25s %5s %7s %8s %6s %6s %8s  %s" \
    # "slack ps" "start unit" "end unit" logic buf/inv "data ps" "wire%" "cell%" "clock ps" macro]
proc path_lines {rank path} {
    set lines {}
    lappend lines [format "%3s %9s  %-25s %-25s %5d %7d %8s %6.0f %6.0f %8s  %s" $rank [ps [dict get $path slack]] \
        [dict get $path start_unit] [dict get $path end_unit] [dict get $path logic] [dict get $path buffers] \
        [ps [dict get $path data]] [dict get $path wire_share] [dict get $path cell_share] [dict get $path clock] \
        [dict get $path macros]]
    lappend lines "    from [dict get $path start]"
    lappend lines "    to   [dict get $path end]"
    return $lines
}

# Writes a section, which must not come out empty
set report {}
proc section {title header lines} {
    global report
    if {![llength $lines]} {
        fail "the section '$title' came out empty"
    }
    lappend report {} $title
    if {$header ne ""} {
        lappend report $header
    }
    lappend report {*}$lines
}

# WORST PATHS
# One path to each endpoint, the worst, at every endpoint of the mode
set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1]
set ends [lmap pair [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]] { lindex $pair 1 }]
set lines {}
set rank 0
foreach end [lrange $ends 0 [expr {$worst_count - 1}]] {
    lappend lines {*}[path_lines [incr rank] [describe $end]]
}
section "[string toupper $check] AT THE [string toupper $corner] CORNER, $worst_count WORST ENDPOINTS" $path_header $lines

# WORST REGISTER GROUPS
# A group is a register bus or array, its indices folded, or a macro's input bus or an output port bus, so that
# one wide register does not fill the list
proc group_of {pin} {
    set name [get_full_name $pin]
    if {![get_property $pin is_port] && ![is_macro [get_property $pin instance]]} {
        set name [get_full_name [get_property $pin instance]]
        regsub {\$_[A-Z0-9_]+_$} $name {} name
    }
    regsub -all {\[[0-9]+\]} $name {[*]} name
    return $name
}

set group_worst {}
set group_count {}
foreach end $ends {
    set group [group_of [get_property $end endpoint]]
    dict incr group_count $group
    if {![dict exists $group_worst $group]} {
        dict set group_worst $group $end
    }
}
set lines {}
foreach group [lrange [dict keys $group_worst] 0 19] {
    set path [describe [dict get $group_worst $group]]
    lappend lines [format "%9s %9d %5d %7d %8s %6.0f  %-25s %s" [ps [dict get $path slack]] \
        [dict get $group_count $group] [dict get $path logic] [dict get $path buffers] [ps [dict get $path data]] \
        [dict get $path wire_share] [dict get $path start_unit] $group]
    lappend lines "    from [dict get $path start]"
}
section "[string toupper $check] AT THE [string toupper $corner] CORNER, 20 WORST REGISTER GROUPS" \
    [format "%9s %9s %5s %7s %8s %6s  %-25s %s" "slack ps" endpoints logic buf/inv "data ps" "wire%" "start unit" \
    group] $lines

# WORST PATH OF EACH UNIT
# By the unit that captures
set unit_worst {}
set unit_count {}
set unit_near {}
foreach end $ends {
    set unit [unit_of [get_property $end endpoint]]
    dict incr unit_count $unit
    if {[get_property $end slack] < $near_limit} {
        dict incr unit_near $unit
    }
    if {![dict exists $unit_worst $unit]} {
        dict set unit_worst $unit $end
    }
}
set lines {}
dict for {unit end} $unit_worst {
    set path [describe $end]
    lappend lines [format "%-27s %9s %9d %9d  %s" $unit [ps [dict get $path slack]] [dict get $unit_count $unit] \
        [expr {[dict exists $unit_near $unit] ? [dict get $unit_near $unit] : 0}] [dict get $path start_unit]]
    lappend lines "    from [dict get $path start]"
    lappend lines "    to   [dict get $path end]"
}
section "WORST [string toupper $check] PATH INTO EACH UNIT" \
    [format "%-27s %9s %9s %9s  %s" "capturing unit" "slack ps" endpoints "< [format %.0f $near_limit] ps" "start unit"] $lines

# MACRO PATHS
# Reads launch at a macro's clock pin, accesses end at its address, data and enable pins
set lines {}
set macro_instances {}
foreach name $macro_names {
    foreach instance [get_cells -quiet -filter "ref_name == $name" *] {
        dict set macro_instances [get_full_name $instance] $instance
    }
}
foreach name [lsort [dict keys $macro_instances]] {
    set instance [dict get $macro_instances $name]
    set outputs [get_pins -of_objects $instance -filter "direction == output"]
    set inputs [get_pins -of_objects $instance -filter "direction == input"]
    set read [worst_of [find_timing_paths -path_delay $side -scenes $corner -through $outputs]]
    set access [worst_of [find_timing_paths -path_delay $side -scenes $corner -to $inputs]]
    set clock_pin [clock_pin_of $instance]
    set fields [list [get_full_name $instance] [get_property $instance ref_name] [ps [clock_arrival $clock_pin]]]
    foreach path [list $read $access] {
        if {$path eq ""} {
            lappend fields - -
        } else {
            set detail [describe $path]
            lappend fields [ps [dict get $detail slack]] [expr {$path eq $read ? [dict get $detail end_unit] \
                : [dict get $detail start_unit]}]
        }
    }
    lappend lines [format "%-28s %-18s %8s %9s %-25s %9s %s" {*}$fields]
}
section "MACRO PATHS, WORST [string toupper $check] SLACK OF READS AND OF ACCESSES" \
    [format "%-28s %-18s %8s %9s %-25s %9s %s" macro cell "clock ps" "read ps" "read into" "access ps" "access from"] \
    $lines

# CLOCK TREES
# Sinks are the registers' clock pins. Macros and clock gates are left out, as the port budgets' mean leaves them.
set sinks {}
foreach pin [all_registers -clock_pins] {
    set instance [get_property $pin instance]
    if {[is_macro $instance] || [get_property $instance is_clock_gate]} continue
    foreach clock [get_property $pin clocks] {
        dict lappend sinks [get_full_name $clock] [clock_arrival $pin]
    }
}
set tree_mean {}
set lines {}
foreach clock {clk reg_clk} {
    if {![dict exists $sinks $clock]} {
        fail "no register is clocked by $clock"
    }
    set arrivals [dict get $sinks $clock]
    set minimum [tcl::mathfunc::min {*}$arrivals]
    set maximum [tcl::mathfunc::max {*}$arrivals]
    dict set tree_mean $clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend lines [format "%-8s %7d %8s %8s %8s %8s" $clock [llength $arrivals] [ps $minimum] \
        [ps [dict get $tree_mean $clock]] [ps $maximum] [ps [expr {$maximum - $minimum}]]]
}
section "CLOCK TREES AT THE [string toupper $corner] CORNER, INSERTION DELAY AT THE SINKS (MIDWAY BETWEEN EARLY AND LATE)" \
    [format "%-8s %7s %8s %8s %8s %8s" clock sinks "min ps" "mean ps" "max ps" "skew ps"] $lines

# PORT PATHS AND PORT REGISTERS
# The registers that each interface's paths start or end on, their clock arrival against the tree's mean, the
# farthest of them from its pin, and the worst slack of the interface's input and output paths
proc centre_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Registers farther than this from their pin, along x and y, are counted
set far_from_pin 20.0
set microns [[ord::get_db_block] getDbUnitsPerMicron]
set lines {}
foreach interface {controller cache register reset scan} {
    set inputs {}
    set outputs {}
    set registers {}
    set distance {}
    foreach port [get_ports *] {
        if {[interface_of [get_full_name $port]] ne $interface} continue
        switch [get_property $port direction] {
            input {
                lappend inputs $port
                set pins [get_fanout -from $port -endpoints_only -flat]
            }
            output {
                lappend outputs $port
                set pins [get_fanin -to $port -startpoints_only -flat]
            }
            default continue
        }
        lassign [centre_of [[sta::sta_to_db_port $port] getBBox]] port_x port_y
        foreach pin $pins {
            if {[get_property $pin is_port]} continue
            set instance [get_property $pin instance]
            set name [get_full_name $instance]
            dict set registers $name $instance
            lassign [centre_of [[sta::sta_to_db_inst $instance] getBBox]] x y
            set apart [expr {(abs($x - $port_x) + abs($y - $port_y)) / $microns}]
            if {![dict exists $distance $name] || $apart > [dict get $distance $name]} {
                dict set distance $name $apart
            }
        }
    }
    set by_clock {}
    dict for {name instance} $registers {
        set clock_pin [clock_pin_of $instance]
        if {$clock_pin eq ""} continue
        foreach clock [get_property $clock_pin clocks] {
            dict lappend by_clock [get_full_name $clock] $name
        }
    }
    if {![dict size $by_clock]} {
        fail "no register takes or drives the $interface ports"
    }
    foreach clock {clk reg_clk} {
        if {![dict exists $by_clock $clock]} continue
        set names [dict get $by_clock $clock]
        set instances [lmap name $names { dict get $registers $name }]
        set arrivals [lmap instance $instances { clock_arrival [clock_pin_of $instance] }]
        set mean [dict get $tree_mean $clock]
        set minimum [tcl::mathfunc::min {*}$arrivals]
        set maximum [tcl::mathfunc::max {*}$arrivals]
        set offset [tcl::mathfunc::max [expr {$maximum - $mean}] [expr {$mean - $minimum}]]
        set distances [lmap name $names { dict get $distance $name }]
        set farthest [tcl::mathfunc::max {*}$distances]
        set beyond 0
        foreach apart $distances {
            if {$apart > $far_from_pin} {
                incr beyond
            }
        }
        set slacks {}
        foreach {from to} [list $inputs $instances $instances $outputs] {
            set found {}
            if {[llength $from] && [llength $to]} {
                set found [worst_of [find_timing_paths -path_delay $side -scenes $corner -from $from -to $to]]
            }
            lappend slacks [expr {$found ne "" ? [ps [get_property $found slack]] : "-"}]
        }
        lappend lines [format "%-11s %-8s %9d %8s %8s %8s %10s %8.0f %8d %9s %9s" $interface $clock \
            [llength $arrivals] [ps $minimum] [ps $maximum] [ps [expr {$maximum - $minimum}]] [ps $offset] $farthest \
            $beyond {*}$slacks]
    }
}
section "PORT REGISTERS AND PORT PATHS, [string toupper $check] SLACK AT THE [string toupper $corner] CORNER" \
    [format "%-11s %-8s %9s %8s %8s %8s %10s %8s %8s %9s %9s" interface clock registers "min ps" "max ps" "skew ps" \
    "from mean" "pin um" "> [format %.0f $far_from_pin] um" "in ps" "out ps"] $lines

# REPORT
set first [describe [lindex $ends 0]]
set heading [list "Worst paths of $design_name, mode func, corner $corner ([dict get $corner_tags $corner])" \
    "layout $database" \
    "parasitics $spef, from the sign-off run that read $def (sha256 [string range $checksum 0 11])" \
    "constraints $sdc_file $func_sdc_file, clocks propagated" \
    "worst $check slack [ps [dict get $first slack]] ps over [llength $ends] endpoints"]
set channel [open $report_file w]
puts $channel [join [concat $heading $report] \n]
close $channel
puts "report_worst_paths: $corner worst $check slack [ps [dict get $first slack]] ps, [dict get $first start] to\
    [dict get $first end]; wrote $report_file"
