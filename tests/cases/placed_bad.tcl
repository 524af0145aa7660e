set block [ord::get_db_block]

# One cell without its supply
set inst [lindex [$block getInsts] 0]
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} {
    $iterm disconnect
  }
}

write_db $::env(CASE_DB)
