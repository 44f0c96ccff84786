# Top power grid: rails and local straps for the top's cells, an M8/M9
# mesh, and M7 straps that drop it onto the slices' M6 supply pins

# notch rows
# The tap step lays its rows again after macro placement, so the rows and the
# tap and edge cells that reach into the notch are removed here, ahead of the
# grid, which has no straps there.
set block [ord::get_db_block]
set die [$block getDieArea]
set notch_x [expr {int(0.6 * [$die dx])} + [$die xMin]]
set notch_y [expr {int(0.5 * [$die dy])} + [$die yMin]]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > $notch_x && [$box yMax] >= $notch_y && [[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
    odb::dbInst_destroy $inst
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $notch_y || [$box xMax] <= $notch_x} {
    continue
  }
  set site [$row getSite]
  set site_w [$site getWidth]
  lassign [$row getOrigin] row_x row_y
  set sites [expr {($notch_x - $row_x) / $site_w}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $site_w
  }
}

# margin rows
# The core reaches into the south margin so that the corner under slice 2's
# chain-end pins has a row for their port and hold buffers, 16 and about 40
# at global route, which fill 70% of the 24 um kept there. The margin's
# other rows go, with their tap and edge cells, since nothing else may stand
# along a slice's south edge. Rows left there
# behind a placement blockage did not serve: repair put buffers on them and
# the detailed placer found no site within reach.
set dbu [$block getDbUnitsPerMicron]
set margin_y [expr {round($::env(TOP_MARGIN) * $dbu)}]
set corner_x 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "shaper_slice"} {
    set corner_x [expr {max($corner_x, [[$inst getBBox] xMax] - round(24.0 * $dbu))}]
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMax] <= $margin_y && [$box xMin] < $corner_x && [[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    odb::dbInst_destroy $inst
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $margin_y || [$box xMin] >= $corner_x} {
    continue
  }
  set site [$row getSite]
  set site_w [$site getWidth]
  lassign [$row getOrigin] row_x row_y
  set skip [expr {($corner_x - $row_x + $site_w - 1) / $site_w}]
  set sites [expr {[$row getSiteCount] - $skip}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [expr {$row_x + $skip * $site_w}] $row_y $orient HORIZONTAL $sites $site_w
  }
}

# global connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M6 to M7 cuts at 0.078 um and M8 to M9 cuts at 0.114 um pitch, because
# pdngen's default via arrays there break the cut spacing rules.
# The queue manager pins on the notch's south edge stand on M5, so the M6
# pair nearest that edge is set 0.45 um above it, clear of the pins' vias,
# and the M5 pair nearest the west edge ends 1.7 um short of it.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set m5_offset [expr {fmod(($notch_x - [$core xMin]) / double($dbu) - 2.0, 5.4)}]
set m6_offset [expr {fmod(($notch_y - [$core yMin]) / double($dbu) + 0.45, 5.4)}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [format %.3f $m5_offset]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset [format %.3f $m6_offset]
# Each slice draws about 95 mW through its M6 pins, and M7 is almost free of
# signal wires, so M7 is twice and M8 four times as dense as the M9 mesh.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 5.4 -offset 2.0
# M8 is laid from the margin rather than from the core's edge, which lies a
# row above the die's, so that the mesh over the slices stays where it was.
set m8_offset [expr {$::env(TOP_MARGIN) - [$core yMin] / double($dbu) + 4.0}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 5.4 -offset [format %.3f $m8_offset]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices
# The slices get M7 straps of their own, laid from each instance's origin, so
# that M7 meets every slice's M6 pins at the same places. The drop analysis
# feeds a slice's current at its centre, and a VDD strap runs over that line
# (x = 97.2 um in the slice). In trials of this grid on the floorplan, the
# worst slice read 1.95% under the core grid's M7 straps and 1.38% under its
# own (4.46% with the first grid).
define_pdn_grid -name slice -voltage_domains CORE -macro -cells shaper_slice -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.192 -pitch 5.4 -offset 5.128
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slice -layers {M7 M8}

# policy SRAMs
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_2048x39 -halo {1.5 1.5 1.5 1.5}
add_pdn_connect -grid sram -layers {M4 M5}
