# PARASITICS OF THE ROUTED TOP
# A stage on the routed top reads the extraction that an earlier session
# wrote, and does not extract ahead of its own route.
proc eco_parasitics_file {path} {
  if {![file exists $path] || [file size $path] == 0} {
    utl::error FLW 933 "ECO: no extracted parasitics in $path."
  }
}

# ROUTE OF THE NETS THAT A STAGE ON THE ROUTED TOP TOUCHED
# Sourced by the fix and hold stages, which open the incremental global
# route (global_route -start_incremental) ahead of their edits. The touched
# nets lose their wires and get new guides.
#
# ECO_REROUTE = touched: every other net keeps its wire. The incremental
# route leaves a guide on every net of the top, so each untouched net that
# still has its wire loses its guides before the detailed route, and track
# assignment lays only the touched nets (on run M16's routed partition with
# one buffer added: 6 wires, against 82,681 with every guide kept). On run
# M17's top the router stopped three times with DRT-1231 on a pin of a net
# that the stage had not touched, each time on a pin that the next attempt
# routed again, 20 to 45 minutes into each attempt: u_rx_fifo/entry[4][28]/SE
# (round 0), u_packer/residue[52]/SE (round 2) and, with every net that
# drives a scan enable pin routed again, u_packer/residue[125]/SI (round 2).
# The router's later rounds rip up nets round its markers and take their
# pins' access points inside the worker's box; a kept wire that meets its
# pin away from the access point that pin access now gives that pin leaves
# the pin with none there. The stage's make rule runs the stage again with
# each such pin listed in access_file, whose net is then touched too.
#
# ECO_REROUTE = all: every signal net loses its wire and keeps its guides
# (the touched nets' new ones, the others' from the global route), and the
# top is routed in detail again from them, as the ECO's route did; a
# remedy that the sign-off command's closing notes report (slack within
# 7 ps).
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
  set mode $::env(ECO_REROUTE)
  if {$mode ni {touched all}} {
    utl::error FLW 937 "$stage: ECO_REROUTE is '$mode', neither touched nor all."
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
  set unguided {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set is_touched [dict exists $touched [$net getName]]
    if {$mode eq "all" && !$is_touched && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
      set is_touched 1
    }
    if {!$is_touched && [$net getWire] ne "NULL"} {
      if {[llength [$net getGuides]] > 0} {
        $net clearGuides
        incr cleared
      }
    } elseif {[llength [$net getGuides]] > 0} {
      incr guided
    } elseif {$is_touched && [$net getITermCount] + [$net getBTermCount] >= 2} {
      lappend unguided [$net getName]
    }
  }
  puts "$stage: ECO_REROUTE $mode, $destroyed wires destroyed in all, guides cleared on $cleared untouched wired nets, $guided nets to route"
  if {[llength $unguided] > 0} {
    utl::error FLW 932 "$stage: [llength $unguided] nets to route have no guide, first [lrange $unguided 0 4]."
  }
  detailed_route -output_drc $drc_report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
}
