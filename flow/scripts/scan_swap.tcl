# =============================================================================
# scan_swap.tcl : scan flops in place of plain flops, test pins
# =============================================================================

source flow/scripts/load.tcl
source flow/scripts/scan.tcl
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [port_net $block $scan_enable_port]
set test_mode [port_net $block $test_mode_port]

# -----------------------------------------------------------------------------
# Flop swap
# -----------------------------------------------------------------------------
# scan_replace fails on ASAP7, so every DFFHQN is rebuilt as the SDFH of the
# same drive under the same name. SI stays open until the chains are stitched
# after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)_(ASAP7_75t_\w+)$} $master_name -> flop library]} continue
  if {![dict exists $scan_flop_map $flop]} {
    stop_flow "no scan twin for $master_name"
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $flop]_$library]

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [string match DFF* [$master getName]]} {
    puts "not swapped: [$inst getName] ([$master getName])"
    incr left
  }
}
if {$left} {
  stop_flow "$left flops have no scan twin"
}

# -----------------------------------------------------------------------------
# Clock gate test pins
# -----------------------------------------------------------------------------
# Synthesis ties the inferred gates' SE low. On test_mode every gated branch
# shifts with the rest of its chain.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SE]
  if {[$pin getNet] ne $test_mode} {
    $pin disconnect
    $pin connect $test_mode
  }
  incr gates
}

set ties [remove_idle_ties $block]

puts "scan swap: $swapped flops, $gates clock gates on $test_mode_port, $ties tie cells removed"

global_connect
check_supplies
write_db $stage_out
