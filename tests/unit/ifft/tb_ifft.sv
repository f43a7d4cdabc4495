// Unit testbench of uls_ifft against the model's expected words
`timescale 1ns/1ps
module tb_ifft;
  import uls_pkg::*;

  localparam int CASES = 8;
  localparam string CASE_DIR = "build/ifft/cases/";

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             ppdu_abort = 1'b0;
  logic             fill_ready;
  logic [3:0]       fill_we = '0;
  logic [3:0][9:0]  fill_addr = '0;
  logic [3:0][31:0] fill_data = '0;
  logic             fill_done = 1'b0;
  set_tag_t         fill_tag = '0;
  logic             ro_valid;
  set_tag_t         ro_tag;
  logic             ro_done = 1'b0;
  logic             rd_en = 1'b0;
  logic [9:0]       rd_index = '0;
  logic [31:0]      rd_data;
  logic             twd_req = 1'b0;
  logic             twd_we = 1'b0;
  logic [7:0]       twd_addr = '0;
  logic [31:0]      twd_wdata = '0;
  logic             twd_ack;
  logic [31:0]      twd_rdata;
  logic [15:0]      perf_transform_cycles;
  logic             perf_transform_valid;

  always #0.5 clk = ~clk;

  uls_ifft dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .ppdu_abort            (ppdu_abort),
    .fill_ready            (fill_ready),
    .fill_we               (fill_we),
    .fill_addr             (fill_addr),
    .fill_data             (fill_data),
    .fill_done             (fill_done),
    .fill_tag              (fill_tag),
    .ro_valid              (ro_valid),
    .ro_tag                (ro_tag),
    .ro_done               (ro_done),
    .rd_en                 (rd_en),
    .rd_index              (rd_index),
    .rd_data               (rd_data),
    .twd_req               (twd_req),
    .twd_we                (twd_we),
    .twd_addr              (twd_addr),
    .twd_wdata             (twd_wdata),
    .twd_ack               (twd_ack),
    .twd_rdata             (twd_rdata),
    .perf_transform_cycles (perf_transform_cycles),
    .perf_transform_valid  (perf_transform_valid)
  );

  // expected data from the model
  logic [31:0] twiddle_words [256];
  logic [31:0] input_words [CASES * 1024];
  logic [31:0] expect_words [CASES * 1024];
  logic [31:0] case_sizes [CASES];
  logic [31:0] expect_cycles [2];

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Inputs change 100 ps after the edge, as from a register, and never race the gated flops.
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  task automatic fail(input string message);
    $display("FAIL at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // twiddle window
  task automatic window_access(input logic write, input int index, input logic [31:0] data,
                               output logic [31:0] result);
    step();
    twd_req   <= 1'b1;
    twd_we    <= write;
    twd_addr  <= 8'(index);
    twd_wdata <= data;
    step();
    twd_req <= 1'b0;
    while (!twd_ack) step();
    result = twd_rdata;
  endtask

  // fill one set, four points a cycle with the ports shuffled and random pauses
  task automatic fill_set(input int case_index, input bit with_window = 1'b0);
    int size = int'(case_sizes[case_index]);
    int groups [];
    int ports [4];
    groups = new[size / 4];
    foreach (groups[g]) groups[g] = g;
    groups.shuffle();
    while (!fill_ready) step();
    foreach (groups[g]) begin
      ports = '{0, 1, 2, 3};
      ports.shuffle();
      if ($urandom_range(7) == 0) begin
        fill_we <= '0;
        step();
      end
      for (int k = 0; k < 4; k++) begin
        int address = groups[g] * 4 + k;
        fill_addr[ports[k]] <= 10'(address);
        fill_data[ports[k]] <= input_words[case_index * 1024 + address];
      end
      fill_we <= 4'b1111;
      step();
    end
    fill_we          <= '0;
    fill_done        <= 1'b1;
    fill_tag         <= '0;
    fill_tag.fft1024 <= (size == 1024);
    fill_tag.cp_len  <= 10'(case_index);
    twd_req          <= with_window;
    twd_we           <= 1'b0;
    twd_addr         <= 8'(100 + case_index);
    step();
    fill_done <= 1'b0;
    twd_req   <= 1'b0;
    step();
    if (with_window) begin
      while (!twd_ack) step();
      if (twd_rdata !== twiddle_words[100 + case_index]) fail("twiddle read with the set hand-over");
    end
  endtask

  // read one set in a random order and compare every word four cycles later
  logic [3:0]      read_pipe = '0;
  int              read_index_pipe [4];
  int              read_case = 0;
  int              words_checked = 0;
  int              words_expected = 0;

  always @(negedge clk) begin
    if (read_pipe[3]) begin
      if (rd_data !== expect_words[read_case * 1024 + read_index_pipe[3]]) begin
        fail($sformatf("case %0d x[%0d] = %08x, model %08x", read_case, read_index_pipe[3], rd_data,
                       expect_words[read_case * 1024 + read_index_pipe[3]]));
      end
      words_checked++;
    end
    read_pipe <= {read_pipe[2:0], rd_en};
    read_index_pipe[3] <= read_index_pipe[2];
    read_index_pipe[2] <= read_index_pipe[1];
    read_index_pipe[1] <= read_index_pipe[0];
    read_index_pipe[0] <= int'(rd_index);
  end

  // rd_data changes only in the cycle that a read is due
  logic [31:0] rd_data_held;

  always @(negedge clk) begin
    if (rst_n && !read_pipe[3] && rd_data !== rd_data_held)
      fail($sformatf("rd_data changed to %08x with no read due", rd_data));
    rd_data_held = rd_data;
  end

  task automatic read_set(input int case_index);
    int size = int'(case_sizes[case_index]);
    int order [];
    order = new[size];
    foreach (order[n]) order[n] = n;
    order.shuffle();
    while (!ro_valid) step();
    if (int'(ro_tag.cp_len) != case_index || ro_tag.fft1024 != (size == 1024)) begin
      fail($sformatf("readout tag %0d, expected case %0d", ro_tag.cp_len, case_index));
    end
    read_case = case_index;
    words_expected += size;
    foreach (order[n]) begin
      if ($urandom_range(9) == 0) begin
        rd_en <= 1'b0;
        step();
      end
      rd_en    <= 1'b1;
      rd_index <= 10'(order[n]);
      step();
    end
    rd_en   <= 1'b0;
    ro_done <= 1'b1;
    step();
    ro_done <= 1'b0;
    repeat (5) step();
  endtask

  // transform time of every transform, from the engine's own count
  int transforms_seen = 0;

  always @(negedge clk) begin
    if (rst_n && dut.engine_done) begin
      transforms_seen++;
      if (dut.engine_cycles != 16'(expect_cycles[dut.engine_fft1024])) begin
        fail($sformatf("transform took %0d cycles, model %0d", dut.engine_cycles,
                       expect_cycles[dut.engine_fft1024]));
      end
    end
    if (perf_transform_valid) $display("FIGURE transform_cycles %0d", perf_transform_cycles);
  end

  // one request per bank and cycle
  for (genvar s = 0; s < 3; s++) begin : gen_set_check
    for (genvar b = 0; b < 4; b++) begin : gen_bank_check
      always @(negedge clk) begin
        if (rst_n && $countones({dut.gen_set[s].gen_bank[b].u_bank.fill_hit,
                                 dut.gen_set[s].gen_bank[b].u_bank.engine_read,
                                 dut.gen_set[s].gen_bank[b].u_bank.engine_write,
                                 dut.gen_set[s].gen_bank[b].u_bank.readout_read}) > 1) begin
          fail($sformatf("two requests on set %0d bank %0d", s, b));
        end
      end
    end
  end

  // A bank's chip enable follows a request to that bank by one cycle and is low otherwise.
  for (genvar s = 0; s < 3; s++) begin : gen_enable_check
    for (genvar b = 0; b < 4; b++) begin : gen_bank_enable
      logic requested = 1'b0;

      always @(negedge clk) begin
        if (rst_n && dut.gen_set[s].gen_bank[b].u_bank.ce_q !== requested)
          fail($sformatf("set %0d bank %0d chip enable %b after a cycle with request %b", s, b,
                         dut.gen_set[s].gen_bank[b].u_bank.ce_q, requested));
        requested = rst_n && (|{dut.gen_set[s].gen_bank[b].u_bank.fill_hit,
                                dut.gen_set[s].gen_bank[b].u_bank.engine_read,
                                dut.gen_set[s].gen_bank[b].u_bank.engine_write,
                                dut.gen_set[s].gen_bank[b].u_bank.readout_read});
      end
    end
  end

  // An idle set gets no clock edges: the gate may stay open for two cycles after the last
  // request, and must be open while reset is asserted.
  int set_edges [3] = '{0, 0, 0};

  for (genvar s = 0; s < 3; s++) begin : gen_gate_check
    int idle_cycles = 0;

    always @(negedge clk) begin
      idle_cycles = dut.set_request[s] ? 0 : idle_cycles + 1;
      if (!rst_n && !dut.gen_set[s].gate_enable) fail($sformatf("set %0d gate closed in reset", s));
    end

    always @(posedge dut.gen_set[s].gclk) begin
      set_edges[s]++;
      if (rst_n && idle_cycles > 2) fail($sformatf("set %0d clocked after %0d idle cycles", s, idle_cycles));
    end
  end

  // no transform starts from the cycle after a window request until its twd_ack
  logic window_open = 1'b0;

  always @(negedge clk) begin
    if (rst_n && window_open && dut.engine_start) fail("transform started during a window access");
    if (!rst_n || twd_ack) window_open = 1'b0;
    else if (twd_req) window_open = 1'b1;
  end

  // window access against a running transform
  int engine_idle_cycles = 0;

  always @(negedge clk) engine_idle_cycles = dut.engine_busy ? 0 : engine_idle_cycles + 1;

  task automatic window_during_transform();
    logic [31:0] word;
    int          issued;
    while (!dut.engine_busy) step();
    issued = cycle;
    window_access(1'b0, 37, 32'd0, word);
    if (word !== twiddle_words[37]) fail("twiddle read back during a transform");
    if (engine_idle_cycles < 3) fail("window access made while the engine ran");
    $display("window access waited %0d cycles for the engine", cycle - issued);
  endtask

  // a fill handshake without a granted set is ignored
  task automatic fill_done_without_set();
    int full_cycles = 0;
    while (full_cycles < 3) begin
      full_cycles = fill_ready ? 0 : full_cycles + 1;
      step();
    end
    fill_done <= 1'b1;
    step();
    fill_done <= 1'b0;
    if (fill_ready) fail("fill_done accepted without fill_ready");
    $display("fill_done ignored while every set was in use");
  endtask

  initial begin
    logic [31:0] word;
    int fill_order;

    $readmemh({CASE_DIR, "twiddle.hex"}, twiddle_words);
    $readmemh({CASE_DIR, "inputs.hex"}, input_words);
    $readmemh({CASE_DIR, "expect.hex"}, expect_words);
    $readmemh({CASE_DIR, "sizes.hex"}, case_sizes);
    $readmemh({CASE_DIR, "cycles.hex"}, expect_cycles);

    // reset
    repeat (5) step();
    rst_n <= 1'b1;
    step();
    step();
    if (!fill_ready || ro_valid) fail("sets not free after reset");

    // a readout handshake without a transformed set is ignored
    ro_done <= 1'b1;
    step();
    ro_done <= 1'b0;
    step();
    if (dut.readout_pointer_q != 2'd0) fail("ro_done accepted without ro_valid");

    // table load and read-back
    for (int index = 0; index < 256; index++) window_access(1'b1, index, twiddle_words[index], word);
    for (int index = 0; index < 256; index += 51) begin
      window_access(1'b0, index, 32'd0, word);
      if (word !== twiddle_words[index]) fail($sformatf("twiddle entry %0d reads %08x", index, word));
    end

    // One set after another, then all cases through the rotation at once, with the
    // readout slow enough that fill stalls on a full rotation.
    fill_set(0);
    read_set(0);
    fork
      begin
        for (int c = 1; c < CASES; c++) fill_set(c);
      end
      begin
        for (int c = 1; c < CASES; c++) begin
          if (c == 2) repeat (9000) step();
          read_set(c);
        end
      end
      window_during_transform();
      fill_done_without_set();
    join

    // abort during a transform, then a clean case
    fill_set(1);
    fill_set(2);
    while (!dut.engine_busy) step();
    repeat (700) step();
    ppdu_abort <= 1'b1;
    step();
    ppdu_abort <= 1'b0;
    step();
    step();
    if (!fill_ready || ro_valid || dut.engine_busy) fail("sets not free after abort");
    fill_set(3);
    read_set(3);

    // core reset during a transform; the table keeps its contents
    fill_set(4);
    while (!dut.engine_busy) step();
    repeat (300) step();
    rst_n <= 1'b0;
    repeat (3) step();
    rst_n <= 1'b1;
    step();
    step();
    if (!fill_ready || ro_valid || dut.engine_busy) fail("sets not free after reset");
    fill_set(5);
    read_set(5);

    // a window read in the cycle in which a set is handed to the idle engine
    fill_set(6, 1'b1);
    read_set(6);

    $display("set clock edges %0d %0d %0d of %0d cycles", set_edges[0], set_edges[1], set_edges[2], cycle);
    $display("%0d transforms, %0d words checked", transforms_seen, words_checked);
    if (words_checked != words_expected) fail("wrong number of words checked");
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
