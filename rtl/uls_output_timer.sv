// Release timer and sample port on clk_tx.
// The core's flush request is answered through link_state (reset, acknowledge, up), and nothing is
// sent unless the link is up. A captured release count is compared with the registered sample count
// as a signed 32-bit difference, and the first sample is loaded into the port register in the cycle
// after the difference reaches zero. The outcome of a response is held in end_flag and end_code
// until the core flushes.
module uls_output_timer #(
  parameter int DEPTH_BITS  = 4,
  parameter int START_LEVEL = 4
) (
  input  logic                clk_tx,
  input  logic                rst_tx_n,
  input  logic                rst_tx_pin_n,

  input  logic                flush_request,
  input  logic                release_request,
  input  logic [31:0]         release_count,
  output logic [1:0]          link_state,
  output logic                end_flag,
  output logic [1:0]          end_code,

  output logic                read_clear,
  output logic                read_en,
  input  logic [24:0]         read_data,
  input  logic [DEPTH_BITS:0] read_level,

  input  logic [31:0]         tx_sample_count,
  output logic [11:0]         tx_i,
  output logic [11:0]         tx_q,
  output logic                tx_valid
);

  localparam logic [1:0] LINK_RESET = 2'b00;
  localparam logic [1:0] LINK_ACK   = 2'b01;
  localparam logic [1:0] LINK_UP    = 2'b11;

  localparam logic [1:0] END_DONE     = 2'd1;
  localparam logic [1:0] END_LATE     = 2'd2;
  localparam logic [1:0] END_UNDERRUN = 2'd3;

  typedef enum logic [1:0] {
    TX_IDLE,
    TX_WAIT,
    TX_SEND,
    TX_END
  } tx_state_t;

  // requests from the core
  logic flush_request_sync;
  logic release_request_sync;

  uls_sync #(.WIDTH(2)) u_request_sync (
    .clk (clk_tx),
    .d   ({flush_request, release_request}),
    .q   ({flush_request_sync, release_request_sync})
  );

  // flush handshake, tx half
  always_ff @(posedge clk_tx) begin
    if (!rst_tx_n) begin
      link_state <= LINK_RESET;
    end else if (flush_request_sync) begin
      link_state <= LINK_ACK;
    end else if (link_state == LINK_ACK) begin
      link_state <= LINK_UP;
    end
  end

  assign read_clear = (link_state == LINK_ACK);

  // sample count at the port
  logic [31:0] sample_count;

  always_ff @(posedge clk_tx) begin
    sample_count <= tx_sample_count;
  end

  // release compare
  logic [31:0] release_value;
  logic [31:0] difference;
  logic        due;
  logic        on_time;
  logic        started;

  assign difference = release_value - sample_count;
  assign due        = difference[31] || (difference == '0);

  // response state
  tx_state_t state;
  logic      tx_valid_q;
  logic      fresh;
  logic      head_last;

  assign head_last = read_data[24];
  assign on_time   = !fresh && (difference == '0) && (read_level >= (DEPTH_BITS + 1)'(START_LEVEL));
  assign started   = (state == TX_WAIT) && due && on_time;
  assign read_en   = (link_state == LINK_UP) && !flush_request_sync
                   && (started || ((state == TX_SEND) && (read_level != '0)));

  always_ff @(posedge clk_tx) begin
    if (!rst_tx_n || flush_request_sync || (link_state != LINK_UP)) begin
      state      <= TX_IDLE;
      fresh      <= 1'b0;
      tx_valid_q <= 1'b0;
      end_flag   <= 1'b0;
      end_code   <= '0;
    end else begin
      case (state)
        TX_IDLE: begin
          if (release_request_sync) begin
            state <= TX_WAIT;
            fresh <= 1'b1;
          end
        end

        TX_WAIT: begin
          fresh <= 1'b0;
          if (started) begin
            tx_valid_q <= 1'b1;
            end_flag   <= head_last;
            end_code   <= END_DONE;
            if (head_last) begin
              state <= TX_END;
            end else begin
              state <= TX_SEND;
            end
          end else if (due) begin
            state    <= TX_END;
            end_flag <= 1'b1;
            end_code <= END_LATE;
          end
        end

        TX_SEND: begin
          if (read_en) begin
            tx_valid_q <= 1'b1;
            if (head_last) begin
              state    <= TX_END;
              end_flag <= 1'b1;
              end_code <= END_DONE;
            end
          end else begin
            tx_valid_q <= 1'b0;
            state      <= TX_END;
            end_flag   <= 1'b1;
            end_code   <= END_UNDERRUN;
          end
        end

        default: begin
          tx_valid_q <= 1'b0;
        end
      endcase
    end
  end

  // captured release count, held while the response lasts
  always_ff @(posedge clk_tx) begin
    if ((state == TX_IDLE) && release_request_sync) begin
      release_value <= release_count;
    end
  end

  // port registers
  always_ff @(posedge clk_tx) begin
    if (read_en) begin
      tx_i <= read_data[23:12];
      tx_q <= read_data[11:0];
    end
  end

  // tx_valid falls with the reset pin itself, not at the next edge
  assign tx_valid = tx_valid_q && rst_tx_pin_n;

endmodule
