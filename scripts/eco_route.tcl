# Detailed routing of an ECO round on a routed database
#
# The router can stop with DRT-1231 (a pin without an access point) on a pin
# of a cell whose nets kept their wires: the incremental run computes no
# access for it. Those nets lose their wires too and the routing starts again,
# at most three times. The pin's name is read from the run's log, since the
# error that the router raises carries only its number.
proc eco_detailed_route {arguments} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$arguments} message]} {
      return
    }
    if {$attempt > 3 || ![string match *DRT-1231* $message]} {
      error $message
    }
    set logs [lsort -decreasing -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} \
      [glob -nocomplain $::env(LOG_DIR)/*.log]]
    set pins {}
    if {[llength $logs]} {
      set stream [open [lindex $logs 0]]
      set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
      close $stream
    }
    set block [ord::get_db_block]
    set cleared 0
    foreach {match pin} $pins {
      set inst [$block findInst [file dirname $pin]]
      if {$inst eq "NULL"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
    }
    if {!$cleared} {
      error "$message, and no routed net of the pin named in the log was found to clear"
    }
    utl::warn FLW 994 "Detailed routing stopped on a pin without access (DRT-1231); $cleared nets of its cells routed again, attempt [expr {$attempt + 1}]"
  }
}
