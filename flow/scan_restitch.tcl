# Scan chains in clock-leaf order
#
# The chains are stitched by location before the tree exists, so neighbours on a chain
# often hang on different leaves of the tree, up to 100 ps apart, and each such shift
# path then needs hold buffers. Once the tree is built, each chain keeps its flops (and
# so its length and its band of the core) but takes them leaf by leaf, visiting the
# leaves depth first along the tree, and the flops of a leaf nearest first.
# Buffers that served only the old shift connections are left with no load and are
# listed for removal.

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

  # Nets from the clock root down to a leaf net, through buffers, inverters and gates
  proc ancestry {net} {
    set path [list [$net getName]]
    while {1} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} break
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set input [[$driver findITerm CLK] getNet]
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        set input [[$driver findITerm A] getNet]
      } else {
        break
      }
      if {$input eq "NULL"} break
      set net $input
      set path [linsert $path 0 [$net getName]]
    }
    return $path
  }

  # Depth-first order of the leaves
  # Neighbouring leaves on a chain then share the deepest clock buffer they can, which is
  # what the common path pessimism removal credits. Siblings go latest first, so a shift
  # path runs from a later clock to an earlier one.
  # The chain keeps its first and last flop, which the scan ports reach and which the
  # clock balancing has already brought to the mean. The subtree that holds the first
  # goes first and the one that holds the last goes last, where the two part.
  proc visit {node} {
    upvar 1 children children arrival arrival first first last last leaves leaves
    if {![info exists children($node)]} {
      return [list $node]
    }

    # A clock net can drive flops and further buffers, and its own flops come first.
    set order {}
    if {[dict exists $leaves $node]} {
      lappend order $node
    }
    set ranked {}
    foreach child $children($node) {
      set key $arrival($child)
      if {[info exists first($child)]} {
        set key Inf
      } elseif {[info exists last($child)]} {
        set key -Inf
      }
      lappend ranked [list $key $child]
    }
    foreach entry [lsort -real -decreasing -index 0 [lsort -index 1 $ranked]] {
      lappend order {*}[visit [lindex $entry 1]]
    }
    return $order
  }

  proc leaf_order {flops} {
    variable paths
    variable clock_pins
    set leaves {}
    foreach flop $flops {
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    array set children {}
    array set sum {}
    array set count {}
    dict for {leaf members} $leaves {
      set path [dict get $paths $leaf]
      set pin [dict get $clock_pins [[lindex $members 0] getName]]
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict size $times]} {
        utl::error FLW 92 "[get_full_name $pin] has no clock arrival."
      }
      set time [lindex [dict values [lindex [dict values $times] 0]] 0]
      set parent ""
      foreach node $path {
        if {![info exists count($node)]} {
          set count($node) 0
          set sum($node) 0.0
          if {$parent ne ""} {
            lappend children($parent) $node
          }
        }
        incr count($node)
        set sum($node) [expr {$sum($node) + $time}]
        set parent $node
      }
    }
    array set arrival {}
    foreach node [array names count] {
      set arrival($node) [expr {$sum($node) / $count($node)}]
    }
    set first_flop [lindex $flops 0]
    set last_flop [lindex $flops end]
    array set first {}
    array set last {}
    foreach node [dict get $paths [[[$first_flop findITerm CLK] getNet] getName]] {
      set first($node) 1
    }
    foreach node [dict get $paths [[[$last_flop findITerm CLK] getNet] getName]] {
      if {![info exists first($node)]} {
        set last($node) 1
      }
    }
    set roots {}
    dict for {leaf members} $leaves {
      lappend roots [lindex [dict get $paths $leaf] 0]
    }
    set order [list $first_flop]
    set last_walked $first_flop
    foreach root [lsort -unique $roots] {
      foreach leaf [visit $root] {
        set members [lsearch -all -inline -not -exact [dict get $leaves $leaf] $first_flop]
        set members [lsearch -all -inline -not -exact $members $last_flop]
        if {![llength $members]} continue
        set members [nearest_walk $members $last_walked]
        lappend order {*}$members
        set last_walked [lindex $members end]
      }
    }
    if {$last_flop ne $first_flop} {
      lappend order $last_flop
    }
    if {[llength $order] != [llength $flops] || [llength [lsort -unique $order]] != [llength $flops]} {
      utl::error FLW 94 "The restitch ordered [llength $order] flops of a chain of [llength $flops]."
    }
    return $order
  }

  # The flops of one leaf, each next the nearest to the last, from the previous leaf's end
  proc nearest_walk {flops last} {
    if {$last eq ""} {
      set last [lindex $flops 0]
    }
    set walk {}
    while {[llength $flops]} {
      set best 0
      set shortest Inf
      for {set index 0} {$index < [llength $flops]} {incr index} {
        set distance [hop $last [lindex $flops $index]]
        if {$distance < $shortest} {
          set shortest $distance
          set best $index
        }
      }
      set last [lindex $flops $best]
      lappend walk $last
      set flops [lreplace $flops $best $best]
    }
    return $walk
  }

  # Shared clock nets of two leaves, and the hop between two flops in um
  proc common_depth {first second} {
    variable paths
    set depth 0
    foreach a [dict get $paths $first] b [dict get $paths $second] {
      if {$a ne $b} break
      incr depth
    }
    return $depth
  }

  proc hop {from to} {
    lassign [$from getLocation] x0 y0
    lassign [$to getLocation] x1 y1
    return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  }

  proc chain_figures {flops} {
    set changes 0
    set depths {}
    set length 0.0
    set previous ""
    foreach flop $flops {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {$previous ne ""} {
        set length [expr {$length + [hop $previous_flop $flop]}]
        if {$leaf ne $previous} {
          incr changes
          lappend depths [common_depth $previous $leaf]
        }
      }
      set previous $leaf
      set previous_flop $flop
    }
    return [list $changes $depths $length]
  }

  proc restitch {chains} {
    variable orphans
    variable paths
    set block [ord::get_db_block]
    variable clock_pins
    sta::worst_slack_cmd max
    set clock_pins {}
    foreach pin [sta::all_registers -clock_pins] {
      dict set clock_pins [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
    }
    set paths {}
    foreach flop [$block getInsts] {
      if {![is_scan_flop $flop]} continue
      set leaf [[$flop findITerm CLK] getNet]
      if {![dict exists $paths [$leaf getName]]} {
        dict set paths [$leaf getName] [ancestry $leaf]
      }
    }
    set totals {before {0 {} 0.0} after {0 {} 0.0}}
    for {set index 0} {$index < $chains} {incr index} {
      lassign [chain $block $index] scan_in_buffer flops scan_out_buffer
      set ordered [leaf_order $flops]
      foreach {side list} [list before $flops after $ordered] {
        lassign [dict get $totals $side] changes depths length
        lassign [chain_figures $list] more deeper longer
        dict set totals $side [list [expr {$changes + $more}] [concat $depths $deeper] [expr {$length + $longer}]]
      }
      set previous [[$scan_in_buffer findITerm Y] getNet]
      foreach flop $ordered {
        set si [$flop findITerm SI]
        set old [$si getNet]
        if {$old ne $previous} {
          $si disconnect
          $si connect $previous
        }
        set previous [[$flop findITerm QN] getNet]
      }
      set a [$scan_out_buffer findITerm A]
      if {[$a getNet] ne $previous} {
        $a disconnect
        $a connect $previous
      }
      puts "Chain $index: [llength $ordered] flops"
    }
    dict for {side figures} $totals {
      lassign $figures changes depths length
      set histogram {}
      foreach depth [lsort -integer $depths] {
        dict incr histogram $depth
      }
      set mean [expr {[llength $depths] ? [tcl::mathop::+ {*}$depths] / double([llength $depths]) : 0}]
      puts [format "Leaf changes %s the restitch: %d, common clock nets per change %.2f on average (%s), flop to flop %.0f um" \
        $side $changes $mean [join [lmap {depth number} $histogram {string cat $depth: $number}] { }] $length]
    }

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
