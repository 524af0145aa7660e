# OUTLINE
# The die is drawn round the partition's own size: two columns of four
# partitions with the spine between them. The spine holds four bank columns
# and three logic channels, one beside each partition column and one between
# the bank pairs.
set block [ord::get_db_block]
set db [ord::get_db]
set partition [$db findMaster wlr_part]
set bank_macro [$db findMaster fakeram_256x128]
set part_width [ord::dbu_to_microns [$partition getWidth]]
set part_height [ord::dbu_to_microns [$partition getHeight]]
set bank_width [ord::dbu_to_microns [$bank_macro getWidth]]

set site_width 0.054
set row_height 0.27
set margin 1.08              ;# die edge to core
set side_edge 5.4            ;# core edge to partition, east and west
set end_edge 3.24            ;# core edge to partition, north and south
set channel 5.4              ;# between partitions of one column
set side_channel 11.88       ;# partition column to the outer bank
set middle_channel 11.88     ;# between the bank pairs

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

set spine_width [expr {4 * $bank_width + 2 * $side_channel + $middle_channel}]
set core_width [snap [expr {2 * ($side_edge + $part_width) + $spine_width}] $site_width]
set core_height [snap [expr {2 * $end_edge + 4 * $part_height + 3 * $channel}] [expr {2 * $row_height}]]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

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

# PARTITIONS
# East column R0, MX, R0, MX and west column MY, R180, MY, R180 from north to
# south, so the snoop pins face the die edge and the log pins of each pair
# meet at the pair's shared edge.
set east_x [snap [expr {$margin + $core_width - $side_edge - $part_width}] $site_width]
set west_x [expr {$margin + $side_edge}]
set orientations {R0 MX R0 MX MY R180 MY R180}
for {set index 0} {$index < 8} {incr index} {
  set row [expr {$index % 4}]
  set x [expr {$index < 4 ? $east_x : $west_x}]
  set y [snap [expr {$margin + $core_height - $end_edge - $part_height - $row * ($part_height + $channel)}] $row_height]
  place_macro -macro_name u_part$index -location [list $x $y] -orientation [lindex $orientations $index]
  [$block findInst u_part$index] setPlacementStatus FIRM
}

set spine_west [expr {$west_x + $part_width}]
set spine_east $east_x
puts [format "Top outline: die %.3f x %.3f um, partition %.3f x %.3f um, spine %.3f um from x %.3f to %.3f" \
  $die_width $die_height $part_width $part_height [expr {$spine_east - $spine_west}] $spine_west $spine_east]

# KEEP-OUT
# The thermal sensor and process monitor take a 30 um square on the spine's
# centre line a third of the way up. It gets a hard placement blockage and an
# obstruction on every routing layer, so no cell, strap or wire enters it.
# Both share one box. Run M8 drew the placement blockage 1 um wider: the
# router then ran wires in the empty band along the box, and 8 of its 13
# markers after the ECO lay on the box's north edge and corners, against one
# in run M7 without the band.
#
# The south and north edges are drawn out to the middle of a row, where each
# lies 0.135 um from the followpin rails on either side. The M5 straps that
# stop at the box, 0.072 um clear of it for the wide-metal spacing, then still
# reach the first rail outside it with a via stack. In run M9 the north edge
# lay 0.030 um below the VDD rail at y = 149.310 um: the straps over the box
# stopped at their first M6 via, that rail was fed only from the box's ends,
# 30 um apart, and the row along it read the top's worst static VDD drop,
# 2.43% at x = 118.5 um against the 2% limit.
set keepout_x0 [expr {$die_width / 2 - 15.0}]
set keepout_y0 [expr {$die_height / 3 - 15.0}]
set keepout_south [expr {$margin + (floor(($keepout_y0 - $margin) / $row_height - 0.5 + 1e-6) + 0.5) * $row_height}]
set keepout_north [expr {$margin + (ceil(($keepout_y0 + 30.0 - $margin) / $row_height - 0.5 - 1e-6) + 0.5) * $row_height}]
set keepout [list $keepout_x0 $keepout_south [expr {$keepout_x0 + 30.0}] $keepout_north]
set keepout_dbu [lmap value $keepout {ord::microns_to_dbu $value}]
odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$keepout_dbu
  }
}

