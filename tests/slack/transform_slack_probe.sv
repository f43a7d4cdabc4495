// Probes that time each symbol set from its transform end to the readout's first wait for it
`timescale 1ns / 1ps

package transform_slack_pkg;
  longint     ready_cycle [3] = '{default: 0};
  bit         ready_seen [3] = '{default: 1'b0};
  logic [1:0] readout_pointer = 2'd0;
  int         transforms = 0;
endpackage

// Bound into the IFFT unit. Both probes count the same clk_core edges from time 0, so their
// cycle numbers agree without sharing a counter that the two processes would race on.
module transform_slack_set_probe (
  input logic       clk,
  input logic [2:0] set_done,
  input logic [1:0] readout_pointer
);

  longint     cycle = 0;
  logic [2:0] done_before = 3'b000;

  always @(posedge clk) begin
    cycle++;
    for (int set = 0; set < 3; set++) begin
      if (set_done[set] && !done_before[set]) begin
        transform_slack_pkg::ready_cycle[set] = cycle;
        transform_slack_pkg::ready_seen[set] = 1'b1;
        transform_slack_pkg::transforms++;
      end
    end
    done_before = set_done;
    transform_slack_pkg::readout_pointer = readout_pointer;
  end

endmodule

// Bound into the output unit. A set's slack runs from the edge on which it is first seen done
// to the first edge on which the readout, back from its guard cycles, waits for it. The first
// set of a response is entered from idle and is left out, as in the hand-off model.
module transform_slack_read_probe (
  input logic clk,
  input logic waiting,
  input logic reading,
  input logic guard
);

  longint  cycle = 0;
  longint  need_cycle = 0;
  logic    need_open = 1'b0;
  logic    waiting_before = 1'b0;
  logic    guard_before = 1'b0;
  longint  slack;
  longint  least = 0;
  realtime least_time = 0.0;
  int      sets = 0;
  int      unmatched = 0;
  int      set;

  always @(posedge clk) begin
    cycle++;

    if (waiting && guard_before) begin
      need_cycle = cycle;
      need_open = 1'b1;
    end

    // The readout pointer moved on at ro_done and the set turned done at least one edge
    // before this one, so both are settled whichever probe runs first on this edge. A set
    // taken without being seen done is counted apart, so that a blind probe cannot pass.
    if (reading && waiting_before) begin
      set = transform_slack_pkg::readout_pointer;
      if (need_open && transform_slack_pkg::ready_seen[set]) begin
        slack = need_cycle - transform_slack_pkg::ready_cycle[set];
        if (sets == 0 || slack < least) begin
          least = slack;
          least_time = $realtime;
        end
        sets++;
      end else if (need_open) begin
        unmatched++;
      end
      transform_slack_pkg::ready_seen[set] = 1'b0;
    end

    if (!waiting) need_open = 1'b0;
    waiting_before = waiting;
    guard_before = guard;
  end

  final begin
    if (sets > 0)
      $display("TRANSFORM_SLACK transforms=%0d sets=%0d unmatched=%0d least=%0d at_ns=%0.1f",
               transform_slack_pkg::transforms, sets, unmatched, least, least_time);
    else
      $display("TRANSFORM_SLACK transforms=%0d sets=0 unmatched=%0d least=none",
               transform_slack_pkg::transforms, unmatched);
  end

endmodule
