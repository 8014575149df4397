# Trim of the top's clock distribution on the routed, extracted layout
# (flow/common/clock_trim.tcl): first each group's leaf chains against the
# group's mean, then each tap's trunk chain against the mean of the top's
# registers. A partition's tap counts its port registers at the clock pin's
# arrival plus the L of the partition's views; a group's tap counts its
# registers' mean, measured at the group root's output.

source $::env(COMMON_DIR)/clock_trim.tcl
source $::env(COMMON_DIR)/clock_shares.tcl
source $::env(TOP_DIR)/partition_clocks.tcl

proc clock_trim::top_mean {} {
  return [lindex [register_latencies] 1]
}

proc clock_trim::tap_units {} {
  variable corners
  set bias [expr {[info exists ::env(CLOCK_TRIM_TAP_BIAS)] ? $::env(CLOCK_TRIM_TAP_BIAS) : {}}]
  set block [ord::get_db_block]
  set units {}
  dict for {index knobs} [chains clock_trunk] {
    set end [$block findInst clock_trunk_${index}_end]
    if {$end eq "NULL"} {
      continue
    }
    set net [[$end findITerm Y] getNet]
    set found 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        set offset {}
        foreach corner $corners {
          dict set offset $corner [lindex [view_port_window [[$inst getMaster] getName] $corner] 2]
        }
        lappend units [unit [$inst getName] $knobs $pin $offset 1]
        incr found
      } elseif {[regexp {^clock_(.+)_root$} [$inst getName] -> group]} {
        set pin [$inst getName]/Y
        set pins [register_pins [[$inst findITerm Y] getNet]]
        if {![llength $pins]} {
          continue
        }
        set at [arrival $pin]
        set mean [mean_arrival $pins]
        set offset [dict map {corner time} $mean {expr {$time - [dict get $at $corner]}}]
        # A group with a bias in CLOCK_TRIM_TAP_BIAS ({group SS FF}, ps) is
        # trimmed to the top's mean plus its bias: its unit counts the bias
        # off its offset, and its report line gives the bias in its name
        set name $group
        foreach {biased slow fast} $bias {
          if {$biased eq $group} {
            dict set offset slow [expr {[dict get $offset slow] - $slow}]
            dict set offset fast [expr {[dict get $offset fast] - $fast}]
            set name [format "%s(%+g/%+g)" $group $slow $fast]
          }
        }
        lappend units [unit $name $knobs $pin $offset [llength $pins]]
        incr found
      }
    }
    if {$found != 1} {
      utl::error FLW 832 "Trunk chain $index ends on $found taps, not one"
    }
  }
  return $units
}

proc clock_trim::top {file where {estimated 0}} {
  set clock_trim::estimated $estimated
  open_report $file "Clock trim of the top's groups and taps $where"
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_(.+)_root$} [$inst getName] -> group] && $group ne "trunk"} {
      lappend groups $group
    }
  }
  foreach group [lsort $groups] {
    trim $group [leaf_units clock_$group] mean
  }
  trim taps [tap_units] clock_trim::top_mean
  close_report
}
