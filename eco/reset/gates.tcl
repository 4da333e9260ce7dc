# The in_ready register drives the port and the assembler's own logic through one inverter, and the
# register clears only at the clk edge after the synchronised reset rises. A spare NOR2 of the
# register's QN and the synchronised reset drives the port cell in place of that inverter, so that
# in_ready falls with rst_n. The assembler's own logic keeps the inverter.
set registers {}

# Both gates take the cluster beside the reset synchroniser, which sits by rst_n and in_ready on the
# west edge, so the path from rst_n to in_ready is a few microns of wire and three cells.
#   group                    anchor
set anchors {
  reset_gate               u_reset_sync/reset
}

# Nets named here are existing nets of the base layout, found from its netlist; @REGISTER is the QN
# net of that register. u_reset_sync/_0_ is the QN of the synchroniser's last stage, the active-low
# reset, which has one load.
#   group                    kind   output     inputs
set gates {
  reset_gate               inv    reset      {A u_reset_sync/_0_}
  reset_gate               nor2   ready      {A @u_assembler/in_ready B reset}
}

# port_buffer_4010938 is the port cell of in_ready, which the routing stage places.
#   instance                         pin   new net
set rewires {
  port_buffer_4010938                A     reset_gate.ready
}

set trims {}
