// TB PPDU parameters from the trigger: RU, MCS, guard interval and LTFs are decoded in one cycle,
// then N_SYM, the PE duration and the LDPC encoding parameters are worked out by a short fixed
// program of serial divisions and multiplications on one shared unit. The result is held in ppdu
// until the next start.
module uls_ppdu_params
  import uls_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  trig_info_t  trig,
  input  logic [10:0] cfg_scrambler_seed,
  input  logic [15:0] cfg_tx_gain,
  output logic        done,
  output logic        supported,
  output logic [3:0]  reason,
  output ppdu_t       ppdu
);

  localparam logic [3:0] REASON_NONE = 4'd0;
  localparam logic [3:0] REASON_BCC = 4'd1;
  localparam logic [3:0] REASON_DCM = 4'd2;
  localparam logic [3:0] REASON_STBC = 4'd3;
  localparam logic [3:0] REASON_BANDWIDTH = 4'd4;
  localparam logic [3:0] REASON_STREAMS = 4'd5;
  localparam logic [3:0] REASON_MCS_RESERVED = 4'd6;
  localparam logic [3:0] REASON_RU = 4'd7;
  localparam logic [3:0] REASON_MCS_EHT_DUP = 4'd8;
  localparam logic [3:0] REASON_GI_LTF = 4'd9;
  localparam logic [3:0] REASON_LTF_COUNT = 4'd10;
  localparam logic [3:0] REASON_LENGTH = 4'd11;

  localparam int LAST_STEP = 13;

  typedef enum logic [2:0] {IDLE, DECODE, SETTLE, ISSUE, RUN, FINISH} phase_t;
  phase_t phase;

  trig_info_t  trig_q;
  logic [10:0] seed_q;
  logic [15:0] gain_q;

  // decoded trigger
  logic [3:0]  early_reason;
  logic [6:0]  ru_index;
  logic [2:0]  ru_size;
  logic [3:0]  n_bpscs;
  logic [1:0]  rate;
  logic [2:0]  rate_num;
  logic [2:0]  rate_den;
  logic [1:0]  gi_ltf;
  logic [3:0]  n_ltf;
  logic [7:0]  preamble;
  logic [4:0]  symbol;
  logic [13:0] n_cbps;
  logic [13:0] n_cbps_short;
  logic [2:0]  a_factor;
  logic [2:0]  a_init;
  logic        init_one_less;
  logic [10:0] threshold_648;
  logic [10:0] threshold_1296;
  logic [10:0] threshold_2592;
  logic [10:0] info_1944;

  logic [3:0]  decode_reason;
  logic [6:0]  decode_index;
  logic [2:0]  decode_size;
  logic [3:0]  decode_bpscs;
  logic [1:0]  decode_rate;
  logic [1:0]  decode_gi_ltf;
  logic [3:0]  decode_ltf;
  logic [9:0]  decode_tones;
  logic [7:0]  decode_tones_short;
  logic [4:0]  decode_ltf_ticks;

  always_comb begin
    decode_index = trig_q.ru_alloc[7:1];

    // what we don't build
    decode_reason = REASON_NONE;
    if (!trig_q.fec_ldpc) begin
      decode_reason = REASON_BCC;
    end else if (trig_q.dcm) begin
      decode_reason = REASON_DCM;
    end else if (trig_q.ul_stbc) begin
      decode_reason = REASON_STBC;
    end else if (trig_q.ul_bw != 2'd2) begin
      decode_reason = REASON_BANDWIDTH;
    end else if (trig_q.ss_alloc != 6'd0) begin
      decode_reason = REASON_STREAMS;
    end else if (!trig_q.eht && trig_q.mcs > 4'd11) begin
      decode_reason = REASON_MCS_RESERVED;
    end else if (trig_q.eht && trig_q.mcs > 4'd13) begin
      decode_reason = REASON_MCS_EHT_DUP;
    end else if (trig_q.ru_alloc[0] || decode_index > 7'd67 || (trig_q.eht && trig_q.ps160)) begin
      decode_reason = REASON_RU;
    end else if (trig_q.eht && decode_index == 7'd18) begin
      // The EHT 80 MHz plan has no centre 26-tone RU.
      decode_reason = REASON_RU;
    end else if (trig_q.gi_ltf_type == 2'd3) begin
      decode_reason = REASON_GI_LTF;
    end else if (trig_q.num_ltf > 3'd4 || trig_q.doppler) begin
      decode_reason = REASON_LTF_COUNT;
    end

    // RU size and data tones
    if (decode_index >= 7'd67) begin
      decode_size = RU_996;
    end else if (decode_index >= 7'd65) begin
      decode_size = RU_484;
    end else if (decode_index >= 7'd61) begin
      decode_size = RU_242;
    end else if (decode_index >= 7'd53) begin
      decode_size = RU_106;
    end else if (decode_index >= 7'd37) begin
      decode_size = RU_52;
    end else begin
      decode_size = RU_26;
    end
    case (decode_size)
      RU_26: begin decode_tones = 10'd24; decode_tones_short = 8'd6; end
      RU_52: begin decode_tones = 10'd48; decode_tones_short = 8'd12; end
      RU_106: begin decode_tones = 10'd102; decode_tones_short = 8'd24; end
      RU_242: begin decode_tones = 10'd234; decode_tones_short = 8'd60; end
      RU_484: begin decode_tones = 10'd468; decode_tones_short = 8'd120; end
      default: begin decode_tones = 10'd980; decode_tones_short = 8'd240; end
    endcase

    // modulation and rate, HE-MCS 0-11 and EHT-MCS 0-13
    case (trig_q.mcs)
      4'd0: begin decode_bpscs = 4'd1; decode_rate = 2'd0; end
      4'd1: begin decode_bpscs = 4'd2; decode_rate = 2'd0; end
      4'd2: begin decode_bpscs = 4'd2; decode_rate = 2'd2; end
      4'd3: begin decode_bpscs = 4'd4; decode_rate = 2'd0; end
      4'd4: begin decode_bpscs = 4'd4; decode_rate = 2'd2; end
      4'd5: begin decode_bpscs = 4'd6; decode_rate = 2'd1; end
      4'd6: begin decode_bpscs = 4'd6; decode_rate = 2'd2; end
      4'd7: begin decode_bpscs = 4'd6; decode_rate = 2'd3; end
      4'd8: begin decode_bpscs = 4'd8; decode_rate = 2'd2; end
      4'd9: begin decode_bpscs = 4'd8; decode_rate = 2'd3; end
      4'd10: begin decode_bpscs = 4'd10; decode_rate = 2'd2; end
      4'd11: begin decode_bpscs = 4'd10; decode_rate = 2'd3; end
      4'd12: begin decode_bpscs = 4'd12; decode_rate = 2'd2; end
      default: begin decode_bpscs = 4'd12; decode_rate = 2'd3; end
    endcase

    // guard interval, LTF size and count
    decode_gi_ltf = trig_q.gi_ltf_type == 2'd3 ? 2'd0 : trig_q.gi_ltf_type;
    case (decode_gi_ltf)
      2'd0: decode_ltf_ticks = 5'd6;
      2'd1: decode_ltf_ticks = 5'd10;
      default: decode_ltf_ticks = 5'd20;
    endcase
    case (trig_q.num_ltf)
      3'd0: decode_ltf = 4'd1;
      3'd1: decode_ltf = 4'd2;
      3'd2: decode_ltf = 4'd4;
      3'd3: decode_ltf = 4'd6;
      default: decode_ltf = 4'd8;
    endcase
  end

  always_ff @(posedge clk) begin
    if (phase == DECODE) begin
      early_reason <= decode_reason;
      ru_index <= decode_index;
      ru_size <= decode_size;
      n_bpscs <= decode_bpscs;
      rate <= decode_rate;
      gi_ltf <= decode_gi_ltf;
      n_ltf <= decode_ltf;
      preamble <= 8'd25 + 8'(decode_ltf) * 8'(decode_ltf_ticks);
      symbol <= decode_gi_ltf == 2'd2 ? 5'd20 : 5'd18;
      n_cbps <= 14'(decode_tones) * 14'(decode_bpscs);
      n_cbps_short <= 14'(decode_tones_short) * 14'(decode_bpscs);
      case (decode_rate)
        2'd0: begin
          rate_num <= 3'd1;
          rate_den <= 3'd2;
          threshold_648 <= 11'd456;
          threshold_1296 <= 11'd732;
          threshold_2592 <= 11'd1458;
          info_1944 <= 11'd972;
        end
        2'd1: begin
          rate_num <= 3'd2;
          rate_den <= 3'd3;
          threshold_648 <= 11'd304;
          threshold_1296 <= 11'd488;
          threshold_2592 <= 11'd972;
          info_1944 <= 11'd1296;
        end
        2'd2: begin
          rate_num <= 3'd3;
          rate_den <= 3'd4;
          threshold_648 <= 11'd228;
          threshold_1296 <= 11'd366;
          threshold_2592 <= 11'd729;
          info_1944 <= 11'd1458;
        end
        default: begin
          rate_num <= 3'd5;
          rate_den <= 3'd6;
          threshold_648 <= 11'd152;
          threshold_1296 <= 11'd244;
          threshold_2592 <= 11'd486;
          info_1944 <= 11'd1620;
        end
      endcase

      // segments of the last symbol before and after the LDPC extra symbol segment
      a_factor <= trig_q.pre_fec_pad == 2'd0 ? 3'd4 : 3'(trig_q.pre_fec_pad);
      if (!trig_q.ldpc_extra) begin
        a_init <= trig_q.pre_fec_pad == 2'd0 ? 3'd4 : 3'(trig_q.pre_fec_pad);
        init_one_less <= 1'b0;
      end else if (trig_q.pre_fec_pad == 2'd1) begin
        a_init <= 3'd4;
        init_one_less <= 1'b1;
      end else begin
        a_init <= trig_q.pre_fec_pad == 2'd0 ? 3'd3 : 3'(trig_q.pre_fec_pad) - 3'd1;
        init_one_less <= 1'b0;
      end
    end
  end

  // shared serial unit: restoring divide or shift-and-add multiply
  logic        unit_multiply;
  logic [23:0] unit_a;
  logic [15:0] unit_b;
  logic [23:0] unit_result;
  logic [16:0] unit_remainder;
  logic [4:0]  unit_count;
  logic [16:0] trial;

  logic        issue_multiply;
  logic [23:0] issue_a;
  logic [15:0] issue_b;
  logic [23:0] issue_base;

  assign trial = {unit_remainder[15:0], unit_a[23]};

  // results of the program steps
  logic [3:0]  step;
  logic [1:0]  settle_count;
  logic [12:0] quarter_units;
  logic [15:0] n_sym_raw;
  logic [4:0]  symbol_rest;
  logic [2:0]  pe_symbols;
  logic [13:0] n_dbps;
  logic [13:0] n_dbps_short;
  logic [23:0] n_pld;
  logic [23:0] avbits_init;
  logic [23:0] n_avbits;
  logic [11:0] n_cw;
  logic [1:0]  ldpc_len;
  logic [10:0] info_len;
  logic [10:0] codeword_len;
  logic [23:0] codewords_info;
  logic [23:0] codewords_total;
  logic [10:0] shrt_base;
  logic [11:0] shrt_extra;
  logic [10:0] punc_base;
  logic [11:0] punc_extra;
  logic [15:0] rep_base;
  logic [11:0] rep_extra;

  // Values derived from the step results. These registers follow their inputs every cycle, and
  // the sequence waits three cycles after each step, so that a chain of up to three of them has
  // settled before the next step reads it.
  logic [12:0] available;
  logic [12:0] span;
  logic [5:0]  rest_units;
  logic [15:0] n_sym;
  logic [15:0] n_sym_init;
  logic [15:0] n_sym_less;
  logic [15:0] n_sym_init_less;
  logic [16:0] cbps_rate;
  logic [16:0] cbps_short_rate;
  logic [23:0] last_dbps;
  logic [23:0] last_cbps_init;
  logic [23:0] last_cbps;
  logic [23:0] pld_round;
  logic [24:0] init_margin;
  logic        margin_648;
  logic        margin_1296;
  logic        margin_2592;
  logic        init_up_to_648;
  logic        init_up_to_1296;
  logic        init_up_to_1944;
  logic        init_up_to_2592;
  logic [24:0] shrt_difference;
  logic [23:0] n_shrt;
  logic [23:0] avbits_shrt;
  logic [23:0] avbits_info;
  logic [23:0] total_pld;
  logic [24:0] punc_difference;
  logic [24:0] rep_difference;
  logic [23:0] n_punc;
  logic [23:0] n_rep;
  logic [22:0] psdu_bytes;
  logic        length_short;
  logic        puncture_over;

  function automatic logic [23:0] last_segment(input logic [2:0] factor, input logic [13:0] short_bits,
                                               input logic [13:0] full_bits);
    case (factor)
      3'd1: return 24'(short_bits);
      3'd2: return 24'(short_bits) << 1;
      3'd3: return 24'(short_bits) + (24'(short_bits) << 1);
      default: return 24'(full_bits);
    endcase
  endfunction

  always_ff @(posedge clk) begin
    // symbol count
    available <= quarter_units + (quarter_units << 2);
    span <= available > 13'(preamble) ? available - 13'(preamble) : 13'd0;
    rest_units <= 6'(symbol_rest) + (trig_q.pe_disambiguity ? 6'(symbol) : 6'd0);
    n_sym <= n_sym_raw - 16'(trig_q.pe_disambiguity);
    n_sym_init <= n_sym_raw - 16'(trig_q.pe_disambiguity) - 16'(init_one_less);
    n_sym_less <= n_sym - 16'd1;
    n_sym_init_less <= n_sym_init - 16'd1;

    // rate products and last symbol segments
    cbps_rate <= 17'(n_cbps) * 17'(rate_num);
    cbps_short_rate <= 17'(n_cbps_short) * 17'(rate_num);
    last_dbps <= last_segment(a_init, n_dbps_short, n_dbps);
    last_cbps_init <= last_segment(a_init, n_cbps_short, n_cbps);
    last_cbps <= last_segment(a_factor, n_cbps_short, n_cbps);

    // codeword count and length
    pld_round <= n_pld + 24'(info_1944) - 24'd1;
    init_margin <= {1'b0, avbits_init} - {1'b0, n_pld};
    margin_648 <= !init_margin[24] && init_margin[23:0] >= 24'(threshold_648);
    margin_1296 <= !init_margin[24] && init_margin[23:0] >= 24'(threshold_1296);
    margin_2592 <= !init_margin[24] && init_margin[23:0] >= 24'(threshold_2592);
    init_up_to_648 <= avbits_init <= 24'd648;
    init_up_to_1296 <= avbits_init <= 24'd1296;
    init_up_to_1944 <= avbits_init <= 24'd1944;
    init_up_to_2592 <= avbits_init <= 24'd2592;

    // shortening, puncturing and repetition
    shrt_difference <= {1'b0, codewords_info} - {1'b0, n_pld};
    n_shrt <= shrt_difference[24] ? 24'd0 : shrt_difference[23:0];
    avbits_shrt <= n_avbits + n_shrt;
    avbits_info <= n_avbits + codewords_info;
    total_pld <= codewords_total + n_pld;
    punc_difference <= {1'b0, codewords_total} - {1'b0, avbits_shrt};
    rep_difference <= {1'b0, avbits_info} - {1'b0, total_pld};
    n_punc <= punc_difference[24] ? 24'd0 : punc_difference[23:0];
    n_rep <= rep_difference[24] ? 24'd0 : rep_difference[23:0];

    // final checks
    psdu_bytes <= 23'((n_pld - 24'd16) >> 3);
    length_short <= n_sym_raw < 16'd1 + 16'(trig_q.pe_disambiguity) + 16'(trig_q.ldpc_extra)
                 || n_pld < 24'd24;
    puncture_over <= 12'(punc_base) + 12'(punc_extra != 12'd0) > 12'(codeword_len - info_len);
  end

  // operands of each program step
  always_comb begin
    issue_multiply = 1'b0;
    issue_a = 24'd0;
    issue_b = 16'd1;
    issue_base = 24'd0;
    case (step)
      4'd0: begin issue_a = 24'(trig_q.ul_length) + 24'd5; issue_b = 16'd3; end
      4'd1: begin issue_a = 24'(span); issue_b = 16'(symbol); end
      4'd2: begin issue_a = 24'(rest_units); issue_b = 16'd5; end
      4'd3: begin issue_a = 24'(cbps_rate); issue_b = 16'(rate_den); end
      4'd4: begin issue_a = 24'(cbps_short_rate); issue_b = 16'(rate_den); end
      4'd5: begin
        issue_multiply = 1'b1;
        issue_a = 24'(n_dbps);
        issue_b = n_sym_init_less;
        issue_base = last_dbps;
      end
      4'd6: begin
        issue_multiply = 1'b1;
        issue_a = 24'(n_cbps);
        issue_b = n_sym_init_less;
        issue_base = last_cbps_init;
      end
      4'd7: begin
        issue_multiply = 1'b1;
        issue_a = 24'(n_cbps);
        issue_b = n_sym_less;
        issue_base = last_cbps;
      end
      4'd8: begin issue_a = pld_round; issue_b = 16'(info_1944); end
      4'd9: begin issue_multiply = 1'b1; issue_a = 24'(info_len); issue_b = 16'(n_cw); end
      4'd10: begin issue_multiply = 1'b1; issue_a = 24'(codeword_len); issue_b = 16'(n_cw); end
      4'd11: begin issue_a = n_shrt; issue_b = 16'(n_cw); end
      4'd12: begin issue_a = n_punc; issue_b = 16'(n_cw); end
      default: begin issue_a = n_rep; issue_b = 16'(n_cw); end
    endcase
  end

  // program sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      done <= 1'b0;
      step <= 4'd0;
      settle_count <= 2'd0;
    end else begin
      done <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= DECODE;
          end
        end
        DECODE: begin
          step <= 4'd0;
          settle_count <= 2'd2;
          phase <= SETTLE;
        end
        SETTLE: begin
          settle_count <= settle_count - 2'd1;
          if (settle_count == 2'd0 && step > 4'(LAST_STEP)) begin
            phase <= FINISH;
          end else if (settle_count == 2'd0) begin
            phase <= ISSUE;
          end
        end
        ISSUE: begin
          phase <= RUN;
        end
        RUN: begin
          if (unit_count == 5'd0) begin
            step <= step + 4'd1;
            settle_count <= 2'd2;
            phase <= SETTLE;
          end
        end
        default: begin
          done <= 1'b1;
          phase <= IDLE;
        end
      endcase
      if (start && phase != IDLE) begin
        phase <= DECODE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      trig_q <= trig;
      seed_q <= cfg_scrambler_seed;
      gain_q <= cfg_tx_gain;
    end
  end

  // serial unit
  always_ff @(posedge clk) begin
    if (phase == ISSUE) begin
      unit_multiply <= issue_multiply;
      unit_a <= issue_a;
      unit_b <= issue_b;
      unit_result <= issue_base;
      unit_remainder <= 17'd0;
      unit_count <= issue_multiply ? 5'd16 : 5'd24;
    end else if (phase == RUN && unit_count != 5'd0) begin
      unit_count <= unit_count - 5'd1;
      if (unit_multiply) begin
        if (unit_b[0]) begin
          unit_result <= unit_result + unit_a;
        end
        unit_a <= unit_a << 1;
        unit_b <= unit_b >> 1;
      end else begin
        unit_a <= unit_a << 1;
        if (trial >= {1'b0, unit_b}) begin
          unit_remainder <= trial - {1'b0, unit_b};
          unit_result <= {unit_result[22:0], 1'b1};
        end else begin
          unit_remainder <= trial;
          unit_result <= {unit_result[22:0], 1'b0};
        end
      end
    end
  end

  // results of each step
  always_ff @(posedge clk) begin
    if (phase == RUN && unit_count == 5'd0) begin
      case (step)
        4'd0: quarter_units <= unit_result[12:0];
        4'd1: begin
          n_sym_raw <= unit_result[15:0];
          symbol_rest <= unit_remainder[4:0];
        end
        4'd2: pe_symbols <= unit_result[2:0];
        4'd3: n_dbps <= unit_result[13:0];
        4'd4: n_dbps_short <= unit_result[13:0];
        4'd5: n_pld <= unit_result;
        4'd6: avbits_init <= unit_result;
        4'd7: n_avbits <= unit_result;
        4'd8: begin
          if (init_up_to_648) begin
            n_cw <= 12'd1;
            ldpc_len <= margin_648 ? 2'd1 : 2'd0;
          end else if (init_up_to_1296) begin
            n_cw <= 12'd1;
            ldpc_len <= margin_1296 ? 2'd2 : 2'd1;
          end else if (init_up_to_1944) begin
            n_cw <= 12'd1;
            ldpc_len <= 2'd2;
          end else if (init_up_to_2592) begin
            n_cw <= 12'd2;
            ldpc_len <= margin_2592 ? 2'd2 : 2'd1;
          end else begin
            n_cw <= unit_result[11:0];
            ldpc_len <= 2'd2;
          end
        end
        4'd9: codewords_info <= unit_result;
        4'd10: codewords_total <= unit_result;
        4'd11: begin
          shrt_base <= unit_result[10:0];
          shrt_extra <= unit_remainder[11:0];
        end
        4'd12: begin
          punc_base <= unit_result[10:0];
          punc_extra <= unit_remainder[11:0];
        end
        default: begin
          rep_base <= unit_result[15:0];
          rep_extra <= unit_remainder[11:0];
        end
      endcase
    end
  end

  // block length and information bits of the chosen code
  always_comb begin
    case ({ldpc_len, rate})
      4'h0: info_len = 11'd324;
      4'h1: info_len = 11'd432;
      4'h2: info_len = 11'd486;
      4'h3: info_len = 11'd540;
      4'h4: info_len = 11'd648;
      4'h5: info_len = 11'd864;
      4'h6: info_len = 11'd972;
      4'h7: info_len = 11'd1080;
      4'h8: info_len = 11'd972;
      4'h9: info_len = 11'd1296;
      4'ha: info_len = 11'd1458;
      default: info_len = 11'd1620;
    endcase
    case (ldpc_len)
      2'd0: codeword_len = 11'd648;
      2'd1: codeword_len = 11'd1296;
      default: codeword_len = 11'd1944;
    endcase
  end

  // final checks and the held result
  logic [3:0]  final_reason;

  assign final_reason = early_reason != REASON_NONE ? early_reason
                      : (length_short || puncture_over) ? REASON_LENGTH : REASON_NONE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      supported <= 1'b0;
      reason <= REASON_NONE;
    end else if (phase == FINISH) begin
      supported <= final_reason == REASON_NONE;
      reason <= final_reason;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == FINISH) begin
      ppdu.eht <= trig_q.eht;
      ppdu.ru_index <= ru_index;
      ppdu.ru_size <= ru_size;
      ppdu.n_bpscs <= n_bpscs;
      ppdu.rate <= rate;
      ppdu.gi <= gi_ltf == 2'd2 ? 2'd2 : 2'd1;
      ppdu.ltf_type <= gi_ltf;
      ppdu.n_ltf <= n_ltf;
      ppdu.n_sym <= n_sym;
      ppdu.ldpc_len <= ldpc_len;
      ppdu.n_cw <= n_cw;
      ppdu.shrt_base <= shrt_base;
      ppdu.shrt_extra <= shrt_extra;
      ppdu.punc_base <= punc_base;
      ppdu.punc_extra <= punc_extra;
      ppdu.rep_base <= rep_base;
      ppdu.rep_extra <= rep_extra;
      ppdu.n_pld <= 32'(n_pld);
      ppdu.n_avbits <= 32'(n_avbits);
      ppdu.psdu_bytes <= psdu_bytes;
      ppdu.scrambler_seed <= trig_q.eht ? seed_q : (seed_q[6:0] == 7'd0 ? 11'h07f : {4'd0, seed_q[6:0]});
      ppdu.pe_symbols <= pe_symbols;
      ppdu.power_scale <= gain_q;
    end
  end

endmodule
