# Placed database against the floorplan and scan targets
# Run in openroad from the revision's build folder. With CHECK_FAULT set, one
# ring macro is turned and the rear activations moved before the checks.

set project_root [file normalize [file join [file dirname [info script]] ..]]
set failures 0

proc result {passed name figure} {
  global failures
  if {$passed} {
    puts "PASS $name $figure"
  } else {
    puts "FAIL $name $figure"
    incr failures
  }
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Area of the overlap of two boxes {x0 y0 x1 y1}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {$width * $height}]
}

proc box_of {rect} {
  return [list [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]]
}

read_db place.odb
set block [ord::get_db_block]
set core [box_of [$block getCoreArea]]
set die [box_of [$block getDieArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
puts [format "core %.3f %.3f %.3f %.3f, die %.3f x %.3f um" {*}$core [lindex $die 2] [lindex $die 3]]

# Macros and cells
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macros [string map {/ . \\ {}} [$inst getName]] $inst
  } else {
    lappend cells $inst
  }
}
set cell_boxes {}
foreach inst $cells {
  lappend cell_boxes [box_of [$inst getBBox]]
}

if {[info exists ::env(CHECK_FAULT)]} {
  set turned [dict get $macros u_front_ring.u_bank\[1\].u_sram.u_macro]
  lassign [$turned getLocation] x y
  $turned setPlacementStatus PLACED
  $turned setOrient MY
  $turned setLocation $x $y
  set moved [dict get $macros u_rear_stack.u_activations.u_macro]
  lassign [$moved getLocation] x y
  $moved setPlacementStatus PLACED
  $moved setLocation [expr {$x - [ord::microns_to_dbu 20.0]}] $y
  puts "fault: u_front_ring.u_bank\[1\] turned to MY, u_rear_stack.u_activations moved 20 um west"
}

# Plan's macro table, outline and regions
source $project_root/flow/floorplan_plan.tcl
result [expr {abs([lindex $die 2] - $die_width) < 1e-3 && abs([lindex $die 3] - $die_height) < 1e-3}] outline \
  [format "die %.3f x %.3f um, plan %.3f x %.3f (3:2)" [lindex $die 2] [lindex $die 3] $die_width $die_height]
result [expr {[dict size $macros] == [llength $macro_plan]}] macro_count "[dict size $macros] of [llength $macro_plan]"

# Macros sit within one M4 pitch of their core edge, on the plan's column
# within 0.5 um, fixed and inside the core.
set flush_tolerance 0.05
set macro_boxes {}
foreach row $macro_plan {
  lassign $row path reference x edge orientation
  if {![dict exists $macros $path]} {
    result 0 position "$path missing"
    continue
  }
  set inst [dict get $macros $path]
  set box [box_of [$inst getBBox]]
  dict set macro_boxes $path $box
  lassign $box x0 y0 x1 y1
  if {$reference eq "east"} {
    set x_error [expr {abs($core_x1 - $x - $x1)}]
    set x_limit [expr {$x == 0.0 ? $flush_tolerance : 0.5}]
  } else {
    set x_error [expr {abs($core_x0 + $x - $x0)}]
    set x_limit 0.5
  }
  if {$edge eq "north"} {
    set y_error [expr {$core_y1 - $y1}]
  } else {
    set y_error [expr {$y0 - $core_y0}]
  }
  set inside [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  result [expr {$x_error <= $x_limit && $y_error >= 0 && $y_error <= $flush_tolerance && $inside && $fixed}] position \
    [format "%s at %.3f %.3f, %.3f um off its column, %.3f um off the %s edge, %s" $path $x0 $y0 $x_error $y_error $edge [$inst getPlacementStatus]]
  result [expr {[$inst getOrient] eq $orientation}] orientation "$path [$inst getOrient], plan $orientation"
}

# No two macros overlap
set paths [dict keys $macro_boxes]
set overlaps 0
for {set i 0} {$i < [llength $paths]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $paths]} {incr j} {
    if {[overlap [dict get $macro_boxes [lindex $paths $i]] [dict get $macro_boxes [lindex $paths $j]]] > 0} {
      puts "  [lindex $paths $i] overlaps [lindex $paths $j]"
      incr overlaps
    }
  }
}
result [expr {$overlaps == 0}] macro_overlap "$overlaps pairs"

