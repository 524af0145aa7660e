# PARASITICS OF THE ROUTED TOP
# A stage on the routed top reads the extraction that an earlier session
# wrote, and does not extract ahead of its own route.
proc eco_parasitics_file {path} {
  if {![file exists $path] || [file size $path] == 0} {
    utl::error FLW 933 "ECO: no extracted parasitics in $path."
  }
}

# ROUTE OF THE NETS THAT A STAGE ON THE ROUTED TOP TOUCHED
# Sourced by the slew and hold stages, which open the incremental global
# route (global_route -start_incremental) ahead of their edits. The touched
# nets lose their wires and get new guides. The incremental route leaves a
# guide on every net of the top, so each untouched net that still has its
# wire loses its guides before the detailed route, and track assignment
# lays only the touched nets (on run M16's routed partition with one buffer
# added: 6 wires, against 82,681 with every guide kept).
proc eco_reroute {touched drc_report stage} {
  set block [ord::get_db_block]
  set destroyed 0
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "$stage: [dict size $touched] nets touched, $destroyed wires destroyed"
  global_route -end_incremental -congestion_iterations 6 -allow_congestion -verbose
  set cleared 0
  set guided 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
      if {[llength [$net getGuides]] > 0} {
        $net clearGuides
        incr cleared
      }
    } elseif {[llength [$net getGuides]] > 0} {
      incr guided
    }
  }
  puts "$stage: guides cleared on $cleared untouched wired nets, $guided nets to route"
  set unguided {}
  dict for {name net} $touched {
    if {[$net getITermCount] + [$net getBTermCount] >= 2 && [llength [$net getGuides]] == 0} {
      lappend unguided $name
    }
  }
  if {[llength $unguided] > 0} {
    utl::error FLW 932 "$stage: [llength $unguided] touched nets have no guide, first [lrange $unguided 0 4]."
  }
  detailed_route -output_drc $drc_report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
}
