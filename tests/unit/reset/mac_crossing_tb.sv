// Core and MAC resets with a skew on one bit of the control crossing: no phantom request,
// repeated status or stale FIFO word on the other side
`timescale 1ns/1ps
module mac_crossing_tb;

  localparam int PHASES = 40;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_mac  = 1'b1;
  logic rst_core_raw_n = 1'b0;
  logic rst_mac_raw_n  = 1'b0;
  logic rst_core_n;
  logic rst_mac_n;

  always #0.5 clk_core = ~clk_core;

  // The MAC clock can be moved against clk_core between tries. The move only lengthens one low
  // phase, and the next rising edge comes mac_phase after a clk_core rising edge.
  real mac_phase = 0.3;
  real align_edge = 0.0;
  bit  realign = 1'b0;

  initial begin
    forever begin
      clk_mac = 1'b1;
      #1.25;
      clk_mac = 1'b0;
      #1.25;
      if (realign) begin
        @(posedge clk_core);
        align_edge = $realtime;
        #(mac_phase);
        realign = 1'b0;
      end
    end
  end

  uls_reset_sync u_core_reset (.clk(clk_core), .rst_in_n(rst_core_raw_n), .scan_mode(1'b0), .rst_out_n(rst_core_n));
  uls_reset_sync u_mac_reset (.clk(clk_mac), .rst_in_n(rst_mac_raw_n), .scan_mode(1'b0), .rst_out_n(rst_mac_n));

  // device
  logic [63:0] mac_tdata = '0;
  logic [7:0]  mac_tkeep = '0;
  logic        mac_tlast = 1'b0;
  logic        mac_tvalid = 1'b0;
  logic        mac_tready;
  logic        mac_req_valid;
  logic        mac_req_ready = 1'b1;
  logic [22:0] mac_req_bytes;
  logic        mac_status_valid;
  logic [7:0]  mac_status;
  logic [63:0] rx_data;
  logic [7:0]  rx_keep;
  logic        rx_last;
  logic        rx_valid;
  logic        rx_ready = 1'b1;
  logic        psdu_req_valid = 1'b0;
  logic [22:0] psdu_req_bytes = '0;
  logic        psdu_req_busy;
  logic        status_valid = 1'b0;
  logic [7:0]  status_code = '0;
  logic        mac_flush;

  uls_mac_if dut (
    .clk_mac          (clk_mac),
    .clk_core         (clk_core),
    .rst_mac_n        (rst_mac_n),
    .rst_core_n       (rst_core_n),
    .rst_mac_pin_n    (rst_mac_raw_n),
    .rst_core_pin_n   (rst_core_raw_n),
    .mac_tdata        (mac_tdata),
    .mac_tkeep        (mac_tkeep),
    .mac_tlast        (mac_tlast),
    .mac_tvalid       (mac_tvalid),
    .mac_tready       (mac_tready),
    .mac_req_valid    (mac_req_valid),
    .mac_req_ready    (mac_req_ready),
    .mac_req_bytes    (mac_req_bytes),
    .mac_status_valid (mac_status_valid),
    .mac_status       (mac_status),
    .rx_data          (rx_data),
    .rx_keep          (rx_keep),
    .rx_last          (rx_last),
    .rx_valid         (rx_valid),
    .rx_ready         (rx_ready),
    .psdu_req_valid   (psdu_req_valid),
    .psdu_req_bytes   (psdu_req_bytes),
    .psdu_req_busy    (psdu_req_busy),
    .status_valid     (status_valid),
    .status_code      (status_code),
    .mac_flush        (mac_flush)
  );

  // Transport delay on single bits of the control crossings, ahead of their synchronizers. Wire
  // delay and clock skew can order bits that change on one edge either way, within the 1,000 ps
  // that the constraints allow on these paths.
  real core_flush_delay = 0.0;
  real req_toggle_delay = 0.0;
  real status_toggle_delay = 0.0;
  real mac_flush_delay = 0.0;
  real req_ack_delay = 0.0;
  real status_ack_delay = 0.0;

  logic core_flush_late;
  logic req_toggle_late;
  logic status_toggle_late;
  logic mac_flush_late;
  logic req_ack_late;
  logic status_ack_late;

  always @(dut.core_flush_req) begin
    if (core_flush_delay == 0.0) core_flush_late = dut.core_flush_req;
    else core_flush_late <= #(core_flush_delay) dut.core_flush_req;
  end

  always @(dut.req_toggle) begin
    if (req_toggle_delay == 0.0) req_toggle_late = dut.req_toggle;
    else req_toggle_late <= #(req_toggle_delay) dut.req_toggle;
  end

  always @(dut.status_toggle) begin
    if (status_toggle_delay == 0.0) status_toggle_late = dut.status_toggle;
    else status_toggle_late <= #(status_toggle_delay) dut.status_toggle;
  end

  always @(dut.mac_flush_req) begin
    if (mac_flush_delay == 0.0) mac_flush_late = dut.mac_flush_req;
    else mac_flush_late <= #(mac_flush_delay) dut.mac_flush_req;
  end

  always @(dut.req_ack_toggle) begin
    if (req_ack_delay == 0.0) req_ack_late = dut.req_ack_toggle;
    else req_ack_late <= #(req_ack_delay) dut.req_ack_toggle;
  end

  always @(dut.status_ack_toggle) begin
    if (status_ack_delay == 0.0) status_ack_late = dut.status_ack_toggle;
    else status_ack_late <= #(status_ack_delay) dut.status_ack_toggle;
  end

  logic [3:0] core_to_mac_late;
  logic [3:0] mac_to_core_late;

  assign core_to_mac_late = {status_toggle_late, req_toggle_late, dut.core_ack_mac, core_flush_late};
  assign mac_to_core_late = {status_ack_late, req_ack_late, dut.mac_ack_core, mac_flush_late};

  initial begin
    force dut.core_to_mac = core_to_mac_late;
    force dut.mac_to_core = mac_to_core_late;
  end

  int    errors = 0;
  int    try_errors = 0;
  string try_name = "start";

  task automatic fail(input string message);
    errors++;
    try_errors++;
    if (errors <= 100) $display("BENCH ERROR at %0t (%0s): %0s", $time, try_name, message);
  endtask

  // port monitors
  int          req_transfers = 0;
  int          req_valid_edges = 0;
  logic [22:0] last_req_bytes;
  int          status_pulses = 0;
  logic [7:0]  last_status;
  real         last_status_time = 0.0;
  int          rx_words = 0;
  logic [63:0] last_rx_data;
  int          flush_pulses = 0;

  always @(posedge clk_mac) begin
    if (mac_req_valid) req_valid_edges++;
    if (mac_req_valid && mac_req_ready) begin
      req_transfers++;
      last_req_bytes = mac_req_bytes;
    end
    if (mac_status_valid) begin
      status_pulses++;
      last_status      = mac_status;
      last_status_time = $realtime;
    end
  end

  always @(posedge clk_core) begin
    if (rx_valid && rx_ready) begin
      rx_words++;
      last_rx_data = rx_data;
    end
    if (mac_flush) flush_pulses++;
  end

  // psdu_req_busy may fall in a MAC reset only with the flush, never before it
  bit busy_watch = 1'b0;
  bit busy_before = 1'b0;
  int early_releases = 0;

  always @(posedge clk_core) begin
    #0.01;
    if (busy_watch) begin
      if (busy_before && !psdu_req_busy && !mac_flush && flush_pulses == 0) early_releases++;
    end
    busy_before = psdu_req_busy;
  end

  // core side stimulus
  task automatic core_pulse_request(input logic [22:0] bytes);
    @(posedge clk_core);
    #0.05;
    psdu_req_valid = 1'b1;
    psdu_req_bytes = bytes;
    @(posedge clk_core);
    #0.05;
    psdu_req_valid = 1'b0;
  endtask

  task automatic core_pulse_status(input logic [7:0] code);
    @(posedge clk_core);
    #0.05;
    status_valid = 1'b1;
    status_code  = code;
    @(posedge clk_core);
    #0.05;
    status_valid = 1'b0;
  endtask

  task automatic send_words(input int count);
    int start;
    start = rx_words;
    for (int index = 0; index < count; index++) begin
      @(posedge clk_mac);
      #0.05;
      mac_tdata  = {32'h5EED0000, 32'(index)};
      mac_tkeep  = 8'hFF;
      mac_tlast  = (index == count - 1);
      mac_tvalid = 1'b1;
      @(posedge clk_mac);
      while (!mac_tready) @(posedge clk_mac);
      #0.05;
      mac_tvalid = 1'b0;
    end
    repeat (40) @(posedge clk_core);
    if (rx_words != start + count) fail($sformatf("%0d of %0d stream words arrived", rx_words - start, count));
  endtask

  // an answered trigger: request of 1,234 bytes taken by the MAC and status 0x01 delivered, so the
  // request and status toggles are both 1
  task automatic answer_trigger(input int words);
    int transfers;
    int pulses;
    transfers     = req_transfers;
    pulses        = status_pulses;
    mac_req_ready = 1'b1;
    core_pulse_request(23'd1234);
    repeat (40) @(posedge clk_core);
    if (req_transfers != transfers + 1 || last_req_bytes != 23'd1234) fail("request not transferred once with 1,234 bytes");

    // the PSDU packet, which frees the request once its head reaches the core side
    send_words(words);
    if (psdu_req_busy) fail("request never acknowledged");
    core_pulse_status(8'h01);
    repeat (40) @(posedge clk_core);
    if (status_pulses != pulses + 1 || last_status != 8'h01) fail("status 0x01 not delivered once");
  endtask

  task automatic set_delays(input int config_index);
    core_flush_delay    = 0.0;
    req_toggle_delay    = 0.0;
    status_toggle_delay = 0.0;
    mac_flush_delay     = 0.0;
    req_ack_delay       = 0.0;
    status_ack_delay    = 0.0;
    case (config_index)
      1: core_flush_delay    = 0.2;
      2: core_flush_delay    = 0.6;
      3: req_toggle_delay    = 0.2;
      4: req_toggle_delay    = 0.6;
      5: status_toggle_delay = 0.2;
      6: status_toggle_delay = 0.6;
      8: mac_flush_delay     = 0.2;
      9: mac_flush_delay     = 0.6;
      10: req_ack_delay      = 0.2;
      11: req_ack_delay      = 0.6;
      12: status_ack_delay   = 0.2;
      13: status_ack_delay   = 0.6;
      default: ;
    endcase
  endtask

  function automatic string config_name(input int config_index);
    case (config_index)
      0: return "core reset, no delay";
      1: return "core reset, flush bit 0.2 ns late";
      2: return "core reset, flush bit 0.6 ns late";
      3: return "core reset, request toggle 0.2 ns late";
      4: return "core reset, request toggle 0.6 ns late";
      5: return "core reset, status toggle 0.2 ns late";
      6: return "core reset, status toggle 0.6 ns late";
      7: return "MAC reset, no delay";
      8: return "MAC reset, flush bit 0.2 ns late";
      9: return "MAC reset, flush bit 0.6 ns late";
      10: return "MAC reset, request acknowledge 0.2 ns late";
      11: return "MAC reset, request acknowledge 0.6 ns late";
      12: return "MAC reset, status acknowledge 0.2 ns late";
      default: return "MAC reset, status acknowledge 0.6 ns late";
    endcase
  endfunction

  // Core reset with the MAC idle and ready for a request. The pin falls frac before the clk_core
  // edge that lies a whole number of 5 ns periods after the alignment edge, so that edge is
  // followed by a clk_mac edge mac_phase later.
  task automatic core_reset_try(input int phase);
    real target;
    real frac;
    int  valid_edges;
    int  transfers;
    int  pulses;
    int  words;
    if (dut.req_toggle !== 1'b1 || dut.status_toggle !== 1'b1) fail("request and status toggles not both 1");
    frac      = (((phase * 7) % 10) + 0.5) / 10.0;
    mac_phase = (phase + 0.5) * 2.5 / PHASES;
    realign   = 1'b1;
    wait (!realign);
    target = align_edge + 40.0 - frac;
    #(target - $realtime);

    valid_edges = req_valid_edges;
    transfers   = req_transfers;
    pulses      = status_pulses;
    words       = rx_words;
    rst_core_raw_n = 1'b0;
    #(3.0 + (phase % 4));
    rst_core_raw_n = 1'b1;
    #150;

    if (req_valid_edges != valid_edges) fail($sformatf("mac_req_valid after the core reset, %0d transfers, bytes %0d",
                                                       req_transfers - transfers, last_req_bytes));
    if (status_pulses != pulses) fail($sformatf("mac_status_valid after the core reset, code %h", last_status));
    if (rx_words != words) fail("rx word after the core reset");
  endtask

  // MAC reset with a request in flight that the MAC has not taken and the status toggle at 1. The
  // core raises the flushed status two cycles after mac_flush, which must reach the MAC exactly
  // once after the release.
  task automatic mac_reset_try(input int phase);
    real target;
    real frac;
    real release_time;
    int  valid_edges;
    int  pulses;
    int  words;
    mac_req_ready = 1'b0;
    core_pulse_request(23'd2000 + 23'(phase));
    if (dut.status_toggle !== 1'b1) core_pulse_status(8'h01);
    repeat (40) @(posedge clk_core);
    if (!mac_req_valid || !psdu_req_busy) fail("second request not pending at the MAC");
    if (dut.req_toggle !== 1'b0 || dut.status_toggle !== 1'b1) fail("request toggle not 0 or status toggle not 1");

    frac      = ((phase * 7) % 25 + 0.5) / 10.0;
    mac_phase = (phase + 0.5) * 2.5 / PHASES;
    realign   = 1'b1;
    wait (!realign);
    target = align_edge + mac_phase + 40.0 - frac;
    #(target - $realtime);

    valid_edges    = req_valid_edges;
    pulses         = status_pulses;
    words          = rx_words;
    flush_pulses   = 0;
    early_releases = 0;
    busy_watch     = 1'b1;
    rst_mac_raw_n  = 1'b0;
    fork
      begin
        #(2.5 * (3 + (phase % 4)));
        rst_mac_raw_n = 1'b1;
        release_time  = $realtime;
      end
      begin
        for (int cycle = 0; cycle < 200 && flush_pulses == 0; cycle++) @(posedge clk_core);
        if (flush_pulses != 0) begin
          repeat (2) @(posedge clk_core);
          core_pulse_status(8'h06);
        end
      end
    join
    #150;
    busy_watch = 1'b0;

    if (req_valid_edges != valid_edges) fail("mac_req_valid after the MAC reset");
    if (early_releases != 0) fail("psdu_req_busy released before mac_flush");
    if (psdu_req_busy) fail("psdu_req_busy still high after the MAC reset");
    if (flush_pulses != 1) fail($sformatf("%0d mac_flush pulses", flush_pulses));
    if (rx_words != words) fail($sformatf("stale rx word %h after the MAC reset", last_rx_data));
    if (status_pulses != pulses + 1) fail($sformatf("%0d status pulses after the MAC reset", status_pulses - pulses));
    else if (last_status != 8'h06 || last_status_time < release_time) fail("flushed status not delivered after the release");
    mac_req_ready = 1'b1;
  endtask

  int tries [14];
  int failed [14];

  initial begin
    repeat (10) @(posedge clk_core);
    #0.3;
    rst_core_raw_n = 1'b1;
    rst_mac_raw_n  = 1'b1;
    repeat (40) @(posedge clk_core);

    for (int config_index = 0; config_index < 14; config_index++) begin
      tries[config_index]  = 0;
      failed[config_index] = 0;
      for (int phase = 0; phase < PHASES; phase++) begin
        set_delays(0);
        try_name = $sformatf("%0s, setup before phase %0d", config_name(config_index), phase);
        answer_trigger(1 + (phase % 7));
        set_delays(config_index);
        try_name   = $sformatf("%0s, phase %0d of %0d", config_name(config_index), phase, PHASES);
        try_errors = 0;
        if (config_index < 7) core_reset_try(phase);
        else mac_reset_try(phase);
        tries[config_index]++;
        if (try_errors != 0) failed[config_index]++;
      end
    end

    for (int config_index = 0; config_index < 14; config_index++) begin
      $display("%0s: %0d of %0d resets failed", config_name(config_index), failed[config_index], tries[config_index]);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
