# Flat timing of the four copies in the trial top, against the block timed alone
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
# One corner a session: with several corners loaded, OpenSTA mixes them in places.
set corner $::env(CORNER)
set tag [dict get {slow SS fast FF} $corner]
# The committed views unless FLAT_VIEWS names another folder of them
set views_folder [expr {[info exists ::env(FLAT_VIEWS)] && $::env(FLAT_VIEWS) ne "" ? $::env(FLAT_VIEWS) : "views"}]
set view $views_folder/skip_engine_$corner.lib
set folder $build/flat
file mkdir $folder
set top_netlist $build/integration/trial_top_timing.v
set top_spef $build/integration/trial_top_timing.spef
# The final layout may lie in another build folder than the trial top.
set layout [expr {[info exists ::env(LAYOUT)] && $::env(LAYOUT) ne "" ? $::env(LAYOUT) : $build}]
set block_netlist $layout/final.v
set block_spef $layout/views/skip_engine.spef
set copies {u_engine_0 u_engine_1 u_engine_2 u_engine_3}
set registered u_engine_0
# A copy named in SKIP_SPEF goes without its SPEF, which must fail the run.
set skipped [expr {[info exists ::env(SKIP_SPEF)] ? $::env(SKIP_SPEF) : ""}]
set failures {}
set sta_crpr_enabled 1

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc finish {} {
  global failures corner
  if {[llength $failures] > 0} {
    puts "Flat timing at $corner: FAIL ([llength $failures] failures)"
    exit 1
  }
  puts "Flat timing at $corner: PASS"
  exit 0
}

foreach file [list $top_netlist $top_spef $block_netlist $block_spef $view] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
if {[llength $failures] > 0} {
  finish
}
if {[info exists ::env(THREADS)]} {
  sta::set_thread_count [expr {min($::env(THREADS), 4)}]
}

# Libraries
# The memories have one typical view, which both corners read.
suppress_msg 1212
foreach flavour {LVT RVT SLVT} {
  foreach {group issue} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_$issue
  }
}
foreach memory {fakeram_256x64 fakeram7_2048x39} {
  read_liberty $platform/lib/NLDM/$memory.lib
}

# Report readers
# Every line of a report read here must be one the reader knows, or the run fails.
proc capture {args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $text
}

# Drivers without a net or without a load, such as the capture registers' QN, are not
# counted.
proc check_annotation {label file} {
  set text [capture report_parasitic_annotation -report_unannotated]
  set counts {}
  set drivers {}
  set kind ""
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      dict set counts $kind $count
      dict set drivers $kind {}
    } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
      dict lappend drivers $kind $name
    } elseif {$kind eq "partially unannotated" && [regexp {^  (\S+)$} $line]} {
    } elseif {[string trim $line] ne ""} {
      fail "$label: unexpected line in the annotation report: $line"
    }
  }
  set stream [open $file w]
  puts -nonewline $stream $text
  close $stream
  set found {}
  foreach kind {unannotated {partially unannotated}} {
    if {![dict exists $counts $kind]} {
      fail "$label: the annotation report gives no count of $kind drivers"
      continue
    }
    set names [dict get $drivers $kind]
    if {[llength $names] != [dict get $counts $kind]} {
      fail "$label: the annotation report counts [dict get $counts $kind] $kind drivers and lists [llength $names]"
    }
    set netted {}
    foreach name $names {
      set pin [get_pins -quiet $name]
      set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
      if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend netted $name
      }
    }
    if {[llength $netted] > 0} {
      fail "$label: [llength $netted] $kind drivers, among them [lrange $netted 0 4] (see $file)"
    }
    lappend found [llength $netted]
  }
  puts "Annotation of $label: [join $found { and }] unannotated and partially unannotated nets"
}

