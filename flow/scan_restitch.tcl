# Scan chains in clock-leaf order
#
# The chains are stitched by location before the tree exists, so neighbours on a chain
# often hang on different leaves of the tree, up to 100 ps apart, and each such shift
# path then needs hold buffers. Once the tree is built, each chain keeps its flops (and
# so its length and its band of the core) but takes them leaf by leaf: the leaves in the
# order in which the chain first reaches them, and the flops of a leaf in their order on
# the chain. Buffers that served only the old shift connections are left with no load
# and are listed for removal.

namespace eval scan_restitch {
  variable orphans {}

  proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
  }

  proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
  }

  # The one SI pin (or the scan-out buffer's input) that a net reaches through buffers.
  proc next_stop {net scan_out_buffer} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
      set pending [lassign $pending current]
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_scan_flop $inst]} {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
          }
        } elseif {$inst eq $scan_out_buffer} {
          lappend found $iterm
        } elseif {[is_buffer $inst]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend pending $out
          }
        }
      }
    }
    if {[llength $found] != 1} {
      utl::error FLW 90 "A scan net reaches [llength $found] scan inputs, not one."
    }
    return [lindex $found 0]
  }

  proc chain {block index} {
    # The port buffers are the ones that drive or take the scan ports' nets.
    set scan_in_buffer NULL
    foreach iterm [[[$block findBTerm "scan_in\[$index\]"] getNet] getITerms] {
      set scan_in_buffer [$iterm getInst]
    }
    set scan_out_buffer NULL
    foreach iterm [[[$block findBTerm "scan_out\[$index\]"] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set scan_out_buffer [$iterm getInst]
      }
    }
    if {$scan_in_buffer eq "NULL" || $scan_out_buffer eq "NULL"
        || ![is_buffer $scan_in_buffer] || ![is_buffer $scan_out_buffer]} {
      utl::error FLW 91 "Chain $index has no port buffers."
    }
    set flops {}
    set net [[$scan_in_buffer findITerm Y] getNet]
    while {1} {
      set stop [next_stop $net $scan_out_buffer]
      if {[$stop getInst] eq $scan_out_buffer} break
      set flop [$stop getInst]
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    }
    return [list $scan_in_buffer $flops $scan_out_buffer]
  }

  proc leaf_order {flops} {
    set leaves {}
    foreach flop $flops {
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set order {}
    dict for {leaf members} $leaves {
      lappend order {*}$members
    }
    return $order
  }

  proc restitch {chains} {
    variable orphans
    set block [ord::get_db_block]
    set before 0
    set after 0
    for {set index 0} {$index < $chains} {incr index} {
      lassign [chain $block $index] scan_in_buffer flops scan_out_buffer
      set ordered [leaf_order $flops]
      set previous [[$scan_in_buffer findITerm Y] getNet]
      set leaf ""
      foreach flop $flops {
        set this [[[$flop findITerm CLK] getNet] getName]
        if {$this ne $leaf} { incr before }
        set leaf $this
      }
      set leaf ""
      foreach flop $ordered {
        set si [$flop findITerm SI]
        set old [$si getNet]
        if {$old ne $previous} {
          $si disconnect
          $si connect $previous
          lappend touched $old
        }
        set this [[[$flop findITerm CLK] getNet] getName]
        if {$this ne $leaf} { incr after }
        set leaf $this
        set previous [[$flop findITerm QN] getNet]
      }
      set a [$scan_out_buffer findITerm A]
      if {[$a getNet] ne $previous} {
        lappend touched [$a getNet]
        $a disconnect
        $a connect $previous
      }
      puts "Chain $index: [llength $ordered] flops"
    }
    puts "Leaf changes along the chains: $before before, $after after"

    # Buffers whose output now drives nothing, followed up through buffer chains
    set changed 1
    while {$changed} {
      set changed 0
      foreach inst [$block getInsts] {
        if {![is_buffer $inst] || [lsearch -exact $orphans [$inst getName]] >= 0} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} continue
        set loads 0
        foreach iterm [$out getITerms] {
          if {![$iterm isOutputSignal] && [lsearch -exact $orphans [[$iterm getInst] getName]] < 0} {
            incr loads
          }
        }
        if {$loads == 0 && [llength [$out getBTerms]] == 0 && [[$inst findITerm A] getNet] ne "NULL"} {
          lappend orphans [$inst getName]
          set changed 1
        }
      }
    }
    puts "Buffers left without load: [llength $orphans]"
  }

  # Removes them; only after the session's last new net (EST-0104).
  proc remove_orphans {} {
    variable orphans
    set block [ord::get_db_block]
    foreach name $orphans {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        # a clock buffer that the clock balancing removed already
        continue
      }
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    set orphans {}
  }
}
