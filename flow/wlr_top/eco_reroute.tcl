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
# The router can stop with DRT-1231 on a pin of a net that was not touched
# (run M17's slew stage: u_rx_fifo/entry[4][28]/SE, 90% through its first
# round). The stage's make rule then runs the stage again with each such pin
# listed in access_file, and their nets are touched too: they lose their
# wires, keep their guides and are routed again.
proc eco_reroute {touched drc_report stage {access_file ""}} {
  set block [ord::get_db_block]
  if {$access_file ne "" && [file exists $access_file]} {
    set channel [open $access_file]
    while {[gets $channel line] >= 0} {
      set line [string trim $line]
      if {$line eq ""} continue
      set slash [string last / $line]
      set inst [$block findInst [string range $line 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 936 "$stage: no instance for the pin $line of $access_file."
      }
      set iterm [$inst findITerm [string range $line [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 936 "$stage: the pin $line of $access_file has no net."
      }
      set net [$iterm getNet]
      dict set touched [$net getName] $net
      puts "$stage: net [$net getName] of $line, which had no access point in an earlier attempt, is routed again"
    }
    close $channel
  }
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