# Worst slack of each endpoint in one path group, as {endpoint slack}
proc endpoint_slacks {label group delay} {
  set text [capture report_checks -path_group $group -path_delay $delay \
    -group_path_count 10000000 -endpoint_path_count 1 -format end -no_line_splits]
  set slacks {}
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} continue
    switch -regexp -matchvar match -- $line {
      {^(min_delay/hold|max_delay/setup) group (\S+)$} {
        if {[lindex $match 2] ne $group} {
          fail "$label: report of group $group gives group [lindex $match 2]"
        }
      }
      {^\s+Required\s+Actual$} - {^Endpoint\s+Delay\s+Delay\s+Slack$} - {^-+$} {}
      {^No paths found\.$} {}
      {^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$} {
        dict set slacks [lindex $match 1] [lindex $match 5]
      }
      default {
        fail "$label: unexpected line in the endpoint report: $line"
      }
    }
  }
  return $slacks
}

# Start, slack and clock reconvergence credit of the worst path to one endpoint
proc path_detail {label group delay endpoint} {
  set text [capture report_checks -path_group $group -path_delay $delay \
    -to [get_pins $endpoint] -format full_clock_expanded -no_line_splits]
  set detail [dict create start "" slack "" credit 0.0]
  set phrases {
    {^clock \S+ \((rise|fall) edge\)$} {^clock source latency$} {^clock network delay \((propagated|ideal)\)$}
    {^clock reconvergence pessimism$} {^clock uncertainty$} {^library (hold|setup) time$}
    {^data (arrival|required) time$} {^input external delay$} {^output external delay$}
    {^(clock gating|recovery|removal) (hold|setup|time)( time)?$}
  }
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      dict set detail start $start
    } elseif {[regexp {^(Endpoint|Path Group|Path Type): } $line]} {
    } elseif {[regexp {^\s+Delay\s+Time\s+Description$} $line] || [regexp {^-+$} $line]} {
    } elseif {[regexp {^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
      dict set detail slack $slack
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism$} $line -> credit]} {
      dict set detail credit $credit
    } elseif {[regexp {^\s*(?:(-?[\d.]+)\s+)?(-?[\d.]+)\s+(?:[v^] \S+ \(\S+\)|(.+))$} $line -> delay time phrase]} {
      if {$phrase ne ""} {
        set known 0
        foreach pattern $phrases {
          if {[regexp $pattern $phrase]} {
            set known 1
          }
        }
        if {!$known} {
          fail "$label: unexpected line in the path report: $line"
        }
      }
    } else {
      fail "$label: unexpected line in the path report: $line"
    }
  }
  if {[dict get $detail start] eq "" || [dict get $detail slack] eq ""} {
    fail "$label: no path to $endpoint in group $group"
  }
  return $detail
}

proc clock_at {pin} {
  list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_property $pin slew_max]
}

# Designs
proc link_alone {mode} {
  global block_netlist block_spef
  read_verilog $block_netlist
  link_design skip_engine
  read_spef $block_spef
  check_annotation "skip_engine alone" $::folder/annotation_alone_$::corner.txt
  set ::clock_tree_built 1
  # The SDC helpers keep, by pin, the input delays set with a reference pin. A new link
  # makes new pins, which may reuse the old addresses, so that record starts afresh.
  if {[namespace exists ::clock_arrival]} {
    set ::clock_arrival::referenced {}
  }
  source constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  group_path -name input_paths -from [delete_from_list [all_inputs] [get_ports clk]]
  group_path -name output_paths -to [all_outputs]
}

proc top_constraints {} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
  set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_2048x39}]
  set_timing_derate -early -cell_delay 0.90 $memories
  set_timing_derate -late -cell_delay 1.10 $memories
  group_path -name input_paths -from [get_cells launch_*]
  group_path -name output_paths -to [get_cells capture_*]
}

# A clock made again under its name replaces the old one, so the top changes mode without
# another link.
proc top_mode {mode} {
  create_clock -name clk -period [dict get {func 937.5 shift 10000} $mode] [get_ports clk]
  set_clock_uncertainty -setup 30 [get_clocks clk]
  set_clock_uncertainty -hold 10 [get_clocks clk]
  set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en_*]
  set_propagated_clock [all_clocks]
}

