# -----------------------------------------------------------------------------
# pdn.tcl  Power grid: rails, M5 straps and the M8/M9 mesh
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
stage_begin pdn

read_stage floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# Only the top mesh carries the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# The M5 straps also cross every array and strap its M4 supply rails
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 2.0

# Stacked vias from M5 to M8 pass V6, whose cuts need 45 nm of space. M8 to M9 cuts
# at the default pitch break the wire checks.
# Each M5 to M8 stack is held to eight rows of cuts, so that its M6 and M7 pads are
# 0.6 um tall, within the 640 nm height limit of M6. V6 and V7 are built from the
# kit's fixed vias, whose M7 extends 11 nm past each cut. Generated V7 arrays have
# no M7 end enclosure and can outgrow the V6 array where an M5 strap ends under an
# M8 strap, which breaks the V7 enclosure rule.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8 -fixed_vias {VIA67 VIA78}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# =============================================================================
# Array grid
# =============================================================================

define_pdn_grid -name arrays -macro -cells $array_cell -voltage_domains CORE
add_pdn_connect -grid arrays -layers {M4 M5}

pdngen

# =============================================================================
# Checks
# =============================================================================

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $stage_dir/grid_$net.rpt
}

set unconnected 0
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
stage_figure unconnected_supply_pins $unconnected
if {$unconnected} { error "$unconnected supply pins are on no net" }

stage_save
stage_end
