// AXI4-Lite register file on clk_cfg with the two table windows into clk_core. One write and
// one read can be held at a time, and they are executed one after the other, the write first.
// Register accesses finish in one cycle. Table accesses toggle a request that the core half
// turns into a single desc_req or twd_req pulse, and the cfg side waits for the core half to
// come back idle. Counters, interrupt status and performance extremes live on clk_core.
module uls_regs (
  input  logic        clk_cfg,
  input  logic        clk_core,
  input  logic        rst_cfg_n,
  input  logic        rst_core_n,
  input  logic        rst_cfg_pin_n,

  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  output logic [1:0]  cfg_bresp,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  input  logic [11:0] cfg_araddr,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic        cfg_irq,

  output logic        cfg_enable,
  output logic [11:0] cfg_aid,
  output logic [15:0] cfg_sifs_samples,
  output logic [15:0] cfg_tx_latency,
  output logic [6:0]  cfg_he_base,
  output logic [6:0]  cfg_eht_base,
  output logic [5:0]  cfg_bss_color,
  output logic [10:0] cfg_scrambler_seed,
  output logic [15:0] cfg_tx_gain,

  input  logic        evt_trigger,
  input  logic        evt_reject,
  input  logic        evt_response,
  input  logic        evt_late,
  input  logic        evt_underrun,
  input  logic        evt_abort,
  input  logic        evt_unsupported,
  input  logic [15:0] perf_transform_cycles,
  input  logic        perf_transform_valid,
  input  logic [15:0] perf_fill_cycles,
  input  logic        perf_fill_valid,
  input  logic [15:0] perf_turnaround_cycles,
  input  logic        perf_turnaround_valid,
  input  logic [15:0] perf_slack_cycles,
  input  logic        perf_slack_valid,
  input  logic [7:0]  status_tx_power,

  output logic        desc_req,
  output logic        desc_we,
  output logic [6:0]  desc_addr,
  output logic [63:0] desc_wdata,
  input  logic        desc_ack,
  input  logic [63:0] desc_rdata,
  output logic        twd_req,
  output logic        twd_we,
  output logic [7:0]  twd_addr,
  output logic [31:0] twd_wdata,
  input  logic        twd_ack,
  input  logic [31:0] twd_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h554C5301;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  // word addresses
  localparam logic [9:0] REG_ID          = 10'h000;
  localparam logic [9:0] REG_CTRL        = 10'h001;
  localparam logic [9:0] REG_AID         = 10'h002;
  localparam logic [9:0] REG_SIFS        = 10'h003;
  localparam logic [9:0] REG_TX_LATENCY  = 10'h004;
  localparam logic [9:0] REG_HE_BASE     = 10'h005;
  localparam logic [9:0] REG_EHT_BASE    = 10'h006;
  localparam logic [9:0] REG_BSS_COLOR   = 10'h007;
  localparam logic [9:0] REG_SEED        = 10'h008;
  localparam logic [9:0] REG_TX_GAIN     = 10'h009;
  localparam logic [9:0] REG_STATUS      = 10'h00A;
  localparam logic [9:0] REG_TX_POWER    = 10'h00B;
  localparam logic [9:0] REG_IRQ_STATUS  = 10'h00C;
  localparam logic [9:0] REG_IRQ_ENABLE  = 10'h00D;
  localparam logic [9:0] REG_COUNT_FIRST = 10'h010;
  localparam logic [9:0] REG_PERF_FIRST  = 10'h018;

  // core and cfg liveness, read across the synchronous boundary
  logic cfg_alive;
  logic core_alive;

  always_ff @(posedge clk_cfg) begin
    cfg_alive <= rst_cfg_n;
  end

  always_ff @(posedge clk_core) begin
    core_alive <= rst_core_n;
  end

  // boundary flops
  logic [11:0] aw_addr_in;
  logic [31:0] w_data_in;
  logic [3:0]  w_strb_in;
  logic [11:0] ar_addr_in;
  logic        aw_valid_in;
  logic        w_valid_in;
  logic        ar_valid_in;
  logic        b_ready_in;
  logic        r_ready_in;
  logic        aw_shown;
  logic        w_shown;
  logic        ar_shown;
  logic        b_shown;
  logic        r_shown;

  always_ff @(posedge clk_cfg) begin
    aw_addr_in <= cfg_awaddr;
    w_data_in  <= cfg_wdata;
    w_strb_in  <= cfg_wstrb;
    ar_addr_in <= cfg_araddr;
  end

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      aw_valid_in <= 1'b0;
      w_valid_in  <= 1'b0;
      ar_valid_in <= 1'b0;
      b_ready_in  <= 1'b0;
      r_ready_in  <= 1'b0;
      aw_shown    <= 1'b0;
      w_shown     <= 1'b0;
      ar_shown    <= 1'b0;
      b_shown     <= 1'b0;
      r_shown     <= 1'b0;
    end else begin
      aw_valid_in <= cfg_awvalid;
      w_valid_in  <= cfg_wvalid;
      ar_valid_in <= cfg_arvalid;
      b_ready_in  <= cfg_bready;
      r_ready_in  <= cfg_rready;
      aw_shown    <= cfg_awready;
      w_shown     <= cfg_wready;
      ar_shown    <= cfg_arready;
      b_shown     <= cfg_bvalid;
      r_shown     <= cfg_rvalid;
    end
  end

  // Handshakes are seen one cycle late through the boundary flops, so each ready or valid
  // output is masked in the cycle after its transfer to avoid taking a second one.
  logic aw_accept;
  logic w_accept;
  logic ar_accept;
  logic b_done;
  logic r_done;

  assign aw_accept = aw_valid_in & aw_shown;
  assign w_accept  = w_valid_in & w_shown;
  assign ar_accept = ar_valid_in & ar_shown;
  assign b_done    = b_ready_in & b_shown;
  assign r_done    = r_ready_in & r_shown;

  // held requests
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic        aw_ready_q;
  logic        w_ready_q;
  logic        ar_ready_q;
  logic        b_valid_q;
  logic        r_valid_q;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic [11:0] read_addr;

  always_ff @(posedge clk_cfg) begin
    if (aw_accept) begin
      write_addr <= aw_addr_in;
    end
    if (w_accept) begin
      write_data <= w_data_in;
      write_strb <= w_strb_in;
    end
    if (ar_accept) begin
      read_addr <= ar_addr_in;
    end
  end

  // ready and valid drop with the reset pin itself
  assign cfg_awready = aw_ready_q & ~aw_accept & rst_cfg_pin_n;
  assign cfg_wready  = w_ready_q & ~w_accept & rst_cfg_pin_n;
  assign cfg_arready = ar_ready_q & ~ar_accept & rst_cfg_pin_n;
  assign cfg_bvalid  = b_valid_q & ~b_done & rst_cfg_pin_n;
  assign cfg_rvalid  = r_valid_q & ~r_done & rst_cfg_pin_n;

  // decode
  logic       write_go;
  logic       read_go;
  logic       write_desc;
  logic       write_twd;
  logic       read_desc;
  logic       read_twd;
  logic       full_strobe;
  logic [9:0] write_word;
  logic [9:0] read_word;

  assign write_word  = write_addr[11:2];
  assign read_word   = read_addr[11:2];
  assign write_desc  = (write_addr[11:10] == 2'b01);
  assign write_twd   = (write_addr[11:10] == 2'b10);
  assign read_desc   = (read_addr[11:10] == 2'b01);
  assign read_twd    = (read_addr[11:10] == 2'b10);
  assign full_strobe = (write_strb == 4'hF);

  // executor
  typedef enum logic [1:0] {
    EXEC_IDLE,
    EXEC_DESC,
    EXEC_TWD
  } exec_state_t;

  exec_state_t exec_state;
  logic        exec_write;
  logic        table_start;
  logic        table_wait;
  logic        desc_toggle;
  logic        twd_toggle;
  logic        request_we;
  logic [7:0]  request_addr;
  logic        request_half;
  logic [63:0] request_wdata;
  logic [31:0] desc_staged;
  logic        desc_staged_valid;
  logic        desc_seen;
  logic        desc_busy;
  logic [63:0] desc_read_data;
  logic        twd_seen;
  logic        twd_busy;
  logic [31:0] twd_read_data;
  logic        table_done;
  logic        table_error;
  logic [31:0] table_result;

  assign write_go = (exec_state == EXEC_IDLE) & aw_held & w_held & ~b_valid_q;
  assign read_go  = (exec_state == EXEC_IDLE) & ~write_go & ar_held & ~r_valid_q;

  assign table_done  = ~table_wait & ((exec_state == EXEC_DESC) ? (desc_seen == desc_toggle) & ~desc_busy
                                                                 : (twd_seen == twd_toggle) & ~twd_busy);
  assign table_error = ~core_alive;

  always_comb begin
    if (exec_state == EXEC_DESC) begin
      table_result = request_half ? desc_read_data[63:32] : desc_read_data[31:0];
    end else begin
      table_result = twd_read_data;
    end
  end

  // register writes
  logic [6:0]  irq_enable;
  logic [31:0] write_mask;
  logic [31:0] merged;
  logic [31:0] current;
  logic        write_error;
  logic        write_table;
  logic        write_staging;
  logic        write_action;
  logic [3:0]  action_select_next;

  assign write_mask = {{8{write_strb[3]}}, {8{write_strb[2]}}, {8{write_strb[1]}}, {8{write_strb[0]}}};
  assign merged     = (current & ~write_mask) | (write_data & write_mask);

  always_comb begin
    current            = 32'd0;
    write_error        = 1'b0;
    write_table        = 1'b0;
    write_staging      = 1'b0;
    write_action       = 1'b0;
    action_select_next = 4'd0;
    if (write_desc) begin
      write_error   = ~full_strobe | ~core_alive;
      write_staging = full_strobe & ~write_addr[2] & core_alive;
      write_table   = full_strobe & write_addr[2] & core_alive;
    end else if (write_twd) begin
      write_error = ~full_strobe | ~core_alive;
      write_table = full_strobe & core_alive;
    end else begin
      case (write_word)
        REG_CTRL:       current = {31'd0, cfg_enable};
        REG_AID:        current = {20'd0, cfg_aid};
        REG_SIFS:       current = {16'd0, cfg_sifs_samples};
        REG_TX_LATENCY: current = {16'd0, cfg_tx_latency};
        REG_HE_BASE:    current = {25'd0, cfg_he_base};
        REG_EHT_BASE:   current = {25'd0, cfg_eht_base};
        REG_BSS_COLOR:  current = {26'd0, cfg_bss_color};
        REG_SEED: begin
          current     = {21'd0, cfg_scrambler_seed};
          write_error = (merged[6:0] == 7'd0);
        end
        REG_TX_GAIN:    current = {16'd0, cfg_tx_gain};
        REG_IRQ_ENABLE: current = {25'd0, irq_enable};
        REG_IRQ_STATUS: begin
          write_action       = 1'b1;
          action_select_next = 4'd7;
        end
        REG_COUNT_FIRST, REG_COUNT_FIRST + 10'd1, REG_COUNT_FIRST + 10'd2,
        REG_COUNT_FIRST + 10'd3, REG_COUNT_FIRST + 10'd4, REG_COUNT_FIRST + 10'd5,
        REG_COUNT_FIRST + 10'd6: begin
          write_action       = 1'b1;
          action_select_next = {1'b0, write_word[2:0]};
        end
        REG_PERF_FIRST, REG_PERF_FIRST + 10'd1, REG_PERF_FIRST + 10'd2,
        REG_PERF_FIRST + 10'd3: begin
          write_action       = 1'b1;
          action_select_next = {2'b10, write_word[1:0]};
        end
        default: write_error = 1'b1;
      endcase
    end
  end

  // configuration registers
  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_enable         <= 1'b0;
      cfg_aid            <= 12'd0;
      cfg_sifs_samples   <= 16'd1280;
      cfg_tx_latency     <= 16'd0;
      cfg_he_base        <= 7'd0;
      cfg_eht_base       <= 7'd64;
      cfg_bss_color      <= 6'd0;
      cfg_scrambler_seed <= 11'h7FF;
      cfg_tx_gain        <= 16'd16384;
      irq_enable         <= 7'd0;
    end else if (write_go && !write_error && !write_desc && !write_twd) begin
      case (write_word)
        REG_CTRL:       cfg_enable         <= merged[0];
        REG_AID:        cfg_aid            <= merged[11:0];
        REG_SIFS:       cfg_sifs_samples   <= merged[15:0];
        REG_TX_LATENCY: cfg_tx_latency     <= merged[15:0];
        REG_HE_BASE:    cfg_he_base        <= merged[6:0];
        REG_EHT_BASE:   cfg_eht_base       <= merged[6:0];
        REG_BSS_COLOR:  cfg_bss_color      <= merged[5:0];
        REG_SEED:       cfg_scrambler_seed <= merged[10:0];
        REG_TX_GAIN:    cfg_tx_gain        <= merged[15:0];
        REG_IRQ_ENABLE: irq_enable         <= merged[6:0];
        default: ;
      endcase
    end
  end

  // actions carried out on clk_core
  logic       action_toggle;
  logic [3:0] action_select;
  logic [6:0] action_mask;

  always_ff @(posedge clk_cfg) begin
    if (write_go && write_action) begin
      action_select <= action_select_next;
      action_mask   <= write_data[6:0] & write_mask[6:0];
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      action_toggle <= 1'b0;
    end else if (write_go && write_action) begin
      action_toggle <= ~action_toggle;
    end
  end

  // descriptor staging and table requests
  always_ff @(posedge clk_cfg) begin
    if (write_go && write_staging) begin
      desc_staged <= write_data;
    end
    if (table_start) begin
      request_we    <= write_go;
      request_half  <= write_go ? write_addr[2] : read_addr[2];
      request_wdata <= write_twd ? {32'd0, write_data} : {write_data, desc_staged};
      if (write_go ? write_twd : read_twd) begin
        request_addr <= write_go ? write_addr[9:2] : read_addr[9:2];
      end else begin
        request_addr <= write_go ? {1'b0, write_addr[9:3]} : {1'b0, read_addr[9:3]};
      end
    end
  end

  assign table_start = (write_go & write_table) | (read_go & (read_desc | read_twd) & core_alive);

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      exec_state        <= EXEC_IDLE;
      exec_write        <= 1'b0;
      table_wait        <= 1'b0;
      desc_toggle       <= 1'b0;
      twd_toggle        <= 1'b0;
      desc_staged_valid <= 1'b0;
    end else begin
      table_wait <= table_start;
      if (write_go && write_staging) begin
        desc_staged_valid <= 1'b1;
      end else if (write_go && write_table && write_desc) begin
        desc_staged_valid <= 1'b0;
      end
      if (table_start) begin
        exec_write <= write_go;
        if (write_go ? write_desc : read_desc) begin
          exec_state  <= EXEC_DESC;
          desc_toggle <= ~desc_toggle;
        end else begin
          exec_state <= EXEC_TWD;
          twd_toggle <= ~twd_toggle;
        end
      end else if (exec_state != EXEC_IDLE && (table_error || table_done)) begin
        exec_state <= EXEC_IDLE;
      end
    end
  end

  // read mux
  logic [15:0] event_count [7];
  logic [6:0]  irq_status;
  logic [15:0] transform_max;
  logic [15:0] fill_max;
  logic [15:0] turnaround_max;
  logic [15:0] slack_min;
  logic [31:0] read_value;
  logic        read_error;

  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    if (read_desc || read_twd) begin
      read_error = ~core_alive;
    end else begin
      case (read_word)
        REG_ID:         read_value = ID_VALUE;
        REG_CTRL:       read_value = {31'd0, cfg_enable};
        REG_AID:        read_value = {20'd0, cfg_aid};
        REG_SIFS:       read_value = {16'd0, cfg_sifs_samples};
        REG_TX_LATENCY: read_value = {16'd0, cfg_tx_latency};
        REG_HE_BASE:    read_value = {25'd0, cfg_he_base};
        REG_EHT_BASE:   read_value = {25'd0, cfg_eht_base};
        REG_BSS_COLOR:  read_value = {26'd0, cfg_bss_color};
        REG_SEED:       read_value = {21'd0, cfg_scrambler_seed};
        REG_TX_GAIN:    read_value = {16'd0, cfg_tx_gain};
        REG_STATUS:     read_value = {30'd0, desc_staged_valid, core_alive};
        REG_TX_POWER:   read_value = {24'd0, status_tx_power};
        REG_IRQ_STATUS: read_value = {25'd0, irq_status};
        REG_IRQ_ENABLE: read_value = {25'd0, irq_enable};
        REG_COUNT_FIRST, REG_COUNT_FIRST + 10'd1, REG_COUNT_FIRST + 10'd2,
        REG_COUNT_FIRST + 10'd3, REG_COUNT_FIRST + 10'd4, REG_COUNT_FIRST + 10'd5,
        REG_COUNT_FIRST + 10'd6: read_value = {16'd0, event_count[read_word[2:0]]};
        REG_PERF_FIRST:         read_value = {16'd0, transform_max};
        REG_PERF_FIRST + 10'd1: read_value = {16'd0, fill_max};
        REG_PERF_FIRST + 10'd2: read_value = {16'd0, turnaround_max};
        REG_PERF_FIRST + 10'd3: read_value = {16'd0, slack_min};
        default:        read_error = 1'b1;
      endcase
    end
  end

  // responses
  logic table_finish;

  assign table_finish = (exec_state != EXEC_IDLE) & ~table_wait & (table_error | table_done);

  always_ff @(posedge clk_cfg) begin
    if (read_go && !table_start) begin
      cfg_rdata <= read_value;
    end else if (table_finish && !exec_write) begin
      cfg_rdata <= table_error ? 32'd0 : table_result;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_bresp <= OKAY;
      cfg_rresp <= OKAY;
    end else begin
      if (write_go && !write_table) begin
        cfg_bresp <= write_error ? SLVERR : OKAY;
      end else if (table_finish && exec_write) begin
        cfg_bresp <= table_error ? SLVERR : OKAY;
      end
      if (read_go && !table_start) begin
        cfg_rresp <= read_error ? SLVERR : OKAY;
      end else if (table_finish && !exec_write) begin
        cfg_rresp <= table_error ? SLVERR : OKAY;
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      aw_held    <= 1'b0;
      w_held     <= 1'b0;
      ar_held    <= 1'b0;
      aw_ready_q <= 1'b0;
      w_ready_q  <= 1'b0;
      ar_ready_q <= 1'b0;
      b_valid_q  <= 1'b0;
      r_valid_q  <= 1'b0;
    end else begin
      aw_held    <= (aw_held & ~b_done) | aw_accept;
      w_held     <= (w_held & ~b_done) | w_accept;
      ar_held    <= (ar_held & ~r_done) | ar_accept;
      aw_ready_q <= ~((aw_held & ~b_done) | aw_accept);
      w_ready_q  <= ~((w_held & ~b_done) | w_accept);
      ar_ready_q <= ~((ar_held & ~r_done) | ar_accept);
      if ((write_go && !write_table) || (table_finish && exec_write)) begin
        b_valid_q <= 1'b1;
      end else if (b_done) begin
        b_valid_q <= 1'b0;
      end
      if ((read_go && !table_start) || (table_finish && !exec_write)) begin
        r_valid_q <= 1'b1;
      end else if (r_done) begin
        r_valid_q <= 1'b0;
      end
    end
  end

  // interrupt
  logic irq_q;

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(irq_status & irq_enable);
    end
  end

  assign cfg_irq = irq_q & rst_cfg_pin_n;

  // core halves
  uls_regs_events u_events (
    .clk                    (clk_core),
    .rst_n                  (rst_core_n),
    .cfg_alive              (cfg_alive),
    .action_toggle          (action_toggle),
    .action_select          (action_select),
    .action_mask            (action_mask),
    .events                 ({evt_unsupported, evt_abort, evt_underrun, evt_late, evt_response,
                              evt_reject, evt_trigger}),
    .perf_transform_cycles  (perf_transform_cycles),
    .perf_transform_valid   (perf_transform_valid),
    .perf_fill_cycles       (perf_fill_cycles),
    .perf_fill_valid        (perf_fill_valid),
    .perf_turnaround_cycles (perf_turnaround_cycles),
    .perf_turnaround_valid  (perf_turnaround_valid),
    .perf_slack_cycles      (perf_slack_cycles),
    .perf_slack_valid       (perf_slack_valid),
    .event_count            (event_count),
    .irq_status             (irq_status),
    .transform_max          (transform_max),
    .fill_max               (fill_max),
    .turnaround_max         (turnaround_max),
    .slack_min              (slack_min)
  );

  uls_regs_window #(.ADDR_WIDTH(7), .DATA_WIDTH(64)) u_desc_window (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .cfg_alive      (cfg_alive),
    .request_toggle (desc_toggle),
    .request_we     (request_we),
    .request_addr   (request_addr[6:0]),
    .request_wdata  (request_wdata),
    .seen_toggle    (desc_seen),
    .busy           (desc_busy),
    .read_data      (desc_read_data),
    .table_req      (desc_req),
    .table_we       (desc_we),
    .table_addr     (desc_addr),
    .table_wdata    (desc_wdata),
    .table_ack      (desc_ack),
    .table_rdata    (desc_rdata)
  );

  uls_regs_window #(.ADDR_WIDTH(8), .DATA_WIDTH(32)) u_twd_window (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .cfg_alive      (cfg_alive),
    .request_toggle (twd_toggle),
    .request_we     (request_we),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata[31:0]),
    .seen_toggle    (twd_seen),
    .busy           (twd_busy),
    .read_data      (twd_read_data),
    .table_req      (twd_req),
    .table_we       (twd_we),
    .table_addr     (twd_addr),
    .table_wdata    (twd_wdata),
    .table_ack      (twd_ack),
    .table_rdata    (twd_rdata)
  );

endmodule
