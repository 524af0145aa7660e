# One cell loses its supply, which the placement check must fail on together
# with the case's SDC.
set block [ord::get_db_block]
set inst [lindex [$block getInsts] 0]
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} {
    $iterm disconnect
  }
}
write_db $::env(CASE_DB)
