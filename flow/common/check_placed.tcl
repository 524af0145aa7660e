# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# The project's SDC is read as written, so every pattern that matches nothing
# is seen here, before a copy written by the flow can drop it.
tee -variable sdc_messages -quiet [list read_sdc $::env(SDC_FILE)]
foreach line [split $sdc_messages "\n"] {
  if {[regexp {WARNING|ERROR|not found|no valid objects} $line]} {
    lappend failures "constraint: [string trim $line]"
  }
}

# Unconstrained endpoints, missing port delays, unclocked registers and loops
tee -variable setup_messages -quiet {check_setup -verbose}
foreach line [split $setup_messages "\n"] {
  if {[regexp {^Warning: (.*)} $line -> message]} {
    lappend failures "check_setup: $message"
  }
}

# MACROS
proc inside {box outer} {
  expr {[$box xMin] >= [$outer xMin] && [$box yMin] >= [$outer yMin]
        && [$box xMax] <= [$outer xMax] && [$box yMax] <= [$outer yMax]}
}

proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {![inside $box $core]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $box [$other getBBox]]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  lappend failures "$open_pins supply pins are not connected"
}
# Cells are not yet on rows after global placement, so the grid is checked
# on its own and the cells by their pins above.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply $net: $message"
  }
}

# RESULT
foreach failure $failures {
  puts "CHECK FAILED: $failure"
}
if {[llength $failures]} {
  utl::error FLW 910 "[llength $failures] placement checks failed on $::env(CHECK_DB)"
}
puts "All placement checks passed on $::env(CHECK_DB)"
