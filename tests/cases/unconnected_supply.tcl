# ----------------------------------------------------------------------------
# unconnected_supply.tcl
# Placed slice with one supply pin cut off
# ----------------------------------------------------------------------------

source flow/cmb_slice/setup.tcl
read_db $::env(PLACE_DB)
check_supplies

set inst [lindex [[ord::get_db_block] getInsts] 100]
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} {
    $iterm disconnect
  }
}

# The check has to stop here
check_supplies
puts "unconnected_supply: check_supplies passed a cut supply pin"
