// cfg and core resets of the register file with the liveness flops 0.2 ns late on their reset
`timescale 1ns/1ps
module regs_reset_tb;

  localparam int PHASES = 40;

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
  logic        desc_ack = 1'b0;
  logic [63:0] desc_rdata = '0;
  logic        twd_req;
  logic        twd_we;
  logic [7:0]  twd_addr;
  logic [31:0] twd_wdata;
  logic        twd_ack = 1'b0;
  logic [31:0] twd_rdata = '0;

  uls_regs dut (.*);

  // The liveness flop of each domain sees that domain's reset 0.2 ns after the rest of its logic,
  // as a skew in the reset tree within the 1,000 ps that the constraints allow would give.
  logic rst_cfg_late_n;
  logic rst_core_late_n;
  logic cfg_alive_late;
  logic core_alive_late;

  always @(rst_cfg_n) rst_cfg_late_n <= #0.2 rst_cfg_n;
  always @(rst_core_n) rst_core_late_n <= #0.2 rst_core_n;

  always @(posedge clk_cfg) cfg_alive_late <= rst_cfg_late_n;
  always @(posedge clk_core) core_alive_late <= rst_core_late_n;

  initial begin
    force dut.cfg_alive = cfg_alive_late;
    force dut.core_alive = core_alive_late;
  end

  int    errors = 0;
  int    try_errors = 0;
  string try_name = "start";

  task automatic fail(input string message);
    errors++;
    try_errors++;
    if (errors <= 100) $display("BENCH ERROR at %0t (%0s): %0s", $time, try_name, message);
  endtask

  // Table owners. An access is carried out at its ack, ack_delay core cycles after the request,
  // and a core reset before that cancels it, as the sequencer and the twiddle table do.
  logic [63:0] desc_table [128];
  logic [31:0] twd_table [256];
  int          ack_delay = 3;
  int          desc_wait = 0;
  int          twd_wait = 0;
  logic        desc_pending_we;
  logic [6:0]  desc_pending_addr;
  logic [63:0] desc_pending_data;
  logic        twd_pending_we;
  logic [7:0]  twd_pending_addr;
  logic [31:0] twd_pending_data;
  int          table_writes = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      desc_wait = 0;
      twd_wait  = 0;
      desc_ack <= 1'b0;
      twd_ack  <= 1'b0;
    end else begin
      desc_ack <= 1'b0;
      twd_ack  <= 1'b0;
      if (desc_wait > 0) begin
        desc_wait--;
        if (desc_wait == 0) begin
          desc_rdata <= desc_table[desc_pending_addr];
          if (desc_pending_we) begin
            desc_table[desc_pending_addr] = desc_pending_data;
            table_writes++;
          end
          desc_ack <= 1'b1;
        end
      end
      if (twd_wait > 0) begin
        twd_wait--;
        if (twd_wait == 0) begin
          twd_rdata <= twd_table[twd_pending_addr];
          if (twd_pending_we) begin
            twd_table[twd_pending_addr] = twd_pending_data;
            table_writes++;
          end
          twd_ack <= 1'b1;
        end
      end
      if (desc_req) begin
        if (desc_wait != 0) fail("descriptor request while one is pending");
        desc_pending_we   = desc_we;
        desc_pending_addr = desc_addr;
        desc_pending_data = desc_wdata;
        desc_wait         = ack_delay;
      end
      if (twd_req) begin
        if (twd_wait != 0) fail("twiddle request while one is pending");
        twd_pending_we   = twd_we;
        twd_pending_addr = twd_addr;
        twd_pending_data = twd_wdata;
        twd_wait         = ack_delay;
      end
    end
  end

  function automatic logic [63:0] desc_initial(input int entry);
    return {32'hD1000000 | 32'(entry), 32'hD0000000 | 32'(entry)};
  endfunction

  function automatic logic [31:0] twd_initial(input int entry);
    return 32'h70000000 | 32'(entry);
  endfunction

  // AXI master
  int b_count = 0;

  always @(posedge clk_cfg) begin
    if (cfg_bvalid && cfg_bready) b_count++;
  end

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
    bit aw_done;
    bit w_done;
    aw_done = 1'b0;
    w_done  = 1'b0;
    @(posedge clk_cfg);
    #0.2;
    cfg_awaddr  = addr;
    cfg_wdata   = data;
    cfg_wstrb   = 4'hF;
    cfg_awvalid = 1'b1;
    cfg_wvalid  = 1'b1;
    cfg_bready  = 1'b1;
    while (!(aw_done && w_done)) begin
      @(posedge clk_cfg);
      if (cfg_awvalid && cfg_awready) aw_done = 1'b1;
      if (cfg_wvalid && cfg_wready) w_done = 1'b1;
      #0.2;
      cfg_awvalid = ~aw_done;
      cfg_wvalid  = ~w_done;
    end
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
    cfg_rready  = 1'b1;
    @(posedge clk_cfg);
    while (!cfg_arready) @(posedge clk_cfg);
    #0.2;
    cfg_arvalid = 1'b0;
    @(posedge clk_cfg);
    while (!cfg_rvalid) @(posedge clk_cfg);
    resp = cfg_rresp;
    data = cfg_rdata;
    #0.2;
    cfg_rready = 1'b0;
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [1:0] resp;
    axi_write(addr, value, resp);
    if (resp != 2'b00) fail($sformatf("%0s: write %h resp %0d", what, addr, resp));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [1:0]  resp;
    logic [31:0] data;
    axi_read(addr, resp, data);
    if (resp != 2'b00 || data !== value) fail($sformatf("%0s: read %h gave %h resp %0d, expected %h", what, addr, data,
                                                        resp, value));
  endtask

  task automatic pulse_reject(input int times);
    for (int i = 0; i < times; i++) begin
      @(posedge clk_core);
      #0.05;
      evt_reject = 1'b1;
      @(posedge clk_core);
      #0.05;
      evt_reject = 1'b0;
      repeat (2) @(posedge clk_core);
    end
  endtask

  // both domains from reset, fresh tables
  task automatic restart();
    @(posedge clk_cfg);
    #0.3;
    rst_core_raw_n = 1'b0;
    rst_cfg_raw_n  = 1'b0;
    repeat (5) @(posedge clk_cfg);
    for (int i = 0; i < 128; i++) desc_table[i] = desc_initial(i);
    for (int i = 0; i < 256; i++) twd_table[i] = twd_initial(i);
    ack_delay = 3;
    #0.3;
    rst_core_raw_n = 1'b1;
    rst_cfg_raw_n  = 1'b1;
    repeat (8) @(posedge clk_cfg);
  endtask

  task automatic cfg_reset(input int phase);
    @(posedge clk_cfg);
    #((phase + 0.5) * 2.0 / PHASES);
    rst_cfg_raw_n = 1'b0;
    repeat (3 + (phase % 4)) @(posedge clk_cfg);
    #0.3;
    rst_cfg_raw_n = 1'b1;
    repeat (10) @(posedge clk_cfg);
  endtask

  // cfg reset with both table toggles odd, and the request registers holding a twiddle write
  // (variant 0) or a descriptor write (variant 1); or after a counter clear (variant 2) or an
  // IRQ_STATUS write (variant 3)
  task automatic cfg_reset_try(input int variant, input int phase);
    restart();
    case (variant)
      0: begin
        expect_read(12'h498, 32'hD0000013, "descriptor 0x13 low before");
        expect_read(12'h49C, 32'hD1000013, "descriptor 0x13 high before");
        expect_write(12'h428, 32'h11110005, "descriptor 5 low");
        expect_write(12'h42C, 32'h22220005, "descriptor 5 high");
        expect_write(12'h84C, 32'hABCD1234, "twiddle 0x13");
      end
      1: begin
        expect_read(12'h814, twd_initial(5), "twiddle 5 before");
        expect_write(12'h428, 32'h11110005, "descriptor 5 low");
        expect_write(12'h42C, 32'h22220005, "descriptor 5 high");
      end
      2: begin
        expect_write(12'h044, 32'h0, "COUNT_REJECT clear");
        pulse_reject(4);
        expect_read(12'h044, 4, "COUNT_REJECT before");
      end
      default: begin
        expect_write(12'h030, 32'h02, "IRQ_STATUS write");
        pulse_reject(1);
        expect_read(12'h030, 32'h02, "IRQ_STATUS before");
      end
    endcase
    if (variant < 2 && (dut.desc_toggle !== 1'b1 || dut.twd_toggle !== 1'b1)) fail("table toggles not both odd");
    if (variant >= 2 && dut.action_toggle !== 1'b1) fail("action toggle not odd");

    cfg_reset(phase);

    case (variant)
      0: begin
        expect_read(12'h498, 32'hD0000013, "descriptor 0x13 low after");
        expect_read(12'h49C, 32'hD1000013, "descriptor 0x13 high after");
        expect_read(12'h84C, 32'hABCD1234, "twiddle 0x13 after");
        expect_read(12'h428, 32'h11110005, "descriptor 5 low after");
        expect_read(12'h42C, 32'h22220005, "descriptor 5 high after");
      end
      1: begin
        expect_read(12'h814, twd_initial(5), "twiddle 5 after");
        expect_read(12'h428, 32'h11110005, "descriptor 5 low after");
        expect_read(12'h42C, 32'h22220005, "descriptor 5 high after");
      end
      2: expect_read(12'h044, 4, "COUNT_REJECT after");
      default: expect_read(12'h030, 32'h02, "IRQ_STATUS after");
    endcase
  endtask

  // core reset while a table write waits for its ack, early in the wait or around the ack: an
  // OKAY write must read back, and a write that the reset cut off must answer SLVERR
  int cut_off_writes = 0;
  int finished_writes = 0;

  task automatic core_reset_try(input bit twiddle, input bit near_ack, input int phase);
    logic [11:0] addr;
    logic [31:0] value;
    logic [1:0]  resp;
    logic [1:0]  read_resp;
    logic [31:0] read_data;
    int          writes;
    int          responses;
    restart();
    if (twiddle) begin
      addr  = 12'h900 + 12'(4 * phase);
      value = 32'hA5000000 | 32'(phase);
    end else begin
      addr  = 12'h504 + 12'(8 * phase);
      value = 32'h5A000000 | 32'(phase);
      expect_write(addr - 12'd4, 32'h3C000000 | 32'(phase), "descriptor low word");
    end
    ack_delay = 30;
    writes    = table_writes;
    responses = b_count;
    fork
      axi_write(addr, value, resp);
      begin
        wait (desc_wait != 0 || twd_wait != 0);
        repeat (near_ack ? ack_delay - 4 + (phase % 6) : 4) @(posedge clk_core);
        @(posedge clk_cfg);
        #((phase + 0.5) * 2.0 / PHASES);
        rst_core_raw_n = 1'b0;
        #(3.0 + (phase % 4));
        rst_core_raw_n = 1'b1;
      end
    join
    repeat (10) @(posedge clk_cfg);
    if (b_count != responses + 1) fail($sformatf("%0d write responses", b_count - responses));

    if (table_writes == writes) begin
      cut_off_writes++;
      if (resp != 2'b10) fail($sformatf("write cut off by the core reset answered %0d", resp));
    end else begin
      finished_writes++;
    end
    if (resp == 2'b00) begin
      axi_read(addr, read_resp, read_data);
      if (read_resp != 2'b00 || read_data !== value) fail($sformatf("write answered OKAY reads back %h resp %0d", read_data,
                                                                    read_resp));
    end
  endtask

  localparam int GROUPS = 8;

  int tries [GROUPS];
  int failed [GROUPS];

  function automatic string group_name(input int group);
    case (group)
      0: return "cfg reset, twiddle write held, descriptor 0x13";
      1: return "cfg reset, descriptor write held, twiddle 5";
      2: return "cfg reset after a counter clear";
      3: return "cfg reset after an IRQ_STATUS write";
      4: return "core reset early in a descriptor write";
      5: return "core reset early in a twiddle write";
      6: return "core reset around a descriptor write's ack";
      default: return "core reset around a twiddle write's ack";
    endcase
  endfunction

  initial begin
    for (int group = 0; group < GROUPS; group++) begin
      tries[group]  = 0;
      failed[group] = 0;
      for (int phase = 0; phase < PHASES; phase++) begin
        try_name   = $sformatf("%0s, phase %0d of %0d", group_name(group), phase, PHASES);
        try_errors = 0;
        if (group < 4) cfg_reset_try(group, phase);
        else core_reset_try(group[0], group >= 6, phase);
        tries[group]++;
        if (try_errors != 0) failed[group]++;
      end
    end

    for (int group = 0; group < GROUPS; group++) begin
      $display("%0s: %0d of %0d resets failed", group_name(group), failed[group], tries[group]);
    end
    $display("table writes in a core reset: %0d cut off, %0d finished", cut_off_writes, finished_writes);
    if (cut_off_writes == 0 || finished_writes == 0) fail("core resets did not cover both outcomes");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
