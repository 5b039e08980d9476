# -----------------------------------------------------------------------------
# check_handoff_sdc.tcl  Hand-off SDC read alone in the timer
# -----------------------------------------------------------------------------
# Run in OpenSTA's sta, with its inputs named in the environment by scripts/checks.mk

set design       sandnes_ild
set platform_dir $::env(PLATFORM_DIR)
set handoff_dir  $::env(HANDOFF_DIR)
set sdc          $::env(HANDOFF_SDC)
set corner       $::env(CORNER)
set name         [file tail $sdc]

proc fail {message} {
    puts "FAIL: $::name at $::corner: $message"
    exit 1
}

# =============================================================================
# Text
# =============================================================================

# Nothing of the sign-off installation may be needed to read the file
set source [open $sdc]
set text [read $source]
close $source
set number 0
foreach line [split $text \n] {
    incr number
    if {[regexp -nocase {signoff} $line]} { fail "line $number names the sign-off installation: $line" }
    if {[regexp {at_mean_arrival|mean_clock_arrival} $line]} { fail "line $number calls the sign-off helper: $line" }
    if {[regexp {^\s*(source|read_sdc|include)\s} $line]} { fail "line $number reads another file: $line" }
}

# =============================================================================
# Design
# =============================================================================

set liberty_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $liberty_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $liberty_dir/fakeram_256x64.lib

read_verilog $handoff_dir/$design.v
link_design $design
read_spef $handoff_dir/${design}_[string tolower $corner].spef

# =============================================================================
# Constraints
# =============================================================================

# Every message of the reading is caught, and any error or warning fails
sta::redirect_string_begin
set code [catch { read_sdc $sdc } message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$code} { fail "read_sdc stopped: $message" }
foreach line [split $messages \n] {
    if {[regexp -nocase {warning|error} $line]} { fail "read_sdc: $line" }
}

set_propagated_clock [all_clocks]

# =============================================================================
# Ports
# =============================================================================

# Findings of this section are gathered, so that every missing delay is listed
set faults {}

sta::redirect_string_begin
set clean [check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks]
set findings [sta::redirect_string_end]
puts -nonewline $findings
if {!$clean} { lappend faults "check_setup: [lindex [split [string trim $findings] \n] 0]" }

# The constraints as the timer holds them, one delay a port. Every input but
# the clock and every output must have a -min and a -max from the reference pin.
set written [file tempfile written_sdc]
close $written
write_sdc -no_timestamp $written_sdc
set source [open $written_sdc]
set effective [read $source]
close $source
file delete $written_sdc

set delays {}
foreach line [split $effective \n] {
    if {![regexp {^set_(input|output)_delay\s.*\[get_ports (\{[^\}]+\}|\S+)\]\s*$} $line -> direction port]} continue
    set port [string trim $port "{}"]
    if {![regexp -- {-reference_pin } $line]} { lappend faults "the $direction delay of $port has no reference pin" }
    set sides [regexp -all -inline -- {-min\M|-max\M} $line]
    if {![llength $sides]} { set sides {-min -max} }
    foreach side $sides { dict set delays $direction $port $side 1 }
}

foreach {direction ports} [list input [all_inputs -no_clocks] output [all_outputs]] {
    foreach port $ports {
        set port_name [get_full_name $port]
        foreach side {-min -max} {
            if {![dict exists $delays $direction $port_name $side]} { lappend faults "$port_name has no $direction delay $side" }
        }
    }
}

foreach fault [lrange $faults 0 19] { puts "FAIL: $name at $corner: $fault" }
if {[llength $faults] > 20} { puts "FAIL: $name at $corner: [expr {[llength $faults] - 20}] findings more" }
if {[llength $faults]} { exit 1 }

# =============================================================================
# Slack
# =============================================================================

# Setup is judged at SS and hold at FF
set path_delay [dict get {SS max FF min} $corner]
set check      [dict get {max setup min hold} $path_delay]
set slack [sta::worst_slack_cmd $path_delay]
if {![string is double -strict $slack] || abs($slack) > 1.0} { fail "no $check slack could be reported" }

# Endpoints without a check are counted, not judged. With the kit's Liberty the
# clock gates pass no rising edge while their SE pin is held at 1, so in shift
# mode the registers behind them are left unclocked whatever the SDC says.
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set findings [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $findings -> unconstrained

puts [format "result %s %s_%s_ps %.1f unconstrained_endpoints %d" $name $check [string tolower $corner] \
    [expr {$slack * 1e12}] $unconstrained]