# The rows are cut at the box too, since tap and end cells follow rows and
# not blockages.
lassign $keepout_dbu left bottom right top
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $bottom || [$box yMin] >= $top} continue
  set site [$row getSite]
  set pitch [$row getSpacing]
  set name [$row getName]
  set orientation [$row getOrient]
  lassign [$row getOrigin] x y
  set west_sites [expr {($left - $x) / $pitch}]
  set east_x [expr {$x + int(ceil(double($right - $x) / $pitch)) * $pitch}]
  set east_sites [expr {([$box xMax] - $east_x) / $pitch}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $x $y $orientation HORIZONTAL $west_sites $pitch
  odb::dbRow_create $block ${name}_east $site $east_x $y $orientation HORIZONTAL $east_sites $pitch
}
puts [format "Keep-out: (%.3f %.3f) (%.3f %.3f)" {*}$keepout]

# PINS
# Snoop ports and the controller clock and reset sit on M4 level with the
# partition pin that they feed, so each crosses the edge channel straight.
proc pin_of {inst_name pin_name} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  return [$iterm getBBox]
}

set die_right [ord::dbu_to_microns [[$block getDieArea] xMax]]
foreach port [get_ports {snp* mc_clk* mc_rst_n*}] {
  set name [get_full_name $port]
  regexp {^(?:snp([0-7])_(.*)|mc_clk([0-7])|mc_rst_n([0-7]))$} $name -> snoop_index field clock_index reset_index
  set index "$snoop_index$clock_index$reset_index"
  if {$snoop_index ne ""} {
    set pin_name snp_$field
  } elseif {$clock_index ne ""} {
    set pin_name mc_clk
  } else {
    set pin_name mc_rst_n
  }
  set box [pin_of u_part$index $pin_name]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set x [expr {$index < 4 ? $die_right : 0.0}]
  place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.192 0.024} -force_to_die_boundary
}

# South and north ports are on M5 within the spine, four tracks apart. The
# clock and reset ports sit at the middle of the south edge, where the core
# root mux is placed.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group [lmap port [get_ports $pattern] {get_full_name $port}]
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

proc place_row {names edge x step} {
  set y [expr {$edge eq "south" ? 0.0 : [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
    set x [expr {$x + $step}]
  }
  return $x
}

set track 0.048
set step [expr {4 * $track}]
set centre [expr {0.012 + $track * round(($die_width / 2 - 0.012) / $track)}]

set clocks {lnk_rst_n lnk_clk core_clk scan_clk core_rst_n}
place_row $clocks south [expr {$centre - 2 * 40 * $track}] [expr {40 * $track}]
set transmit [port_names {lnk_tx_valid lnk_tx_kind* lnk_tx_flit* lnk_tx_ready}]
place_row $transmit south [expr {$centre - 3 * 40 * $track - [llength $transmit] * $step}] $step
set receive [port_names {lnk_rx_valid lnk_rx_kind* lnk_rx_data*}]
place_row $receive south [expr {$centre + 3 * 40 * $track}] $step

set sideband [port_names {sb_ckpt_req sb_ckpt_ack sb_epoch*}]
place_row $sideband north [expr {$centre - [llength $sideband] * $step / 2}] $step
set test_west [port_names {test_mode scan_en scan_in*}]
place_row $test_west north [expr {$centre - [llength $sideband] * $step / 2 - 4.0 - [llength $test_west] * $step}] $step
place_row [port_names {scan_out*}] north [expr {$centre + [llength $sideband] * $step / 2 + 4.0}] $step
