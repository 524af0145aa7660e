set block [ord::get_db_block]

# South-east partition moved 6 um toward the spine
set inst [$block findInst u_part3]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {$x - [ord::microns_to_dbu 6.0]}] $y

# East bank pair moved 4.32 um east, which widens the channel between the
# bank pairs to about 16.2 um
foreach inst [$block getInsts] {
  if {[regexp {g_bank\\?\[[23]\\?\]\.u_bank/} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [ord::microns_to_dbu 4.32]}] $y
  }
}

source scripts/targets.tcl
