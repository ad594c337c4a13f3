# Clock tree, then timing repair at the slow and fast corners
source $::env(FLOW_DIR)/setup.tcl

# Corners
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $stage_dir/place.odb

# Constraints before the tree, with scan_en free as in placement
read_sdc $project_root/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_multicycle_path -setup 6 -from [get_ports scan_en]
set_multicycle_path -hold 5 -from [get_ports scan_en]

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# SRAM clock pins off the root
# Left on clk_core, the tree builder gives the 13 SRAMs a macro tree of their
# own that reaches them well before the registers, and every SRAM input then
# needs hold buffers. They are taken off here and hung on the register tree
# once it is built.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "sram clock pins taken off: [llength $sram_clock_pins]"

# Tree
# We build the trunk ourselves and leave the builder only the trees below each
# region tap and each clock gate. Left to itself, the builder buffered the
# ungated registers every 12 um from the root and reached them 80 ps after the
# gated ones.
set trunk_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set root_net [[$block findBTerm clk_core] getNet]

proc place_clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [ord::dbu_to_microns [expr {round($sum_x / $count)}]] [ord::dbu_to_microns [expr {round($sum_y / $count)}]]]
}

# Clock gates to the centre of their registers
# The builder moves each gate next to the root of the tree it builds below the
# gate, at the centre of the gate's registers. We move them there first, so
# that the gate feeders are placed for the final gate positions.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  lappend gated_nets [$net getName]
  set gate_fanout([$inst getName]) [expr {[llength [$net getITerms]] - 1}]
  set x_min 1e18
  set y_min 1e18
  set x_max -1e18
  set y_max -1e18
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [[$iterm getInst] getLocation] x y
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
  }
  $inst setLocation [expr {round(($x_min + $x_max) / 2)}] [expr {round(($y_min + $y_max) / 2)}]
}

# Registers by region, clock gates by fanout
# The die is cut into 4 columns and 2 rows. A gate above 200 registers has
# three or more levels below it and is fed from the half level, one of 64 or more
# from a buffer on the same net, and smaller gates from the quadrant level in
# groups of about 40 um.
set die [$block getDieArea]
set column_width [expr {[$die dx] / 4.0}]
set row_height [expr {[$die dy] / 2.0}]
foreach iterm [$root_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} continue
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set column [expr {min(3, int($x / $column_width))}]
  set row [expr {min(1, int($y / $row_height))}]
  set side [expr {$column / 2}]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    lappend region_sinks($column,$row) $iterm
  } elseif {$gate_fanout([$inst getName]) > 200} {
    lappend gate_group($side,$row,large) $iterm
  } elseif {$gate_fanout([$inst getName]) >= 64} {
    lappend gate_group($side,$row,medium) $iterm
  } else {
    set group_x [expr {int([ord::dbu_to_microns $x] / 40)}]
    set group_y [expr {int([ord::dbu_to_microns $y] / 40)}]
    lappend gate_group($side,$row,small,$group_x,$group_y) $iterm
  }
}

# Trunk
# Each tap sits at the centroid of its region's registers, and every branch
# point midway between its two children. The root buffer stands at the
# clk_core pin, east of the rear weight memory that covers the pin's column.
foreach key [array names region_sinks] {
  lassign [centroid $region_sinks($key)] tap_x($key) tap_y($key)
}
foreach side {0 1} {
  foreach row {0 1} {
    set west "[expr {2 * $side}],$row"
    set east "[expr {2 * $side + 1}],$row"
    set quad_x($side,$row) [expr {($tap_x($west) + $tap_x($east)) / 2}]
    set quad_y($side,$row) [expr {($tap_y($west) + $tap_y($east)) / 2}]
  }
  set half_x($side) [expr {($quad_x($side,0) + $quad_x($side,1)) / 2}]
  set half_y($side) [expr {($quad_y($side,0) + $quad_y($side,1)) / 2}]
}
set centre_y [expr {($half_y(0) + $half_y(1)) / 2}]

