# Clock distribution shares of the top: groups, taps and copies of L

source $::env(COMMON_DIR)/clock_shares.tcl
source $::env(TOP_DIR)/partition_clocks.tcl

set ::top_share_budget {leaf_spread 8.0 taps 6.0 copy 8.0}

# A group's copy of L is judged against a partition's L from its views only
# on wires of the same kind. Views of placed partitions (ABSTRACT_SOURCE
# 3_place or 4_cts) meet the tree stage's estimated wires; views of routed,
# extracted partitions (6_final) meet the ECO rounds' extracted wires. At
# the tree stage on routed views the comparison is written, marked as
# unlike wires, and not counted over the budget, since routing moves the two
# apart: it lengthened the partitions' L by 7 to 13 ps at SS (r53) and
# shortened the top's groups' L, 317.8 to 320.7 ps at the tree stage and
# 288.7 to 317.4 ps routed (r54).
# The first ECO round compares both extracted and trims each tap's offset,
# the sum that the clock check across the levels judges.
# TOP_VIEWS_STAGE names the stage (flow/taimen/taimen.mk).
proc copies_judged {stage} {
  if {![info exists ::env(TOP_VIEWS_STAGE)] || $::env(TOP_VIEWS_STAGE) eq ""} {
    utl::error FLW 824 "TOP_VIEWS_STAGE is not set: the stage of the partitions' views decides whether the copies of L are judged"
  }
  set routed_views [expr {$::env(TOP_VIEWS_STAGE) eq "6_final"}]
  set estimated_wires [expr {$stage in {tree_built tree}}]
  return [expr {$routed_views != $estimated_wires}]
}

# Each tap's load pin: a partition's clock pin or a group's root
proc tap_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set pins [$inst getName] [list partition [$inst getName]/clk [[$inst getMaster] getName]]
    } elseif {[regexp {^clock_(.+)_root$} [$inst getName] -> group] && $group ne "trunk"} {
      dict set pins $group [list group [$inst getName]/A ""]
    }
  }
  return $pins
}

proc report_top_clock_shares {file stage stop} {
  lassign [register_latencies] latencies means
  set block [ord::get_db_block]

  # Registers of each group, by the root their leaves hang on
  set members {}
  dict for {name corners} $latencies {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      continue
    }
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [regexp {^clock_(.+)_\d+_end$} [[$driver getInst] getName] -> group]} {
      dict lappend members $group $name
    }
  }

  set report [open $file w]
  puts $report "Clock shares of the top at $stage (ps)"
  set over {}
  set taps [tap_pins]
  set tap_times {}
  dict for {name tap} $taps {
    lassign $tap kind pin master
    dict set tap_times $name [pin_arrival_at $pin]
  }
  foreach corner [dict keys $means] {
    puts $report [format "\n%s: mean of the top's registers %.1f" $corner [dict get $means $corner]]
    set times [lmap name [dict keys $tap_times] {dict get $tap_times $name $corner}]
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    puts $report [format "taps: %d, %.1f to %.1f, spread %.1f of %.1f" [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $spread [dict get $::top_share_budget taps]]
    if {$spread > [dict get $::top_share_budget taps]} {
      lappend over [format "taps %.1f ps apart at %s" $spread $corner]
    }
    # offset: the tap's arrival plus its L (a partition's from its views)
    # against the mean of the top's registers, the sum that the clock check
    # across the levels judges for each group's mean
    set mean [dict get $means $corner]
    puts $report [format "%-22s %-9s %8s %8s %8s %8s %8s" tap kind arrival L spread "L view" "offset"]
    dict for {name tap} $taps {
      lassign $tap kind pin master
      set arrival [dict get $tap_times $name $corner]
      if {$kind eq "partition"} {
        lassign [view_port_window $master $corner] earliest latest inside
        puts $report [format "%-22s %-9s %8.1f %8s %8.1f %8.1f %+8.1f" $name $kind $arrival "" [expr {$latest - $earliest}] $inside \
          [expr {$arrival + $inside - $mean}]]
        dict set view_latency $master $corner $inside
        continue
      }
      set values [lmap register [dict get $members $name] {dict get $latencies $register $corner}]
      set latency [expr {[mean_of $values] - $arrival}]
      set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
      dict set group_latency $name $corner $latency
      puts $report [format "%-22s %-9s %8.1f %8.1f %8.1f %8s %+8.1f" $name $kind $arrival $latency $spread "" \
        [expr {$arrival + $latency - $mean}]]
      if {$spread > [dict get $::share_budget leaf_spread]} {
        lappend over [format "group %s spread %.1f ps at %s" $name $spread $corner]
      }
    }
  }

  # Each group's copy of L against each partition's L from its views
  set judged [copies_judged $stage]
  puts $report [format "\ncopies of L against the views' L%s" [expr {$judged ? "" : \
    " (unlike wires: estimated copies against views of routed, extracted partitions; written, not judged)"}]]
  foreach corner [dict keys $means] {
    dict for {master latencies} $view_latency {
      set view [dict get $latencies $corner]
      dict for {name corners} $group_latency {
        set difference [expr {[dict get $corners $corner] - $view}]
        puts $report [format "%-22s %-5s against %-13s %+8.1f" $name $corner $master $difference]
        if {$judged && abs($difference) > [dict get $::top_share_budget copy]} {
          lappend over [format "copy of L in %s %+.1f ps against %s at %s" $name $difference $master $corner]
        }
      }
    }
  }
  close $report
  utl::info FLW 810 "Top clock shares at $stage: [llength $over] over budget[expr {[llength $over] ? ", first [lindex $over 0]" : ""}]"
  if {$stop && [llength $over]} {
    utl::error FLW 811 "Clock share over its budget at $stage: [join $over {, }] (see $file)"
  }
  return $over
}
