// Short core resets against a running MAC stream: no word that mac_tready accepts is lost
`timescale 1ns/1ps
module mac_stream_tb;

  localparam int MAX_WORDS     = 65536;
  localparam int PACKET_WORDS  = 6;
  localparam int PHASES        = 40;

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
  logic [22:0] mac_req_bytes;
  logic        mac_status_valid;
  logic [7:0]  mac_status;
  logic [63:0] rx_data;
  logic [7:0]  rx_keep;
  logic        rx_last;
  logic        rx_valid;
  logic        rx_ready = 1'b1;
  logic        psdu_req_busy;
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
    .mac_req_ready    (1'b0),
    .mac_req_bytes    (mac_req_bytes),
    .mac_status_valid (mac_status_valid),
    .mac_status       (mac_status),
    .rx_data          (rx_data),
    .rx_keep          (rx_keep),
    .rx_last          (rx_last),
    .rx_valid         (rx_valid),
    .rx_ready         (rx_ready),
    .psdu_req_valid   (1'b0),
    .psdu_req_bytes   (23'd0),
    .psdu_req_busy    (psdu_req_busy),
    .status_valid     (1'b0),
    .status_code      (8'd0),
    .mac_flush        (mac_flush)
  );

  int    errors = 0;
  int    failed_tries = 0;
  int    ready_tries [2] = '{0, 0};
  int    lost_tries [2] = '{0, 0};
  int    try_errors = 0;
  bit    try_ready = 1'b0;
  bit    try_lost = 1'b0;
  string try_name = "start";

  task automatic fail(input string message);
    errors++;
    try_errors++;
    if (errors <= 40) $display("BENCH ERROR at %0t (%0s): %0s", $time, try_name, message);
  endtask

  task automatic fail_ready(input string message);
    try_ready = 1'b1;
    fail(message);
  endtask

  task automatic fail_lost(input string message);
    try_lost = 1'b1;
    fail(message);
  endtask

  // MAC: packets of PACKET_WORDS words, each word numbered in the order it is offered
  logic [72:0] sent [MAX_WORDS];
  int          offered = 0;
  int          accepted = 0;
  int          packet_word = 0;
  bit          stream_on = 1'b0;

  function automatic logic [72:0] make_word(input int number, input int index);
    logic [63:0] data;
    logic        last;
    last = (index == PACKET_WORDS - 1);
    data = {16'hA5C3, 16'(index), 32'(number)};
    return {last, 8'hFF, data};
  endfunction

  always @(posedge clk_mac) begin
    if (mac_tvalid && mac_tready) begin
      accepted++;
      packet_word = (packet_word + 1) % PACKET_WORDS;
    end
    #0.05;
    if (!mac_tvalid || accepted == offered) begin
      if (stream_on || packet_word != 0) begin
        sent[offered] = make_word(offered, packet_word);
        {mac_tlast, mac_tkeep, mac_tdata} = sent[offered];
        mac_tvalid = 1'b1;
        offered++;
      end else begin
        mac_tvalid = 1'b0;
      end
    end
  end

  // core side takes words with a few stalls
  always @(posedge clk_core) begin
    #0.05;
    rx_ready = ($urandom_range(9) != 0);
  end

  // scoreboard: every word accepted after the latest assertion must arrive, in order; words
  // accepted before it may be flushed
  int next_expected = 0;
  int received = 0;
  int droppable_below = 0;

  int number;

  always @(posedge clk_core) begin
    if (rx_valid && rx_ready) begin
      number = int'(rx_data[31:0]);
      if (number < next_expected || number >= accepted) begin
        fail($sformatf("rx word %0d out of order or never accepted (next %0d, accepted %0d)", number,
                       next_expected, accepted));
      end else begin
        if ({rx_last, rx_keep, rx_data} !== sent[number]) fail($sformatf("rx word %0d corrupted", number));
        for (int skipped = next_expected; skipped < number; skipped++) begin
          if (skipped >= droppable_below) fail_lost($sformatf("word %0d accepted after the assertion was lost", skipped));
        end
        next_expected = number + 1;
        received++;
      end
    end
  end

  // mac_tready must stay low from the assertion until both halves have finished the flush
  bit flush_window = 1'b0;
  bit seen_mac_busy = 1'b0;
  bit seen_core_busy = 1'b0;

  always @(negedge rst_core_raw_n) begin
    droppable_below = accepted;
    flush_window    = 1'b1;
    seen_mac_busy   = 1'b0;
    seen_core_busy  = 1'b0;
    #0.001;
    if (mac_tready !== 1'b0) fail_ready("mac_tready high 1 ps after the core reset assertion");
  end

  always @(posedge clk_mac) begin
    if (flush_window) begin
      if (mac_tready !== 1'b0) fail_ready("mac_tready high at a clk_mac edge in the core reset flush");
    end
  end

  always @(posedge clk_core or posedge clk_mac) begin
    if (flush_window) begin
      if (dut.mac_busy) seen_mac_busy = 1'b1;
      if (dut.core_busy) seen_core_busy = 1'b1;
      if (seen_mac_busy && seen_core_busy && !dut.mac_busy && !dut.core_busy && rst_core_raw_n) begin
        flush_window = 1'b0;
      end
    end
  end

  task automatic drain();
    stream_on = 1'b0;
    wait (!mac_tvalid);
    repeat (60) @(posedge clk_core);
    if (next_expected < accepted) begin
      for (int skipped = next_expected; skipped < accepted; skipped++) begin
        if (skipped >= droppable_below) fail_lost($sformatf("word %0d accepted after the assertion never arrived", skipped));
      end
      next_expected = accepted;
    end
  endtask

  // one core reset: the pin falls frac before the clk_core edge that lies a whole number of
  // 5 ns periods after the alignment edge, so that edge is followed by a clk_mac edge mac_phase
  // later
  task automatic core_reset_try(input bit mid_packet, input int phase, input int cycles);
    real   target;
    real   frac;
    int    accepted_at_release;
    string mode;
    mode       = mid_packet ? "mid-packet" : "idle";
    try_name   = $sformatf("%0s, phase %0d of %0d, %0d core cycles", mode, phase, PHASES, cycles);
    try_errors = 0;
    try_ready  = 1'b0;
    try_lost   = 1'b0;
    frac       = (((phase * 7) % 10) + 0.5) / 10.0;
    mac_phase  = (phase + 0.5) * 2.5 / PHASES;

    stream_on = mid_packet;
    realign   = 1'b1;
    wait (!realign);
    target = align_edge + 40.0 - frac;
    #(target - $realtime);

    rst_core_raw_n = 1'b0;
    #(cycles * 1.0);
    rst_core_raw_n = 1'b1;
    accepted_at_release = accepted;

    // the MAC offers a new packet from the first clk_mac cycle after the release
    @(posedge clk_mac);
    stream_on = 1'b1;
    repeat (40) @(posedge clk_mac);
    if (accepted == accepted_at_release) fail("no word accepted after the core reset");
    drain();
    if (flush_window) fail("flush never finished");
    flush_window = 1'b0;
    if (try_errors != 0) failed_tries++;
    if (try_ready) ready_tries[mid_packet]++;
    if (try_lost) lost_tries[mid_packet]++;
  endtask

  int tries = 0;

  initial begin
    repeat (10) @(posedge clk_core);
    #0.3;
    rst_core_raw_n = 1'b1;
    rst_mac_raw_n  = 1'b1;
    repeat (40) @(posedge clk_core);

    // the stream works before any core reset
    stream_on = 1'b1;
    repeat (60) @(posedge clk_mac);
    drain();
    if (next_expected == 0) fail("stream never reached rx");

    for (int mode = 0; mode < 2; mode++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        for (int cycles = 3; cycles <= 6; cycles++) begin
          core_reset_try(mode == 1, phase, cycles);
          tries++;
        end
      end
    end

    $display("idle: %0d core resets, mac_tready high in the flush in %0d, accepted words lost in %0d",
             tries / 2, ready_tries[0], lost_tries[0]);
    $display("mid-packet: %0d core resets, mac_tready high in the flush in %0d, accepted words lost in %0d",
             tries / 2, ready_tries[1], lost_tries[1]);
    $display("words accepted %0d, received %0d", accepted, received);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors in %0d of %0d tries)", errors, failed_tries, tries);
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
