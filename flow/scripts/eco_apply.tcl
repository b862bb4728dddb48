# =============================================================================
# eco_apply.tcl : flavour swaps made on the routed database
# =============================================================================

source flow/scripts/checks.tcl
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set db [ord::get_db]

set file [open $::env(ECO_SWAPS)]
set swaps [split [string trim [read $file]] "\n"]
close $file

set count 0
foreach line $swaps {
  if {$line eq ""} continue
  # Names hold escaped brackets, which a Tcl list would unescape
  lassign [split $line " "] name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    stop_flow "swap of $name to $master_name matches nothing"
  }
  $inst swapMaster $master
  incr count
}
puts "eco: $count flavour swaps"

write_db $::env(STAGE_OUT)
