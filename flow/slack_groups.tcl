# -----------------------------------------------------------------------------
# slack_groups.tcl  Failing setup endpoints by path group
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set out_dir [file normalize $::env(GROUPS_DIR)]
file mkdir $out_dir

read_lefs
read_db $::env(GROUPS_ODB)
read_libraries {slow SS}
read_spef $::env(GROUPS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GROUPS_SDC)
set_propagated_clock [all_clocks]

# Path groups, each by the units at its start and end; the first that matches wins
set groups {
    respin_spares    {spare_*}         {*}
    length_unit      {u_length_unit.*} {u_length_unit.*}
    length_resolver  {u_length_unit.*} {u_resolver.*}
    resolver_loop    {u_resolver.*}    {u_resolver.*}
    write_arrays     {*}               {u_write_buffer.* u_mark_gen.* u_array_*}
    fetch            {*}               {u_fetch.* u_start_extract.*}
}

proc path_group {path} {
    set points [lmap point [get_property $path points] { get_full_name [get_property $point pin] }]
    set start [lindex $points 0]
    set end   [lindex $points end]
    if {[get_property $path startpoint] in [all_inputs] || [string first / $end] < 0} { return ports }
    foreach point $points {
        if {[string match spare_* $point]} { return respin_spares }
    }
    foreach {name from to} $::groups {
        if {$name eq "respin_spares"} continue
        set start_ok 0
        foreach pattern $from { if {[string match $pattern $start]} { set start_ok 1 } }
        set end_ok 0
        foreach pattern $to { if {[string match $pattern $end]} { set end_ok 1 } }
        if {$start_ok && $end_ok} { return $name }
    }
    return other
}

# Worst path of every endpoint under the bound (0 by default)
set slack_max [expr {[info exists ::env(GROUPS_SLACK_MAX)] ? $::env(GROUPS_SLACK_MAX) : 0}]
set ::summary {}
set paths [find_timing_paths -path_delay max -corner slow -slack_max $slack_max -group_path_count 100000 -endpoint_path_count 1]
set members {}
foreach path $paths {
    dict lappend members [path_group $path] $path
}

set table [open $out_dir/groups.txt w]
puts $table "endpoints with slack under $slack_max ps"
puts $table [format "%-16s %9s %11s %11s" group endpoints worst_ps sum_ps]
foreach name {length_unit length_resolver resolver_loop write_arrays fetch ports respin_spares other} {
    if {![dict exists $members $name]} {
        puts $table [format "%-16s %9d %11s %11s" $name 0 - -]
        continue
    }
    set slacks [lmap path [dict get $members $name] { expr {[get_property $path slack]} }]
    puts $table [format "%-16s %9d %11.1f %11.1f" $name [llength $slacks] \
        [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ {*}$slacks]]

    # Five worst paths of the group
    set worst [lrange [lsort -real -index 0 [lmap path [dict get $members $name] {
        list [get_property $path slack] $path }]] 0 4]
    set report $out_dir/$name.rpt
    file delete $report
    foreach entry $worst {
        set path [lindex $entry 1]
        set end  [get_full_name [get_property $path endpoint]]
        set from [get_full_name [get_property $path startpoint]]
        with_output_to_variable text {
            report_checks -path_delay max -corner slow -from $from -to $end -fields {fanout} -digits 1
        }
        set file [open $report a]
        puts $file $text
        close $file

        # One line a path: slack, clock arrivals at launch and capture, cells on the data path
        set latencies [regexp -all -inline {([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $text]
        set cells [llength [regexp -all -inline {\((?!propagated)[A-Za-z0-9_]+\)} $text]]
        lappend ::summary [list $name [format %.1f [lindex $entry 0]] \
            [lindex $latencies 1] [lindex $latencies 3] [expr {$cells - 2}] $from $end]
    }
}
close $table

set file [open $out_dir/worst_paths.txt w]
puts $file [format "%-16s %8s %8s %8s %6s  %s" group slack_ps launch capture stages "start -> end"]
foreach row $::summary {
    lassign $row name slack launch capture cells from end
    puts $file [format "%-16s %8s %8s %8s %6s  %s -> %s" $name $slack $launch $capture $cells $from $end]
}
close $file
puts [exec cat $out_dir/groups.txt $out_dir/worst_paths.txt]
