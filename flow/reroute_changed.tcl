# Routing again after cells changed on the routed layout
# reroute_changed INSTS DRC_REPORT legalizes the changed instances with every other cell locked,
# drops the wires of their nets, ends incremental global routing (started before the changes) and
# routes detail again, with up to three rounds of antenna repair. With no instance changed it only
# ends incremental global routing.
proc reroute_changed {changed drc_report} {
  if {[llength $changed]} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    foreach inst $changed {
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  global_route -end_incremental
  if {[llength $changed]} {
    detailed_route -output_drc $drc_report \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    set round 0
    while {[check_antennas] && $round < 3} {
      incr round
      repair_antennas
      detailed_route -output_drc $drc_report \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    }
  }
}
