set project [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(CKEN_DB)] ? $::env(CKEN_DB) : "$project/build/wlr_top/results/asap7/wlr_top/base/6_final.odb"}]
set places [expr {[info exists ::env(CKEN_PLACES)] ? $::env(CKEN_PLACES) : "$project/build/flat/cken_places.txt"}]
if {![file readable $database]} {
  puts "FAIL input: top database $database not found (set CKEN_DB)"
  exit 1
}
read_db $database

# Centre of every clock control cell, in um
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
file mkdir [file dirname $places]
set channel [open $places w]
set count 0
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {![string match u_clock_ctrl/* $name]} {
    continue
  }
  set box [$instance getBBox]
  puts $channel [format "%s %.3f %.3f" $name \
    [expr {([$box xMin] + [$box xMax]) / 2 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2 / $scale}]]
  incr count
}
close $channel
if {$count == 0} {
  puts "FAIL places: no u_clock_ctrl cell in $database"
  exit 1
}
puts "places: $count clock control cells from $database in $places"
