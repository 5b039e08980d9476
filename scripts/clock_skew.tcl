# -----------------------------------------------------------------------------
# clock_skew.tcl  Clock insertion delay and skew at three corners
# -----------------------------------------------------------------------------
# Run in OpenROAD, with its inputs named in the environment by scripts/checks.mk

set platform_dir $::env(PLATFORM_DIR)
set max_skew     $::env(MAX_SKEW_PS)
set max_insertion [expr {[info exists ::env(MAX_INSERTION_PS)] && $::env(MAX_INSERTION_PS) ne "" ? $::env(MAX_INSERTION_PS) : {}}]
set threads      [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set_thread_count $threads

# =============================================================================
# Design and libraries
# =============================================================================

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform_dir/lef/fakeram_256x64.lef

set corners {slow SS typical TT fast FF}
define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
    foreach vt {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
        }
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    # The arrays have a typical view only
    read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x64.lib
}

read_def $::env(CLOCK_DEF)
read_sdc $::env(CLOCK_SDC)

# Derates are taken off so that each latency is that of the tree alone
unset_timing_derate
set_propagated_clock [all_clocks]

# =============================================================================
# Parasitics
# =============================================================================

# CLOCK_SPEF names one file for every corner, or a pattern in which %s stands
# for the corner's tag in lower case (ss, tt, ff)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    set parasitics {}
    dict for {corner tag} $corners {
        set spef [string map [list %s [string tolower $tag]] $::env(CLOCK_SPEF)]
        if {![file exists $spef]} {
            puts "FAIL: $spef is missing"
            exit 1
        }
        read_spef -corner $corner $spef
        lappend parasitics "$corner SPEF $spef"
    }
    set parasitics [join $parasitics ", "]
} else {
    # Clock wires are estimated on M5, as the layout flow estimates them
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# =============================================================================
# Sinks
# =============================================================================

# Flip-flop clock pins, and the array clock pins apart since the tree may clock
# the arrays early on purpose
set flops  {}
set arrays {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $cell]} { lappend arrays $pin } else { lappend flops $pin }
}

# Rising clock arrival at a pin, midway between early and late, or {} where no
# clock reaches it. Early and late differ by the slews they propagate even
# without derates.
proc arrival {pin corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return {} }
    return [expr {($early + $late) / 2.0}]
}

proc statistics {values} {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list $low $mean $high
}

# =============================================================================
# Report
# =============================================================================

puts "design      $::env(CLOCK_DEF)"
puts "parasitics  $parasitics"
puts "sinks       [llength $flops] flip-flops, [llength $arrays] arrays"
puts [format "%-8s %10s %10s %10s %10s %12s %12s %12s %12s" corner \
          "flop min" "flop mean" "flop max" "flop skew" "array min" "array max" "setup skew" "hold skew"]

set faults {}
dict for {corner tag} $corners {
    set flop_arrivals {}
    set unclocked {}
    foreach pin $flops {
        set value [arrival $pin $corner]
        if {$value eq {}} { lappend unclocked [get_full_name $pin] } else { lappend flop_arrivals $value }
    }
    set array_arrivals {}
    foreach pin $arrays {
        set value [arrival $pin $corner]
        if {$value eq {}} { lappend unclocked [get_full_name $pin] } else { lappend array_arrivals $value }
    }
    if {[llength $unclocked]} {
        lappend faults "$corner: [llength $unclocked] clock pins see no clock, e.g. [lindex $unclocked 0]"
    }
    if {![llength $flop_arrivals]} {
        lappend faults "$corner: no flip-flop is clocked"
        continue
    }
    lassign [statistics $flop_arrivals] low mean high
    set skew [expr {$high - $low}]
    set array_low  -
    set array_high -
    if {[llength $array_arrivals]} {
        lassign [statistics $array_arrivals] array_low - array_high
        set array_low  [format %.1f $array_low]
        set array_high [format %.1f $array_high]
    }

    # Worst launch-to-capture skew, with the uncertainty and CRPR that the timer adds
    foreach check {setup hold} {
        sta::redirect_string_begin
        report_clock_skew -$check -scenes $corner -digits 1
        set text [sta::redirect_string_end]
        set ${check}_skew -
        regexp "(-?\[0-9.\]+) $check skew" $text -> ${check}_skew
    }

    puts [format "%-8s %10.1f %10.1f %10.1f %10.1f %12s %12s %12s %12s" $corner \
              $low $mean $high $skew $array_low $array_high $setup_skew $hold_skew]

    if {$skew > $max_skew} {
        lappend faults [format "%s: flip-flop skew %.1f ps is above %s ps" $corner $skew $max_skew]
    }
    if {$max_insertion ne {} && $high > $max_insertion} {
        lappend faults [format "%s: insertion delay %.1f ps is above %s ps" $corner $high $max_insertion]
    }
}

# =============================================================================
# Array leads
# =============================================================================

# Each array's clock pin against the mean arrival of the registers that drive
# its inputs, which the layout sets about 50 ps early
proc array_drivers {array_pin} {
    set cell [get_cells -of_objects $array_pin]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set drivers {}
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        if {![get_property $pin is_register_clock]} continue
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend drivers $pin
    }
    return $drivers
}

puts ""
set leads {}
puts [format "%-8s %-36s %8s %12s %8s" corner array drivers "driver mean" lead]
foreach pin $arrays {
    set drivers [array_drivers $pin]
    if {![llength $drivers]} {
        lappend faults "no register drives [get_full_name $pin]"
        continue
    }
    dict for {corner tag} $corners {
        set values {}
        foreach driver $drivers {
            set value [arrival $driver $corner]
            if {$value ne {}} { lappend values $value }
        }
        set array_value [arrival $pin $corner]
        if {![llength $values] || $array_value eq {}} {
            lappend faults "$corner: no clock at [get_full_name $pin] or its drivers"
            continue
        }
        lassign [statistics $values] - mean -
        dict lappend leads $corner [expr {$mean - $array_value}]
        puts [format "%-8s %-36s %8d %12.1f %8.1f" $corner [get_full_name [get_cells -of_objects $pin]] \
                  [llength $drivers] $mean [expr {$mean - $array_value}]]
    }
}
dict for {corner values} $leads {
    lassign [statistics $values] low mean high
    puts [format "array lead %-8s mean %.1f ps, %.1f to %.1f ps" $corner $mean $low $high]
}

foreach fault $faults { puts "FAIL: $fault" }
if {[llength $faults]} { exit 1 }
puts "PASS: flip-flop skew within $max_skew ps at every corner"
