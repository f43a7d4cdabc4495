// Unit testbench of uls_ppdu_params and uls_ldpc_encoder against the model's cases and the standard's table
`timescale 1ns / 1ps

module tb_ldpc;
  import uls_pkg::*;

  localparam int MAX_TRIGGERS = 128;
  localparam int MAX_WORDS = 8192;
  localparam int MAX_TRANSFERS = 65536;
  localparam int MAX_CODEWORD_CASES = 128;
  localparam int CODEWORD_LINES = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // parameter calculator
  logic        params_start = 1'b0;
  trig_info_t  trig;
  logic        params_done;
  logic        params_supported;
  logic [3:0]  params_reason;
  ppdu_t       params_ppdu;

  uls_ppdu_params u_params (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (params_start),
    .trig               (trig),
    .cfg_scrambler_seed (11'h5a3),
    .cfg_tx_gain        (16'd16384),
    .done               (params_done),
    .supported          (params_supported),
    .reason             (params_reason),
    .ppdu               (params_ppdu)
  );

  // encoder
  ppdu_t       ppdu;
  logic        ppdu_start = 1'b0;
  logic        ppdu_abort = 1'b0;
  logic [63:0] psdu_data;
  logic [7:0]  psdu_keep;
  logic        psdu_last;
  logic        psdu_valid;
  logic        psdu_ready;
  logic        cb_valid;
  logic        cb_ready;
  logic [11:0] cb_bits;

  uls_ldpc_encoder u_encoder (
    .clk        (clk),
    .rst_n      (rst_n),
    .ppdu       (ppdu),
    .ppdu_start (ppdu_start),
    .ppdu_abort (ppdu_abort),
    .psdu_data  (psdu_data),
    .psdu_keep  (psdu_keep),
    .psdu_last  (psdu_last),
    .psdu_valid (psdu_valid),
    .psdu_ready (psdu_ready),
    .cb_valid   (cb_valid),
    .cb_ready   (cb_ready),
    .cb_bits    (cb_bits)
  );

  logic [147:0] triggers [MAX_TRIGGERS];
  logic [255:0] params_expect [MAX_TRIGGERS];
  logic [247:0] manifest [64];
  logic [63:0]  words [MAX_WORDS];
  logic [11:0]  transfers [MAX_TRANSFERS];
  logic [7:0]   counts [3];
  logic [147:0] codeword_cases [MAX_CODEWORD_CASES * CODEWORD_LINES];
  logic [23:0]  forced_pld;
  int           errors = 0;
  string        cases_dir = "build/ldpc/cases";

  // PSDU driver and coded-bit checker with random stalls
  int  word_count;
  int  word_index;
  int  transfer_count;
  int  transfer_index;
  bit  stall_input;
  bit  stall_output;
  int  first_cycle;
  int  cycle = 0;
  int  symbol_start;
  int  symbol_cycles_max;
  int  tones_per_symbol;
  int  tone;

  always @(posedge clk) cycle <= cycle + 1;

  bit input_gap;
  bit output_gap;

  // stimulus changes on the falling edge to stay clear of the design's edge
  always @(negedge clk) begin
    input_gap <= stall_input && ($urandom % 4 == 0);
    output_gap <= stall_output && ($urandom % 3 == 0);
  end

  assign psdu_valid = word_index < word_count && !input_gap;
  assign psdu_data = words[word_index];
  assign psdu_last = word_index == word_count - 1;
  assign psdu_keep = 8'hff;
  assign cb_ready = !output_gap;

  always @(posedge clk) begin
    if (psdu_valid && psdu_ready) begin
      word_index <= word_index + 1;
    end
    if (cb_valid && cb_ready) begin
      if (transfer_index >= transfer_count) begin
        $display("BENCH FAIL extra transfer %0d", transfer_index);
        errors++;
      end else if (cb_bits !== transfers[transfer_index]) begin
        if (errors < 10) begin
          $display("mismatch at transfer %0d: got %03x expected %03x", transfer_index, cb_bits,
                   transfers[transfer_index]);
        end
        errors++;
      end
      if (transfer_index == 0) begin
        first_cycle = cycle;
        symbol_start = cycle;
      end
      if (tone == tones_per_symbol - 1) begin
        if (cycle - symbol_start + 1 > symbol_cycles_max) begin
          symbol_cycles_max = cycle - symbol_start + 1;
        end
        symbol_start = cycle + 1;
        tone = 0;
      end else begin
        tone = tone + 1;
      end
      transfer_index <= transfer_index + 1;
    end
  end

  function automatic int tones_of(input logic [2:0] size);
    case (size)
      RU_26: return 24;
      RU_52: return 48;
      RU_106: return 102;
      RU_242: return 234;
      RU_484: return 468;
      default: return 980;
    endcase
  endfunction

  function automatic int length_of(input logic [1:0] code);
    case (code)
      2'd0: return 648;
      2'd1: return 1296;
      2'd2: return 1944;
      default: return 0;
    endcase
  endfunction

  // One trigger against the table's codeword count and length and the coding figures that follow.
  // A nonzero forced N_pld replaces the unit's own from its start to its done.
  task automatic run_codeword_case(input int index);
    int          base;
    int          wait_cycles;
    int          n_cw;
    int          shortened;
    int          punctured;
    int          repeated;
    logic [23:0] wanted [CODEWORD_LINES];
    base = index * CODEWORD_LINES;
    for (int k = 0; k < CODEWORD_LINES; k++) begin
      wanted[k] = 24'(codeword_cases[base + k]);
    end

    @(negedge clk);
    trig = codeword_cases[base];
    forced_pld = wanted[1];
    if (forced_pld != 24'd0) begin
      force u_params.n_pld = forced_pld;
    end
    params_start = 1'b1;
    @(negedge clk);
    params_start = 1'b0;
    wait_cycles = 0;
    while (!params_done && wait_cycles < 1000) begin
      @(negedge clk);
      wait_cycles++;
    end
    @(negedge clk);
    release u_params.n_pld;

    n_cw = int'(params_ppdu.n_cw);
    shortened = int'(params_ppdu.shrt_base) * n_cw + int'(params_ppdu.shrt_extra);
    punctured = int'(params_ppdu.punc_base) * n_cw + int'(params_ppdu.punc_extra);
    repeated = int'(params_ppdu.rep_base) * n_cw + int'(params_ppdu.rep_extra);
    if (wait_cycles >= 1000) begin
      $display("BENCH FAIL codeword case %0d: no done", index);
      errors++;
    end else if (!params_supported || params_reason != 4'd0
                 || int'(params_ppdu.n_sym) != int'(wanted[2])
                 || int'(params_ppdu.n_pld) != int'(wanted[3])
                 || int'(params_ppdu.n_avbits) != int'(wanted[5])
                 || int'(params_ppdu.psdu_bytes) != int'(wanted[6])
                 || n_cw != int'(wanted[7])
                 || length_of(params_ppdu.ldpc_len) != int'(wanted[8])
                 || shortened != int'(wanted[9])
                 || punctured != int'(wanted[10])
                 || repeated != int'(wanted[11])
                 || int'(params_ppdu.shrt_extra) >= n_cw
                 || int'(params_ppdu.punc_extra) >= n_cw
                 || int'(params_ppdu.rep_extra) >= n_cw) begin
      $display("codeword case %0d, N_avbits,init %0d: reason %0d N_SYM %0d N_pld %0d N_avbits %0d bytes %0d",
               index, wanted[4], params_reason, params_ppdu.n_sym, params_ppdu.n_pld, params_ppdu.n_avbits,
               params_ppdu.psdu_bytes);
      $display("  got N_CW %0d L_LDPC %0d N_shrt %0d N_punc %0d N_rep %0d", n_cw,
               length_of(params_ppdu.ldpc_len), shortened, punctured, repeated);
      $display("  expected N_SYM %0d N_pld %0d N_avbits %0d bytes %0d N_CW %0d L_LDPC %0d N_shrt %0d N_punc %0d N_rep %0d",
               wanted[2], wanted[3], wanted[5], wanted[6], wanted[7], wanted[8], wanted[9], wanted[10], wanted[11]);
      errors++;
    end
  endtask

  task automatic run_encoder(input int index, input bit stalls, input int abort_after);
    string name;
    int    timeout;
    ppdu = manifest[3 * index][245:0];
    word_count = int'(manifest[3 * index + 1]);
    transfer_count = int'(manifest[3 * index + 2]);
    $sformat(name, "%s/enc%0d_psdu.hex", cases_dir, index);
    $readmemh(name, words);
    $sformat(name, "%s/enc%0d_cb.hex", cases_dir, index);
    $readmemh(name, transfers);
    stall_input = stalls;
    stall_output = stalls;
    tones_per_symbol = tones_of(ppdu.ru_size);
    tone = 0;
    symbol_cycles_max = 0;
    word_index = 0;
    transfer_index = 0;
    @(negedge clk);
    ppdu_start = 1'b1;
    @(negedge clk);
    ppdu_start = 1'b0;
    timeout = 0;
    while (transfer_index < transfer_count && timeout < 400000) begin
      if (abort_after > 0 && transfer_index >= abort_after) begin
        @(negedge clk);
        ppdu_abort = 1'b1;
        @(negedge clk);
        ppdu_abort = 1'b0;
        repeat (4) @(posedge clk);
        if (cb_valid || psdu_ready) begin
          $display("BENCH FAIL encoder still active after abort");
          errors++;
        end
        word_index = word_count;
        return;
      end
      @(posedge clk);
      timeout++;
    end
    repeat (20) @(posedge clk);
    if (transfer_index != transfer_count) begin
      $display("BENCH FAIL encoder case %0d: %0d of %0d transfers", index, transfer_index, transfer_count);
      errors++;
    end
    if (word_index != word_count) begin
      $display("BENCH FAIL encoder case %0d: took %0d of %0d PSDU words", index, word_index, word_count);
      errors++;
    end
    $display("encoder case %0d%s: %0d transfers, longest symbol %0d cycles, errors so far %0d", index,
             stalls ? " with stalls" : "", transfer_count, symbol_cycles_max, errors);
  endtask

  initial begin
    int trigger_count;
    int parameter_cycles;
    int cases;
    trigger_count = 0;
    parameter_cycles = 0;
    void'($value$plusargs("cases=%s", cases_dir));
    $readmemh({cases_dir, "/trig.hex"}, triggers);
    $readmemh({cases_dir, "/params_expect.hex"}, params_expect);
    $readmemh({cases_dir, "/encoder.hex"}, manifest);
    $readmemh({cases_dir, "/counts.hex"}, counts);
    $readmemh({cases_dir, "/codeword.hex"}, codeword_cases);
    cases = int'(counts[1]);
    word_count = 0;
    word_index = 0;
    transfer_count = 0;
    transfer_index = 0;
    stall_input = 0;
    stall_output = 0;
    trig = '0;
    ppdu = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // parameter cases
    for (int k = 0; k < int'(counts[0]); k++) begin
      int wait_cycles;
      @(negedge clk);
      trig = triggers[k];
      params_start = 1'b1;
      @(negedge clk);
      params_start = 1'b0;
      wait_cycles = 0;
      while (!params_done && wait_cycles < 1000) begin
        @(negedge clk);
        wait_cycles++;
      end
      if (wait_cycles > parameter_cycles) begin
        parameter_cycles = wait_cycles;
      end
      @(negedge clk);
      if (wait_cycles >= 1000) begin
        $display("BENCH FAIL parameter case %0d: no done", k);
        errors++;
      end else if (params_supported !== params_expect[k][252] || params_reason !== params_expect[k][251:248]) begin
        $display("parameter case %0d: supported %0d reason %0d, expected %0d reason %0d", k,
                 params_supported, params_reason, params_expect[k][252], params_expect[k][251:248]);
        errors++;
      end else if (params_supported && params_ppdu !== params_expect[k][245:0]) begin
        $display("parameter case %0d: ppdu %h, expected %h", k, params_ppdu, params_expect[k][245:0]);
        errors++;
      end
      trigger_count++;
    end
    $display("%0d parameter cases checked, longest %0d cycles, errors so far %0d", trigger_count,
             parameter_cycles, errors);

    // codeword cases
    if ($isunknown(counts[2]) || counts[2] == 8'd0) begin
      $display("BENCH FAIL no codeword cases in %s", cases_dir);
      errors++;
    end
    for (int k = 0; k < int'(counts[2]); k++) begin
      run_codeword_case(k);
    end
    $display("%0d codeword cases checked against Table 19-16, errors so far %0d", int'(counts[2]), errors);

    // encoder cases, then an abort and a repeat with stalls
    for (int k = 0; k < cases; k++) begin
      run_encoder(k, 1'b0, 0);
    end
    $display("FIGURE ldpc_symbol_cycles %0d", symbol_cycles_max);
    run_encoder(3, 1'b1, 40);
    run_encoder(4, 1'b1, 0);
    run_encoder(cases - 1, 1'b1, 0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