set pin_box [[$block findBTerm clk_core] getBBox]
set spine_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[ord::microns_to_dbu $spine_x] >= [$box xMin] && [ord::microns_to_dbu $spine_x] <= [$box xMax] && [$box yMin] < [ord::microns_to_dbu 5.0]} {
    set spine_x [expr {[ord::dbu_to_microns [$box xMax]] + 1.0}]
  }
}

set root_out [place_clock_buffer clkbuf_trunk_root $trunk_buffer $spine_x 1.5 $root_net]
set centre_out [place_clock_buffer clkbuf_trunk_centre $trunk_buffer $spine_x $centre_y $root_out]
set tap_nets {}
foreach side {0 1} {
  set half_out($side) [place_clock_buffer clkbuf_trunk_half$side $trunk_buffer $half_x($side) $half_y($side) $centre_out]
  foreach row {0 1} {
    set quad_out($side,$row) [place_clock_buffer clkbuf_trunk_quad$side$row $trunk_buffer $quad_x($side,$row) $quad_y($side,$row) $half_out($side)]
    foreach column [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
      set key $column,$row
      set tap_net [place_clock_buffer clkbuf_tap_${column}_$row $trunk_buffer $tap_x($key) $tap_y($key) $quad_out($side,$row)]
      foreach iterm $region_sinks($key) {
        $iterm disconnect
        $iterm connect $tap_net
      }
      lappend tap_nets [$tap_net getName]
    }
  }
}

# Clock gate branches
# The gates hang on branches of their own, each buffer beside its register
# twin, so that they load no tap and the path common with the registers stays
# long.
foreach side {0 1} {
  set large_out($side) [place_clock_buffer clkbuf_gate_large$side $trunk_buffer $half_x($side) $half_y($side) $centre_out]
  foreach row {0 1} {
    set small_out($side,$row) [place_clock_buffer clkbuf_gate_quad$side$row $trunk_buffer $quad_x($side,$row) $quad_y($side,$row) $half_out($side)]
  }
}
foreach key [lsort [array names gate_group]] {
  lassign [split $key ,] side row size
  lassign [centroid $gate_group($key)] x y
  switch $size {
    large { set feeder_net $large_out($side) }
    medium { set feeder_net [place_clock_buffer clkbuf_gate_[string map {, _} $key] $trunk_buffer $x $y $large_out($side)] }
    small { set feeder_net [place_clock_buffer clkbuf_gate_[string map {, _} $key] $trunk_buffer $x $y $small_out($side,$row)] }
  }
  foreach iterm $gate_group($key) {
    $iterm disconnect
    $iterm connect $feeder_net
  }
}

# Region and gated trees
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -clk_nets [join [concat $tap_nets $gated_nets]]

# SRAM clock pins on the register tree
# Each SRAM gets a buffer of the leaf size in front of its clock pin, driven
# from two levels above the nearest leaf buffer. Hung on a leaf net directly,
# the long stub made the SRAMs about 50 ps later than their neighbours, and
# one level up still 30 ps. An SRAM clocked a little early keeps the macros'
# 50 ps input hold within reach of the registers that drive them.
proc tree_leaves {root_net} {
  set leaves {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[string match SDF* [$master getName]]} {
        set has_register 1
      }
    }
    if {$has_register && $net ne $root_net} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set sram_index 0
foreach entry $sram_clock_pins {
  lassign $entry iterm root_name
  set sram [$iterm getInst]
  set leaves [tree_leaves [$block findNet $root_name]]
  if {![llength $leaves]} {
    error "no leaf net under $root_name for [$sram getName]"
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set leaf_driver NULL
  set best_distance 1e18
  foreach net $leaves {
    set driver [net_driver $net]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set leaf_driver $driver
      set best_distance $distance
    }
  }
  set parent_net [[$leaf_driver findITerm A] getNet]
  set parent_driver [net_driver $parent_net]
  if {$parent_driver ne "NULL" && [string match BUF* [[$parent_driver getMaster] getName]]} {
    set parent_net [[$parent_driver findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "clkbuf_sram_$sram_index"]
  set net [odb::dbNet_create $block "clknet_sram_$sram_index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # In front of the pin face, legalized below
  set box [$sram getBBox]
  if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMax] + [ord::microns_to_dbu 1.0]}]
  } else {
    set x [expr {[$box xMin] - [ord::microns_to_dbu 1.0] - [[$buffer getMaster] getWidth]}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "sram clock %s from %s, leaf buffer %.1f um away" [$sram getName] [$parent_net getName] \
    [ord::dbu_to_microns $best_distance]]
  incr sram_index
}

