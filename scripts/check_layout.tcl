# Outline, utilization and threshold mix of a layout database

source $::env(FLOW_DIR)/setup.tcl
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

proc box_of {rect} {
  return [list [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]]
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

# Database and band
set database $::env(CHECK_DB)
if {![file readable $database]} {
  error "cannot read $database"
}
lassign $::env(UTILIZATION_BAND) utilization_low utilization_high
if {![string is double -strict $utilization_low] || ![string is double -strict $utilization_high]} {
  error "UTILIZATION_BAND must be two percentages, not '$::env(UTILIZATION_BAND)'"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$database holds no block"
}
puts "database $database"

# Outline
set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set width [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
if {$width <= 0 || $height <= 0} {
  error "$database has no die area"
}
set corners [[[$block getDieAreaPolygon] getPoints] size]
result [[$block getDieAreaPolygon] isRect] outline_shape "die polygon of $corners points"

set ratio [expr {$width / $height}]
result [expr {abs($ratio / 1.5 - 1.0) <= 0.001 && $width > $height}] outline_aspect \
  [format "die %.3f x %.3f um, width:height %.4f (3:2 within 0.1%%, long side west to east)" $width $height $ratio]

# The plan places the die at the origin and the core one inset inside it.
source $flow_dir/floorplan_plan.tcl
set plan_die [list 0.0 0.0 $die_width $die_height]
set plan_core [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]
set plan_error 0.0
foreach actual [concat $die $core] planned [concat $plan_die $plan_core] {
  set plan_error [expr {max($plan_error, abs($actual - $planned))}]
}
result [expr {$plan_error <= 0.002}] outline_plan \
  [format "die %.3f x %.3f um, core %.3f %.3f %.3f %.3f, plan die %.3f x %.3f, largest difference %.3f um" \
  $width $height {*}$core $die_width $die_height $plan_error]

# Cells by kind
# Fill and decap cells are LEF class CORE SPACER and count nowhere. Taps
# count in the utilization but not in the threshold mix.
set macro_area 0.0
set cell_area 0.0
set vt_counts {L 0 R 0 SL 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [overlap [box_of [$inst getBBox]] $core]}]
    continue
  }
  if {$type eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {$type eq "CORE_WELLTAP"} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> tag]} {
    dict incr vt_counts $tag
  } else {
    dict incr unknown $name
  }
}

# Utilization
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set free_area [expr {$core_area - $macro_area}]
if {$cell_area <= 0 || $free_area <= 0} {
  error "no standard cells or no free core in $database"
}
set utilization [expr {100.0 * $cell_area / $free_area}]
result [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] utilization \
  [format "%.2f%% (cells and taps %.1f um2, core %.1f um2, macros %.1f um2; band %s%% to %s%%)" \
  $utilization $cell_area $core_area $macro_area $utilization_low $utilization_high]

# Threshold mix
set lvt [dict get $vt_counts L]
set rvt [dict get $vt_counts R]
set slvt [dict get $vt_counts SL]
set cell_count [expr {$lvt + $rvt + $slvt}]
if {[dict size $unknown]} {
  result 0 vt_classes "cells of no known threshold: $unknown"
}
if {$cell_count == 0} {
  error "no standard cells in $database"
}
set slvt_share [expr {100.0 * $slvt / $cell_count}]
result [expr {$slvt_share <= 35.0}] vt_mix \
  [format "SLVT %.2f%% of %d cells (at most 35%%), LVT %d, RVT %d, SLVT %d" $slvt_share $cell_count $lvt $rvt $slvt]

if {$failures} {
  puts "check_layout: $failures failed"
  exit 1
}
puts "check_layout: all passed"
