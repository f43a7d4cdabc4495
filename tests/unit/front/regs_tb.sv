// Register file and table windows, against the regs model's answers
`timescale 1ns/1ps
module regs_tb;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_raw_n = 1'b0;
  logic rst_cfg_raw_n = 1'b0;
  logic rst_core_n;
  logic rst_cfg_n;
  logic rst_cfg_pin_n;

  assign rst_cfg_pin_n = rst_cfg_raw_n;

  // clk_cfg is clk_core divided by two, in phase
  always begin
    #0.5 clk_core = 1'b1;
    clk_cfg = ~clk_cfg;
    #0.5 clk_core = 1'b0;
  end

  uls_reset_sync u_core_reset (.clk(clk_core), .rst_in_n(rst_core_raw_n), .scan_mode(1'b0), .rst_out_n(rst_core_n));
  uls_reset_sync u_cfg_reset (.clk(clk_cfg), .rst_in_n(rst_cfg_raw_n), .scan_mode(1'b0), .rst_out_n(rst_cfg_n));

  logic [11:0] cfg_awaddr = '0;
  logic        cfg_awvalid = 1'b0;
  logic        cfg_awready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0]  cfg_wstrb = '0;
  logic        cfg_wvalid = 1'b0;
  logic        cfg_wready;
  logic [1:0]  cfg_bresp;
  logic        cfg_bvalid;
  logic        cfg_bready = 1'b0;
  logic [11:0] cfg_araddr = '0;
  logic        cfg_arvalid = 1'b0;
  logic        cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_rvalid;
  logic        cfg_rready = 1'b0;
  logic        cfg_irq;
  logic        cfg_enable;
  logic [11:0] cfg_aid;
  logic [15:0] cfg_sifs_samples;
  logic [15:0] cfg_tx_latency;
  logic [6:0]  cfg_he_base;
  logic [6:0]  cfg_eht_base;
  logic [5:0]  cfg_bss_color;
  logic [10:0] cfg_scrambler_seed;
  logic [15:0] cfg_tx_gain;
  logic        evt_trigger = 1'b0;
  logic        evt_reject = 1'b0;
  logic        evt_response = 1'b0;
  logic        evt_late = 1'b0;
  logic        evt_underrun = 1'b0;
  logic        evt_abort = 1'b0;
  logic        evt_unsupported = 1'b0;
  logic [15:0] perf_transform_cycles = '0;
  logic        perf_transform_valid = 1'b0;
  logic [15:0] perf_fill_cycles = '0;
  logic        perf_fill_valid = 1'b0;
  logic [15:0] perf_turnaround_cycles = '0;
  logic        perf_turnaround_valid = 1'b0;
  logic [15:0] perf_slack_cycles = '0;
  logic        perf_slack_valid = 1'b0;
  logic [7:0]  status_tx_power = 8'h00;
  logic        desc_req;
  logic        desc_we;
  logic [6:0]  desc_addr;
  logic [63:0] desc_wdata;
  logic        desc_ack;
  logic [63:0] desc_rdata;
  logic        twd_req;
  logic        twd_we;
  logic [7:0]  twd_addr;
  logic [31:0] twd_wdata;
  logic        twd_ack;
  logic [31:0] twd_rdata;

  uls_regs dut (.*);

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR at %0t: %s", $time, message);
  endtask

  // table owners: ack after a few cycles, old word on a write
  logic [63:0] desc_table [128];
  logic [31:0] twd_table [256];
  int          ack_delay = 3;
  int          desc_requests = 0;
  int          twd_requests = 0;

  initial begin
    for (int i = 0; i < 128; i++) desc_table[i] = '0;
    for (int i = 0; i < 256; i++) twd_table[i] = '0;
    desc_ack = 1'b0;
    twd_ack  = 1'b0;
  end

  always @(posedge clk_core) begin
    if (desc_req) begin
      automatic logic        we = desc_we;
      automatic logic [6:0]  addr = desc_addr;
      automatic logic [63:0] data = desc_wdata;
      desc_requests++;
      fork
        begin
          repeat (ack_delay) @(posedge clk_core);
          #0.05;
          desc_rdata = desc_table[addr];
          if (we) desc_table[addr] = data;
          desc_ack = 1'b1;
          @(posedge clk_core);
          #0.05;
          desc_ack = 1'b0;
        end
      join_none
    end
    if (twd_req) begin
      automatic logic        we = twd_we;
      automatic logic [7:0]  addr = twd_addr;
      automatic logic [31:0] data = twd_wdata;
      twd_requests++;
      fork
        begin
          repeat (ack_delay) @(posedge clk_core);
          #0.05;
          twd_rdata = twd_table[addr];
          if (we) twd_table[addr] = data;
          twd_ack = 1'b1;
          @(posedge clk_core);
          #0.05;
          twd_ack = 1'b0;
        end
      join_none
    end
  end

  // AXI master
  int b_count = 0;
  int r_count = 0;
  always @(posedge clk_cfg) begin
    if (cfg_bvalid && cfg_bready) b_count++;
    if (cfg_rvalid && cfg_rready) r_count++;
  end

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp);
    logic aw_done;
    logic w_done;
    aw_done = 1'b0;
    w_done  = 1'b0;
    @(posedge clk_cfg);
    #0.2;
    cfg_awaddr  = addr;
    cfg_wdata   = data;
    cfg_wstrb   = strobe;
    cfg_awvalid = 1'b1;
    cfg_wvalid  = ($urandom_range(1) == 0);
    cfg_bready  = ($urandom_range(1) == 0);
    while (!(aw_done && w_done)) begin
      @(posedge clk_cfg);
      if (cfg_awvalid && cfg_awready) aw_done = 1'b1;
      if (cfg_wvalid && cfg_wready) w_done = 1'b1;
      #0.2;
      cfg_awvalid = ~aw_done;
      cfg_wvalid  = ~w_done;
    end
    cfg_bready = 1'b1;
    @(posedge clk_cfg);
    while (!cfg_bvalid) @(posedge clk_cfg);
    resp = cfg_bresp;
    #0.2;
    cfg_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [1:0] resp, output logic [31:0] data);
    @(posedge clk_cfg);
    #0.2;
    cfg_araddr  = addr;
    cfg_arvalid = 1'b1;
    cfg_rready  = ($urandom_range(1) == 0);
    @(posedge clk_cfg);
    while (!cfg_arready) @(posedge clk_cfg);
    #0.2;
    cfg_arvalid = 1'b0;
    cfg_rready  = 1'b1;
    @(posedge clk_cfg);
    while (!cfg_rvalid) @(posedge clk_cfg);
    resp = cfg_rresp;
    data = cfg_rdata;
    #0.2;
    cfg_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [1:0]  resp;
    logic [31:0] data;
    axi_read(addr, resp, data);
    if (resp != 2'b00 || data != value) fail($sformatf("%s: read %h resp %0d, expected %h", what, data, resp, value));
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] value, input logic [1:0] expected_resp,
                              input string what);
    logic [1:0] resp;
    axi_write(addr, value, 4'hF, resp);
    if (resp != expected_resp) fail($sformatf("%s: write resp %0d, expected %0d", what, resp, expected_resp));
  endtask

  // model answers
  logic [91:0] accesses [512];
  logic [31:0] access_count [1];

  task automatic pulse(ref logic signal, input int times);
    for (int i = 0; i < times; i++) begin
      @(posedge clk_core);
      #0.05;
      signal = 1'b1;
      @(posedge clk_core);
      #0.05;
      signal = 1'b0;
      repeat (i % 3) @(posedge clk_core);
    end
  endtask

  task automatic perf(ref logic [15:0] value, ref logic valid, input logic [15:0] sample);
    @(posedge clk_core);
    #0.05;
    value = sample;
    valid = 1'b1;
    @(posedge clk_core);
    #0.05;
    valid = 1'b0;
  endtask

  // ports hold off in reset
  always @(negedge rst_cfg_raw_n) begin
    #0.001;
    if (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid) fail("AXI port active after reset assertion");
  end

  initial begin
    logic [1:0]  resp;
    logic [31:0] data;
    int          b_before;

    $readmemh("build/front/vectors/regs.hex", accesses);
    $readmemh("build/front/vectors/regs_count.hex", access_count);
    repeat (4) @(posedge clk_cfg);
    #0.3;
    rst_core_raw_n = 1'b1;
    rst_cfg_raw_n  = 1'b1;
    repeat (6) @(posedge clk_cfg);

    // the model's accesses
    for (int i = 0; i < access_count[0]; i++) begin
      automatic logic [3:0]  kind = accesses[i][91:88];
      automatic logic [3:0]  strobe = accesses[i][87:84];
      automatic logic [11:0] addr = accesses[i][79:68];
      automatic logic [31:0] wdata = accesses[i][67:36];
      automatic logic [1:0]  expected_resp = accesses[i][33:32];
      automatic logic [31:0] expected_data = accesses[i][31:0];
      ack_delay = $urandom_range(6, 1);
      if (kind == 4'd3) begin
        repeat (2) @(posedge clk_cfg);
        #0.3;
        rst_core_raw_n = ~wdata[0];
        repeat (6) @(posedge clk_cfg);
      end else if (kind == 4'd1) begin
        axi_write(addr, wdata, strobe, resp);
        if (resp != expected_resp) fail($sformatf("access %0d: write %h resp %0d expected %0d", i, addr, resp, expected_resp));
      end else begin
        axi_read(addr, resp, data);
        if (resp != expected_resp || data != expected_data) fail($sformatf("access %0d: read %h gave %h/%0d expected %h/%0d", i, addr, data, resp, expected_data, expected_resp));
      end
    end
    if (cfg_aid != dut.cfg_aid) fail("cfg_aid");

    // events, some in back-to-back core cycles, each counted once
    expect_write(12'h034, 32'h0, 2'b00, "irq_enable off");
    fork
      pulse(evt_trigger, 5);
      pulse(evt_reject, 3);
      pulse(evt_response, 4);
      pulse(evt_late, 1);
      pulse(evt_underrun, 2);
      pulse(evt_abort, 6);
      pulse(evt_unsupported, 7);
    join
    expect_read(12'h040, 5, "count_trigger");
    expect_read(12'h044, 3, "count_reject");
    expect_read(12'h048, 4, "count_response");
    expect_read(12'h04C, 1, "count_late");
    expect_read(12'h050, 2, "count_underrun");
    expect_read(12'h054, 6, "count_abort");
    expect_read(12'h058, 7, "count_unsupported");
    expect_read(12'h030, 32'h7F, "irq_status");
    if (cfg_irq) fail("irq without enable");
    expect_write(12'h034, 32'h08, 2'b00, "irq_enable");
    repeat (3) @(posedge clk_cfg);
    if (!cfg_irq) fail("irq not raised");
    expect_write(12'h030, 32'h08, 2'b00, "irq clear");
    repeat (3) @(posedge clk_cfg);
    if (cfg_irq) fail("irq not cleared");
    expect_read(12'h030, 32'h77, "irq_status after clear");
    expect_write(12'h044, 32'h0, 2'b00, "count clear");
    expect_read(12'h044, 0, "count_reject after clear");
    expect_read(12'h040, 5, "count_trigger kept");

    // every counter carries past 255
    fork
      pulse(evt_trigger, 300);
      pulse(evt_reject, 300);
      pulse(evt_response, 300);
      pulse(evt_late, 300);
      pulse(evt_underrun, 300);
      pulse(evt_abort, 300);
      pulse(evt_unsupported, 300);
    join
    expect_read(12'h040, 305, "count_trigger past 255");
    expect_read(12'h044, 300, "count_reject past 255");
    expect_read(12'h048, 304, "count_response past 255");
    expect_read(12'h04C, 301, "count_late past 255");
    expect_read(12'h050, 302, "count_underrun past 255");
    expect_read(12'h054, 306, "count_abort past 255");
    expect_read(12'h058, 307, "count_unsupported past 255");

    // performance extremes
    perf(perf_transform_cycles, perf_transform_valid, 16'd5100);
    perf(perf_transform_cycles, perf_transform_valid, 16'd5150);
    perf(perf_transform_cycles, perf_transform_valid, 16'd4000);
    perf(perf_fill_cycles, perf_fill_valid, 16'd900);
    perf(perf_turnaround_cycles, perf_turnaround_valid, 16'd1234);
    perf(perf_slack_cycles, perf_slack_valid, 16'd800);
    perf(perf_slack_cycles, perf_slack_valid, 16'd300);
    perf(perf_slack_cycles, perf_slack_valid, 16'd500);
    expect_read(12'h060, 5150, "perf_transform");
    expect_read(12'h064, 900, "perf_fill");
    expect_read(12'h068, 1234, "perf_turnaround");
    expect_read(12'h06C, 300, "perf_slack");
    expect_write(12'h06C, 32'h0, 2'b00, "slack clear");
    expect_read(12'h06C, 16'hFFFF, "perf_slack after clear");
    status_tx_power = 8'h5C;
    expect_read(12'h02C, 32'h5C, "tx_power");

    // a core reset while a table write waits for its ack gets one SLVERR
    ack_delay = 40;
    b_before  = b_count;
    fork
      begin
        axi_write(12'h800 + 12'd40, 32'hCAFEF00D, 4'hF, resp);
        if (resp != 2'b10) fail("table write across a core reset not SLVERR");
      end
      begin
        repeat (10) @(posedge clk_core);
        #0.3;
        rst_core_raw_n = 1'b0;
        #3;
        rst_core_raw_n = 1'b1;
      end
    join
    repeat (20) @(posedge clk_cfg);
    if (b_count != b_before + 1) fail("responses across the core reset");

    // table access while the core is held in reset is refused at once
    ack_delay = 2;
    rst_core_raw_n = 1'b0;
    axi_write(12'h808, 32'h1, 4'hF, resp);
    if (resp != 2'b10) fail("twiddle write in core reset");
    axi_read(12'h400, resp, data);
    if (resp != 2'b10) fail("descriptor read in core reset");
    expect_read(12'h008, dut.cfg_aid, "register read in core reset");
    @(posedge clk_core);
    #0.3;
    rst_core_raw_n = 1'b1;
    // an access in the first cycle after the core reset ends
    axi_write(12'h80C, 32'h600DCAFE, 4'hF, resp);
    if (resp != 2'b00) fail("twiddle write after core reset");
    expect_read(12'h80C, 32'h600DCAFE, "twiddle after core reset");
    expect_read(12'h040, 0, "counters cleared by core reset");

    // a cfg reset with a write in flight, then an access in the first cycle after it
    fork
      begin
        @(posedge clk_cfg);
        #0.2;
        cfg_awaddr  = 12'h008;
        cfg_awvalid = 1'b1;
        cfg_wdata   = 32'h777;
        cfg_wstrb   = 4'hF;
        cfg_wvalid  = 1'b1;
        cfg_bready  = 1'b1;
        #0.5;
        rst_cfg_raw_n = 1'b0;
        b_before = b_count;
        repeat (4) @(posedge clk_cfg);
        if (b_count != b_before) fail("write response in cfg reset");
        #0.7;
        cfg_awvalid = 1'b0;
        cfg_wvalid  = 1'b0;
        rst_cfg_raw_n = 1'b1;
      end
    join
    expect_read(12'h008, 0, "aid after cfg reset");
    expect_read(12'h00C, 1280, "sifs after cfg reset");
    expect_write(12'h008, 32'h123, 2'b00, "aid write after cfg reset");
    expect_read(12'h008, 32'h123, "aid read after cfg reset");
    if (desc_requests == 0 || twd_requests == 0) fail("tables never reached");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
