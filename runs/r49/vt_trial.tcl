# Trial for r49: each port chain's last three buffers tried at LVT, RVT and SLVT on the slice's routed, extracted layout, keeping the set that brings its leaf nearest the group's mean at both corners
source $::env(SCRIPTS_DIR)/load.tcl
close [open $::env(RESULTS_DIR)/5_eco_empty.sdc w]
load_design 5_3_fillcell.odb 5_eco_empty.sdc
set ::clock_tree_built 1
set timed_input_edge 1
source $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef }
source $::env(COMMON_DIR)/clock_shares.tcl
set block [ord::get_db_block]
proc leaf_means {} {
  lassign [register_latencies] lat means
  set out {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^port_clock_(\d+)_end$} [$inst getName] -> idx]} continue
    set s {}; set f {}
    foreach it [[[$inst findITerm Y] getNet] getITerms] {
      if {![$it isInputSignal]} continue
      set n [string map {\\ ""} [[$it getInst] getName]]
      if {[dict exists $lat $n]} { lappend s [dict get $lat $n slow]; lappend f [dict get $lat $n fast] }
    }
    if {[llength $s]} { dict set out $idx [list [mean_of $s] [mean_of $f]] }
  }
  return $out
}
set base [leaf_means]
set gs [mean_of [lmap {k v} $base {lindex $v 0}]]; set gf [mean_of [lmap {k v} $base {lindex $v 1}]]
puts [format "group mean %.1f / %.1f" $gs $gf]
set before {}; set after {}
foreach {idx v} $base {
  lassign $v s f
  set best [list [expr {max(abs($s-$gs), abs($f-$gf))}] {} $s $f]
  set cells [list port_clock_${idx}_end]
  set last [lsort -dictionary [lmap i [$block getInsts] {expr {[regexp "^port_clock_${idx}_hop\\d+$" [$i getName]] ? [$i getName] : [continue]}}]]
  lappend cells [lindex $last end] [lindex $last end-1]
  foreach a {L R SL} {
    foreach b {L R SL} {
      foreach c {L R SL} {
        set combo [list $a $b $c]
        foreach name $cells vt $combo { replace_cell [get_cells $name] BUFx12_ASAP7_75t_$vt }
        set m [dict get [leaf_means] $idx]
        set score [expr {max(abs([lindex $m 0]-$gs), abs([lindex $m 1]-$gf))}]
        if {$score < [lindex $best 0]} { set best [list $score $combo {*}$m] }
      }
    }
  }
  foreach name $cells { replace_cell [get_cells $name] BUFx12_ASAP7_75t_L }
  puts [format "leaf %s before %+.1f/%+.1f best %s %+.1f/%+.1f" $idx [expr {$s-$gs}] [expr {$f-$gf}] [lindex $best 1] [expr {[lindex $best 2]-$gs}] [expr {[lindex $best 3]-$gf}]]
}