proc link_flat {} {
  global block_netlist top_netlist top_spef block_spef copies skipped
  read_verilog $block_netlist
  read_verilog $top_netlist
  link_design trial_top
  set found [lmap cell [get_cells -filter "ref_name == skip_engine" *] {get_full_name $cell}]
  if {[lsort $found] ne [lsort $copies]} {
    fail "the top holds the copies [lsort $found], not $copies"
  }
  read_spef $top_spef
  foreach name $copies {
    if {$name eq $skipped} {
      fail "$name: its SPEF is not read"
      continue
    }
    read_spef -path $name $block_spef
  }
  check_annotation "the flat top" $::folder/annotation_flat_$::corner.txt
  top_constraints
}

# Path classes
proc class_check {label} {
  foreach group {clk input_paths output_paths} {
    foreach delay {min max} {
      set text [capture report_checks -path_group $group -path_delay $delay -format end]
      if {![regexp -line {^\S+ \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+ \((MET|VIOLATED)\)$} $text]} {
        fail "$label: no $delay path in group $group"
      }
    }
  }
}

# Alone, as sign-off times it
set modes {func shift}
set port_flat {}
set start [clock seconds]
if {[catch {
  foreach mode $modes {
    set mode_start [clock seconds]
    link_alone $mode
    class_check "skip_engine alone, $mode"
    set alone_loads {}
    foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
      lappend alone_loads [get_full_name $pin]
    }
    foreach pin $alone_loads {
      dict set alone_clock $mode $pin [clock_at [get_pins $pin]]
    }
    foreach delay {min max} {
      set alone($mode,$delay) [endpoint_slacks "alone $mode $delay" clk $delay]
    }
    puts [format "Alone %s %s: %d hold and %d setup endpoints, registers' mean clock %.1f ps after clk, %d s" \
      $corner $mode [dict size $alone($mode,min)] [dict size $alone($mode,max)] [mean_clock_arrival clk] \
      [expr {[clock seconds] - $mode_start}]]
  }

  # Flat, both modes on one link
  set link_start [clock seconds]
  link_flat
  puts "Flat link and parasitics at $corner: [expr {[clock seconds] - $link_start}] s"
  foreach mode $modes {
    set mode_start [clock seconds]
    top_mode $mode
    class_check "flat top, $mode"
    foreach delay {min max} {
      set flat($delay) [endpoint_slacks "flat $mode $delay" clk $delay]
    }

    # Clock at each copy's clk pin, read at the latest of the pins that the port's net
    # loads inside the copy
    foreach name $copies {
      set latest ""
      foreach pin $alone_loads {
        set times [clock_at [get_pins $name/$pin]]
        if {$latest eq "" || [lindex $times 1] > [lindex $latest 2]} {
          set latest [list $pin {*}$times]
        }
      }
      lassign $latest pin early late slew
      lassign [dict get $alone_clock $mode $pin] alone_early alone_late alone_slew
      puts [format "Clock %s %s %s at %s (%d loads of clk): latency %.1f to %.1f ps, slew %.1f ps; alone %.1f to %.1f ps, slew %.1f ps" \
        $corner $mode $name $pin [llength $alone_loads] $early $late $slew $alone_early $alone_late $alone_slew]
    }

    # Port registers against the copy's registers
    set copy_times {}
    set port_times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
      set time [expr {[lindex [dict values $corners] 0] * 1e12}]
      set name [get_full_name $pin]
      if {[string match $registered/* $name]} {
        lappend copy_times $time
      } elseif {[regexp {^(launch|capture)_} $name]} {
        lappend port_times $time
      }
    }
    set copy_mean [expr {[tcl::mathop::+ {*}$copy_times] / [llength $copy_times]}]
    set port_mean [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]
    puts [format "Balance %s %s: %s registers' mean clock %.1f ps, port registers' %.1f ps (%+.1f ps), %d and %d registers" \
      $corner $mode $registered $copy_mean $port_mean [expr {$port_mean - $copy_mean}] [llength $copy_times] [llength $port_times]]

    # Port paths of the registered copy, for the views
    if {$mode eq "func"} {
      foreach cell [get_cells {launch_* capture_*}] {
        set name [get_full_name $cell]
        set pin [get_pins $name/[expr {[string match launch_* $name] ? "QN" : "D"}]]
        dict set port_flat $name [list [get_property $pin slack_min] [get_property $pin slack_max]]
      }
    }

    # Differences endpoint by endpoint
    foreach delay {min max} {
      set check [dict get {min hold max setup} $delay]
      set stream [open $folder/${corner}_${mode}_$check.txt w]
      puts $stream "# endpoint flat_slack alone_slack flat_minus_alone (ps)"
      foreach name $copies {
        set compared 0
        set missing 0
        set over {1 0 2 0 5 0}
        set least ""
        dict for {endpoint alone_slack} $alone($mode,$delay) {
          if {![dict exists $flat($delay) $name/$endpoint]} {
            incr missing
            continue
          }
          set flat_slack [dict get $flat($delay) $name/$endpoint]
          set difference [expr {$flat_slack - $alone_slack}]
          puts $stream [format "%s/%s %.2f %.2f %+.2f" $name $endpoint $flat_slack $alone_slack $difference]
          incr compared
          foreach limit {1 2 5} {
            if {$difference < -$limit} {
              dict incr over $limit
            }
          }
          if {$least eq "" || $difference < [lindex $least 0]} {
            set least [list $difference $endpoint $flat_slack $alone_slack]
          }
        }
        set extra [expr {[dict size [dict filter $flat($delay) key $name/*]] - $compared}]
        if {$compared == 0} {
          fail "$name $mode $check: no endpoint inside the copy to compare"
          continue
        }
        if {$missing > 0 || $extra > 0} {
          fail "$name $mode $check: $missing endpoints timed alone and not flat, $extra flat and not alone"
        }
        lassign $least difference endpoint flat_slack alone_slack
        set detail [path_detail "flat $mode" clk $delay $name/$endpoint]
        dict set worst $mode $name $delay [list $difference $endpoint $flat_slack $alone_slack \
          [dict get $detail start] [dict get $detail credit] [dict get $detail slack]]
        puts [format "Endpoints %s %s %s %s: %d compared, losing over 1 ps %d, over 2 ps %d, over 5 ps %d" \
          $corner $mode $name $check $compared [dict get $over 1] [dict get $over 2] [dict get $over 5]]
      }
      close $stream
    }
    puts "Flat mode $mode at $corner: [expr {[clock seconds] - $mode_start}] s"
  }

  # Worst paths timed alone again
  foreach mode $modes {
    link_alone $mode
    dict for {name delays} [dict get $worst $mode] {
      dict for {delay entry} $delays {
        lassign $entry difference endpoint flat_slack alone_slack flat_start flat_credit flat_path_slack
        set detail [path_detail "alone $mode" clk $delay $endpoint]
        set check [dict get {min hold max setup} $delay]
        puts [format "Worst %s %s %s %s: %+.2f ps at %s, flat %.2f ps from %s (CRPR %.2f ps), alone %.2f ps from %s (CRPR %.2f ps)" \
          $corner $mode $name $check $difference $endpoint $flat_slack [string map [list $name/ {}] $flat_start] \
          [expr {abs($flat_credit)}] $alone_slack [dict get $detail start] [expr {abs([dict get $detail credit])}]]
        if {abs($flat_path_slack - $flat_slack) > 0.01 || abs([dict get $detail slack] - $alone_slack) > 0.01} {
          fail "$name $mode $check: the path report at $endpoint gives other slacks than the endpoint report"
        }
      }
    }
  }

  # Port paths against the committed views
  # The session has linked the block's own module skip_engine, which a later link would
  # take before the view's cell of that name. The view and the top's netlist are therefore
  # copied with the cell named skip_engine_view. write_timing_model ignores the block's
  # derates, so the copies as cells take the top's, like any cell.
  set stream [open $view]
  set text [read $stream]
  close $stream
  if {[regsub -all {cell \("skip_engine"\)} $text {cell ("skip_engine_view")} text] != 1} {
    error "$view does not hold one cell skip_engine"
  }
  regsub {library \((\w+)\)} $text {library (\1_view)} text
  set view_copy $folder/skip_engine_view_$corner.lib
  set stream [open $view_copy w]
  puts -nonewline $stream $text
  close $stream
  set stream [open $top_netlist]
  set text [read $stream]
  close $stream
  if {[regsub -all -line {^(\s*)skip_engine (u_engine_\d+) } $text {\1skip_engine_view \2 } text] != [llength $copies]} {
    error "$top_netlist does not instantiate [llength $copies] copies of skip_engine"
  }
  set top_copy $folder/trial_top_views_$corner.v
  set stream [open $top_copy w]
  puts -nonewline $stream $text
  close $stream
  read_liberty $view_copy
  read_verilog $top_copy
  link_design trial_top
  read_spef $top_spef
  check_annotation "the top with the views" $folder/annotation_views_$corner.txt
  top_constraints
  top_mode func
  if {[llength [get_cells -filter "ref_name == skip_engine_view" *]] != [llength $copies]} {
    error "the top with the views does not hold [llength $copies] copies as cells"
  }
  set groups {}
  set untimed {min {} max {}}
  dict for {name slacks} $port_flat {
    set pin [get_pins $name/[expr {[string match launch_* $name] ? "QN" : "D"}]]
    set views [list [get_property $pin slack_min] [get_property $pin slack_max]]
    regexp {^(?:launch|capture)_([a-z]+)} $name -> prefix
    set group [expr {$prefix in {desc src fill dec} ? $prefix : "other"}]
    foreach delay {min max} flat_slack $slacks views_slack $views {
      set timed [lmap slack [list $flat_slack $views_slack] {expr {[string is double -strict $slack] && abs($slack) < 1e20}}]
      if {$timed eq "0 0"} {
        dict lappend untimed $delay $name
        continue
      } elseif {$timed ne "1 1"} {
        fail "$name: a $delay path [expr {[lindex $timed 0] ? "flat only" : "with the views only"}] (flat $flat_slack, views $views_slack)"
        continue
      }
      dict lappend groups $group,$delay [list [expr {$flat_slack - $views_slack}] $name $flat_slack $views_slack]
    }
  }
  foreach delay {min max} {
    set names [dict get $untimed $delay]
    puts "Ports $corner untimed [dict get {min hold max setup} $delay] flat and with the views: [llength $names] ([join [lrange $names 0 3] {, }][expr {[llength $names] > 4 ? ", ..." : ""}])"
  }
  foreach group {desc src fill dec other} {
    foreach delay {min max} {
      if {![dict exists $groups $group,$delay]} {
        fail "port group $group: no $delay path"
        continue
      }
      set entries [lsort -real -index 0 [dict get $groups $group,$delay]]
      set values [lmap entry $entries {lindex $entry 0}]
      lassign [lindex $entries 0] low low_name low_flat low_views
      puts [format "Ports %s %s %s: %d paths, flat minus views %+.2f to %+.2f ps, mean %+.2f ps; lowest at %s (flat %.2f, views %.2f ps)" \
        $corner $group [dict get {min hold max setup} $delay] [llength $values] $low [lindex $values end] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $low_name $low_flat $low_views]
    }
  }
} message]} {
  fail "the run stops: $message"
}
puts "Run time at $corner: [expr {[clock seconds] - $start}] s"
finish
