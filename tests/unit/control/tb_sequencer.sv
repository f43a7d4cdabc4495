// Unit testbench of the sequencer: plays a command file and prints what leaves the unit
module tb_sequencer;

  import uls_pkg::*;

  // commands
  localparam int OP_END     = 0;
  localparam int OP_CONFIG  = 1;
  localparam int OP_WRITE   = 2;
  localparam int OP_READ    = 3;
  localparam int OP_TRIGGER = 4;
  localparam int OP_REJECT  = 5;
  localparam int OP_WAIT    = 6;
  localparam int OP_PULSE   = 7;
  localparam int OP_LAST    = 8;
  localparam int OP_RESET   = 9;
  localparam int OP_SIGS    = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic        trig_valid = 1'b0;
  trig_info_t  trig_info = '0;
  logic        trig_reject = 1'b0;
  logic [3:0]  reject_code = '0;
  logic        trig_last_word = 1'b0;
  logic        cfg_enable = 1'b1;
  logic [15:0] cfg_sifs_samples = 16'd1280;
  logic [15:0] cfg_tx_latency = 16'd0;
  logic [6:0]  cfg_he_base = 7'd0;
  logic [6:0]  cfg_eht_base = 7'd16;
  logic [5:0]  cfg_bss_color = 6'd0;
  logic [10:0] cfg_scrambler_seed = 11'd1;
  logic [15:0] cfg_tx_gain = 16'd16384;
  ppdu_t       ppdu;
  logic        ppdu_start;
  logic        ppdu_abort;
  logic        job_valid;
  logic        job_ready;
  job_t        job;
  logic        sig_valid;
  logic        sig_ready;
  logic [51:0] sig_bits;
  logic        psdu_req_valid;
  logic [22:0] psdu_req_bytes;
  logic        psdu_req_busy = 1'b0;
  logic        payload_open;
  logic        drain_req;
  logic        mac_flush = 1'b0;
  logic        release_valid;
  logic [31:0] release_count;
  logic [15:0] cfo;
  logic        tx_done = 1'b0;
  logic        tx_late = 1'b0;
  logic        tx_underrun = 1'b0;
  logic        tx_aborted = 1'b0;
  logic        first_queued = 1'b0;
  logic        status_valid;
  logic [7:0]  status_code;
  logic        evt_trigger;
  logic        evt_reject;
  logic        evt_response;
  logic        evt_late;
  logic        evt_underrun;
  logic        evt_abort;
  logic        evt_unsupported;
  logic [15:0] perf_turnaround_cycles;
  logic        perf_turnaround_valid;
  logic [7:0]  status_tx_power;
  logic        desc_req = 1'b0;
  logic        desc_we = 1'b0;
  logic [6:0]  desc_addr = '0;
  logic [63:0] desc_wdata = '0;
  logic        desc_ack;
  logic [63:0] desc_rdata;

  uls_sequencer dut (.*);

  // mapper stand-in with a pseudo-random ready pattern
  logic [15:0] lfsr = 16'hace1;
  logic [1:0]  ready_mode = 2'd0;
  int          last_jobs = 0;
  int          last_seen = 0;
  int          sigs_taken = 0;
  int          sigs_before = 0;
  int          sigs_hold = 0;
  logic        hold;

  always_ff @(posedge clk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
  end

  // the next SIG symbol waits once sigs_hold have been taken, until the hold is lifted
  assign hold = (sigs_hold != 0) && (sigs_taken >= sigs_hold);

  always_comb begin
    case (ready_mode)
      2'd0:    job_ready = 1'b1;
      2'd1:    job_ready = lfsr[0];
      default: job_ready = lfsr[0] & lfsr[3];
    endcase
    sig_ready = ((ready_mode == 2'd0) ? 1'b1 : lfsr[5]) && !hold;
  end

  // MAC interface stand-in: busy for a while after each request
  int busy_cycles = 0;
  int busy_count = 0;

  always_ff @(posedge clk) begin
    if (psdu_req_valid) begin
      busy_count <= busy_cycles;
    end else if (busy_count != 0) begin
      busy_count <= busy_count - 1;
    end
  end

  assign psdu_req_busy = (busy_count != 0);

  // turnaround reference
  int turnaround_reference = 0;

  always_ff @(posedge clk) begin
    if (trig_last_word) begin
      turnaround_reference <= 1;
    end else begin
      turnaround_reference <= turnaround_reference + 1;
    end
  end

  // monitor
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (job_valid && job_ready) begin
        $display("JOB %h", job);
        if (job.last) last_jobs <= last_jobs + 1;
      end
      if (sig_valid && sig_ready) $display("SIG %h", sig_bits);
      if (sig_valid && sig_ready) sigs_taken <= sigs_taken + 1;
      if (status_valid) $display("STATUS %h", status_code);
      if (release_valid) $display("RELEASE %h %h", release_count, cfo);
      if (psdu_req_valid) $display("REQ %h %0d", psdu_req_bytes, psdu_req_busy);
      if (ppdu_start) $display("START %h %h", ppdu.scrambler_seed, ppdu.power_scale);
      if (ppdu_abort) $display("ABORT");
      if (drain_req) $display("DRAIN %0d", payload_open);
      if (desc_ack && !window_write) $display("DESC %h", desc_rdata);
      if (perf_turnaround_valid) $display("TURN %0d", perf_turnaround_cycles);
      if (first_queued) $display("TURNREF %0d", turnaround_reference);
      if (evt_trigger) $display("EVT trigger");
      if (evt_reject) $display("EVT reject");
      if (evt_response) $display("EVT response");
      if (evt_late) $display("EVT late");
      if (evt_underrun) $display("EVT underrun");
      if (evt_abort) $display("EVT abort");
      if (evt_unsupported) $display("EVT unsupported");
      if (job_valid && !payload_open) $display("ERROR job without open payload");
    end
  end

  always @(posedge ppdu_start) begin
    @(posedge clk);
    $display("POWER %h", status_tx_power);
  end

  // AXI window hand-shake check: one ack per request
  int   window_outstanding = 0;
  logic window_write = 1'b0;

  always_ff @(posedge clk) begin
    if (desc_req) window_write <= desc_we;
  end

  always_ff @(posedge clk) begin
    if (desc_ack && window_outstanding == 0) begin
      $display("ERROR unexpected desc_ack");
    end
    window_outstanding <= window_outstanding + int'(desc_req) - int'(desc_ack);
  end

  // command player
  string       path;
  int          file;
  int          op;
  logic [255:0] argument_a;
  logic [63:0]  argument_b;
  int          timeout;

  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  task automatic cfg_reset_outputs();
    cfg_enable         = 1'b0;
    cfg_sifs_samples   = 16'd1280;
    cfg_tx_latency     = 16'd0;
    cfg_he_base        = 7'd0;
    cfg_eht_base       = 7'd64;
    cfg_bss_color      = 6'd0;
    cfg_scrambler_seed = 11'h7FF;
    cfg_tx_gain        = 16'd16384;
  endtask

  initial begin
    if (!$value$plusargs("commands=%s", path)) begin
      $display("BENCH FAIL no +commands");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end
    repeat (4) step();
    rst_n = 1'b1;
    step();
    while ($fscanf(file, "%d %h %h\n", op, argument_a, argument_b) == 3) begin
      case (op)
        OP_CONFIG: begin
          case (argument_a[3:0])
            4'd0: cfg_enable = argument_b[0];
            4'd1: cfg_sifs_samples = argument_b[15:0];
            4'd2: cfg_tx_latency = argument_b[15:0];
            4'd3: cfg_he_base = argument_b[6:0];
            4'd4: cfg_eht_base = argument_b[6:0];
            4'd5: cfg_bss_color = argument_b[5:0];
            4'd6: busy_cycles = int'(argument_b[7:0]);
            4'd7: ready_mode = argument_b[1:0];
            4'd9: cfg_scrambler_seed = argument_b[10:0];
            4'd10: cfg_tx_gain = argument_b[15:0];
              // the configuration outputs of a cfg reset, all in one cycle
            4'd8: cfg_reset_outputs();
            default: ;
          endcase
        end
        OP_WRITE, OP_READ: begin
          desc_req   = 1'b1;
          desc_we    = (op == OP_WRITE);
          desc_addr  = argument_a[6:0];
          desc_wdata = argument_b;
          step();
          desc_req = 1'b0;
          timeout = 0;
          while (!desc_ack && timeout < 10) begin
            step();
            timeout++;
          end
          if (!desc_ack) $display("ERROR desc window timeout");
          step();
        end
        OP_TRIGGER, OP_REJECT: begin
          trig_last_word = 1'b1;
          step();
          trig_last_word = 1'b0;
          repeat (3) step();
          if (op == OP_TRIGGER) begin
            sigs_before = sigs_taken;
            trig_info  = argument_a[$bits(trig_info_t)-1:0];
            trig_valid = 1'b1;
          end else begin
            reject_code = argument_a[3:0];
            trig_reject = 1'b1;
          end
          mac_flush = argument_b[0];
          step();
          trig_valid  = 1'b0;
          trig_reject = 1'b0;
          mac_flush   = 1'b0;

          // cfg reset at the clk_cfg edge that ends the verdict cycle
          if (argument_b[1]) cfg_reset_outputs();
        end
        OP_WAIT: begin
          repeat (int'(argument_b)) step();
        end
        OP_PULSE: begin
          case (argument_a[2:0])
            3'd0: tx_done = 1'b1;
            3'd1: tx_late = 1'b1;
            3'd2: tx_underrun = 1'b1;
            3'd3: tx_aborted = 1'b1;
            3'd4: mac_flush = 1'b1;
            default: first_queued = 1'b1;
          endcase
          step();
          {tx_done, tx_late, tx_underrun, tx_aborted, mac_flush, first_queued} = '0;
        end
        OP_LAST: begin
          timeout = 0;
          while (last_jobs == last_seen && timeout < 20000) begin
            step();
            timeout++;
          end
          if (last_jobs == last_seen) $display("ERROR no last job");
          last_seen = last_jobs;
        end
        OP_SIGS: begin
          if (argument_b == 0) begin
            sigs_hold = 0;
          end else begin
            sigs_hold = sigs_before + int'(argument_b);
            timeout = 0;
            while (!(hold && sig_valid) && timeout < 2000) begin
              step();
              timeout++;
            end
            if (!(hold && sig_valid)) $display("ERROR SIG symbol %0d not offered", argument_b + 1);
          end
        end
        OP_RESET: begin
          rst_n = 1'b0;
          repeat (int'(argument_b)) step();
          rst_n = 1'b1;
          step();
        end
        default: begin
        end
      endcase
      if (op == OP_END) break;
    end
    repeat (200) step();
    $display("BENCH DONE");
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
