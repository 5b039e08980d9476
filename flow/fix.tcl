# -----------------------------------------------------------------------------
# fix.tcl  Threshold swaps on the routed base for slew
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
stage_begin fix

read_stage route

# Each driver that the slew check listed takes the SLVT cell of its footprint,
# which leaves every shape from V1 up as routed
set report [open $::env(SLEW_REPORT)]
set drivers {}
foreach line [lrange [split [read $report] \n] 1 end] {
    if {[llength $line] < 5} continue
    set driver [lindex $line 3]
    if {$driver ne "-" && $driver ni $drivers} { lappend drivers $driver }
}
close $report

set swapped 0
foreach name $drivers {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    set master [$inst getMaster]
    if {![regsub {_ASAP7_75t_[LR]$} [$master getName] _ASAP7_75t_SL twin_name]} {
        error "$name ([$master getName]) has no faster cell of its footprint"
    }
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
        error "$name: $twin_name does not fit the footprint of [$master getName]"
    }
    # The scan enable tree is held from repair, not from this swap
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $twin
    $inst setDoNotTouch $held
    puts [format "swapped %-36s %s -> %s" $name [$master getName] $twin_name]
    incr swapped
}
stage_figure slvt_swaps $swapped

stage_save
set fill_cells {}
foreach vt {L R SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${size}_ASAP7_75t_$vt
    }
}
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $stage_dir/$design.v
stage_end
