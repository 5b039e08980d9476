# -----------------------------------------------------------------------------
# setup.tcl  Libraries, corners and shared settings of the layout
# -----------------------------------------------------------------------------

# Paths
set design       sandnes_ild
set flow_dir     [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set build_dir    [file normalize $::env(BUILD_DIR)]
set threads      [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set_thread_count $threads

# Library views
set tech_lef   $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs  [lmap vt {R L SL} { format %s/lef/asap7sc7p5t_28_%s_1x_220121a.lef $platform_dir $vt }]
set array_lef  $platform_dir/lef/fakeram_256x64.lef
set array_lib  $platform_dir/lib/NLDM/fakeram_256x64.lib
set array_cell fakeram_256x64

# Corners: slow for setup, fast for hold
set corner_tags {slow SS fast FF}
set vt_tags     {LVT RVT SLVT}
set lib_groups  {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}

proc read_lefs {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    read_lef $::array_lef
}

# Clock tree and later stages also report at the typical corner
set report_corner_tags {slow SS typical TT fast FF}

proc read_libraries {{corners {}}} {
    if {$corners eq {}} { set corners $::corner_tags }
    define_corners {*}[dict keys $corners]
    dict for {corner tag} $corners {
        foreach vt $::vt_tags {
            dict for {group date} $::lib_groups {
                read_liberty -corner $corner $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
            }
            read_liberty -corner $corner $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        }
        # The arrays have a typical view only, derated in the constraints
        read_liberty -corner $corner $::array_lib
    }
}

# Wire estimates
proc set_wire_values {} {
    source $::platform_dir/setRC.tcl

    # The platform gives M8 and M9 no resistance, which stops the drop analysis
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3

    # Clock wires are estimated as M5 (19 ohm/um), not at the platform's 51 ohm/um
    set_wire_rc -clock -layer M5
}

# Router options beyond OpenROAD's own come from a hook file, if one is given
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}

proc hook {name args} {
    if {[info commands ::hook_$name] eq ""} { return {} }
    return [::hook_$name {*}$args]
}

# Cells
set site         asap7sc7p5t
set tap_cell     TAPCELL_ASAP7_75t_L
set tie_lo_cell  TIELOx1_ASAP7_75t_L
set buffer_cell  BUFx4_ASAP7_75t_L
set dont_use     {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Layers: signals on M1 to M7, routed from M2 since M1 holds the cells' pins
set signal_layers M2-M7
set clock_layers  M4-M7

# Scan twins
# Every positive-edge flop has a mux-D scan twin of the same drive and Vt. DFFHQx4 drives Q,
# so its twin gets an inverter on QN; flops without a twin stop the flow.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
        return [list SDFH${drive}_$suffix QN]
    }
    if {[regexp {^DFFHQx4_(ASAP7_75t_[A-Z]+)$} $master_name -> suffix]} {
        return [list SDFHx4_$suffix Q]
    }
    return {}
}

proc is_flop {master} {
    regexp {^(DFF|SDF)} [$master getName]
}

proc is_scan_flop {master} {
    regexp {^SDFH} [$master getName]
}

# Design queries
proc block {} { ord::get_db_block }

proc um {dbu} { expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]} }

proc dbu {microns} { expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])} }

proc array_instances {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $::array_cell} { lappend found $inst }
    }
    return $found
}

# The parity (e or o) and way of an array, from its instance path
proc array_slot {inst} {
    if {![regexp {u_array_([eo])[^a-z0-9]*([0-7])} [$inst getName] -> side way]} {
        error "array [$inst getName] does not name its way"
    }
    return [list $side $way]
}

proc std_cell_area {{skip {}}} {
    set area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [$master getName] in $skip} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

# Stage bookkeeping
proc stage_begin {name} {
    set ::stage       $name
    set ::stage_dir   $::build_dir/$name
    set ::stage_start [clock milliseconds]
    file delete -force $::stage_dir
    file mkdir $::stage_dir
    puts "stage $name"
}

proc peak_memory_mb {} {
    set status [open /proc/self/status]
    set text [read $status]
    close $status
    if {[regexp {VmHWM:\s+(\d+)} $text -> kb]} { return [expr {$kb / 1024}] }
    return 0
}

proc stage_figure {name value} {
    puts [format "figure %-28s %s" $name $value]
    set out [open $::stage_dir/figures.txt a]
    puts $out "$name $value"
    close $out
}

proc stage_save {} {
    write_db  $::stage_dir/$::design.odb
    write_def $::stage_dir/$::design.def
}

proc stage_end {} {
    stage_figure runtime_s [format %.1f [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
    stage_figure peak_memory_mb [peak_memory_mb]
}

proc read_stage {name} {
    read_db $::build_dir/$name/$::design.odb
}

# Port buffers
# Every port that switches gets a buffer of its own at its pin, where its net
# still meets other logic. The clock gets its tree and the scan enable has its
# own buffer tree from placement.
proc buffer_ports {{suffix {}}} {
    set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set core [[block] getCoreArea]
    set buffered 0
    foreach bterm [[block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk scan_en}} continue
        set bare 0
        foreach iterm [$net getITerms] {
            if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
        }
        if {!$bare} continue

        # The port keeps its net, whose name is the port's, so the netlist needs no
        # assign between two names; the logic moves to a new inner net
        set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
        set buffer [odb::dbInst_create [block] $port_buffer port_buffer_$name$suffix]
        set inner  [odb::dbNet_create [block] port_inner_$name$suffix]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        if {[$bterm getIoType] eq "INPUT"} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            [$buffer findITerm A] connect $inner
            [$buffer findITerm Y] connect $net
        }
        set pin [$bterm getBBox]
        set x [expr {max([$core xMin], min([$core xMax] - [$port_buffer getWidth], [$pin xMin]))}]
        set y [expr {max([$core yMin], min([$core yMax] - [$port_buffer getHeight], [$pin yMin]))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr buffered
    }
    return $buffered
}

# Setup repair may take a port's buffer out and leave logic on the port. The D
# stepping's 1 GHz repair did so on fill_valid, so it buffers such ports again
# after each setup repair, under new names.
proc restore_port_buffers {} {
    expr {[info exists ::env(RESTORE_PORT_BUFFERS)] && $::env(RESTORE_PORT_BUFFERS)}
}
