source flow/settings.tcl
source flow/procs.tcl
load_stage $build_dir/2_1_scan.odb 0
set db [ord::get_db]

# MEASURED AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The derivative's outline is fixed on the site and row grid (flow/compact/settings.tcl), so the
# utilization follows the netlist.
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_width [microns [[$lib findSite $site] getWidth]]
  }
}
set tall_height [microns [[$db findMaster fakeram7_2048x39] getHeight]]
set core_width $frozen_core_width
set core_height $frozen_core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%% before taps" $core_width $core_height $die_width $die_height \
  [expr {100 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# TALL MACRO ROW
set tall_width [microns [[$db findMaster fakeram7_2048x39] getWidth]]
set pair_pitch [expr {2 * $tall_width + $channel_width + $back_gap}]
set row_width [expr {5 * $pair_pitch - $back_gap}]
if {$row_width > $core_width} {
  error [format "the macro row (%.2f um) is wider than the core (%.2f um)" $row_width $core_width]
}
# The row starts at the core's west edge, and the strip east of it holds the preview macro.
set row_x $core_margin

# One M4 pitch below the core's top edge, since place_macro rounds the pins onto their tracks.
set row_y [expr {$core_margin + $core_height - $tall_height - 0.048}]

foreach {group master count} $macro_groups {
  foreach entry [macro_group $group $master $count] {
    lassign $entry index inst
    set macro($group,$index) $inst
  }
}

set position 0
foreach {group index} $tall_row {
  set pair [expr {$position / 2}]
  set left [expr {$position % 2 == 0}]
  set x [expr {$row_x + $pair * $pair_pitch + ($left ? 0 : $tall_width + $channel_width)}]
  set tall($position) $macro($group,$index)
  set tall_orient($position) [expr {$left ? "MY" : "R0"}]
  place_macro -macro_name [$tall($position) getName] -location [list $x $row_y] -orientation $tall_orient($position)
  incr position
}

# Back-to-back macros of neighboring pairs
for {set pair 0} {$pair < 4} {incr pair} {
  set east_edge [[$tall([expr {2 * $pair + 1}]) getBBox] xMax]
  set west_edge [[$tall([expr {2 * $pair + 2}]) getBBox] xMin]
  set box [$tall([expr {2 * $pair + 1}]) getBBox]
  odb::dbBlockage_create [block] $east_edge [$box yMin] $west_edge [$box yMax]
}

# SMALL MACROS
# Each sits under a tall macro's body with its pin edge on the same side, so it faces the band
# beneath the channel mouth without covering it.
foreach {group index position} $small_macros {
  if {$index eq "-"} {
    set index 0
  }
  set inst $macro($group,$index)
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  set above [$tall($position) getBBox]
  set x [microns [$above xMin]]
  if {$tall_orient($position) eq "MY"} {
    set x [expr {[microns [$above xMax]] - $width}]
  }
  set y [expr {max([microns [$above yMin]] - $small_macro_gap - $height, $core_margin)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $tall_orient($position)
}

# EAST STRIP
# Each strip macro stands at the north edge, flush with the core's east edge on the site grid, in
# R0 so that its pin edge faces west into a channel of its own between it and the row.
set strip_east [expr {$core_margin + $core_width}]
foreach group $strip_macros {
  set inst $macro($group,0)
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  set x [expr {$core_margin + floor(($strip_east - $width - $core_margin) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_margin + $core_height - $height - 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  set strip_east $x
  puts [format "east strip: %s, channel %.3f um from the row" $group [expr {$x - ($row_x + $row_width)}]]
}

foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-40s %-18s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
  }
}

write_stage 2_2_floorplan
