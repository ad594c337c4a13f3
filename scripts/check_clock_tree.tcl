# Clock tree insertion and skew at one corner, in both modes

source $::env(FLOW_DIR)/setup.tcl
set failures 0

# Corner and report
set corner $::env(CHECK_CORNER)
switch $corner {
  slow { set libs $slow_libs }
  fast { set libs $fast_libs }
  default { error "CHECK_CORNER must be slow or fast, not '$corner'" }
}
set database $::env(CHECK_DB)
set report_file clock_tree_$corner.rpt
if {[info exists ::env(CHECK_REPORT)]} {
  set report_file $::env(CHECK_REPORT)
}
set report [open $report_file w]

proc say {line} {
  global report
  puts $line
  puts $report $line
}

proc result {passed name figure} {
  global failures
  if {$passed} {
    say "PASS $name $figure"
  } else {
    say "FAIL $name $figure"
    incr failures
  }
}

# Late arrival of the rising clk_core edge at a pin, in seconds, or empty
# when the edge does not reach the pin through the propagated tree
proc rise_arrival {pin} {
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ clk_core \^ \(clock prop\)} [$path tag]]} continue
      if {$latest eq "" || [$path arrival] > $latest} {
        set latest [$path arrival]
      }
    }
    $paths finish
  }
  return $latest
}

# Database
if {![file readable $database]} {
  error "cannot read $database"
}
foreach lib $libs {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$database holds no block"
}
say "database $database, corner $corner"

# Tree structure
# We walk the clock network from the port through buffers, inverters and
# clock gates. Without a tree the port net reaches the sinks itself.
set root_bterm [$block findBTerm clk_core]
if {$root_bterm eq "NULL" || [$root_bterm getNet] eq "NULL"} {
  error "no clk_core port net in $database"
}
set root_net [$root_bterm getNet]
set buffers 0
set gates 0
set sinks 0
set largest_fanout 0
set direct_loads 0
set nets [list $root_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  set net_sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set kind ""
    regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName] kind
    if {$kind ne ""} {
      if {$kind eq "ICG"} {
        incr gates
      } else {
        incr buffers
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } else {
      incr sinks
      incr net_sinks
    }
    if {$net eq $root_net && $kind ni {BUF HB INV CKINV}} {
      incr direct_loads
    }
  }
  set largest_fanout [expr {max($largest_fanout, $net_sinks)}]
}
result [expr {$buffers > 0 && $direct_loads == 0}] clock_tree \
  "$buffers buffers and inverters, $gates clock gates, $sinks sinks (at most $largest_fanout on one net),\
  $direct_loads gates or sinks on the clk_core port net"

# Parasitics
set spef ""
if {[info exists ::env(CHECK_SPEF)]} {
  set spef $::env(CHECK_SPEF)
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  if {![file readable $spef]} {
    error "cannot read $spef"
  }
  set parasitics spef
  say "parasitics: read from $spef"
} elseif {$routed && [grt::have_routes]} {
  set parasitics global_routing
  say "parasitics: estimated from the global routes (no SPEF given), clock wires on M5"
} else {
  set parasitics placement
  say "parasitics: estimated from placement[expr {$routed ? " on a routed database (no SPEF given)" : ""}], clock wires on M5"
}
say "arrival: late (max) arrival of the rising clk_core edge, with the late derate of the mode's SDC"

# SRAM clock pins
set sram_instances 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    incr sram_instances
  }
}

foreach mode {func scan_shift} {
  say ""
  say "mode $mode, corner $corner"

  # The second mode starts from empty constraints and parasitics.
  sta::clear_sta
  read_sdc $project_root/constraints/$mode.sdc
  set_propagated_clock [all_clocks]

  # With SE held high by case analysis, OpenSTA passes only the falling edge
  # through the ASAP7 clock gates, so the gated registers would lose their
  # rising clock. We leave scan_en free here. SE only selects among the
  # gate's falling arcs, and its rising arc is the same either way.
  if {$mode eq "scan_shift"} {
    unset_case_analysis [get_ports scan_en]
    say "note: scan_en left without case analysis, so that the clock gates pass the rising edge"
  }
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  if {$parasitics eq "spef"} {
    read_spef $spef

    # A SPEF that misses clock nets gives short arrivals, not an error.
    # Outputs that drive nothing, such as the tree's dummy loads, need none.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set unannotated {}
    foreach line [lrange [split [sta::redirect_string_end] \n] 1 end] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} continue
      if {$name eq "clk_core"} {
        lappend unannotated $name
        continue
      }
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || ![sta::is_clock $pin]} continue
      set net [$pin net]
      if {$net ne "NULL" && [llength [sta::net_load_pins $net]]} {
        lappend unannotated $name
      }
    }
    result [expr {[llength $unannotated] == 0}] spef_annotation \
      "$mode $corner [llength $unannotated] clock nets without parasitics ([lrange $unannotated 0 4])"
  } else {
    estimate_parasitics -$parasitics
  }
  sta::worst_slack_cmd max
  set clock [sta::find_clock clk_core]
  if {$clock eq "NULL"} {
    error "$mode.sdc defines no clk_core"
  }
  set edge_time [$clock time rise]

  # Arrivals in ps
  set registers {}
  set srams {}
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set cell [[$pin instance] cell]
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set latency [expr {($arrival - $edge_time) * 1e12}]
    if {[$cell name] in $sram_masters} {
      if {[string match */clk [get_full_name $pin]]} {
        dict set srams [get_full_name $pin] $latency
      }
    } else {
      dict set registers [get_full_name $pin] $latency
    }
  }
  result [expr {[llength $unclocked] == 0}] clocked \
    "$mode $corner [dict size $registers] register and [dict size $srams] SRAM clock pins with a propagated arrival,\
    [llength $unclocked] without ([lrange $unclocked 0 4])"
  result [expr {[dict size $srams] == $sram_instances}] sram_pins \
    "$mode $corner [dict size $srams] SRAM clock pins measured of $sram_instances SRAMs"
  if {[dict size $registers] == 0} {
    error "no register clock pin reached in $mode"
  }

  # Insertion, register skew and SRAM offsets
  set ranked [lsort -real -stride 2 -index 1 $registers]
  lassign [lrange $ranked 0 1] earliest_pin earliest
  lassign [lrange $ranked end-1 end] latest_pin latest
  set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
  say [format "registers %d: insertion min %.1f ps, mean %.1f ps, max %.1f ps" [dict size $registers] $earliest $mean $latest]
  lassign [lrange [lsort -real -stride 2 -index 1 [dict merge $registers $srams]] end-1 end] slowest_pin slowest
  result [expr {$slowest <= 400.0}] insertion [format "%s %s %.1f ps at %s (at most 400)" $mode $corner $slowest $slowest_pin]
  set skew [expr {$latest - $earliest}]
  result [expr {$skew <= 60.0}] skew [format "%s %s %.1f ps, from %s to %s (at most 60)" $mode $corner $skew $earliest_pin $latest_pin]
  dict for {pin latency} $srams {
    set offset [expr {$latency - $mean}]
    result [expr {abs($offset) <= 60.0}] sram_offset \
      [format "%s %s %s at %.1f ps, %+.1f ps from the register mean (within 60)" $mode $corner $pin $latency $offset]
  }
}

say ""
if {$failures} {
  say "check_clock_tree: $failures failed"
  close $report
  exit 1
}
say "check_clock_tree: all passed"
close $report
