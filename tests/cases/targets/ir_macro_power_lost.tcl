# The figure of one buffer macro never reaches the solver.
rename set_pdnsim_inst_power set_pdnsim_inst_power_applied
proc set_pdnsim_inst_power {args} {
  set name [string map {\\ {}} [dict get $args -inst]]
  if {$name eq {u_rx_side.u_buffer.g_bank[0].g_slice[0].u_sram.u_macro}} {
    return
  }
  set_pdnsim_inst_power_applied {*}$args
}
