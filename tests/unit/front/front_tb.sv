// MAC interface and trigger parser together, against the parser model's packets
`timescale 1ns/1ps
module front_tb;

  localparam int MAX_WORDS   = 4096;
  localparam int MAX_PACKETS = 512;
  localparam int KIND_PSDU   = 1;
  localparam int KIND_DRAIN  = 2;
  localparam int KIND_SPARE  = 3;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_mac  = 1'b0;
  logic rst_core_raw_n = 1'b0;
  logic rst_mac_raw_n  = 1'b0;
  logic rst_core_n;
  logic rst_mac_n;
  logic rst_core_pin_n;
  logic rst_mac_pin_n;

  assign rst_core_pin_n = rst_core_raw_n;
  assign rst_mac_pin_n  = rst_mac_raw_n;

  always #0.5 clk_core = ~clk_core;
  always #1.25 clk_mac = ~clk_mac;

  uls_reset_sync u_core_reset (.clk(clk_core), .rst_in_n(rst_core_raw_n), .scan_mode(1'b0), .rst_out_n(rst_core_n));
  uls_reset_sync u_mac_reset (.clk(clk_mac), .rst_in_n(rst_mac_raw_n), .scan_mode(1'b0), .rst_out_n(rst_mac_n));

  // device
  logic [63:0] mac_tdata;
  logic [7:0]  mac_tkeep;
  logic        mac_tlast;
  logic        mac_tvalid;
  logic        mac_tready;
  logic        mac_req_valid;
  logic        mac_req_ready;
  logic [22:0] mac_req_bytes;
  logic        mac_status_valid;
  logic [7:0]  mac_status;
  logic [63:0] rx_data;
  logic [7:0]  rx_keep;
  logic        rx_last;
  logic        rx_psdu;
  logic        rx_valid;
  logic        rx_ready;
  logic        psdu_req_valid;
  logic [22:0] psdu_req_bytes;
  logic        psdu_req_busy;
  logic        status_valid;
  logic [7:0]  status_code;
  logic        mac_flush;
  logic        trig_valid;
  uls_pkg::trig_info_t trig_info;
  logic        trig_reject;
  logic [3:0]  reject_code;
  logic        trig_last_word;
  logic        payload_open;
  logic        drain_req;
  logic [63:0] psdu_data;
  logic [7:0]  psdu_keep;
  logic        psdu_last;
  logic        psdu_valid;
  logic        psdu_ready;
  logic [11:0] cfg_aid;

  uls_mac_if u_mac_if (.*);

  uls_trigger_parser u_parser (.clk (clk_core), .rst_n (rst_core_n), .cfg_enable (1'b1), .*);

  // cases
  logic [72:0]  words [MAX_WORDS];
  logic [3:0]   kinds [MAX_PACKETS];
  logic [151:0] expected [MAX_PACKETS];
  logic [31:0]  counts [4];
  int           packet_start [MAX_PACKETS];
  int           packet_words [MAX_PACKETS];
  int           packet_bytes [MAX_PACKETS];
  int           spare_packet [$];
  int           trigger_packet [MAX_PACKETS];
  int           forward_count = 0;
  int           drain_count = 0;
  int           psdu_total = 0;
  int           word_count;
  int           packet_count;
  int           trigger_count;
  int           errors = 0;

  string vectors = "build/front/vectors";

  initial begin
    void'($value$plusargs("vectors=%s", vectors));
    $readmemh({vectors, "/words.hex"}, words);
    $readmemh({vectors, "/kinds.hex"}, kinds);
    $readmemh({vectors, "/expected.hex"}, expected);
    $readmemh({vectors, "/counts.hex"}, counts);
    word_count    = counts[0];
    packet_count  = counts[1];
    trigger_count = counts[2];
    cfg_aid       = counts[3][11:0];
    begin
      int packet = 0;
      int trigger = 0;
      packet_start[0] = 0;
      for (int p = 0; p < packet_count; p++) begin
        if (kinds[p] == 0) trigger_packet[trigger++] = p;
        if (kinds[p] == KIND_PSDU) forward_count++;
        if (kinds[p] == KIND_DRAIN) drain_count++;
        if (kinds[p] == KIND_SPARE) spare_packet.push_back(p);
      end
      for (int i = 0; i < word_count; i++) begin
        if (kinds[packet] == KIND_PSDU || kinds[packet] == KIND_DRAIN) psdu_total++;
        if (words[i][72]) begin
          packet_words[packet] = i + 1 - packet_start[packet];
          packet_bytes[packet] = 8 * (packet_words[packet] - 1) + $countones(words[i][71:64]);
          packet++;
          packet_start[packet] = i + 1;
        end
      end
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR at %0t: %s", $time, message);
  endtask

  // response and request state shared by the MAC and core sides
  int psdu_index = 0;
  int psdu_need = 0;
  bit encoder_hold = 1'b0;
  int requests_made = 0;
  int requests_seen = 0;

  // MAC driver
  logic want_open = 1'b0;
  logic want_drain = 1'b0;
  logic opened = 1'b0;
  logic requested = 1'b0;
  int   want_packet;
  int   sent_packets = 0;

  initial begin
    mac_tvalid = 1'b0;
    mac_tdata  = '0;
    mac_tkeep  = '0;
    mac_tlast  = 1'b0;
  end

  task automatic send_packet(input int packet);
    int index;
    index = packet_start[packet];
    if (kinds[packet] != 0) begin
      want_packet = packet;
      want_open   = 1'b1;
      want_drain  = (kinds[packet] == KIND_DRAIN);
      wait (requested);
      want_open = 1'b0;
      requested = 1'b0;
      wait (requests_seen == requests_made);
    end
    forever begin
      @(posedge clk_mac);
      #0.1;
      if ($urandom_range(3) == 0) begin
        mac_tvalid = 1'b0;
      end else begin
        {mac_tlast, mac_tkeep, mac_tdata} = words[index];
        mac_tvalid = 1'b1;
        @(posedge clk_mac);
        while (!mac_tready) @(posedge clk_mac);
        #0.1;
        mac_tvalid = 1'b0;
        if (words[index][72]) break;
        index++;
        continue;
      end
    end
  endtask

  // The driver holds each word until an edge that finds tready high; the check below counts
  // the handshakes on the same edges.
  int mac_handshakes = 0;
  always @(posedge clk_mac) begin
    if (mac_tvalid && mac_tready) mac_handshakes++;
  end

  // Core side of a response, as the sequencer does it: the payload opens, the request follows,
  // and a drain ends the response unless its PSDU has been taken whole.
  task automatic open_response(input int packet);
    psdu_index   = packet_start[packet];
    psdu_need    = packet_words[packet];
    payload_open = 1'b1;
    opened       = 1'b1;
  endtask

  task automatic drain_response();
    #0.05;
    drain_req    = 1'b1;
    psdu_need    = 0;
    payload_open = 1'b0;
    opened       = 1'b0;
    @(posedge clk_core);
    #0.05;
    drain_req = 1'b0;
  endtask

  // A drain lands at a random time (mode 0), in the cycle in which the parser takes the PSDU
  // head (mode 1), or in a cycle without a word while the PSDU is under way (mode 2). The
  // modes fall back to a plain wait when the moment does not come.
  int drain_modes = 0;

  task automatic drain_timed(input int mode);
    bit in_psdu;
    in_psdu = 1'b0;
    if (mode == 0) begin
      repeat ($urandom_range(120)) @(posedge clk_core);
      return;
    end
    for (int t = 0; t < 3000; t++) begin
      @(posedge clk_core);
      #0.05;
      if (!in_psdu) begin
        if (rx_valid && rx_ready && rx_psdu) begin
          if (mode == 1 || rx_last) return;
          in_psdu = 1'b1;
        end
      end else if (!(rx_valid && rx_ready)) begin
        return;
      end else if (rx_last) begin
        return;
      end
    end
  endtask

  initial begin
    payload_open = 1'b0;
    drain_req    = 1'b0;
    forever begin
      @(posedge clk_core);
      #0.05;
      if (want_open && !opened && !requested) begin
        open_response(want_packet);
        request(23'(packet_bytes[want_packet]));
        requested = 1'b1;
        if (want_drain) begin
          drain_timed(drain_modes % 3);
          drain_modes++;
          if (opened) drain_response();
        end
      end
    end
  end

  // verdict checker
  int verdicts = 0;
  int accepted = 0;
  int verdict_map [$];
  logic ignore_verdicts = 1'b0;
  int expect_index;
  int last_words = 0;

  always @(posedge clk_core) begin
    if (trig_last_word) last_words++;
    if ((trig_valid || trig_reject) && !ignore_verdicts) begin
      if (trig_valid && trig_reject) fail("valid and reject together");
      expect_index = (verdicts < verdict_map.size()) ? verdict_map[verdicts] : verdicts;
      if (expect_index >= trigger_count) begin
        fail("verdict without a trigger");
      end else if (trig_valid) begin
        if (expected[expect_index][151:148] != 0) fail($sformatf("trigger %0d accepted, expected reject %0d", expect_index, expected[expect_index][151:148]));
        #0.01;
        if (trig_info != expected[expect_index][147:0]) fail($sformatf("trigger %0d info %h expected %h", expect_index, trig_info, expected[expect_index][147:0]));
        accepted++;
      end else begin
        #0.01;
        if (reject_code != expected[expect_index][151:148]) fail($sformatf("trigger %0d reject %0d expected %0d", expect_index, reject_code, expected[expect_index][151:148]));
      end
      verdicts++;
    end
  end

  // PSDU checker: takes the words of the open response only, as the LDPC encoder does, with
  // random backpressure; a drained packet may show a prefix
  int psdu_words = 0;
  int psdu_packets = 0;

  always @(posedge clk_core) begin
    #0.05;
    psdu_ready = (psdu_need > 0) && !encoder_hold && ($urandom_range(2) != 0);
  end

  always @(posedge clk_core) begin
    if (psdu_valid && psdu_ready) begin
      if ({psdu_last, psdu_keep, psdu_data} != words[psdu_index]) begin
        fail($sformatf("PSDU word %0d wrong", psdu_index));
      end
      psdu_words++;
      psdu_index++;
      psdu_need--;
      if (psdu_need == 0) begin
        psdu_packets++;
        payload_open = 1'b0;
        opened       = 1'b0;
      end
    end
  end

  // requests and status
  int statuses_made = 0;
  int statuses_seen = 0;
  logic [22:0] request_log [16];
  logic [7:0]  status_log [16];

  initial begin
    psdu_req_valid = 1'b0;
    psdu_req_bytes = '0;
    status_valid   = 1'b0;
    status_code    = '0;
  end

  task automatic request(input logic [22:0] bytes);
    @(posedge clk_core);
    while (psdu_req_busy) @(posedge clk_core);
    #0.05;
    psdu_req_valid = 1'b1;
    psdu_req_bytes = bytes;
    request_log[requests_made % 16] = bytes;
    requests_made++;
    @(posedge clk_core);
    #0.05;
    psdu_req_valid = 1'b0;
  endtask

  task automatic status(input logic [7:0] code);
    @(posedge clk_core);
    #0.05;
    status_valid = 1'b1;
    status_code  = code;
    status_log[statuses_made % 16] = code;
    statuses_made++;
    @(posedge clk_core);
    #0.05;
    status_valid = 1'b0;
  endtask

  bit hold_ready = 1'b0;
  bit force_ready = 1'b0;

  initial mac_req_ready = 1'b0;
  always @(posedge clk_mac) begin
    #0.1;
    mac_req_ready = force_ready || (($urandom_range(3) == 0) && !hold_ready);
  end

  logic status_previous = 1'b0;
  always @(posedge clk_mac) begin
    if (mac_req_valid && mac_req_ready) begin
      if (requests_seen >= requests_made) fail("request without a cause");
      else if (mac_req_bytes != request_log[requests_seen % 16]) fail("request bytes");
      requests_seen++;
    end
    if (mac_status_valid) begin
      if (status_previous) fail("status longer than one cycle");
      if (statuses_seen >= statuses_made) fail("status without a cause");
      else if (mac_status != status_log[statuses_seen % 16]) fail("status code");
      statuses_seen++;
    end
    status_previous = mac_status_valid;
  end

  // ports hold off in reset
  always @(posedge clk_mac) begin
    if (!rst_mac_raw_n && (mac_tready || mac_req_valid || mac_status_valid)) fail("MAC port active in reset");
  end
  always @(negedge rst_mac_raw_n) begin
    #0.001;
    if (mac_tready || mac_req_valid || mac_status_valid) fail("MAC port active after reset assertion");
  end
  always @(posedge clk_core) begin
    if (!rst_core_raw_n && rx_valid) fail("rx_valid in core reset");
  end
  always @(negedge rst_core_raw_n) begin
    #0.001;
    if (rx_valid) fail("rx_valid after core reset assertion");
  end

  int flushes = 0;
  always @(posedge clk_core) if (mac_flush) flushes++;

  // clk_mac edges of packet heads and request transfers
  int mac_cycle = 0;
  int head_edges [$];
  int request_edges [$];
  bit mac_in_packet = 1'b0;

  always @(posedge clk_mac) begin
    mac_cycle++;
    if (!rst_mac_raw_n) begin
      mac_in_packet = 1'b0;
    end else if (mac_tvalid && mac_tready) begin
      if (!mac_in_packet) head_edges.push_back(mac_cycle);
      mac_in_packet = !mac_tlast;
    end
    if (mac_req_valid && mac_req_ready) request_edges.push_back(mac_cycle);
  end

  // One packet without gaps, started after a clk_mac edge. A word that waits 20 us for
  // mac_tready ends the packet with an error.
  task automatic mac_send(input int packet);
    int index;
    int waited;
    index = packet_start[packet];
    forever begin
      {mac_tlast, mac_tkeep, mac_tdata} = words[index];
      mac_tvalid = 1'b1;
      waited = 0;
      @(posedge clk_mac);
      while (!mac_tready) begin
        waited++;
        if (waited == 8000) begin
          fail($sformatf("mac_tready low for 20 us in packet %0d", packet));
          #0.1;
          mac_tvalid = 1'b0;
          return;
        end
        @(posedge clk_mac);
      end
      #0.1;
      if (words[index][72]) break;
      index++;
    end
    mac_tvalid = 1'b0;
  endtask

  task automatic wait_verdicts(input int count);
    for (int t = 0; t < 5000 && verdicts < count; t++) @(posedge clk_core);
  endtask

  task automatic wait_response();
    for (int t = 0; t < 40000 && opened; t++) @(posedge clk_core);
    if (opened) fail("PSDU not taken whole within 40 us");
  endtask

  task automatic wait_transfers(input int count);
    for (int t = 0; t < 40000 && requests_seen < count; t++) @(posedge clk_core);
    if (requests_seen < count) fail("request not transferred");
  endtask

  // Trigger A is answered, and the MAC starts trigger B so that B's head is transferred
  // `lead` clk_mac edges before the request of A, with mac_req_ready held high. The MAC then
  // sends A's PSDU, and trigger C shows that the stream goes on.
  task automatic case_early(input int lead, input int a, input int b, input int c, input int psdu);
    int heads;
    int transfers;
    verdicts = 0;
    verdict_map = {a, b, c};
    @(posedge clk_mac);
    #0.1;
    mac_send(trigger_packet[a]);
    wait_verdicts(1);
    force_ready = 1'b1;
    @(posedge clk_mac);
    #0.1;
    open_response(psdu);
    heads = head_edges.size();
    transfers = requests_seen;
    fork
      begin
        repeat (lead) @(posedge clk_mac);
        @(posedge clk_core);
        #0.05;
        psdu_req_valid = 1'b1;
        psdu_req_bytes = 23'(packet_bytes[psdu]);
        request_log[requests_made % 16] = psdu_req_bytes;
        requests_made++;
        @(posedge clk_core);
        #0.05;
        psdu_req_valid = 1'b0;
      end
      begin
        repeat (3) @(posedge clk_mac);
        #0.1;
        mac_send(trigger_packet[b]);
        wait_transfers(transfers + 1);
        @(posedge clk_mac);
        #0.1;
        mac_send(psdu);
      end
    join
    if (head_edges.size() > heads && request_edges.size() > 0
        && request_edges[$] - head_edges[heads] != lead) begin
      fail($sformatf("B's head led the request transfer by %0d edges, not %0d",
                     request_edges[$] - head_edges[heads], lead));
    end
    wait_response();
    force_ready = 1'b0;
    @(posedge clk_mac);
    #0.1;
    mac_send(trigger_packet[c]);
    wait_verdicts(3);
    repeat (100) @(posedge clk_core);
    if (verdicts != 3) fail($sformatf("early B by %0d edges: %0d verdicts for 3 triggers", lead, verdicts));
    if (psdu_valid || psdu_req_busy) fail("PSDU path or request still busy");
  endtask

  // The request of A waits for mac_req_ready, the MAC starts trigger B meanwhile and takes
  // the request during B, then sends A's PSDU.
  task automatic case_waiting(input int a, input int b, input int c, input int psdu);
    verdicts = 0;
    verdict_map = {a, b, c};
    @(posedge clk_mac);
    #0.1;
    mac_send(trigger_packet[a]);
    wait_verdicts(1);
    hold_ready = 1'b1;
    open_response(psdu);
    request(23'(packet_bytes[psdu]));
    wait (mac_req_valid);
    repeat (4) @(posedge clk_mac);
    #0.1;
    fork
      mac_send(trigger_packet[b]);
      begin
        repeat (3) @(posedge clk_mac);
        #0.1;
        force_ready = 1'b1;
      end
    join
    wait_transfers(requests_made);
    @(posedge clk_mac);
    #0.1;
    mac_send(psdu);
    wait_response();
    force_ready = 1'b0;
    hold_ready = 1'b0;
    @(posedge clk_mac);
    #0.1;
    mac_send(trigger_packet[c]);
    wait_verdicts(3);
    repeat (100) @(posedge clk_core);
    if (verdicts != 3) fail($sformatf("B during the wait: %0d verdicts for 3 triggers", verdicts));
    if (psdu_valid || psdu_req_busy) fail("PSDU path or request still busy");
  endtask

  // The MAC leaves the request of A untaken for 150 us. A underruns at 60 us and drains, the
  // MAC sends trigger B, which is answered and requests its own PSDU, then the MAC takes A's
  // stale request and sends A's PSDU 1 us later. B's request reaches the MAC only after A's
  // PSDU has started, and B drains between the transfer of its request and its PSDU. C's PSDU
  // passes the parser whole while the encoder stalls and C drains late, and D's PSDU must still
  // arrive.
  task automatic case_stale(input int a, input int b, input int c, input int d, input int e,
                            input int psdu_a, input int psdu_b, input int psdu_c, input int psdu_d);
    int heads;
    int transfers;
    verdicts = 0;
    verdict_map = {a, b, c, d, e};
    @(posedge clk_mac);
    #0.1;
    mac_send(trigger_packet[a]);
    wait_verdicts(1);
    hold_ready = 1'b1;
    open_response(psdu_a);
    request(23'(packet_bytes[psdu_a]));
    transfers = requests_seen;
    fork
      begin
        #60us;
        @(posedge clk_core);
        drain_response();
        @(posedge clk_mac);
        #0.1;
        mac_send(trigger_packet[b]);
        wait_verdicts(2);
        if (verdicts != 2) fail("trigger B sent after the drain has no verdict");
        if (verdicts == 2) begin
          repeat (50) @(posedge clk_core);
          #0.05;
          open_response(psdu_b);
          request(23'(packet_bytes[psdu_b]));
        end
      end
      begin
        #150us;
        force_ready = 1'b1;
        wait_transfers(transfers + 1);
        heads = head_edges.size();
        #1us;
        @(posedge clk_mac);
        #0.1;
        mac_send(psdu_a);
      end
    join
    if (verdicts == 2) begin
      wait_transfers(transfers + 2);
      if (head_edges.size() > heads && request_edges[$] <= head_edges[heads]) begin
        fail("B's request reached the MAC before A's PSDU started");
      end
      repeat (2000) @(posedge clk_core);
      drain_response();
      repeat (1000) @(posedge clk_core);
      @(posedge clk_mac);
      #0.1;
      mac_send(psdu_b);
    end
    force_ready = 1'b0;
    hold_ready = 1'b0;

    @(posedge clk_mac);
    #0.1;
    mac_send(trigger_packet[c]);
    wait_verdicts(3);
    encoder_hold = 1'b1;
    open_response(psdu_c);
    request(23'(packet_bytes[psdu_c]));
    wait_transfers(requests_made);
    @(posedge clk_mac);
    #0.1;
    mac_send(psdu_c);
    repeat (100) @(posedge clk_core);
    if (!psdu_valid) fail("C's PSDU did not reach the output");
    drain_response();
    encoder_hold = 1'b0;

    @(posedge clk_mac);
    #0.1;
    mac_send(trigger_packet[d]);
    wait_verdicts(4);
    open_response(psdu_d);
    request(23'(packet_bytes[psdu_d]));
    wait_transfers(requests_made);
    @(posedge clk_mac);
    #0.1;
    mac_send(psdu_d);
    wait_response();

    @(posedge clk_mac);
    #0.1;
    mac_send(trigger_packet[e]);
    wait_verdicts(5);
    repeat (100) @(posedge clk_core);
    if (verdicts != 5) fail($sformatf("stale request: %0d verdicts for 5 triggers", verdicts));
    if (psdu_valid || psdu_req_busy) fail("PSDU path or request still busy");
  endtask

  // sequence
  initial begin
    repeat (5) @(posedge clk_mac);
    #0.3;
    rst_core_raw_n = 1'b1;
    rst_mac_raw_n  = 1'b1;
    repeat (20) @(posedge clk_mac);

    // every packet, with statuses alongside
    fork
      for (int p = 0; p < packet_count; p++) begin
        if (kinds[p] == KIND_SPARE) continue;
        send_packet(p);
        sent_packets++;
      end
      for (int i = 0; i < 6; i++) begin
        repeat ($urandom_range(40, 20)) @(posedge clk_core);
        status(8'(8'h20 + i));
        if (i % 2 == 1) status(8'h40 + 8'(i));
        repeat ($urandom_range(30, 5)) @(posedge clk_core);
      end
    join
    repeat (200) @(posedge clk_core);
    if (verdicts != trigger_count) fail($sformatf("%0d verdicts for %0d triggers", verdicts, trigger_count));
    if (last_words != trigger_count) fail("trig_last_word count");
    if (requests_seen != requests_made) fail($sformatf("%0d requests reached the MAC of %0d", requests_seen, requests_made));
    if (statuses_seen != statuses_made) fail($sformatf("%0d statuses reached the MAC of %0d", statuses_seen, statuses_made));
    // a drain that comes after the packet has left the FIFO finds nothing to discard
    if (psdu_packets < forward_count || psdu_packets > forward_count + drain_count) fail($sformatf("%0d PSDU packets of %0d", psdu_packets, forward_count));
    if (psdu_words >= psdu_total) fail("no PSDU word was drained");
    if (flushes != 1) fail($sformatf("%0d flushes after power-up", flushes));
    $display("front: %0d triggers, %0d accepted, %0d PSDU words, %0d requests, %0d statuses",
             verdicts, accepted, psdu_words, requests_seen, statuses_seen);

    // PSDU binding: a packet that the MAC starts up to the request transfer is a trigger packet,
    // and the PSDU is the first packet started after it
    begin
      string only = "";
      void'($value$plusargs("binding=%s", only));
      for (int lead = 0; lead <= 6; lead++) begin
        if (only == "" || only == $sformatf("early%0d", lead)) case_early(lead, 0, 1, 2, spare_packet[1]);
      end
      if (only == "" || only == "long") case_early(3, 0, 4, 2, spare_packet[0]);
      if (only == "" || only == "waiting") case_waiting(0, 1, 2, spare_packet[2]);
      if (only == "" || only == "stale") begin
        case_stale(0, 1, 2, 3, 5, spare_packet[3], spare_packet[1], spare_packet[0], spare_packet[2]);
      end
      if (only != "") begin
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL (%0d errors)", errors);
        $finish;
      end
    end
    $display("front: PSDU binding cases done, %0d errors", errors);

    // A second request pulse while the first waits at the MAC is ignored, and the next request
    // waits until the PSDU head has reached the parser.
    hold_ready = 1'b1;
    open_response(spare_packet[2]);
    request(23'(packet_bytes[spare_packet[2]]));
    wait (mac_req_valid);
    repeat (20) @(posedge clk_core);
    if (!psdu_req_busy) fail("psdu_req_busy low while the request waits at the MAC");
    #0.05;
    psdu_req_valid = 1'b1;
    psdu_req_bytes = 23'd1234;
    @(posedge clk_core);
    #0.05;
    psdu_req_valid = 1'b0;
    repeat (20) @(posedge clk_core);
    hold_ready = 1'b0;
    wait_transfers(requests_made);
    repeat (100) @(posedge clk_core);
    if (!psdu_req_busy) fail("psdu_req_busy low before the PSDU head has arrived");
    @(posedge clk_mac);
    #0.1;
    mac_send(spare_packet[2]);
    wait_response();
    repeat (20) @(posedge clk_core);
    if (psdu_req_busy) fail("psdu_req_busy still high after the PSDU");
    if (requests_seen != requests_made) fail($sformatf("%0d requests reached the MAC of %0d", requests_seen, requests_made));

    // MAC reset in mid-packet, 0.7 ns after an edge; the first packet is the accepted trigger 0
    verdict_map = {0, 13, 14};
    verdicts = 0;
    fork
      begin
        int index = packet_start[trigger_packet[2]];
        for (int k = 0; k < 3; k++) begin
          @(posedge clk_mac);
          #0.1;
          {mac_tlast, mac_tkeep, mac_tdata} = words[index + k];
          mac_tvalid = 1'b1;
          @(posedge clk_mac);
          while (!mac_tready) @(posedge clk_mac);
        end
        #0.6;
        rst_mac_raw_n = 1'b0;
        mac_handshakes = 0;
        repeat (4) @(posedge clk_mac);
        #0.4;
        rst_mac_raw_n = 1'b1;
        if (mac_handshakes != 0) fail("handshake during MAC reset");
        mac_tvalid = 1'b0;
      end
      // the flushed status is raised while the flush is under way
      begin
        wait (mac_flush);
        repeat (2) @(posedge clk_core);
        status(8'h04);
      end
    join
    // a packet offered in the first cycle after the reset
    repeat (1) @(posedge clk_mac);
    send_packet(trigger_packet[0]);
    repeat (200) @(posedge clk_core);
    if (verdicts != 1) fail($sformatf("%0d verdicts after MAC reset", verdicts));
    if (flushes != 2) fail("no flush after MAC reset");
    if (statuses_seen != statuses_made) fail("flushed status lost over the MAC reset");

    // short core reset of 3 ns between clk_mac edges, in mid-packet, with a request pending
    ignore_verdicts = 1'b1;
    fork
      send_packet(trigger_packet[2]);
      begin
        repeat (3) @(posedge clk_mac);
        #0.3;
        rst_core_raw_n = 1'b0;
        #3;
        rst_core_raw_n = 1'b1;
      end
    join_any
    wait fork;
    repeat (100) @(posedge clk_core);
    ignore_verdicts = 1'b0;
    verdicts = 1;
    send_packet(trigger_packet[13]);
    send_packet(trigger_packet[14]);
    repeat (200) @(posedge clk_core);
    if (verdicts != 3) fail($sformatf("%0d verdicts after core reset", verdicts - 1));
    // a request and a status right after the reset still get through
    requests_made = 0;
    requests_seen = 0;
    statuses_made = 0;
    statuses_seen = 0;
    request(23'd4242);
    status(8'h33);
    repeat (100) @(posedge clk_core);
    if (requests_seen != 1 || statuses_seen != 1) fail("handshakes after core reset");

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
