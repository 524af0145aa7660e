# A copy of the top with a VDD strap on M8 across the die and a signal wire
# that leaves M7 through a V7 via, for the hand-off LEF's check.
read_db $::env(CASE_DB_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]

# M8 STRAP
set vdd [$block findNet VDD]
set strap [odb::dbSWire_create $vdd ROUTED]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbSBox_create $strap $m8 [$die xMin] $middle [$die xMax] [expr {$middle + [ord::microns_to_dbu 0.544]}] STRIPE

# M8 WIRE
set net [odb::dbNet_create $block lef_case_m8]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
set x [expr {[$die xMin] + [ord::microns_to_dbu 10.0]}]
$encoder begin $wire
$encoder newPath $m7 ROUTED
$encoder addPoint $x $middle
$encoder addPoint $x [expr {$middle + [ord::microns_to_dbu 2.0]}]
$encoder addTechVia [$tech findVia VIA78]
$encoder addPoint [expr {$x + [ord::microns_to_dbu 5.0]}] [expr {$middle + [ord::microns_to_dbu 2.0]}]
$encoder end

write_db $::env(CASE_DB_OUT)
