# Floorplan: outline, macros, pins and taps
source $::env(FLOW_DIR)/setup.tcl

# Netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $stage_dir/synth/1_synth.v
link_design patch_classifier

# Outline
source $flow_dir/floorplan_plan.tcl
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
puts "core $core_x0 $core_y0 $core_x1 $core_y1"

# Macro placement, by the plan's macro table

# Hierarchy separators and escapes differ between flat and hierarchical
# netlists, so macros are matched on their path with both normalized.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set path [string map {/ . \\ {}} [$inst getName]]
    dict set macros $path $inst
  }
}
if {[dict size $macros] != [llength $macro_plan]} {
  error "found [dict size $macros] macros, the floorplan places [llength $macro_plan]"
}

set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_offset [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_offset}]

foreach row $macro_plan {
  lassign $row path reference x edge orientation
  if {![dict exists $macros $path]} {
    error "no macro at $path"
  }
  set inst [dict get $macros $path]
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {$reference eq "east"} {
    set x [expr {$core_x1 - $x - $width}]
  } else {
    set x [expr {$core_x0 + $x}]
  }
  if {$edge eq "north"} {
    set y [expr {$core_y1 - $height}]
  } else {
    set y $core_y0
  }
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]

  # The macro pins are 24 nm squares on M4, so we move each macro inward by
  # less than one M4 pitch to put them on tracks.
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} break
  }
  set pin_box [$iterm getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set off_track [expr {($pin_y - $m4_offset) % $m4_pitch}]
  if {$edge eq "north"} {
    set shift [expr {-$off_track}]
  } else {
    set shift [expr {($m4_pitch - $off_track) % $m4_pitch}]
  }
  set y [expr {$y + [ord::dbu_to_microns $shift]}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %-16s %8.3f %8.3f %s" $path [$master getName] $x $y $orientation]
}

# Ring channels
# Two 15 um channels per ring row carry the pins of both macros that face
# into them. Global placement keeps logic out of them so that the pin escapes
# stay open, while the repair buffers that the pins need may still go there.
foreach channel $ring_channels {
  lassign $channel x0 x1
  set x0 [expr {$core_x0 + $x0}]
  set x1 [expr {$core_x0 + $x1}]
  set south_top [expr {$core_y0 + $ring_height}]
  set north_bottom [expr {$core_y1 - $ring_height}]
  foreach span [list [list $core_y0 $south_top] [list $north_bottom $core_y1]] {
    lassign $span y0 y1
    set blockage [odb::dbBlockage_create $block \
      [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    $blockage setSoft
  }
}

# Taps and row ends
# Rows are cut 2 um around every macro, the keep-out that the check holds.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 \
  -halo_width_y 2

# Pins
source $flow_dir/pin_order.tcl
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
foreach group $pin_groups {
  lassign $group edge layer start pitch names
  set position $start
  foreach name $names {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus first last]} {
      set bits {}
      for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$bus\[$bit\]"
      }
    } else {
      set bits [list $name]
    }
    foreach bit $bits {
      switch $edge {
        west  { set location [list 0 $position] ; set size {0.24 0.024} }
        east  { set location [list $die_x1 $position] ; set size {0.24 0.024} }
        south { set location [list $position 0] ; set size {0.024 0.24} }
      }
      place_pin -pin_name $bit -layer $layer -location $location -pin_size $size -force_to_die_boundary
      set position [expr {$position + $pitch}]
    }
  }
}

# Every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

write_db $stage_dir/floorplan.odb.new
file rename -force $stage_dir/floorplan.odb.new $stage_dir/floorplan.odb
