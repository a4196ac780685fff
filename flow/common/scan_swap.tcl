# =============================================================================
# scan_swap.tcl : scan flops and clock gate test enables
# =============================================================================

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

# SDFH has QN only, like DFFHQN, so every net stays. dbInst swapMaster
# refuses masters with more pins, so each flop is created again under its
# own name. SI is looped to the flop's own QN until the chains are stitched,
# to avoid floating pins.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w)$} $name -> drive vt]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if {$twin eq "NULL"} {
    utl::error FLW 901 "[$inst getName]: no scan twin for $name"
  }

  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
utl::info FLW 902 "Swapped $swapped flops for scan flops."

# -----------------------------------------------------------------------------
# Clock gate test enables
# -----------------------------------------------------------------------------

# Synthesis ties SE low where the RTL leaves the test enable at 0. Shift needs
# every such gate open, so its SE moves to scan_en and the tie cell left
# without a load is removed. A test enable that the RTL drives (the AXI clock
# gate's, from test_mode) is left as it is.
proc scan_swap_tied_low {net} {
  if {$net eq "NULL"} {
    return 1
  }
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]
        && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set gates 0
set kept 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set tie_net [$enable getNet]
  if {![scan_swap_tied_low $tie_net]} {
    utl::info FLW 904 "[$inst getName]: test enable driven by [$tie_net getName], left in place."
    incr kept
    continue
  }
  $enable disconnect
  $enable connect $scan_enable
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIELO* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  incr gates
}
utl::info FLW 903 "Connected $gates clock gate test enables to scan_en; left $kept driven by the design."