# Balancing
# The builder completes each region and each gated branch to its own depth, so
# their registers still arrive up to 80 ps apart. Delay buffers go ahead of
# the early taps and clock gates until every group's mean arrival at the slow
# corner is within half a buffer of the latest group's, and ahead of the SRAM
# buffers until the SRAMs arrive about 15 ps before the registers. Each round
# is measured on legal positions, since the stacked delay buffers spread out.
set_propagated_clock [all_clocks]
set delay_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_step 22.0
set delay_count 0

proc slow_arrival {iterm} {
  set inst [$iterm getInst]
  set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ clk_core \^ \(clock prop\)} [$path tag]]
        && ($latest eq "" || [$path arrival] > $latest)} {
      set latest [$path arrival]
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "no clk_core arrival at [$inst getName]"
  }
  return [expr {$latest * 1e12}]
}

proc tree_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match SDF* [$master getName]] || [$master isBlock]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc add_delay {iterm count} {
  global delay_buffer delay_count
  set block [ord::get_db_block]
  lassign [[$iterm getInst] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $delay_buffer clkdelay_$delay_count]
    set net [odb::dbNet_create $block clkdelay_${delay_count}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr delay_count
  }
}

set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend groups [list register [$inst findITerm CLK] [tree_sinks [[$inst findITerm GCLK] getNet]]]
  } elseif {[string match clkbuf_tap_* $name]} {
    set registers {}
    foreach iterm [tree_sinks [[$inst findITerm Y] getNet]] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend registers $iterm
      }
    }
    lappend groups [list register [$inst findITerm A] $registers]
  } elseif {[string match clkbuf_sram_* $name]} {
    lappend groups [list sram [$inst findITerm A] [tree_sinks [[$inst findITerm Y] getNet]]]
  }
}

for {set round 1} {$round <= 4} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set means {}
  set latest 0.0
  foreach group $groups {
    lassign $group kind input sinks
    set sum 0.0
    foreach iterm $sinks {
      set sum [expr {$sum + [slow_arrival $iterm]}]
    }
    set mean [expr {$sum / [llength $sinks]}]
    lappend means $mean
    if {$kind eq "register"} {
      set latest [expr {max($latest, $mean)}]
    }
  }
  if {$round == 1} {
    set target $latest
  }

  # SRAMs join from the second round, once the registers have moved.
  set added 0
  foreach group $groups mean $means {
    lassign $group kind input sinks
    if {$kind eq "register"} {
      set count [expr {int(floor(($target - $mean) / $delay_step + 0.3))}]
    } elseif {$round > 1} {
      set count [expr {int(floor(($target - 15.0 - $mean) / $delay_step + 0.3))}]
    } else {
      continue
    }
    if {$count > 0} {
      add_delay $input $count
      incr added $count
    }
  }
  puts [format "balancing round %d: latest group %.1f ps, target %.1f ps, %d delay buffers added" $round $latest $target $added]
  if {$added == 0} break
}

# Legal placement of the tree buffers
detailed_placement

# Constraints again with the tree built
# The port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $project_root/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_multicycle_path -setup 6 -from [get_ports scan_en]
set_multicycle_path -hold 5 -from [get_ports scan_en]
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew -setup -corner slow -digits 1
report_clock_skew -hold -corner fast -digits 1

# Timing repair
# Setup at the slow corner first, then hold at both with a small margin over
# the 8 ps uncertainty, since estimated parasitics read a little optimistic.
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 4 -max_buffer_percent 30
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
report_clock_skew -setup -corner slow -digits 1
report_clock_skew -hold -corner fast -digits 1

write_db $stage_dir/cts.odb.new
file rename -force $stage_dir/cts.odb.new $stage_dir/cts.odb
