# Scan flops in place of the functional ones
source $::env(FLOW_DIR)/setup.tcl

read_db $stage_dir/floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "port scan_en has no net"
}

# Swap DFFHQN for SDFH
# The two masters differ in pin count, which dbInst swapMaster refuses, so
# each flop is rebuilt under its own name and reconnected. SDFH keeps the
# output QN, so the functional logic sees no change. SI stays open until the
# chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop SDFH${drive}_ASAP7_75t_$vt for $name"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

# No flop left out
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
    lappend left "[$inst getName] ($master_name)"
  }
}
if {[llength $left]} {
  error "[llength $left] flops or latches without a scan twin: [lrange $left 0 9]"
}
if {$swapped == 0} {
  error "no flop was swapped"
}

write_db $stage_dir/scan.odb.new
file rename -force $stage_dir/scan.odb.new $stage_dir/scan.odb
