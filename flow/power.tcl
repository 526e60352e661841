# Taps, power grid and the M7 reservation

source flow/open.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Cut the rows around the SRAMs and place taps
# The rows stop one halo short of each SRAM, which keeps cells off its pins.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Join every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place M7 straps between the reserved stripes
# A third of the M7 tracks, 14 of every 42, stay free for the top's routes.
# The VDD and VSS straps stand in the middle of the free tracks, every eighth
# and fourth period, so no supply wire crosses a reserved stripe.
set m7 [$tech findLayer $reserved_layer]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] track_origin track_count track_step
set period [expr {$reserved_period * $track_step}]
set free_middle [expr {$track_origin + ($reserved_tracks + ($reserved_period - $reserved_tracks) / 2.0 - 0.5) * $track_step}]
set core [$block getCoreArea]
set first [expr {int(ceil(([$core xMin] + 2 * $dbu - $free_middle) / double($period)))}]
set m7_offset [expr {($free_middle + $first * $period - [$core xMin]) / double($dbu)}]
set m7_pitch [expr {8 * $period / double($dbu)}]
set m7_width 0.544

# Build the standard cell grid
# Rails on M1 and M2 reach M5 and M6 straps every 5.4 um, and M7 joins them
# to the M8 and M9 mesh, whose straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_offset - $m7_width / 2}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts
# The default arrays break the V6 spacing rule and the GDS wire check on V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the SRAM supply pins
# The M4 supply pins of each SRAM run across it, so M5 straps over the SRAM
# take them up to the M6 straps of the core grid.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x256 \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Reserve the M7 stripes by routing blockages
# Each blockage covers 14 tracks edge to edge, so the tracks beside it stay
# usable. They are to be removed before the block's abstract is written.
# The last stripe stops at the die's last track, so the share stays at a
# third however the track count falls.
set die [$block getDieArea]
set half_wire [expr {[$m7 getWidth] / 2}]
set last_track [expr {$track_origin + ($track_count - 1) * $track_step}]
set stripes 0
set reserved 0
for {set start $track_origin} {$start <= $last_track} {incr start [expr {$reserved_period * $track_step}]} {
  set end [expr {min($start + ($reserved_tracks - 1) * $track_step, $last_track)}]
  odb::dbObstruction_create $block $m7 [expr {$start - $half_wire}] [$die yMin] \
    [expr {min($end + $half_wire, [$die xMax])}] [$die yMax]
  incr stripes
  incr reserved [expr {($end - $start) / $track_step + 1}]
}
puts [format "Reserved %d M7 tracks of %d in %d stripes of up to %d every %d tracks" \
  $reserved $track_count $stripes $reserved_tracks $reserved_period]

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
