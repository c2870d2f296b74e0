# Clock tree and timing repair at both corners
source flow/corners.tcl
source flow/reports.tcl
source flow/clock_balance.tcl
source flow/scan_restitch.tcl
read_db $build/3_3_place.odb
read_sdc constraints/func.sdc
source flow/wire_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]

# Tree
# The platform estimates clock wires at 51 ohm/um, and the tree runs mostly on M5 with 19.
# The memory clock pins stay on the net, so the builder puts them on its macro tree and
# delays that tree to the registers' latency.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets
report_cts

# The builder's own wire repair stops at 151 um, which left leaves with 80 ps of slew at
# the typical corner. Wires of 40 um at most keep them near 40 ps.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 40

# The clock is propagated from here on.
set ::clock_tree_built 1
estimate_parasitics -placement
report_clock_arrivals clk

# Clock groups
# The builder puts the memories and the clock gates on its macro tree and balances them
# with delay buffers of about 20 ps. That left some memories 50 to 60 ps, and the
# registers behind some gates over 60 ps, off the registers' mean. Each memory clock pin,
# each gate's clock pin and the root of the ungated registers' tree is a group here. An
# early group gets buffers in front of its pin, and a late one is taken one level up its
# branch (a delay buffer that drove it alone goes).
proc clock_group {iterm} {
  global group_of_net
  set net [$iterm getNet]
  set key [$net getName]
  if {[info exists group_of_net($key)]} {
    return $group_of_net($key)
  }
  set group ""
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} continue
    set driver [$other getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master] || [string match clkbuf_regs_* [$driver getName]]} {
      set group [$driver getName]
    } elseif {[string match BUF* $master]} {
      set group [clock_group [$driver findITerm A]]
    }
  }
  set group_of_net($key) $group
  return $group
}

set gate_pins {}
foreach cell [get_cells -filter "ref_name =~ ICG*"] {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  dict set gate_pins [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
}
foreach cell [get_cells clkbuf_regs_*] {
  dict set gate_pins [get_full_name $cell] [get_pins -of_objects $cell -filter "lib_pin_name == A"]
}
set memory_pins {}
foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
  dict set memory_pins [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
}
set group_pins [dict merge $gate_pins $memory_pins]

set limit 15
set step 20.0
# Groups left early: the stage-3 window registers launch the window read path
# (u_window.s3_* to u_window_align.pred, worst class of runs R3 and R5), whose capture
# registers stand early, while the paths into them have over 400 ps of slack.
set early_kept {u_window.u_s3_gate.u_icg}
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set mean [dict get $means slow]
  array unset group_of_net
  set arrivals {}
  dict for {pin corners} $pins {
    set group [clock_group [sta::sta_to_db_pin $pin]]
    if {$group ne ""} {
      dict lappend arrivals $group [dict get $corners slow]
    }
  }
  dict for {group pin} $memory_pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict set arrivals $group [dict get $times $name slow]
  }

  # Late groups first, then the parasitics again, then early groups: insert_buffer on a
  # net whose pins changed since the last estimate stops with EST-0104.
  set moved 0
  set early {}
  dict for {group times} $arrivals {
    set offset [expr {([tcl::mathop::+ {*}$times] / [llength $times] - $mean) * 1e12}]
    set pin [dict get $group_pins $group]
    if {$offset < -$limit} {
      if {$group in $early_kept} {
        puts [format "Clock group %s at %+.1f ps: left early" $group $offset]
      } else {
        dict set early $group [list $pin $offset]
      }
    } elseif {$offset > $limit && [::clock_balance::move_up $pin]} {
      puts [format "Clock group %s at %+.1f ps: one level up" $group $offset]
      incr moved
    }
  }
  estimate_parasitics -placement
  dict for {group entry} $early {
    lassign $entry pin offset
    set count [expr {max(1, round(-$offset / $step))}]
    puts [format "Clock group %s at %+.1f ps: %d buffers" $group $offset $count]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [list $pin] -buffer_name clock_delay
    }
    incr moved
  }
  if {!$moved} break
}

# Memories one by one to within 10 ps at the slow corner, and registers on port paths
# that are still more than 20 ps off, since global routing moves them by up to 10 ps more.
set ::clock_balance::parasitics -placement
::clock_balance::balance clk [::clock_balance::memory_sinks] 10 20 BUFx12_ASAP7_75t_L 4
::clock_balance::balance clk [port_register_pins] 20 18 BUFx4_ASAP7_75t_L 4

# Scan chains leaf by leaf, then the buffers that the moves and the new chain order left
# without load go. No net is made after this in the session (EST-0104).
::scan_restitch::restitch 8
::clock_balance::remove_orphans
::scan_restitch::remove_orphans
::clock_balance::place_memory_drivers
detailed_placement
optimize_mirroring
global_connect
if {[check_placement -verbose] > 0} {
  utl::error FLW 41 "Placement is not legal after the clock tree."
}

estimate_parasitics -placement
report_design_area
report_clock_arrivals clk
report_port_registers clk
report_clock_skew
write_db $build/4_1_clock_tree.odb
