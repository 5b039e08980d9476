# -----------------------------------------------------------------------------
# endpoints.tcl  Worst setup of the gate enables and respin endpoints
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_db $::env(ENDPOINTS_ODB)
read_libraries {slow SS}
read_spef $::env(ENDPOINTS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ENDPOINTS_SDC)
set_propagated_clock [all_clocks]

# Endpoint groups: name, cells passed through (empty for any), end pins. The
# spares carry no path in the base, which is reported and is no fault.
set groups {
    array_gate_enable {}                       {u_array_bank.g_way*/ENA}
    p4_loop_spares    {spare_*}                {u_resolver.*/D}
    config_rsp        {}                       {u_config.rsp_data_q*/D}
    mark_force_wb     {u_mark_gen.u_mark_force*} {u_write_buffer.*/D}
}

set failed 0
puts [format "%-18s %9s  %s" group slack_ps "start -> end"]
foreach {name through to} $groups {
    set ends [get_pins -quiet $to]
    if {![llength $ends]} {
        puts [format "%-18s %9s  no pin matches %s" $name - $to]
        set failed 1
        continue
    }
    set options [list -path_delay max -corner slow -to $ends]
    if {$through ne {}} {
        lappend options -through [get_pins -quiet -of_objects [get_cells -quiet $through] -filter "direction == output"]
    }
    set paths {}
    catch {set paths [find_timing_paths {*}$options]}
    if {![llength $paths]} {
        puts [format "%-18s %9s  no path" $name -]
        continue
    }
    set path [lindex $paths 0]
    puts [format "%-18s %9.1f  %s -> %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
if {$failed} { error "an endpoint group matches no pin" }
