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
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets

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
