// Probe placement in the real RTL. The state names resolve in the bound module, so the probes
// follow the RTL's own encodings.
bind uls_ifft transform_slack_set_probe u_slack_probe (
  .clk             (clk),
  .set_done        ({state_q[2] == SET_DONE, state_q[1] == SET_DONE, state_q[0] == SET_DONE}),
  .readout_pointer (readout_pointer_q)
);

bind uls_output transform_slack_read_probe u_slack_probe (
  .clk     (clk_core),
  .waiting (state == READ_WAIT_SET),
  .reading (state == READ_SET),
  .guard   (state == READ_GUARD)
);
