# OUTLINE
# The core holds the scan netlist at 58% utilization, 1.6 times as tall as it
# is wide, with its height a whole number of row pairs.
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}

set row_pair 0.54
set site_width 0.054
set margin 1.08
set core_area [expr {$cell_area / 0.58}]
set core_width [expr {ceil(sqrt($core_area / 1.6) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * 1.6 / $row_pair) * $row_pair}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Partition outline: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $core_width $core_height $die_width $die_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
source $::env(MAKE_TRACKS)

# PINS
# Pins sit on M4 tracks. The outer (east) edge takes the snoop port spread
# over its height, with mc_clk and mc_rst_n at the middle. The inner (west)
# edge takes log_* from the south end two tracks apart, core_clk and
# core_rst_n at the middle, and the epoch, configuration, wake and test pins
# above them.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

proc place_edge_pins {names edge track step} {
  set die [[ord::get_db_block] getDieArea]
  set x [expr {$edge eq "west" ? 0.0 : [ord::dbu_to_microns [$die xMax]]}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x [expr {0.012 + 0.048 * $track}]] \
      -pin_size {0.192 0.024} -force_to_die_boundary
    incr track $step
  }
  return $track
}

set tracks [expr {int(($die_height - 0.012) / 0.048)}]
set middle [expr {$tracks / 2}]

set snoop [port_names {snp_valid snp_first snp_addr* snp_data* snp_credit}]
set half [expr {[llength $snoop] / 2}]
set outer [concat [lrange $snoop 0 [expr {$half - 1}]] mc_clk mc_rst_n [lrange $snoop $half end]]
set outer_step [expr {($tracks - 48) / [llength $outer]}]
place_edge_pins $outer east [expr {$middle - $outer_step * ($half + 1)}] $outer_step

place_edge_pins [port_names {log_avail log_grant log_valid log_row*}] west 24 2
place_edge_pins {core_clk core_rst_n} west $middle 4
place_edge_pins [port_names {ep_* cfg_* wake test_mode scan_en scan_in* scan_out*}] west [expr {$middle + 12}] 2
