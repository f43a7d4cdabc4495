// MAC boundary: the stream FIFO from clk_mac into clk_core, the PSDU request and the status
// back to the MAC. Every MAC port has a flop at the boundary, and the crossings use Gray
// pointers or toggles through uls_sync. A reset on either side starts a flush handshake that
// holds both halves empty until the other side has seen it and acknowledged. Each half clears
// the pointer and toggles that the other half reads only while the other half is held by the
// handshake, so the other half never acts on a reset value that overtook the flush request.
module uls_mac_if (
  input  logic        clk_mac,
  input  logic        clk_core,
  input  logic        rst_mac_n,
  input  logic        rst_core_n,
  input  logic        rst_mac_pin_n,
  input  logic        rst_core_pin_n,

  input  logic [63:0] mac_tdata,
  input  logic [7:0]  mac_tkeep,
  input  logic        mac_tlast,
  input  logic        mac_tvalid,
  output logic        mac_tready,
  output logic        mac_req_valid,
  input  logic        mac_req_ready,
  output logic [22:0] mac_req_bytes,
  output logic        mac_status_valid,
  output logic [7:0]  mac_status,

  output logic [63:0] rx_data,
  output logic [7:0]  rx_keep,
  output logic        rx_last,
  output logic        rx_psdu,
  output logic        rx_valid,
  input  logic        rx_ready,
  input  logic        psdu_req_valid,
  input  logic [22:0] psdu_req_bytes,
  output logic        psdu_req_busy,
  input  logic        status_valid,
  input  logic [7:0]  status_code,
  output logic        mac_flush
);

  localparam int DEPTH = 8;
  localparam int WORD  = 74;

  // clk_mac flops read in clk_core
  logic [WORD-1:0] fifo_mem [DEPTH];
  logic [3:0]      wr_bin;
  logic [3:0]      wr_gray;
  logic            mac_flush_req;
  logic            mac_ack_core;
  logic            req_ack_toggle;
  logic            status_ack_toggle;
  logic [3:0]      mac_to_core;

  // clk_core flops read in clk_mac
  logic [3:0]      rd_bin;
  logic [3:0]      rd_gray;
  logic            core_flush_req;
  logic            core_ack_mac;
  logic            req_toggle;
  logic            status_toggle;
  logic [22:0]     req_bytes_hold;
  logic [7:0]      status_hold;
  logic [3:0]      core_to_mac;

  // synchronized copies
  logic [3:0]      wr_gray_core;
  logic [3:0]      rd_gray_mac;
  logic [3:0]      mac_at_core;
  logic [3:0]      core_at_mac;

  assign mac_to_core = {status_ack_toggle, req_ack_toggle, mac_ack_core, mac_flush_req};
  assign core_to_mac = {status_toggle, req_toggle, core_ack_mac, core_flush_req};

  uls_sync #(.WIDTH(4)) u_wr_gray_sync (.clk(clk_core), .d(wr_gray), .q(wr_gray_core));
  uls_sync #(.WIDTH(4)) u_mac_ctrl_sync (.clk(clk_core), .d(mac_to_core), .q(mac_at_core));
  uls_sync #(.WIDTH(4)) u_rd_gray_sync (.clk(clk_mac), .d(rd_gray), .q(rd_gray_mac));
  uls_sync #(.WIDTH(4)) u_core_ctrl_sync (.clk(clk_mac), .d(core_to_mac), .q(core_at_mac));

  // core reset seen from clk_mac
  // The MAC half samples rst_core_n itself, because the core's flush request can arrive after
  // the pin has been released again. core_hold keeps the MAC half busy from the synchronized
  // assertion (or a MAC reset) until four clk_mac edges after the synchronized release. The
  // core raises its flush request within four core cycles of the assertion, so the request is
  // seen here before the hold ends. The first sample gates only mac_tready, and only while the
  // pin or the second sample already holds it low, so its metastability never reaches a flop.
  logic       core_pin_sample;
  logic       core_pin_seen;
  logic       core_hold;
  logic [1:0] core_hold_count;

  always_ff @(posedge clk_mac) begin
    core_pin_sample <= rst_core_pin_n;
    core_pin_seen   <= core_pin_sample;
  end

  always_ff @(posedge clk_mac) begin
    if (!core_pin_seen || !rst_mac_n) begin
      core_hold       <= 1'b1;
      core_hold_count <= '0;
    end else if (core_hold) begin
      core_hold_count <= core_hold_count + 1'b1;
      if (core_hold_count == '1) begin
        core_hold <= 1'b0;
      end
    end
  end

  // flush handshakes, MAC side
  logic mac_busy;
  logic mac_clear;
  logic mac_cleared;

  assign mac_busy  = mac_flush_req | core_at_mac[1] | core_at_mac[0] | mac_ack_core | core_hold;
  assign mac_clear = mac_busy & (core_at_mac[1] | core_at_mac[0]);

  always_ff @(posedge clk_mac) begin
    if (!rst_mac_n) begin
      mac_flush_req <= 1'b1;
      mac_ack_core  <= 1'b0;
      mac_cleared   <= 1'b0;
    end else begin
      mac_cleared <= mac_clear;
      if (core_at_mac[1] && mac_cleared) begin
        mac_flush_req <= 1'b0;
      end
      mac_ack_core <= core_at_mac[0];
    end
  end

  // flush handshakes, core side
  logic core_busy;
  logic core_clear;
  logic core_cleared;
  logic flush_seen;

  assign core_busy  = core_flush_req | mac_at_core[1] | mac_at_core[0] | core_ack_mac;
  assign core_clear = core_busy & (mac_at_core[1] | mac_at_core[0]);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_flush_req <= 1'b1;
      core_ack_mac   <= 1'b0;
      core_cleared   <= 1'b0;
      flush_seen     <= 1'b0;
    end else begin
      core_cleared <= core_clear;
      if (mac_at_core[1] && core_cleared) begin
        core_flush_req <= 1'b0;
      end
      core_ack_mac <= mac_at_core[0];
      flush_seen   <= mac_at_core[0] & ~core_ack_mac;
    end
  end

  assign mac_flush = flush_seen;

  // stream boundary flops
  logic [63:0] in_data;
  logic [7:0]  in_keep;
  logic        in_last;
  logic        in_valid;
  logic        ready_shown;
  logic        tready_q;
  logic        in_take;
  logic        in_packet;
  logic        in_head;
  logic        psdu_claim;

  always_ff @(posedge clk_mac) begin
    in_data <= mac_tdata;
    in_keep <= mac_tkeep;
    in_last <= mac_tlast;
  end

  always_ff @(posedge clk_mac) begin
    if (!rst_mac_n) begin
      in_valid    <= 1'b0;
      ready_shown <= 1'b0;
    end else begin
      in_valid    <= mac_tvalid;
      ready_shown <= mac_tready;
    end
  end

  assign in_take = in_valid & ready_shown & ~mac_busy;
  assign in_head = in_take & ~in_packet;

  // FIFO write side
  logic [3:0] rd_bin_mac;
  logic [3:0] used;
  logic [4:0] committed;
  logic [3:0] wr_bin_next;

  assign rd_bin_mac  = {rd_gray_mac[3], ^rd_gray_mac[3:2], ^rd_gray_mac[3:1], ^rd_gray_mac[3:0]};
  assign used        = wr_bin - rd_bin_mac;
  assign committed   = {1'b0, used} + {4'd0, in_take} + {4'd0, tready_q};
  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge clk_mac) begin
    if (in_take) begin
      fifo_mem[wr_bin[2:0]] <= {in_head & psdu_claim, in_last, in_keep, in_data};
    end
  end

  always_ff @(posedge clk_mac) begin
    if (mac_clear) begin
      wr_bin  <= 4'd0;
      wr_gray <= 4'd0;
    end else if (in_take) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge clk_mac) begin
    if (!rst_mac_n || mac_busy) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= (committed < 5'(DEPTH));
    end
  end

  // Ready drops with either reset pin itself, ahead of the next clock edge, and stays low
  // through the core hold and the flush.
  assign mac_tready = tready_q & ~core_hold & core_pin_seen & core_pin_sample & rst_core_pin_n
                    & rst_mac_pin_n;

  // FIFO read side
  logic [3:0]      rd_bin_next;
  logic            fifo_empty;
  logic            out_valid;
  logic            out_load;
  logic [WORD-1:0] out_word;

  assign rd_bin_next = rd_bin + 4'd1;
  assign fifo_empty  = (rd_gray == wr_gray_core);
  assign out_load    = ~fifo_empty & (~out_valid | rx_ready) & ~core_busy;

  always_ff @(posedge clk_core) begin
    if (out_load) begin
      out_word <= fifo_mem[rd_bin[2:0]];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      rd_bin  <= 4'd0;
      rd_gray <= 4'd0;
    end else if (out_load) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || core_busy) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_load | (out_valid & ~rx_ready);
    end
  end

  assign rx_data  = out_word[63:0];
  assign rx_keep  = out_word[71:64];
  assign rx_last  = out_word[72];
  assign rx_psdu  = out_word[73];
  assign rx_valid = out_valid & rst_core_n;

  // PSDU request, core side
  always_ff @(posedge clk_core) begin
    if (psdu_req_valid && !psdu_req_busy) begin
      req_bytes_hold <= psdu_req_bytes;
    end
  end

  logic req_send;
  logic psdu_head_due;

  assign req_send = rst_core_n & ~core_busy & psdu_req_valid & ~psdu_req_busy;

  // The next request waits until the PSDU head of this one has reached the parser, so the
  // parser never holds more than one marked packet to bind a drain to.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || core_busy) begin
      psdu_head_due <= 1'b0;
    end else if (req_send) begin
      psdu_head_due <= 1'b1;
    end else if (rx_valid && rx_ready && rx_psdu) begin
      psdu_head_due <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      req_toggle <= 1'b0;
    end else if (req_send) begin
      req_toggle <= ~req_toggle;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || core_busy) begin
      psdu_req_busy <= 1'b0;
    end else if (req_send) begin
      psdu_req_busy <= 1'b1;
    end else if (mac_at_core[2] == req_toggle && !psdu_head_due) begin
      psdu_req_busy <= 1'b0;
    end
  end

  // PSDU request, MAC side
  logic req_seen;
  logic req_pending;
  logic req_ready_q;
  logic req_shown;
  logic req_done;

  assign req_done = req_ready_q & req_shown;

  always_ff @(posedge clk_mac) begin
    if (core_at_mac[2] != req_seen && !req_pending) begin
      mac_req_bytes <= req_bytes_hold;
    end
  end

  always_ff @(posedge clk_mac) begin
    if (!rst_mac_n || mac_busy) begin
      req_seen    <= 1'b0;
      req_pending <= 1'b0;
      req_ready_q <= 1'b0;
      req_shown   <= 1'b0;
    end else begin
      req_ready_q <= mac_req_ready;
      req_shown   <= mac_req_valid;
      if (req_pending && req_done) begin
        req_pending <= 1'b0;
      end else if (!req_pending && core_at_mac[2] != req_seen) begin
        req_seen    <= core_at_mac[2];
        req_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_mac) begin
    if (mac_clear) begin
      req_ack_toggle <= 1'b0;
    end else if (rst_mac_n && !mac_busy && req_pending && req_done) begin
      req_ack_toggle <= req_seen;
    end
  end

  // PSDU head marking
  // A request transferred at edge E claims the first packet head transferred after E. Both
  // show up in the cycle after their edge (req_done, in_take), and the claim is registered, so a
  // head transferred at E itself stays a trigger packet.
  always_ff @(posedge clk_mac) begin
    if (!rst_mac_n || mac_busy) begin
      in_packet  <= 1'b0;
      psdu_claim <= 1'b0;
    end else begin
      if (in_take) begin
        in_packet <= ~in_last;
      end
      if (req_pending && req_done) begin
        psdu_claim <= 1'b1;
      end else if (in_head) begin
        psdu_claim <= 1'b0;
      end
    end
  end

  // Valid falls in the cycle after the accepting edge, because mac_req_ready is registered.
  assign mac_req_valid = req_pending & ~req_done & rst_mac_pin_n;

  // status, core side: one code in flight and one waiting
  logic       status_waiting;
  logic [7:0] status_next;
  logic       status_in_flight;

  assign status_in_flight = (status_toggle != mac_at_core[3]);

  always_ff @(posedge clk_core) begin
    if (!status_in_flight && status_waiting) begin
      status_hold <= status_next;
    end else if (!status_in_flight && status_valid) begin
      status_hold <= status_code;
    end
    if (status_valid) begin
      status_next <= status_code;
    end
  end

  // A status raised during a MAC flush waits for the flush to end, because the flushed status
  // of the cancelled response is raised in that time. Codes from before the flush are dropped.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      status_waiting <= 1'b0;
    end else if (core_busy) begin
      status_waiting <= (status_waiting & ~flush_seen) | status_valid;
    end else if (!status_in_flight) begin
      status_waiting <= status_waiting & status_valid;
    end else if (status_valid) begin
      status_waiting <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      status_toggle <= 1'b0;
    end else if (rst_core_n && !core_busy && !status_in_flight && (status_waiting || status_valid)) begin
      status_toggle <= ~status_toggle;
    end
  end

  // status, MAC side
  logic status_valid_q;

  always_ff @(posedge clk_mac) begin
    if (core_at_mac[3] != status_ack_toggle) begin
      mac_status <= status_hold;
    end
  end

  always_ff @(posedge clk_mac) begin
    if (!rst_mac_n || mac_busy) begin
      status_valid_q <= 1'b0;
    end else begin
      status_valid_q <= (core_at_mac[3] != status_ack_toggle);
    end
  end

  always_ff @(posedge clk_mac) begin
    if (mac_clear) begin
      status_ack_toggle <= 1'b0;
    end else if (rst_mac_n && !mac_busy) begin
      status_ack_toggle <= core_at_mac[3];
    end
  end

  assign mac_status_valid = status_valid_q & rst_mac_pin_n;

endmodule
