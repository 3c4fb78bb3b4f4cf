# Slice steps of the stages from the clock tree on
# Sourced by flow/late.tcl, so that a change here reruns only those stages

# Clock balance of the repair rounds on extracted parasitics: buffers ahead
# of each clock gate whose branch arrives more than 0.12 ns before the median
# of the clk registers (flow/eco.tcl)
proc balance_clock_eco {} {
  balance_clock_gates 0.12 sg13g2_buf_2
}

# Protect the deskew SRAMs' address inputs
# An address net's driver can join it only on Metal4 or above, so the SRAM's
# gate stands alone on its wires while the lower layers are etched, whereas
# OpenROAD's checker credits the driver's diffusion on every layer (run
# t-rel: u_sram_3's B_ADDR[2] at 204.90 against 200 when a diode counts only
# where it is joined). A diode goes beside each address pin before global
# routing, so that the router joins it to the pin on the lowest layers.
proc before_global_route {} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster $::diode_cell]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || ![string match {[AB]_ADDR*} [[$iterm getMTerm] getName]]} {
        continue
      }
      set box [$iterm getBBox]
      set cell [odb::dbInst_create $block $diode sram_diode_$count]
      $cell setLocation [$box xMin] [$box yMin]
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      incr count
    }
  }
  global_connect
  detailed_placement {*}$::dpl_args
  puts "route: $count diodes at the SRAMs' address pins"
}
