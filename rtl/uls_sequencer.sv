// Response sequencer: turns an accepted trigger into the symbol jobs of one TB PPDU.
// Once uls_ppdu_params is done it sends the release count, requests the PSDU and runs the
// descriptor program of the trigger's variant, one job per symbol, with guard interval, LTF
// type and counts taken from the trigger. The output unit's outcome ends the response, and a
// failed one is flushed and its PSDU drained.
module uls_sequencer (
  input  logic                 clk,
  input  logic                 rst_n,

  // trigger parser
  input  logic                 trig_valid,
  input  uls_pkg::trig_info_t  trig_info,
  input  logic                 trig_reject,
  input  logic [3:0]           reject_code,
  input  logic                 trig_last_word,

  // static configuration
  input  logic                 cfg_enable,
  input  logic [15:0]          cfg_sifs_samples,
  input  logic [15:0]          cfg_tx_latency,
  input  logic [6:0]           cfg_he_base,
  input  logic [6:0]           cfg_eht_base,
  input  logic [5:0]           cfg_bss_color,
  input  logic [10:0]          cfg_scrambler_seed,
  input  logic [15:0]          cfg_tx_gain,

  // datapath
  output uls_pkg::ppdu_t       ppdu,
  output logic                 ppdu_start,
  output logic                 ppdu_abort,
  output logic                 job_valid,
  input  logic                 job_ready,
  output uls_pkg::job_t        job,
  output logic                 sig_valid,
  input  logic                 sig_ready,
  output logic [51:0]          sig_bits,

  // payload
  output logic                 psdu_req_valid,
  output logic [22:0]          psdu_req_bytes,
  input  logic                 psdu_req_busy,
  output logic                 payload_open,
  output logic                 drain_req,
  input  logic                 mac_flush,

  // output unit
  output logic                 release_valid,
  output logic [31:0]          release_count,
  output logic [15:0]          cfo,
  input  logic                 tx_done,
  input  logic                 tx_late,
  input  logic                 tx_underrun,
  input  logic                 tx_aborted,
  input  logic                 first_queued,

  // status and events
  output logic                 status_valid,
  output logic [7:0]           status_code,
  output logic                 evt_trigger,
  output logic                 evt_reject,
  output logic                 evt_response,
  output logic                 evt_late,
  output logic                 evt_underrun,
  output logic                 evt_abort,
  output logic                 evt_unsupported,
  output logic [15:0]          perf_turnaround_cycles,
  output logic                 perf_turnaround_valid,
  output logic [7:0]           status_tx_power,

  // descriptor table window
  input  logic                 desc_req,
  input  logic                 desc_we,
  input  logic [6:0]           desc_addr,
  input  logic [63:0]          desc_wdata,
  output logic                 desc_ack,
  output logic [63:0]          desc_rdata
);

  import uls_pkg::*;

  // tx_sample_count pin to tx_i/tx_q pins, clk_tx cycles, as the output unit states it
  localparam int PIN_LATENCY = 2;

  // status codes to the MAC
  localparam logic [7:0] STATUS_SENT        = 8'h00;
  localparam logic [7:0] STATUS_LATE        = 8'h01;
  localparam logic [7:0] STATUS_UNDERRUN    = 8'h02;
  localparam logic [7:0] STATUS_ABORTED     = 8'h03;
  localparam logic [7:0] STATUS_FLUSHED     = 8'h04;
  localparam logic [7:0] STATUS_BUSY        = 8'h05;
  localparam logic [7:0] STATUS_DISABLED    = 8'h06;
  localparam logic [7:0] STATUS_PROGRAM     = 8'h07;
  localparam logic [3:0] STATUS_UNSUPPORTED = 4'h1;
  localparam logic [3:0] STATUS_REJECTED    = 4'h2;

  // count selectors
  localparam logic [1:0] COUNT_ONE = 2'd0;
  localparam logic [1:0] COUNT_SIG = 2'd1;
  localparam logic [1:0] COUNT_LTF = 2'd2;

  // cyclic prefix selectors
  localparam logic [1:0] CP_NONE   = 2'd0;
  localparam logic [1:0] CP_SHORT  = 2'd1;
  localparam logic [1:0] CP_DOUBLE = 2'd2;

  // readout length selectors
  localparam logic [1:0] LENGTH_LTF    = 2'd1;
  localparam logic [1:0] LENGTH_FIXED  = 2'd2;

  // one packet extension unit is 4 us at 80 Msps
  localparam logic [12:0] PE_UNIT_SAMPLES = 13'd320;

  typedef enum logic [3:0] {
    S_IDLE,
    S_PARAMS,
    S_FETCH,
    S_WAIT_READ,
    S_DECODE,
    S_PREPARE,
    S_LENGTH,
    S_SIG,
    S_EMIT,
    S_WAIT_TX
  } state_t;

  state_t state;

  // A verdict in the same cycle as mac_flush is dropped, as the parser drops one still being
  // formed. Its status would otherwise displace the flushed status that the MAC interface
  // holds over the flush.
  logic verdict_valid;
  logic verdict_reject;
  logic accept;

  assign verdict_valid  = trig_valid && !mac_flush;
  assign verdict_reject = trig_reject && !mac_flush;
  assign accept         = verdict_valid && (state == S_IDLE) && cfg_enable;

  // latched trigger
  trig_info_t  trig;
  logic        params_start;
  logic        params_done;
  logic        params_supported;
  logic [3:0]  params_reason;

  // A response takes the whole configuration in the cycle that judges cfg_enable, so no
  // register write or cfg reset can fall between the two and it acts on later triggers only.
  // The release sum adds the local SIFS copy to keep the clk_cfg launch off its carry chain.
  logic [15:0] sifs_samples;
  logic [5:0]  bss_color;
  logic [16:0] release_offset;
  logic [10:0] scrambler_seed;
  logic [15:0] tx_gain;

  always_ff @(posedge clk) begin
    if (accept) begin
      trig           <= trig_info;
      sifs_samples   <= cfg_sifs_samples;
      bss_color      <= cfg_bss_color;
      release_offset <= 17'(cfg_tx_latency) + 17'(PIN_LATENCY);
      scrambler_seed <= cfg_scrambler_seed;
      tx_gain        <= cfg_tx_gain;
    end
  end

  uls_ppdu_params u_params (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (params_start),
    .trig               (trig),
    .cfg_scrambler_seed (scrambler_seed),
    .cfg_tx_gain        (tx_gain),
    .done               (params_done),
    .supported          (params_supported),
    .reason             (params_reason),
    .ppdu               (ppdu)
  );

  // release count and TX power, settled three cycles after the latch
  logic [31:0]       release_sum;
  logic signed [9:0] power_sum;
  logic              max_power;
  logic [7:0]        power_dbm;

  always_ff @(posedge clk) begin
    release_sum <= trig.eof_time + 32'(sifs_samples);
    power_sum   <= 10'(trig.ap_tx_power) + 10'(trig.target_rssi) - {{2{trig.rssi[7]}}, trig.rssi} - 10'sd130;
    max_power   <= (trig.target_rssi == 7'd127);
  end

  // The pathloss estimate of the trigger gives AP TX power - RSSI + target RSSI. Code 127 stays
  // reserved for "maximum power", so the estimate saturates at 126.
  always_comb begin
    if (max_power) begin
      power_dbm = 8'sd127;
    end else if (power_sum > 10'sd126) begin
      power_dbm = 8'sd126;
    end else if (power_sum < -10'sd128) begin
      power_dbm = 8'h80;
    end else begin
      power_dbm = power_sum[7:0];
    end
  end

  // descriptor table and its arbitration
  logic        table_ce;
  logic        table_we;
  logic [6:0]  table_addr;
  logic [63:0] table_wdata;
  logic [63:0] table_rdata;
  logic        window_pending;
  logic        window_we;
  logic [6:0]  window_addr;
  logic [63:0] window_wdata;
  logic        window_grant;
  logic        window_access;
  logic        window_data;
  logic [6:0]  pointer;

  uls_sram_128x64 u_desc_table (
    .clk   (clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  assign window_grant = window_pending && (state != S_FETCH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_pending <= 1'b0;
      window_access  <= 1'b0;
      window_data    <= 1'b0;
      desc_ack       <= 1'b0;
      table_ce       <= 1'b0;
      table_we       <= 1'b0;
    end else begin
      if (desc_req) begin
        window_pending <= 1'b1;
      end else if (window_grant) begin
        window_pending <= 1'b0;
      end
      window_access <= window_grant;
      window_data   <= window_access;
      desc_ack      <= window_data;
      table_ce      <= (state == S_FETCH) || window_grant;
      table_we      <= window_grant && window_we;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_req) begin
      window_we    <= desc_we;
      window_addr  <= desc_addr;
      window_wdata <= desc_wdata;
    end
    if (state == S_FETCH) begin
      table_addr <= pointer;
    end else begin
      table_addr <= window_addr;
    end
    table_wdata <= window_wdata;
    if (window_data) begin
      desc_rdata <= table_rdata;
    end
  end

  // descriptor fields
  logic [25:0] descriptor;
  field_t      desc_field;
  logic [1:0]  desc_count_select;
  logic        desc_fft1024;
  logic [1:0]  desc_cp_select;
  logic [1:0]  desc_length_select;
  logic [12:0] desc_fixed_length;
  logic        desc_pe;
  logic        desc_last;
  logic        desc_invalid;

  assign desc_field         = field_t'(descriptor[3:0]);
  assign desc_count_select  = descriptor[5:4];
  assign desc_fft1024       = descriptor[6];
  assign desc_cp_select     = descriptor[8:7];
  assign desc_length_select = descriptor[10:9];
  assign desc_fixed_length  = descriptor[23:11];
  assign desc_pe            = descriptor[24];
  assign desc_last          = descriptor[25];
  assign desc_invalid       = (descriptor[3:0] > 4'd8) || (desc_length_select == 2'd3);

  // symbol lengths from the selectors and the PPDU parameters
  logic [9:0]  cp_samples;
  logic [12:0] base_samples;
  logic [15:0] symbol_count;
  logic [9:0]  prep_cp;
  logic [12:0] prep_base;
  logic [12:0] prep_pe;
  logic [15:0] prep_remaining;
  logic        prep_sig;
  logic [12:0] read_len;
  logic [12:0] read_len_pe;
  logic [15:0] remaining;
  logic        sig_field;
  logic        first_pending;

  always_comb begin
    case (desc_cp_select)
      CP_NONE:   cp_samples = 10'd0;
      CP_SHORT:  cp_samples = 10'd64;
      CP_DOUBLE: cp_samples = 10'd128;
      default: begin
        case (ppdu.gi)
          2'd0:    cp_samples = 10'd64;
          2'd1:    cp_samples = 10'd128;
          default: cp_samples = 10'd256;
        endcase
      end
    endcase
  end

  always_comb begin
    if (desc_length_select == LENGTH_FIXED) begin
      base_samples = desc_fixed_length;
    end else if (desc_length_select == LENGTH_LTF && ppdu.ltf_type == 2'd0) begin
      base_samples = desc_fft1024 ? 13'd256 : 13'd64;
    end else if (desc_length_select == LENGTH_LTF && ppdu.ltf_type == 2'd1) begin
      base_samples = desc_fft1024 ? 13'd512 : 13'd128;
    end else begin
      base_samples = desc_fft1024 ? 13'd1024 : 13'd256;
    end
  end

  // A zero count from the parameters still gives one symbol, so every program ends on a job
  // that carries last.
  always_comb begin
    case (desc_count_select)
      COUNT_ONE: symbol_count = 16'd1;
      COUNT_SIG: symbol_count = 16'd2;
      COUNT_LTF: symbol_count = {12'd0, ppdu.n_ltf};
      default:   symbol_count = ppdu.n_sym;
    endcase
    if (symbol_count == 16'd0) begin
      symbol_count = 16'd1;
    end
  end

  assign sig_field = (desc_field == FIELD_LSIG) || (desc_field == FIELD_RLSIG) ||
                     (desc_field == FIELD_HESIGA) || (desc_field == FIELD_USIG);

  always_ff @(posedge clk) begin
    if (state == S_DECODE) begin
      descriptor <= table_rdata[25:0];
    end
    if (state == S_PREPARE) begin
      prep_cp        <= cp_samples;
      prep_base      <= (desc_length_select == LENGTH_FIXED) ? desc_fixed_length : base_samples + 13'(cp_samples);
      prep_pe        <= desc_pe ? 13'(ppdu.pe_symbols) * PE_UNIT_SAMPLES : 13'd0;
      prep_remaining <= symbol_count - 16'd1;
      prep_sig       <= sig_field;
    end
  end

  // signal encoder
  logic sig_request;
  logic sig_busy;

  uls_sig_encoder u_sig_encoder (
    .clk           (clk),
    .rst_n         (rst_n),
    .trig          (trig),
    .bss_color     (bss_color),
    .req_valid     (sig_request),
    .req_field     (desc_field),
    .req_index     (job.index[0]),
    .flush         (ppdu_abort),
    .busy          (sig_busy),
    .sig_valid     (sig_valid),
    .sig_ready     (sig_ready),
    .sig_bits      (sig_bits)
  );

  assign sig_request = (state == S_SIG) && !sig_busy;

  // response outcomes
  logic       released;
  logic       request_pending;
  logic       request_sent;
  logic       end_abort;
  logic       end_drain;
  logic       end_done;
  logic [7:0] end_code;

  assign released = (state != S_IDLE) && (state != S_PARAMS);

  always_comb begin
    end_abort = 1'b0;
    end_drain = 1'b0;
    end_done  = 1'b0;
    end_code  = STATUS_SENT;
    if (released) begin
      if (mac_flush) begin
        end_abort = 1'b1;
        end_code  = STATUS_FLUSHED;
      end else if (tx_aborted) begin
        end_abort = 1'b1;
        end_drain = 1'b1;
        end_code  = STATUS_ABORTED;
      end else if (tx_underrun) begin
        end_abort = 1'b1;
        end_drain = 1'b1;
        end_code  = STATUS_UNDERRUN;
      end else if (tx_late) begin
        end_abort = 1'b1;
        end_drain = 1'b1;
        end_code  = STATUS_LATE;
      end else if (tx_done) begin
        end_done = 1'b1;
      end else if (state == S_PREPARE && desc_invalid) begin
        end_abort = 1'b1;
        end_drain = 1'b1;
        end_code  = STATUS_PROGRAM;
      end
    end
  end

  // main state machine
  logic       push_response;
  logic [7:0] code_response;
  logic       push_trigger;
  logic [7:0] code_trigger;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= S_IDLE;
      params_start    <= 1'b0;
      ppdu_start      <= 1'b0;
      ppdu_abort      <= 1'b0;
      release_valid   <= 1'b0;
      job_valid       <= 1'b0;
      psdu_req_valid  <= 1'b0;
      payload_open    <= 1'b0;
      drain_req       <= 1'b0;
      request_pending <= 1'b0;
      request_sent    <= 1'b0;
      push_response   <= 1'b0;
      push_trigger    <= 1'b0;
      evt_trigger     <= 1'b0;
      evt_reject      <= 1'b0;
      evt_response    <= 1'b0;
      evt_late        <= 1'b0;
      evt_underrun    <= 1'b0;
      evt_abort       <= 1'b0;
      evt_unsupported <= 1'b0;
      status_tx_power <= '0;
    end else begin
      params_start    <= accept;
      ppdu_start      <= 1'b0;
      ppdu_abort      <= 1'b0;
      release_valid   <= 1'b0;
      psdu_req_valid  <= 1'b0;
      drain_req       <= 1'b0;
      push_response   <= 1'b0;
      push_trigger    <= 1'b0;
      evt_trigger     <= verdict_valid;
      evt_reject      <= verdict_reject;
      evt_response    <= 1'b0;
      evt_late        <= 1'b0;
      evt_underrun    <= 1'b0;
      evt_abort       <= 1'b0;
      evt_unsupported <= 1'b0;

      // trigger side
      if (verdict_reject) begin
        push_trigger <= 1'b1;
        code_trigger <= {STATUS_REJECTED, reject_code};
      end else if (verdict_valid && !accept) begin
        push_trigger <= 1'b1;
        code_trigger <= (state == S_IDLE) ? STATUS_DISABLED : STATUS_BUSY;
      end

      // PSDU request, held while the MAC interface is busy
      if (request_pending && !psdu_req_busy) begin
        psdu_req_valid  <= 1'b1;
        request_pending <= 1'b0;
        request_sent    <= 1'b1;
      end

      if (end_abort || end_done) begin
        state           <= S_IDLE;
        job_valid       <= 1'b0;
        payload_open    <= 1'b0;
        request_pending <= 1'b0;
        request_sent    <= 1'b0;
        ppdu_abort      <= end_abort;
        drain_req       <= end_drain && (request_sent || (request_pending && !psdu_req_busy));
        push_response   <= 1'b1;
        code_response   <= end_code;
        evt_response    <= end_done;
        evt_late        <= end_abort && (end_code == STATUS_LATE);
        evt_underrun    <= end_abort && (end_code == STATUS_UNDERRUN);
        evt_abort       <= end_abort && (end_code != STATUS_LATE) && (end_code != STATUS_UNDERRUN);
      end else begin
        case (state)
          S_IDLE: begin
            if (accept) begin
              state <= S_PARAMS;
            end
          end

          S_PARAMS: begin
            if (mac_flush) begin
              state         <= S_IDLE;
              push_response <= 1'b1;
              code_response <= STATUS_FLUSHED;
              evt_abort     <= 1'b1;
            end else if (params_done && !params_supported) begin
              state           <= S_IDLE;
              push_response   <= 1'b1;
              code_response   <= {STATUS_UNSUPPORTED, params_reason};
              evt_unsupported <= 1'b1;
            end else if (params_done) begin
              state           <= S_FETCH;
              ppdu_start      <= 1'b1;
              release_valid   <= 1'b1;
              request_pending <= 1'b1;
              payload_open    <= 1'b1;
              status_tx_power <= power_dbm;
            end
          end

          S_FETCH: begin
            state <= S_WAIT_READ;
          end

          S_WAIT_READ: begin
            state <= S_DECODE;
          end

          S_DECODE: begin
            state <= S_PREPARE;
          end

          S_PREPARE: begin
            state <= S_LENGTH;
          end

          S_LENGTH: begin
            if (prep_sig) begin
              state <= S_SIG;
            end else begin
              state     <= S_EMIT;
              job_valid <= 1'b1;
            end
          end

          S_SIG: begin
            if (!sig_busy) begin
              state     <= S_EMIT;
              job_valid <= 1'b1;
            end
          end

          S_EMIT: begin
            if (job_ready) begin
              job_valid <= 1'b0;
              if (remaining != 16'd0) begin
                if (prep_sig) begin
                  state <= S_SIG;
                end else begin
                  job_valid <= 1'b1;
                end
              end else if (desc_last) begin
                state <= S_WAIT_TX;
              end else begin
                state <= S_FETCH;
              end
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // program pointer, symbol counter and job register
  logic [12:0] read_len_first;

  assign read_len_first = (prep_remaining == 16'd0) ? prep_base + prep_pe : prep_base;

  always_ff @(posedge clk) begin
    if (accept) begin
      pointer <= trig_info.eht ? cfg_eht_base : cfg_he_base;
    end else if (state == S_EMIT && job_ready && remaining == 16'd0) begin
      pointer <= pointer + 7'd1;
    end
    if (state == S_PARAMS) begin
      first_pending <= 1'b1;
    end else if (state == S_EMIT && job_ready) begin
      first_pending <= 1'b0;
    end
    if (state == S_LENGTH) begin
      remaining    <= prep_remaining;
      read_len     <= prep_base;
      read_len_pe  <= prep_base + prep_pe;
      job.field    <= desc_field;
      job.index    <= 16'd0;
      job.fft1024  <= desc_fft1024;
      job.cp_len   <= prep_cp;
      job.read_len <= read_len_first;
      job.first    <= first_pending;
      job.last     <= desc_last && (prep_remaining == 16'd0);
    end else if (state == S_EMIT && job_ready) begin
      remaining    <= remaining - 16'd1;
      job.index    <= job.index + 16'd1;
      job.read_len <= (remaining == 16'd1) ? read_len_pe : read_len;
      job.first    <= 1'b0;
      job.last     <= desc_last && (remaining == 16'd1);
    end
  end

  // release and payload request values
  always_ff @(posedge clk) begin
    if (state == S_PARAMS && params_done) begin
      release_count  <= release_sum - 32'(release_offset);
      cfo            <= trig.cfo;
      psdu_req_bytes <= ppdu.psdu_bytes;
    end
  end

  // turnaround from the trigger's last word to the first queued sample
  logic        turnaround_active;
  logic [15:0] turnaround_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turnaround_active     <= 1'b0;
      perf_turnaround_valid <= 1'b0;
    end else begin
      perf_turnaround_valid <= turnaround_active && first_queued;
      if (trig_last_word && state == S_IDLE) begin
        turnaround_active <= 1'b1;
      end else if (first_queued || trig_reject || end_abort || push_response) begin
        turnaround_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (trig_last_word && state == S_IDLE) begin
      turnaround_count <= 16'd1;
    end else if (turnaround_active && turnaround_count != 16'hffff) begin
      turnaround_count <= turnaround_count + 16'd1;
    end
    if (turnaround_active && first_queued) begin
      perf_turnaround_cycles <= turnaround_count;
    end
  end

  uls_sequencer_status u_status (
    .clk           (clk),
    .rst_n         (rst_n),
    .push_response (push_response),
    .code_response (code_response),
    .push_trigger  (push_trigger),
    .code_trigger  (code_trigger),
    .status_valid  (status_valid),
    .status_code   (status_code)
  );

endmodule
