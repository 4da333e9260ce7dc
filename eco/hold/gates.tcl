# REGISTERS
# Each new register of revision B is a spare SDFHx1 of the cluster nearest its anchor, an existing
# register of the same unit and clock. It stores the RTL value on D, so its QN net carries the
# inverse, which every cone below uses.
#   group                    RTL register                 anchor
set registers {
  ring_control_5           u_ring/control[5]            u_ring/control[4]
  ring_config_word_17      u_ring/config_word[17]       u_ring/config_word[16]
  ring_applied_control_5   u_ring/applied_control[5]    u_ring/applied_control[4]
  control_hold             u_control/hold               u_control/bypass
  control_status_word_39   u_control/status_word[39]    u_control/status_word[38]
  fft_side_first_24        u_fft/side_first[24]         u_fft/side_first[23]
  fft_side_second_24       u_fft/side_second[24]        u_fft/side_second[23]
  fft_out_side_24          u_fft/out_side[24]           u_fft/out_side[23]
  pilot_side_held_24       u_pilot/side_held[24]        u_pilot/side_held[23]
  pilot_side_work_24       u_pilot/side_work[24]        u_pilot/side_work[23]
  pilot_phase_side_24      u_pilot/phase_side[24]       u_pilot/phase_side[23]
  smoother_hold            u_smoother/hold              u_smoother/step_valid
}

# The read-back of bit 5 has no register of its own. Its gates go near the register that it feeds.
set anchors {
  ring_readback            u_ring/ring_out_data[5]
}

# GATES
# Nets named here are existing nets of the base layout, found from its netlist; @REGISTER is
# the QN net of that register; a bare name is a net of the group's own (eco_GROUP_NAME), and
# GROUP.NAME one of another group. qn is the group's register output and d its D input.
#   group                    kind   output     inputs
set gates {
  ring_control_5           inv    write_n    {A u_ring/_0477_}
  ring_control_5           aoi22  next       {A1 u_ring/_0477_ A2 @u_ring/packet_data[5] B1 write_n B2 qn}
  ring_control_5           nand2  d_n        {A u_ring/net5915 B next}
  ring_control_5           inv    d          {A d_n}

  ring_config_word_17      aoi22  d          {A1 u_ring/_0611_ A2 ring_control_5.qn B1 u_ring/net5557 B2 qn}

  ring_applied_control_5   aoi22  next       {A1 u_ring/_0490_ A2 control_status_word_39.qn B1 u_ring/net5914 B2 qn}
  ring_applied_control_5   nand2  d_n        {A u_ring/net5915 B next}
  ring_applied_control_5   inv    d          {A d_n}

  ring_readback            oai22  select     {A1 @u_ring/packet_address[3] A2 ring_applied_control_5.qn B1 u_ring/_0328_ B2 ring_control_5.qn}
  ring_readback            nand2  base_n     {A u_ring/_0296_ B u_ring/_0300_}
  ring_readback            nand2  low_n      {A u_ring/_0107_ B select}
  ring_readback            nor2   field      {A base_n B low_n}
  ring_readback            nor2   served     {A u_ring/_0314_ B u_ring/net7457}
  ring_readback            nand2  bit_n      {A served B field}
  ring_readback            inv    old_n      {A u_ring/_0130_}
  ring_readback            nand2  d          {A old_n B bit_n}

  control_hold             inv    load       {A u_control/net6237}
  control_hold             aoi22  next       {A1 load A2 ring_config_word_17.qn B1 u_control/net6237 B2 qn}
  control_hold             nand2  d_n        {A u_control/net6236 B next}
  control_hold             inv    d          {A d_n}

  control_status_word_39   aoi22  d          {A1 u_control/net5632 A2 control_hold.qn B1 u_control/net6235 B2 qn}

  fft_side_first_24        inv    take_n     {A u_fft/_201_}
  fft_side_first_24        aoi22  d          {A1 u_fft/_201_ A2 control_hold.qn B1 take_n B2 qn}

  fft_side_second_24       aoi22  d          {A1 u_fft/first_start A2 fft_side_first_24.qn B1 @u_fft/u_stage1/out_start B2 qn}

  fft_out_side_24          inv    move       {A @u_fft/side_delay[1]}
  fft_out_side_24          aoi22  d          {A1 move A2 fft_side_second_24.qn B1 @u_fft/side_delay[1] B2 qn}

  pilot_side_held_24       aoi22  d          {A1 u_pilot/net5920 A2 fft_out_side_24.qn B1 u_pilot/_1671_ B2 qn}

  pilot_side_work_24       oai22  now        {A1 u_pilot/net5921 A2 fft_out_side_24.qn B1 u_pilot/net6891 B2 pilot_side_held_24.qn}
  pilot_side_work_24       inv    now_n      {A now}
  pilot_side_work_24       aoi22  d          {A1 u_pilot/net5261 A2 now_n B1 u_pilot/net5338 B2 qn}

  pilot_phase_side_24      aoi22  d          {A1 u_pilot/net6512 A2 pilot_side_work_24.qn B1 u_pilot/net7459 B2 qn}

  smoother_hold            aoi22  d          {A1 u_smoother/net6518 A2 pilot_phase_side_24.qn B1 u_smoother/_11057_ B2 qn}
  smoother_hold            nand2  reset_or_hold {A u_smoother/_11047_ B qn}
}

# REWIRED PINS
# The update valid keeps its gates: only the reset input of its NOR2 moves to "reset or hold".
#   register or instance             pin   new net
set rewires {
  u_ring/ring_out_data[5]            D     ring_readback.d
  u_smoother/_22525_                 B     smoother_hold.reset_or_hold
}

# The reset net of the update valid's NOR2 runs on M6, which stays as in the base layout, so that net
# only loses the via on the moved pin.
set trims {
  u_smoother/net6483
}