# Pin-face clearance
# All signal pins of these macros lie on one vertical edge. The strip of core
# in front of that edge, as tall as the macro, must be free of other macros
# for at least 14 um.
set clearance_limit 14.0
dict for {path inst} $macros {
  set box [dict get $macro_boxes $path]
  lassign $box x0 y0 x1 y1
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [box_of [$iterm getBBox]]
    lappend pin_x [expr {([lindex $pin 0] + [lindex $pin 2]) / 2}]
  }
  set west_pins [expr {[tcl::mathfunc::max {*}$pin_x] < ($x0 + $x1) / 2}]
  set east_pins [expr {[tcl::mathfunc::min {*}$pin_x] > ($x0 + $x1) / 2}]
  if {!$west_pins && !$east_pins} {
    result 0 clearance "$path has pins on both vertical edges"
    continue
  }
  if {$west_pins} {
    set face $x0
    set open [expr {$x0 - $core_x0}]
  } else {
    set face $x1
    set open [expr {$core_x1 - $x1}]
  }
  dict for {other other_box} $macro_boxes {
    if {$other eq $path} continue
    lassign $other_box ox0 oy0 ox1 oy1
    if {$oy1 <= $y0 || $oy0 >= $y1} continue
    if {$west_pins && $ox1 <= $face + 1e-6} {
      set open [expr {min($open, $face - $ox1)}]
    }
    if {$east_pins && $ox0 >= $face - 1e-6} {
      set open [expr {min($open, $ox0 - $face)}]
    }
  }
  result [expr {$open >= $clearance_limit}] clearance \
    [format "%s pins face %s, %.2f um open (at least %.1f)" $path [expr {$west_pins ? "west" : "east"}] $open $clearance_limit]
}

# Utilization and threshold mix
set macro_area 0.0
dict for {path box} $macro_boxes {
  set macro_area [expr {$macro_area + [overlap $box $core]}]
}
set cell_area 0.0
set cell_count 0
set slvt_count 0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match TAPCELL* [$master getName]]} continue
  incr cell_count
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
# The outline puts the final revision at 54% and the base near 50%.
if {$::env(REVISION) eq "final"} {
  set utilization_band {53.0 55.0}
} else {
  set utilization_band {49.0 53.0}
}
lassign $utilization_band utilization_low utilization_high
result [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] utilization \
  [format "%.1f%% (cells and taps %.0f um2, core %.0f um2, macros %.0f um2; %.0f%% to %.0f%%)" \
  $utilization $cell_area $core_area $macro_area $utilization_low $utilization_high]
set slvt_share [expr {100.0 * $slvt_count / max($cell_count, 1)}]
result [expr {$slvt_share <= 35.0}] slvt [format "%.1f%% of %d cells (at most 35%%)" $slvt_share $cell_count]

# Region densities
# Regions of the plan's region table in core coordinates, each a list of
# boxes. Density is cell area over the free area that the macros leave.
set density_limit 75.0
dict for {region boxes} $regions {
  set free 0.0
  set used 0.0
  foreach plan_box $boxes {
    lassign $plan_box x0 y0 x1 y1
    set box [list [expr {$core_x0 + $x0}] [expr {$core_y0 + $y0}] [expr {$core_x0 + $x1}] [expr {$core_y0 + $y1}]]
    set free [expr {$free + [overlap $box $core]}]
    dict for {path macro_box} $macro_boxes {
      set free [expr {$free - [overlap $box $macro_box]}]
    }
    foreach cell_box $cell_boxes {
      set used [expr {$used + [overlap $box $cell_box]}]
    }
  }
  set density [expr {100.0 * $used / $free}]
  result [expr {$density <= $density_limit}] density [format "%s %.1f%% of %.0f um2 (at most %.0f%%)" $region $density $free $density_limit]
}

# Keep-outs
# Rows are cut 2 um around every macro. The ring channels are soft blockages,
# which only buffers enter, so we hold them to half their area.
set halo 2.0
set intruders 0
dict for {path box} $macro_boxes {
  lassign $box x0 y0 x1 y1
  set keep_out [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  foreach cell_box $cell_boxes {
    if {[overlap $keep_out $cell_box] > 0} {
      incr intruders
    }
  }
}
result [expr {$intruders == 0}] keep_out "$intruders cells within $halo um of a macro"

set channels 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [box_of [$blockage getBBox]]
  set used 0.0
  foreach cell_box $cell_boxes {
    set used [expr {$used + [overlap $box $cell_box]}]
  }
  lassign $box x0 y0 x1 y1
  set density [expr {100.0 * $used / (($x1 - $x0) * ($y1 - $y0))}]
  result [expr {$density <= 50.0}] channel [format "%.1f %.1f to %.1f %.1f at %.1f%% (at most 50%%)" {*}$box $density]
  incr channels
}
result [expr {$channels == 4}] channel_count "$channels ring channels kept free of logic (4)"

