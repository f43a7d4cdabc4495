// Top-level testbench of nukus_uls, driven by the case files of tests/cases/<test>/
`timescale 1ns / 1ps

module nukus_uls_tb;

  // script operations, as tests/gen_cases.py writes them
  localparam logic [7:0] OP_END        = 8'h00;
  localparam logic [7:0] OP_WRITE      = 8'h01;
  localparam logic [7:0] OP_READ       = 8'h02;
  localparam logic [7:0] OP_FIGURE     = 8'h03;
  localparam logic [7:0] OP_WAIT_NS    = 8'h04;
  localparam logic [7:0] OP_WAIT_COUNT = 8'h05;
  localparam logic [7:0] OP_TRIGGER    = 8'h06;
  localparam logic [7:0] OP_PSDU       = 8'h07;
  localparam logic [7:0] OP_RESPONSE   = 8'h08;
  localparam logic [7:0] OP_STATUS     = 8'h09;
  localparam logic [7:0] OP_RESET      = 8'h0a;
  localparam logic [7:0] OP_RESET_ON_AW = 8'h0b;
  localparam logic [7:0] OP_WAIT_IDLE  = 8'h0c;
  localparam logic [7:0] OP_IGNORE     = 8'h0d;
  localparam logic [7:0] OP_TIMEOUT    = 8'h0e;
  localparam logic [7:0] OP_SET_COUNT  = 8'h0f;
  localparam logic [7:0] OP_IRQ        = 8'h10;
  localparam logic [7:0] OP_REQ_DELAY  = 8'h11;
  localparam logic [7:0] OP_SCAN_MODE  = 8'h12;

  localparam int SCRIPT_DEPTH = 8192;
  localparam int MAC_DEPTH    = 65536;
  localparam int SAMPLE_DEPTH = 262144;

  // Every input changes this long after the edge that launches it, like a flop's clock-to-output.
  // A change made at the edge itself can reach the DUT's registers at that same edge in Verilator.
  localparam real DRIVE_DELAY = 0.1;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_cfg  = 1'b0;
  logic clk_mac  = 1'b0;
  logic clk_tx   = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n  = 1'b0;
  logic rst_mac_n  = 1'b0;
  logic rst_tx_n   = 1'b0;

  // MAC stream
  logic [63:0] mac_tdata = '0;
  logic [7:0]  mac_tkeep = '0;
  logic        mac_tlast = 1'b0;
  logic        mac_tvalid = 1'b0;
  logic        mac_tready;
  logic        mac_req_valid;
  logic        mac_req_ready = 1'b0;
  logic [22:0] mac_req_bytes;
  logic        mac_status_valid;
  logic [7:0]  mac_status;

  // AXI4-Lite
  logic        cfg_awvalid = 1'b0;
  logic        cfg_awready;
  logic [11:0] cfg_awaddr = '0;
  logic        cfg_wvalid = 1'b0;
  logic        cfg_wready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0]  cfg_wstrb = '0;
  logic        cfg_bvalid;
  logic        cfg_bready = 1'b0;
  logic [1:0]  cfg_bresp;
  logic        cfg_arvalid = 1'b0;
  logic        cfg_arready;
  logic [11:0] cfg_araddr = '0;
  logic        cfg_rvalid;
  logic        cfg_rready = 1'b0;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_irq;

  // RF side
  logic [11:0] tx_i;
  logic [11:0] tx_q;
  logic        tx_valid;
  logic [31:0] tx_sample_count = '0;

  // scan held off, scan_mode raised only by the case
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;

  nukus_uls dut (
    .clk_core         (clk_core),
    .clk_cfg          (clk_cfg),
    .clk_mac          (clk_mac),
    .clk_tx           (clk_tx),
    .rst_core_n       (rst_core_n),
    .rst_cfg_n        (rst_cfg_n),
    .rst_mac_n        (rst_mac_n),
    .rst_tx_n         (rst_tx_n),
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
    .cfg_awvalid      (cfg_awvalid),
    .cfg_awready      (cfg_awready),
    .cfg_awaddr       (cfg_awaddr),
    .cfg_wvalid       (cfg_wvalid),
    .cfg_wready       (cfg_wready),
    .cfg_wdata        (cfg_wdata),
    .cfg_wstrb        (cfg_wstrb),
    .cfg_bvalid       (cfg_bvalid),
    .cfg_bready       (cfg_bready),
    .cfg_bresp        (cfg_bresp),
    .cfg_arvalid      (cfg_arvalid),
    .cfg_arready      (cfg_arready),
    .cfg_araddr       (cfg_araddr),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rready       (cfg_rready),
    .cfg_rdata        (cfg_rdata),
    .cfg_rresp        (cfg_rresp),
    .cfg_irq          (cfg_irq),
    .tx_i             (tx_i),
    .tx_q             (tx_q),
    .tx_valid         (tx_valid),
    .tx_sample_count  (tx_sample_count),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode)
  );

  // case files
  logic [159:0] script_mem [SCRIPT_DEPTH];
  logic [75:0]  mac_mem    [MAC_DEPTH];
  logic [23:0]  sample_mem [SAMPLE_DEPTH];
  string        test_name;
  string        case_folder;

  // error reporting
  int error_count = 0;

  task automatic fail(input string message);
    $display("[%0.3f ns] BENCH FAIL %s", $realtime, message);
    error_count++;
    if (error_count >= 20) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endtask

  // clk_core and clk_cfg from one process, so clk_cfg rises with every other clk_core edge
  initial begin
    forever begin
      #0.5;
      clk_core = ~clk_core;
      if (clk_core) clk_cfg = ~clk_cfg;
    end
  end

  // clk_mac and clk_tx free-running, at odd phases to the core
  initial begin
    #0.37;
    forever #1.25 clk_mac = ~clk_mac;
  end

  initial begin
    #3.11;
    forever #6.25 clk_tx = ~clk_tx;
  end

  // RF timing unit's sample count
  logic        count_load = 1'b0;
  logic [31:0] count_value;

  always @(posedge clk_tx) begin
    #(DRIVE_DELAY);
    if (count_load) begin
      tx_sample_count = count_value;
      count_load = 1'b0;
    end else begin
      tx_sample_count = tx_sample_count + 32'd1;
    end
  end

  // expected responses, in order
  typedef struct {
    int          offset;
    int          length;
    logic [31:0] first_count;
    bit          check_count;
    bit          prefix;
    bit          optional;
  } response_t;

  response_t response_queue [$];
  response_t response_now;
  bit        response_active = 1'b0;
  int        response_index;
  int        response_mismatches;
  int        responses_done = 0;

  // RF monitor: a downstream flop samples tx_valid, tx_i and tx_q on each clk_tx edge
  always @(posedge clk_tx) begin
    if (!rst_tx_n) begin
      if (tx_valid) fail("tx_valid high during the clk_tx reset");
      if (response_active) begin
        $display("[%0.3f ns] response ended by the clk_tx reset after %0d of %0d samples",
                 $realtime, response_index, response_now.length);
        if (!response_now.prefix) fail("response cut by reset but not expected to be");
        response_active = 1'b0;
        responses_done++;
      end
    end else if (tx_valid) begin
      if (!response_active) begin
        while (response_queue.size() > 0 && response_queue[0].optional && response_queue[0].length == 0)
          void'(response_queue.pop_front());
        if (response_queue.size() == 0) begin
          fail($sformatf("tx_valid with no response expected, port count 0x%08h", tx_sample_count));
        end else begin
          response_now = response_queue.pop_front();
          response_active = 1'b1;
          response_index = 0;
          response_mismatches = 0;
          $display("[%0.3f ns] response starts at port count 0x%08h, %0d samples expected",
                   $realtime, tx_sample_count, response_now.length);
          if (response_now.check_count && tx_sample_count != response_now.first_count)
            fail($sformatf("first tx_valid at port count 0x%08h, expected 0x%08h (off by %0d)",
                           tx_sample_count, response_now.first_count,
                           $signed(tx_sample_count - response_now.first_count)));
        end
      end
      if (response_active) begin
        logic [23:0] expected;
        expected = sample_mem[response_now.offset + response_index];
        if ({tx_i, tx_q} != expected) begin
          if (response_mismatches < 4)
            fail($sformatf("sample %0d: expected I %0d Q %0d, got I %0d Q %0d",
                           response_index, $signed(expected[23:12]), $signed(expected[11:0]),
                           $signed(tx_i), $signed(tx_q)));
          response_mismatches++;
        end
        response_index++;
        if (response_index == response_now.length) begin
          $display("[%0.3f ns] response complete, %0d samples, %0d mismatches",
                   $realtime, response_index, response_mismatches);
          response_active = 1'b0;
          responses_done++;
        end
      end
    end else if (response_active) begin
      if (response_now.prefix) begin
        $display("[%0.3f ns] response ended early after %0d of %0d samples",
                 $realtime, response_index, response_now.length);
      end else begin
        fail($sformatf("output gap at sample %0d of %0d", response_index, response_now.length));
      end
      response_active = 1'b0;
      responses_done++;
    end
  end

  // expected status codes, in order
  typedef struct {
    logic [7:0] code;
    bit         optional;
  } status_t;

  status_t status_queue [$];
  bit      status_ignore = 1'b0;
  int      statuses_seen = 0;

  always @(posedge clk_mac) begin
    if (rst_mac_n && mac_status_valid) begin
      statuses_seen++;
      $display("[%0.3f ns] status 0x%02h", $realtime, mac_status);
      while (status_queue.size() > 0 && status_queue[0].optional && status_queue[0].code != mac_status)
        void'(status_queue.pop_front());
      if (status_queue.size() > 0 && status_queue[0].code == mac_status) begin
        void'(status_queue.pop_front());
      end else if (!status_ignore) begin
        if (status_queue.size() == 0)
          fail($sformatf("status 0x%02h with none expected", mac_status));
        else
          fail($sformatf("status 0x%02h, expected 0x%02h", mac_status, status_queue[0].code));
      end
    end
  end

  // MAC stream driver: triggers from the script, payload on request
  typedef struct {
    int          offset;
    int          words;
    logic [22:0] bytes;
    int          gap_every;
    int          stall_word;
    int          stall_ns;
    bit          optional;
  } packet_t;

  packet_t trigger_queue [$];
  packet_t psdu_queue [$];
  packet_t psdu_due [$];
  int      triggers_sent = 0;
  int      psdus_sent = 0;
  bit      mac_busy = 1'b0;

  // The MAC may hold mac_req_ready low for a while; the request must stay up, unchanged.
  int          ready_delay = 0;
  int          request_wait = 0;
  bit          request_held = 1'b0;
  logic [22:0] request_bytes_held;

  always @(posedge clk_mac) begin
    bit request;
    logic [22:0] bytes;
    request = rst_mac_n && mac_req_valid && mac_req_ready;
    bytes = mac_req_bytes;
    if (rst_mac_n && request_held && !mac_req_valid)
      fail("mac_req_valid fell before mac_req_ready");
    if (rst_mac_n && request_held && mac_req_valid && mac_req_bytes != request_bytes_held)
      fail("mac_req_bytes changed while the request waited");
    request_held = rst_mac_n && mac_req_valid && !mac_req_ready;
    request_bytes_held = mac_req_bytes;
    if (rst_mac_n && mac_req_valid && !request) request_wait++;
    else request_wait = 0;
    #(DRIVE_DELAY);
    mac_req_ready = rst_mac_n && request_wait >= ready_delay;
    if (request) begin
      $display("[%0.3f ns] PSDU request, %0d bytes", $realtime, bytes);
      if (psdu_queue.size() == 0) begin
        fail($sformatf("PSDU request of %0d bytes with none expected", bytes));
      end else begin
        if (bytes != psdu_queue[0].bytes)
          fail($sformatf("PSDU request of %0d bytes, expected %0d", bytes, psdu_queue[0].bytes));
        psdu_due.push_back(psdu_queue.pop_front());
      end
    end
  end

  // one packet, word by word; a clk_mac reset abandons it, as the MAC's own reset would
  task automatic send_packet(input packet_t packet, output bit complete);
    int word;
    int since_gap;
    bit accepted;
    word = 0;
    since_gap = 0;
    complete = 1'b0;
    while (word < packet.words) begin
      #(DRIVE_DELAY);
      if (!rst_mac_n) begin
        mac_tvalid = 1'b0;
        $display("[%0.3f ns] MAC packet abandoned at word %0d by the clk_mac reset", $realtime, word);
        return;
      end
      if (packet.stall_word == word && packet.stall_ns > 0) begin
        mac_tvalid = 1'b0;
        #(packet.stall_ns * 1.0);
        @(posedge clk_mac);
        packet.stall_ns = 0;
        continue;
      end
      if (packet.gap_every > 0 && since_gap == packet.gap_every) begin
        mac_tvalid = 1'b0;
        since_gap = 0;
        @(posedge clk_mac);
        continue;
      end
      mac_tvalid = 1'b1;
      mac_tdata = mac_mem[packet.offset + word][63:0];
      mac_tkeep = mac_mem[packet.offset + word][71:64];
      mac_tlast = mac_mem[packet.offset + word][72];
      @(posedge clk_mac);
      accepted = mac_tvalid && mac_tready && rst_mac_n;
      if (accepted) begin
        word++;
        since_gap++;
      end
    end
    #(DRIVE_DELAY);
    mac_tvalid = 1'b0;
    mac_tlast = 1'b0;
    complete = 1'b1;
  endtask

  initial begin
    packet_t packet;
    bit complete;
    forever begin
      @(posedge clk_mac);
      if (rst_mac_n && psdu_due.size() > 0) begin
        mac_busy = 1'b1;
        packet = psdu_due.pop_front();
        send_packet(packet, complete);
        if (complete) psdus_sent++;
        mac_busy = 1'b0;
      end else if (rst_mac_n && trigger_queue.size() > 0) begin
        mac_busy = 1'b1;
        packet = trigger_queue.pop_front();
        send_packet(packet, complete);
        if (complete) triggers_sent++;
        mac_busy = 1'b0;
      end
    end
  end

  // A clk_mac reset drops what the MAC had not yet sent, since the block forgets the request.
  always @(negedge rst_mac_n) begin
    psdu_due.delete();
  end

  // AXI4-Lite master
  int aw_accepted = 0;
  int w_accepted = 0;
  int b_received = 0;
  int ar_accepted = 0;
  int r_received = 0;

  always @(posedge clk_cfg) begin
    if (rst_cfg_n) begin
      if (cfg_awvalid && cfg_awready) aw_accepted++;
      if (cfg_wvalid && cfg_wready) w_accepted++;
      if (cfg_bvalid && cfg_bready) b_received++;
      if (cfg_arvalid && cfg_arready) ar_accepted++;
      if (cfg_rvalid && cfg_rready) r_received++;
      if (b_received > aw_accepted) fail("write response with no write outstanding");
      if (r_received > ar_accepted) fail("read data with no read outstanding");
    end
  end

  // access trace for debugging a run
  bit axi_trace = 1'b0;

  initial axi_trace = $test$plusargs("axi_trace");

  always @(posedge clk_cfg) begin
    if (axi_trace && (cfg_awvalid || cfg_wvalid || cfg_bvalid || cfg_arvalid || cfg_rvalid))
      $display("[%0.3f ns] aw %b%b %03h w %b%b %08h/%h b %b%b %0d ar %b%b %03h r %b%b %08h %0d",
               $realtime, cfg_awvalid, cfg_awready, cfg_awaddr, cfg_wvalid, cfg_wready, cfg_wdata,
               cfg_wstrb, cfg_bvalid, cfg_bready, cfg_bresp, cfg_arvalid, cfg_arready, cfg_araddr,
               cfg_rvalid, cfg_rready, cfg_rdata, cfg_rresp);
  end

  // A clk_cfg reset ends every outstanding access on both sides, so the counts start over.
  always @(negedge rst_cfg_n) begin
    aw_accepted = 0;
    w_accepted = 0;
    b_received = 0;
    ar_accepted = 0;
    r_received = 0;
  end

  task automatic axi_idle();
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b0;
  endtask

  // With lead >= 0 the data goes first and the address follows lead cycles after its transfer.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input int lead, output logic [1:0] response,
                           output bit answered);
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    bit response_now;
    int cycles;
    int since_data;
    address_done = 1'b0;
    data_done = 1'b0;
    cycles = 0;
    since_data = 0;
    response = RESP_OKAY;
    answered = 1'b0;
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    cfg_awvalid = lead < 0;
    cfg_awaddr = address;
    cfg_wvalid = 1'b1;
    cfg_wdata = data;
    cfg_wstrb = strobe;
    cfg_bready = 1'b1;
    forever begin
      @(posedge clk_cfg);
      address_now = cfg_awvalid && cfg_awready;
      data_now = cfg_wvalid && cfg_wready;
      response_now = cfg_bvalid && cfg_bready;
      if (response_now) begin
        response = cfg_bresp;
        answered = 1'b1;
      end
      #(DRIVE_DELAY);
      if (!rst_cfg_n) begin
        answered = 1'b0;
        axi_idle();
        return;
      end
      if (address_now) begin
        address_done = 1'b1;
        cfg_awvalid = 1'b0;
      end
      if (data_now) begin
        data_done = 1'b1;
        cfg_wvalid = 1'b0;
      end
      if (data_done && !address_done && !cfg_awvalid) begin
        if (since_data >= lead) cfg_awvalid = 1'b1;
        since_data++;
      end
      if (response_now) begin
        if (!(address_done && data_done)) fail("write response before the write was accepted");
        cfg_bready = 1'b0;
        return;
      end
      cycles++;
      if (cycles == 5000) begin
        fail($sformatf("write to 0x%03h not answered", address));
        axi_idle();
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response, output bit answered);
    bit address_now;
    bit data_now;
    int cycles;
    cycles = 0;
    response = RESP_OKAY;
    answered = 1'b0;
    data = '0;
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    cfg_arvalid = 1'b1;
    cfg_araddr = address;
    cfg_rready = 1'b1;
    forever begin
      @(posedge clk_cfg);
      address_now = cfg_arvalid && cfg_arready;
      data_now = cfg_rvalid && cfg_rready;
      if (data_now) begin
        data = cfg_rdata;
        response = cfg_rresp;
        answered = 1'b1;
      end
      #(DRIVE_DELAY);
      if (!rst_cfg_n) begin
        answered = 1'b0;
        axi_idle();
        return;
      end
      if (address_now) cfg_arvalid = 1'b0;
      if (data_now) begin
        cfg_rready = 1'b0;
        return;
      end
      cycles++;
      if (cycles == 5000) begin
        fail($sformatf("read of 0x%03h not answered", address));
        axi_idle();
        return;
      end
    end
  endtask

  // Ports must go quiet at the reset assertion itself, not at the next edge.
  always @(negedge rst_cfg_n) begin
    #0.001;
    if (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid)
      fail("AXI ready or valid still high after the clk_cfg reset asserted");
  end

  always @(negedge rst_mac_n) begin
    #0.001;
    if (mac_tready || mac_req_valid || mac_status_valid)
      fail("MAC ready or valid still high after the clk_mac reset asserted");
  end

  always @(negedge rst_tx_n) begin
    #0.001;
    if (tx_valid) fail("tx_valid still high after the clk_tx reset asserted");
  end

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n && ((cfg_awvalid && cfg_awready) || (cfg_wvalid && cfg_wready) ||
                       (cfg_arvalid && cfg_arready) || cfg_bvalid || cfg_rvalid))
      fail("AXI handshake during the clk_cfg reset");
  end

  always @(posedge clk_mac) begin
    if (!rst_mac_n && ((mac_tvalid && mac_tready) || mac_req_valid || mac_status_valid))
      fail("MAC handshake during the clk_mac reset");
  end

  // reset of one domain at a sub-cycle offset after an edge of its own clock
  task automatic pulse_reset(input int domain, input int offset_ps, input int width_ps,
                             input bit after_tx_edge);
    if (after_tx_edge) @(posedge clk_tx);
    case (domain)
      0: @(posedge clk_core);
      1: @(posedge clk_cfg);
      2: @(posedge clk_mac);
      default: @(posedge clk_tx);
    endcase
    #(offset_ps * 0.001);
    $display("[%0.3f ns] reset %0d asserted for %0d ps", $realtime, domain, width_ps);
    case (domain)
      0: rst_core_n = 1'b0;
      1: rst_cfg_n = 1'b0;
      2: rst_mac_n = 1'b0;
      default: rst_tx_n = 1'b0;
    endcase
    #(width_ps * 0.001);
    case (domain)
      0: rst_core_n = 1'b1;
      1: rst_cfg_n = 1'b1;
      2: rst_mac_n = 1'b1;
      default: rst_tx_n = 1'b1;
    endcase
    $display("[%0.3f ns] reset %0d released", $realtime, domain);
  endtask

  // the script goes on while this reset runs
  task automatic spawn_reset(input int domain, input int offset_ps, input int width_ps,
                             input bit after_tx_edge);
    fork
      pulse_reset(domain, offset_ps, width_ps, after_tx_edge);
    join_none
  endtask

  // reset armed on the next accepted write address
  bit arm_active = 1'b0;
  int arm_domain;
  int arm_offset_ps;
  int arm_width_ps;

  always @(posedge clk_cfg) begin
    if (arm_active && rst_cfg_n && cfg_awvalid && cfg_awready) begin
      arm_active = 1'b0;
      fork
        begin
          #(arm_offset_ps * 0.001);
          $display("[%0.3f ns] reset %0d asserted on the accepted write", $realtime, arm_domain);
          case (arm_domain)
            0: rst_core_n = 1'b0;
            1: rst_cfg_n = 1'b0;
            2: rst_mac_n = 1'b0;
            default: rst_tx_n = 1'b0;
          endcase
          #(arm_width_ps * 0.001);
          case (arm_domain)
            0: rst_core_n = 1'b1;
            1: rst_cfg_n = 1'b1;
            2: rst_mac_n = 1'b1;
            default: rst_tx_n = 1'b1;
          endcase
        end
      join_none
    end
  end

  // write responses kept by tag for later read-backs
  logic [1:0] tag_response [256];

  // watchdog
  real timeout_us = 2000.0;

  initial begin
    #1;
    forever begin
      #1000;
      if ($realtime > timeout_us * 1000.0) begin
        fail($sformatf("watchdog: run still going after %0.1f us", timeout_us));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end
  end

  function automatic bit bench_idle();
    int required;
    required = 0;
    foreach (psdu_queue[i]) if (!psdu_queue[i].optional) required++;
    foreach (response_queue[i]) if (!response_queue[i].optional) required++;
    return required == 0 && !response_active &&
           psdu_due.size() == 0 && trigger_queue.size() == 0 && !mac_busy;
  endfunction

  function automatic string figure_name(input int index);
    case (index)
      0: return "transform_cycles";
      1: return "fill_cycles";
      2: return "turnaround_cycles";
      3: return "slack_cycles";
      default: return "unnamed";
    endcase
  endfunction

  // script interpreter
  initial begin
    logic [159:0] line;
    logic [7:0]   op;
    logic [23:0]  a;
    logic [31:0]  b;
    logic [31:0]  c;
    logic [31:0]  d;
    logic [31:0]  e;
    logic [1:0]   response;
    bit           answered;
    logic [31:0]  data;
    logic [31:0]  expected;
    int           step;
    int           waited;
    packet_t      packet;
    response_t    entry;
    status_t      status_entry;

    foreach (tag_response[i]) tag_response[i] = RESP_OKAY;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    $display("test %s", test_name);
    // unwritten steps read as all ones, because the simulator may have no X
    foreach (script_mem[i]) script_mem[i] = '1;
    $readmemh($sformatf("%s/%s/script.hex", case_folder, test_name), script_mem);
    $readmemh($sformatf("%s/%s/mac.hex", case_folder, test_name), mac_mem);
    $readmemh($sformatf("%s/%s/samples.hex", case_folder, test_name), sample_mem);

    // power-on reset, at least three cycles of the slowest clock
    #50;
    rst_core_n = 1'b1;
    #0.3;
    rst_cfg_n = 1'b1;
    #0.9;
    rst_mac_n = 1'b1;
    #2.2;
    rst_tx_n = 1'b1;
    repeat (4) @(posedge clk_tx);

    step = 0;
    forever begin
      line = script_mem[step];
      if ($isunknown(line) || &line) begin
        fail($sformatf("script step %0d is missing", step));
        break;
      end
      op = line[159:152];
      a = line[151:128];
      b = line[127:96];
      c = line[95:64];
      d = line[63:32];
      e = line[31:0];

      case (op)
        OP_END: break;

        OP_WRITE: begin
          axi_write(a[11:0], b, c[3:0], d[7] ? int'(d[31:24]) : -1, response, answered);
          if (d[15:8] != 0) tag_response[d[15:8]] = answered ? response : RESP_SLVERR;
          if (!answered) begin
            if (!d[5]) fail($sformatf("write to 0x%03h abandoned", a[11:0]));
          end else if (d[4]) begin
            if (response != RESP_OKAY && response != RESP_SLVERR)
              fail($sformatf("write to 0x%03h answered %0d", a[11:0], response));
          end else if (response != d[1:0]) begin
            fail($sformatf("write to 0x%03h answered %0d, expected %0d", a[11:0], response, d[1:0]));
          end
        end

        OP_READ: begin
          axi_read(a[11:0], data, response, answered);
          expected = b;
          if (d[15:8] != 0 && tag_response[d[15:8]] != RESP_OKAY) begin
            expected = e;
            if (d[6]) c = '0;
          end
          if (!answered) begin
            if (!d[5]) fail($sformatf("read of 0x%03h abandoned", a[11:0]));
          end else if (d[4] && response != RESP_OKAY) begin
            // a read that may meet a reset need not return data
          end else if (response != d[1:0]) begin
            fail($sformatf("read of 0x%03h answered %0d, expected %0d", a[11:0], response, d[1:0]));
          end else if ((data & c) != (expected & c)) begin
            fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h",
                           a[11:0], data, expected, c));
          end
        end

        OP_FIGURE: begin
          axi_read(a[11:0], data, response, answered);
          data = data & c;
          if (!answered || response != RESP_OKAY) fail($sformatf("figure read of 0x%03h answered %0d", a[11:0], response));
          $display("FIGURE %s %0d", figure_name(int'(d[3:0])), data);
          if (e != 0 && !d[4] && data > e)
            fail($sformatf("%s %0d over its limit %0d", figure_name(int'(d[3:0])), data, e));
          if (e != 0 && d[4] && data < e)
            fail($sformatf("%s %0d under its floor %0d", figure_name(int'(d[3:0])), data, e));
          if (d[5] && data == (b & c))
            fail($sformatf("%s was never recorded", figure_name(int'(d[3:0]))));
        end

        OP_WAIT_NS: #(a * 1.0);

        OP_WAIT_COUNT: begin
          while ($signed(tx_sample_count - b) < 0) @(posedge clk_tx);
        end

        OP_TRIGGER: begin
          packet.offset = int'(a);
          packet.words = int'(b);
          packet.bytes = '0;
          packet.gap_every = int'(c);
          packet.stall_word = -1;
          packet.stall_ns = 0;
          packet.optional = 1'b0;
          while (psdu_queue.size() > 0 && psdu_queue[0].optional) void'(psdu_queue.pop_front());
          while (response_queue.size() > 0 && response_queue[0].optional) void'(response_queue.pop_front());
          trigger_queue.push_back(packet);
          if (d[0]) begin
            while (trigger_queue.size() > 0 || mac_busy) @(posedge clk_mac);
          end
        end

        OP_PSDU: begin
          packet.offset = int'(a);
          packet.words = int'(b);
          packet.bytes = c[22:0];
          packet.gap_every = int'(d[31:24]);
          packet.stall_word = d[23:0] == 24'hffffff ? -1 : int'(d[23:0]);
          packet.stall_ns = int'(e);
          packet.optional = c[31];
          psdu_queue.push_back(packet);
        end

        OP_RESPONSE: begin
          entry.offset = int'(a);
          entry.length = int'(b);
          entry.first_count = c;
          entry.check_count = d[0];
          entry.prefix = d[1];
          entry.optional = d[2];
          response_queue.push_back(entry);
        end

        OP_STATUS: begin
          status_entry.code = a[7:0];
          status_entry.optional = b[0];
          status_queue.push_back(status_entry);
        end

        OP_RESET: begin
          if (d[0]) begin
            spawn_reset(int'(a[1:0]), int'(b), int'(c), e[0]);
          end else begin
            pulse_reset(int'(a[1:0]), int'(b), int'(c), e[0]);
          end
        end

        OP_RESET_ON_AW: begin
          arm_domain = int'(a[1:0]);
          arm_offset_ps = int'(b);
          arm_width_ps = int'(c);
          arm_active = 1'b1;
        end

        OP_WAIT_IDLE: begin
          waited = 0;
          while (!bench_idle()) begin
            #100;
            waited += 100;
            if (waited > int'(a) * 1000) begin
              fail($sformatf("not idle after %0d us: %0d responses, %0d PSDUs, %0d triggers pending",
                             a, response_queue.size() + int'(response_active),
                             psdu_queue.size() + psdu_due.size(), trigger_queue.size()));
              break;
            end
          end
        end

        OP_IGNORE: status_ignore = a[0];

        OP_TIMEOUT: timeout_us = real'(a);

        OP_IRQ: begin
          @(posedge clk_cfg);
          if (cfg_irq !== a[0]) fail($sformatf("cfg_irq is %b, expected %b", cfg_irq, a[0]));
        end

        OP_REQ_DELAY: ready_delay = int'(a);

        OP_SCAN_MODE: begin
          @(posedge clk_core);
          #(DRIVE_DELAY);
          scan_mode = a[0];
        end

        OP_SET_COUNT: begin
          count_value = b;
          count_load = 1'b1;
          @(posedge clk_tx);
          @(posedge clk_tx);
        end

        default: fail($sformatf("unknown script operation 0x%02h at step %0d", op, step));
      endcase
      step++;
    end

    // drain: every expectation met, then quiet for a while
    #2000;
    if (response_active || response_queue.size() > 0) begin
      foreach (response_queue[i])
        if (!response_queue[i].optional) fail("expected response never came");
      if (response_active && !response_now.prefix) fail("response still running at the end");
    end
    foreach (status_queue[i])
      if (!status_queue[i].optional) fail($sformatf("status 0x%02h never came", status_queue[i].code));
    foreach (psdu_queue[i])
      if (!psdu_queue[i].optional) fail("PSDU request never came");
    if (aw_accepted != b_received || ar_accepted != r_received)
      fail($sformatf("AXI accesses unanswered: %0d writes, %0d answered, %0d reads, %0d answered",
                     aw_accepted, b_received, ar_accepted, r_received));

    $display("%0d responses, %0d statuses, %0d triggers, %0d PSDUs", responses_done, statuses_seen,
             triggers_sent, psdus_sent);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", error_count);
    $finish;
  end

endmodule
