// Unit testbench of the signal encoder: each request shows another field in the cycles before it
`timescale 1ns / 1ps
module tb_sig_encoder;

  import uls_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  trig_info_t  trig = '0;
  logic [5:0]  bss_color = '0;
  logic        req_valid = 1'b0;
  field_t      req_field = FIELD_LSIG;
  logic        req_index = 1'b0;
  logic        busy;
  logic        sig_valid;
  logic        sig_ready = 1'b0;
  logic [51:0] sig_bits;

  always #0.5 clk = ~clk;

  uls_sig_encoder dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .trig          (trig),
    .bss_color     (bss_color),
    .req_valid     (req_valid),
    .req_field     (req_field),
    .req_index     (req_index),
    .flush         (1'b0),
    .busy          (busy),
    .sig_valid     (sig_valid),
    .sig_ready     (sig_ready),
    .sig_bits      (sig_bits)
  );

  // inputs change 100 ps after the edge
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  initial begin
    string        path;
    int           file;
    int           requests;
    int           errors;
    logic [147:0] trig_word;
    logic [5:0]   color;
    logic [3:0]   field;
    logic [3:0]   other;
    logic         index;
    logic [51:0]  expected;
    int           waited;

    if (!$value$plusargs("requests=%s", path)) path = "build/control/sig_requests.txt";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL no request file %s", path);
      $finish;
    end
    requests = 0;
    errors = 0;
    repeat (3) step();
    rst_n = 1'b1;
    step();

    // one line a request: trigger, colour, field, index, field shown around it, symbol
    while ($fscanf(file, "%h %h %h %h %h %h", trig_word, color, field, index, other, expected) == 6) begin
      trig = trig_word;
      bss_color = color;
      req_field = field_t'(other);
      req_index = ~index;
      repeat (3) step();

      req_field = field_t'(field);
      req_index = index;
      req_valid = 1'b1;
      step();
      req_valid = 1'b0;
      req_field = field_t'(other);
      req_index = ~index;

      waited = 0;
      while (!sig_valid && waited < 20) begin
        step();
        waited++;
      end
      if (!sig_valid) begin
        $display("ERROR request %0d: no sig_valid", requests);
        errors++;
      end else if (sig_bits != expected) begin
        $display("ERROR request %0d: field %0d index %0d gave %013h, model %013h", requests, field,
                 index, sig_bits, expected);
        errors++;
      end
      sig_ready = 1'b1;
      step();
      sig_ready = 1'b0;
      step();
      if (busy) begin
        $display("ERROR request %0d: busy after the handshake", requests);
        errors++;
      end
      requests++;
    end
    $fclose(file);

    $display("%0d requests", requests);
    if (requests == 0) $display("BENCH FAIL no requests read");
    else if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