# Pin sides, layers and positions
source $project_root/flow/pin_order.tcl
set expected_layer {west M4 east M4 south M5}
set placed_ports {}
set pin_misses 0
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
      lappend placed_ports $bit
      set bterm [$block findBTerm $bit]
      if {$bterm eq "NULL"} {
        incr pin_misses
        result 0 pin "$bit in the pin order is no port"
        continue
      }
      set pins [$bterm getBPins]
      if {[llength $pins] != 1} {
        incr pin_misses
        result 0 pin "$bit has [llength $pins] pins"
        continue
      }
      set shape [lindex [[lindex $pins 0] getBoxes] 0]
      lassign [box_of $shape] x0 y0 x1 y1
      set pin_layer [[$shape getTechLayer] getName]
      switch $edge {
        west  { set on_edge [expr {abs($x0 - [lindex $die 0]) < 1e-6}] ; set along [expr {($y0 + $y1) / 2}] }
        east  { set on_edge [expr {abs($x1 - [lindex $die 2]) < 1e-6}] ; set along [expr {($y0 + $y1) / 2}] }
        south { set on_edge [expr {abs($y0 - [lindex $die 1]) < 1e-6}] ; set along [expr {($x0 + $x1) / 2}] }
      }
      set offset [expr {abs($along - $position)}]
      if {!$on_edge || $pin_layer ne [dict get $expected_layer $edge] || $offset > 0.05} {
        incr pin_misses
        result 0 pin [format "%s on %s at %.3f, committed %s %s %.3f" $bit $pin_layer $along $edge [dict get $expected_layer $edge] $position]
      }
      set position [expr {$position + $pitch}]
    }
  }
}
set unordered {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed_ports} {
    lappend unordered [$bterm getName]
  }
}
result [expr {[llength $unordered] == 0}] pin_order "[llength $placed_ports] ports in the committed order, [llength $unordered] others ([lrange $unordered 0 4])"
result [expr {$pin_misses == 0}] pins "[expr {[llength $placed_ports] - $pin_misses}] of [llength $placed_ports] on their committed edge, layer and position"

# Scan chains
# Each chain is traced from scan_in[i] through buffers and inverters, SI to
# QN, to scan_out[i].
proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads [list flop $inst]
      }
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach load [next_loads [$output getNet]] {
            lappend loads $load
          }
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list port $bterm]
    }
  }
  return $loads
}

set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chain_lengths {}
set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set end ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set loads [next_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] == 1} {
      incr length
      set net [[[lindex $flops 0 1] findITerm QN] getNet]
    } elseif {[llength $flops] == 0 && [llength $ports] == 1} {
      set end [[lindex $ports 0 1] getName]
      break
    } else {
      set end "a fork to [llength $flops] flops and [llength $ports] ports"
      break
    }
  }
  lappend chain_lengths $length
  incr chained $length
  result [expr {$end eq "scan_out\[$chain\]"}] chain "scan_in\[$chain\] through $length flops to $end"
}
set shortest [tcl::mathfunc::min {*}$chain_lengths]
set longest [tcl::mathfunc::max {*}$chain_lengths]
result [expr {$chained == $scan_flops && $longest - $shortest <= 1}] chain_lengths \
  "16 chains of $shortest to $longest, $chained of $scan_flops scan flops"

# Routing layers
# The limits give the top signal layer. The flow must route no signal above
# it, and the block's supply pins sit on the top supply layer.
set limits [read [open $project_root/signoff/patch_classifier.limits.toml]]
regexp {top_layer = "(M\d)"} $limits -> top_layer
regexp {top_supply_layer = "(M\d)"} $limits -> top_supply_layer
set tech [ord::get_db_tech]
set max_level [$block getMaxRoutingLayer]
set max_layer [expr {$max_level > 0 ? [[$tech findRoutingLayer $max_level] getName] : "none"}]
result [expr {$max_layer eq $top_layer}] routing_layers "signals up to $max_layer (limit $top_layer)"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend supply_layers [[$shape getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result [expr {$supply_layers eq $top_supply_layer}] supply_pins "on $supply_layers (limit $top_supply_layer)"

if {$failures} {
  puts "check_placed: $failures failed"
  exit 1
}
puts "check_placed: all passed"
