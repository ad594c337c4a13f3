# Scan chains stitched by placement
# The die is cut into 16 columns of equal flop count, west to east. Each chain
# climbs the west half of its column and comes back down the east half, so it
# starts and ends near the scan pins on the south edge. SDFH has only QN, so
# the shifted data inverts at every flop.

set chain_count 16
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "only $flop_count scan flops for $chain_count chains"
}
set flops [lsort -integer -index 1 [lsort -integer -index 2 $flops]]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set column [lrange $flops $first $last]
  set middle [expr {[llength $column] / 2}]
  set climb [lsort -integer -index 2 [lrange $column 0 [expr {$middle - 1}]]]
  set descend [lsort -integer -decreasing -index 2 [lrange $column $middle end]]
  set order [concat $climb $descend]

  # Chain input
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }

  # Flops in order, each SI from the QN before it
  foreach entry $order {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      $output connect $previous
    }
  }

  # Chain output, in place of the tie that held it low
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  puts "scan chain $chain: [llength $order] flops"
}
