# -----------------------------------------------------------------------------
# synth_d.tcl  Synthesis of the D stepping for ASAP7 at SS
# -----------------------------------------------------------------------------
# Settings come from the environment that tools.mk exports.

set top       $::env(DESIGN)
set out       $::env(SYNTH_DIR)
set calcs     $::env(CALCS_PER_PASS)

set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# LIB_FILES lists LVT first, so it sets the units (ps, fF), then SLVT, the RVT
# files and the array macro.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# RVT is read for the clock gate of the RTL wrapper and the port driver of the
# constraints only. The platform bars xp and x1p cells. Scan flops and clock
# gates come from layout and the RTL. Flip-flops are DFFHQNx1..x3, which have
# a scan twin (SDFHx1..x3) for the swap after the floorplan.
set_dont_use {
  *_ASAP7_75t_R
  *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*
  SDF* ICG*
  DFFHQx4* DFFL* DFFASR* DHL* DLL*
}

# -----------------------------------------------------------------------------
# Registers and hierarchy
# -----------------------------------------------------------------------------
# Registers keep the names and values of the RTL, constant and equal ones too,
# so that equivalence pairs them and a later respin finds its taps.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules are kept only as groups of cells, for the report by unit, and logic
# is still optimised across their borders. Combinational modules would vanish
# into their parents that way, so the calculator and the byte predecode keep
# real borders, which sit at the P1 and P2 registers anyway.
set_keep_hierarchy -all -across
set_keep_hierarchy ild_length_calc ild_predecode

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
read_rtl -top $top -parameter CALCS_PER_PASS=$calcs $::env(RTL_FILES)
link_design

# Module of each instance, without the suffix of a parameter variant
# (ild_length_calc__04dffc14)
set module_of [dict create]
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    regsub {(__[0-9a-f]+|\$[0-9a-z]+)$} [get_property $cell ref_name] {} module
    dict set module_of [get_full_name $cell] $module
  }
}

# Clock gates stay, the always-enabled ones included.
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
set_dont_touch $gates

read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# Synthesis times with a late derate above sign-off's, as margin for what
# placement and real wires take.
set late_derate [expr {[info exists ::env(SYNTH_LATE_DERATE)] ? $::env(SYNTH_LATE_DERATE) : 1.10}]
set_timing_derate -late -cell_delay $late_derate

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
set goal   [expr {[info exists ::env(SYNTH_GOAL)] ? $::env(SYNTH_GOAL) : "balanced"}]
set effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "medium"}]
synthesize -goal $goal -effort $effort -stages $out/stages

write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv

# Reports time at the derate of the constraints
set_timing_derate -late -cell_delay 1.05

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
report_results                 > $out/results.rpt
report_estimate                > $out/estimate.rpt
report_cell_usage              > $out/cell_usage.rpt
report_worst_slack -max        > $out/timing.rpt
report_tns -max               >> $out/timing.rpt
report_checks -path_count 20 -format end >> $out/timing.rpt
report_checks                 >> $out/timing.rpt

# Cells by unit, flavour and module
set group_of {
  ild_length_calc   calculators
  ild_length_unit   predecode
  ild_predecode     predecode
  ild_fill_front    predecode
  ild_resolver      resolver
  ild_parerr        back
}
set group_title {
  calculators  "Length calculators"
  resolver     "Resolver"
  predecode    "Predecode and windows"
  back         "Write buffers, fetch, configuration"
}
set budget {
  calculators 25000
  resolver    12000
  predecode    4000
  back         9000
}

set count [dict create]
set area  [dict create]
set vt_count [dict create LVT 0 SLVT 0 RVT 0]
set modules [dict create]
set cells 0
set cell_area 0.0
set registers 0

foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} continue
  set master [get_property $cell ref_name]
  set size   [get_property $cell area]
  incr cells
  set cell_area [expr {$cell_area + $size}]
  if {[string match DFF* $master]} { incr registers }

  switch -glob $master {
    *_SL    { dict incr vt_count SLVT }
    *_L     { dict incr vt_count LVT }
    *_R     { dict incr vt_count RVT }
  }

  # Nearest enclosing module that has a budget group; clock gate wrappers and
  # glue fall to their parents.
  set parts [split [get_full_name $cell] /]
  set group back
  set module $top
  for {set depth [expr {[llength $parts] - 1}]} {$depth > 0} {incr depth -1} {
    set path [join [lrange $parts 0 [expr {$depth - 1}]] /]
    if {![dict exists $module_of $path]} continue
    if {$module eq $top} { set module [dict get $module_of $path] }
    set name [dict get $module_of $path]
    if {[dict exists $group_of $name]} {
      set group [dict get $group_of $name]
      break
    }
  }
  dict incr count $group
  dict set area $group [expr {([dict exists $area $group] ? [dict get $area $group] : 0.0) + $size}]
  dict incr modules $module
}

set report [open $out/units.rpt w]
puts $report "CALCS_PER_PASS = $calcs"
puts $report ""
puts $report [format "%-38s %8s %8s %10s" unit cells budget "area um2"]
foreach group {calculators resolver predecode back} {
  set cells_in [expr {[dict exists $count $group] ? [dict get $count $group] : 0}]
  set area_in  [expr {[dict exists $area $group] ? [dict get $area $group] : 0.0}]
  puts $report [format "%-38s %8d %8d %10.1f" [dict get $group_title $group] $cells_in [dict get $budget $group] $area_in]
}
puts $report [format "%-38s %8d %8d %10.1f" "Total standard cells" $cells 50000 $cell_area]
puts $report [format "%-38s %8d" "of which flip-flops" $registers]
puts $report ""
puts $report [format "%-38s %8s %8s" flavour cells share]
foreach vt {LVT SLVT RVT} {
  set n [dict get $vt_count $vt]
  puts $report [format "%-38s %8d %7.1f%%" $vt $n [expr {100.0 * $n / max($cells, 1)}]]
}
puts $report ""
puts $report [format "%-38s %8s" "innermost module" cells]
foreach module [lsort [dict keys $modules]] {
  puts $report [format "%-38s %8d" $module [dict get $modules $module]]
}
close $report

set slvt_share [expr {100.0 * [dict get $vt_count SLVT] / max($cells, 1)}]
puts [format "units: %d standard cells, %.1f um2, SLVT %.1f%%, worst setup slack %.1f ps" \
  $cells $cell_area $slvt_share [worst_slack -max]]
if {$slvt_share > 35.0} {
  flow_warning [format "SLVT share %.1f%% is above the 35%% limit" $slvt_share]
}
