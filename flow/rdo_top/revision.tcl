# The revision bits (ID bits 7:0): each wrapper's tie-high, tie-low and AND
# gate, and the nets between them, are kept before the floorplan's dead-logic
# removal and tie repair, which would otherwise remove the unloaded tie and
# put new ties beside the loaded one's gate. The flow then never sizes,
# buffers or moves them, and a metal-only change can move each bit's wire.
set block [ord::get_db_block]
set kept_cells 0
set kept_nets 0
set ties 0
set gates 0
foreach inst [$block getInsts] {
  # names may keep the netlist's escapes before the brackets
  if {![regexp {^u_top_regs\.g_revision\\?\[[0-7]\\?\]\.u_bit\.u_(tie_high|tie_low|gate)$} [$inst getName]]} {
    continue
  }
  $inst setDoNotTouch 1
  incr kept_cells
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_tiehi" || $master eq "sg13g2_tielo"} {
    incr ties
  } elseif {$master eq "sg13g2_and2_1"} {
    incr gates
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    # the tie's net to its gate; the gate's own inputs and output are the
    # read logic's and stay free
    if {[regexp {^u_top_regs\.g_revision\\?\[[0-7]\\?\]\.u_bit\.level_(high|low)$} [$net getName]]} {
      if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        incr kept_nets
      }
    }
  }
}
puts "revision bits: $ties ties, $gates gates, $kept_nets tie nets kept"
if {$ties != 16 || $gates != 8 || $kept_nets != 16} {
  error "revision bits: expected 16 ties, 8 gates and 16 tie nets"
}
