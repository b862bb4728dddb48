# =============================================================================
# scan_swap.tcl : scan flops for the top's own registers, test pins tied
# =============================================================================

source flow/quezon_hdec/load.tcl
load_stage 2_2_power

set scan_enable [[[block] findBTerm $scan_enable_port] getNet]
set test_enable [[[block] findBTerm test_mode] getNet]

# -----------------------------------------------------------------------------
# Flop swap
# -----------------------------------------------------------------------------
# DFFHQNxN becomes SDFHxN of the same drive and flavour. Both have QN only, so
# the netlist keeps its sense. The flop is rebuilt under its own name, since
# the masters' pins differ.
set swapped 0
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} $master -> drive flavour] } {
    if { [is_plain_flop $inst] || [regexp {^(DFF|DHL|DLL)} $master] } {
      error "[$inst getName] is a $master, which has no scan twin"
    }
    continue
  }
  set name  [$inst getName]
  set nets  {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$flavour]
  set flop [odb::dbInst_create [block] $scan_master $name]
  dict for {pin net} $nets {
    if { $net ne "NULL" } {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# -----------------------------------------------------------------------------
# Clock gate test enables
# -----------------------------------------------------------------------------
# Synthesis ties the inferred gates' test pins low. In shift mode every gate
# must be open, so all of them follow test_mode.
set moved 0
set gates 0
foreach inst [[block] getInsts] {
  if { ![is_clock_gate $inst] } {
    continue
  }
  incr gates
  set pin [$inst findITerm SE]
  if { [$pin getNet] ne $test_enable } {
    $pin disconnect
    $pin connect $test_enable
    incr moved
  }
}

# Tie cells left without a load
set removed 0
foreach inst [[block] getInsts] {
  if { ![string match TIE* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set net [$iterm getNet]
      if { $net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0) } {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
}

global_connect
puts "Scan swap: $swapped flops, $gates clock gates, $moved test pins moved to test_mode, $removed ties removed"

save_stage 2_3_scan_swap
