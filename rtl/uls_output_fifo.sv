// Sample FIFO from clk_core to clk_tx with Gray-coded pointers
module uls_output_fifo #(
  parameter int WIDTH      = 25,
  parameter int DEPTH_BITS = 4
) (
  input  logic                clk_core,
  input  logic                write_clear,
  input  logic                write_en,
  input  logic [WIDTH-1:0]    write_data,
  output logic [DEPTH_BITS:0] read_pointer_core,

  input  logic                clk_tx,
  input  logic                read_clear,
  input  logic                read_en,
  output logic [WIDTH-1:0]    read_data,
  output logic [DEPTH_BITS:0] read_level
);

  localparam int DEPTH = 1 << DEPTH_BITS;

  function automatic logic [DEPTH_BITS:0] gray_to_binary(input logic [DEPTH_BITS:0] gray);
    for (int bit_index = DEPTH_BITS; bit_index >= 0; bit_index--) begin
      gray_to_binary[bit_index] = ^(gray >> bit_index);
    end
  endfunction

  // storage, written on clk_core and read through a multiplexer on clk_tx
  logic [WIDTH-1:0] memory [DEPTH];

  // write pointer
  // Each pointer is cleared only while the other side is held in the flush handshake, and never
  // by a reset, so that the other side cannot see a reset-to-zero jump while it reads the pointer.
  logic [DEPTH_BITS:0] write_binary;
  logic [DEPTH_BITS:0] write_gray;

  always_ff @(posedge clk_core) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_en) begin
      write_binary <= write_binary + 1'b1;
      write_gray   <= (write_binary + 1'b1) ^ ((write_binary + 1'b1) >> 1);
    end
  end

  always_ff @(posedge clk_core) begin
    if (write_en) begin
      memory[write_binary[DEPTH_BITS-1:0]] <= write_data;
    end
  end

  // read pointer
  logic [DEPTH_BITS:0] read_binary;
  logic [DEPTH_BITS:0] read_gray;

  always_ff @(posedge clk_tx) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_en) begin
      read_binary <= read_binary + 1'b1;
      read_gray   <= (read_binary + 1'b1) ^ ((read_binary + 1'b1) >> 1);
    end
  end

  assign read_data = memory[read_binary[DEPTH_BITS-1:0]];

  // pointer crossings
  logic [DEPTH_BITS:0] write_gray_tx;
  logic [DEPTH_BITS:0] read_gray_core;

  uls_sync #(.WIDTH(DEPTH_BITS + 1)) u_write_pointer_sync (
    .clk (clk_tx),
    .d   (write_gray),
    .q   (write_gray_tx)
  );

  uls_sync #(.WIDTH(DEPTH_BITS + 1)) u_read_pointer_sync (
    .clk (clk_core),
    .d   (read_gray),
    .q   (read_gray_core)
  );

  assign read_level        = gray_to_binary(write_gray_tx) - read_binary;
  assign read_pointer_core = gray_to_binary(read_gray_core);

endmodule
