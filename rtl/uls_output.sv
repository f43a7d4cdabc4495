// Output unit: reads transformed sets with their cyclic prefix, rotates each sample by the NCO, rounds
// it to 12 bits and queues it for clk_tx, where the release timer sends the response on its sample count.
// Reads are paced by free space in the sample FIFO. The FIFO and every crossing are flushed by a
// request that the core holds until the tx side has cleared its half and acknowledged, after a reset of
// either side, an abort and the end of every response.
module uls_output (
  input  logic                  clk_core,
  input  logic                  clk_tx,
  input  logic                  rst_core_n,
  input  logic                  rst_tx_n,
  input  logic                  rst_tx_pin_n,
  input  logic                  scan_en,

  input  logic                  ro_valid,
  input  uls_pkg::set_tag_t     ro_tag,
  output logic                  ro_done,
  output logic                  rd_en,
  output logic [9:0]            rd_index,
  input  logic [31:0]           rd_data,

  input  logic                  release_valid,
  input  logic [31:0]           release_count,
  input  logic [15:0]           cfo,
  input  logic                  ppdu_abort,

  output logic                  tx_done,
  output logic                  tx_late,
  output logic                  tx_underrun,
  output logic                  tx_aborted,
  output logic                  first_queued,
  output logic [15:0]           perf_slack_cycles,
  output logic                  perf_slack_valid,

  output logic [11:0]           tx_i,
  output logic [11:0]           tx_q,
  output logic                  tx_valid,
  input  logic [31:0]           tx_sample_count
);

  localparam int DEPTH_BITS  = 4;
  localparam int DEPTH       = 1 << DEPTH_BITS;
  localparam int START_LEVEL = 4;
  localparam int PIPE_DEPTH  = 9;

  localparam logic [1:0] LINK_ACK = 2'b01;
  localparam logic [1:0] LINK_UP  = 2'b11;

  localparam logic [1:0] END_DONE     = 2'd1;
  localparam logic [1:0] END_LATE     = 2'd2;
  localparam logic [1:0] END_UNDERRUN = 2'd3;

  typedef enum logic [1:0] {
    LINK_REQUEST,
    LINK_WAIT,
    LINK_RUN
  } link_t;

  typedef enum logic [2:0] {
    READ_IDLE,
    READ_WAIT_SET,
    READ_SET,
    READ_DRAIN,
    READ_GUARD,
    READ_TAIL
  } read_state_t;

  // status from the tx side
  logic [1:0] link_state_tx;
  logic       end_flag_tx;
  logic [1:0] end_code_tx;
  logic [1:0] link_state_sync;
  logic       end_flag_sync;
  logic       end_flag_seen;

  uls_sync #(.WIDTH(3)) u_status_sync (
    .clk (clk_core),
    .d   ({link_state_tx, end_flag_tx}),
    .q   ({link_state_sync, end_flag_sync})
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      end_flag_seen <= 1'b0;
    end else begin
      end_flag_seen <= end_flag_sync;
    end
  end

  // link and response events
  link_t       link;
  read_state_t state;
  logic        link_run;
  logic        response_active;
  logic        link_lost;
  logic        end_event;
  logic        relink;

  assign link_run        = (link == LINK_RUN);
  assign response_active = (state != READ_IDLE);
  assign link_lost       = link_run && (link_state_sync != LINK_UP);
  assign end_event       = link_run && !link_lost && response_active && end_flag_sync && !end_flag_seen;
  assign relink          = link_lost || end_event || ppdu_abort;

  // flush handshake, core half
  // The request is held for 64 core cycles (five clk_tx cycles) before an acknowledge counts, because
  // a core reset during LINK_WAIT can leave the tx side showing the acknowledge of the previous request.
  logic       flush_request;
  logic [5:0] request_count;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      link          <= LINK_REQUEST;
      flush_request <= 1'b1;
      request_count <= '0;
    end else begin
      case (link)
        LINK_REQUEST: begin
          if (request_count != '1) begin
            request_count <= request_count + 1'b1;
          end else if (link_state_sync == LINK_ACK) begin
            link          <= LINK_WAIT;
            flush_request <= 1'b0;
          end
        end

        LINK_WAIT: begin
          if (link_state_sync == LINK_UP) begin
            link <= LINK_RUN;
          end else if (link_state_sync != LINK_ACK) begin
            link          <= LINK_REQUEST;
            flush_request <= 1'b1;
            request_count <= '0;
          end
        end

        default: begin
          if (relink) begin
            link          <= LINK_REQUEST;
            flush_request <= 1'b1;
            request_count <= '0;
          end
        end
      endcase
    end
  end

  // outcome reports
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      tx_done     <= 1'b0;
      tx_late     <= 1'b0;
      tx_underrun <= 1'b0;
      tx_aborted  <= 1'b0;
    end else begin
      tx_done     <= end_event && (end_code_tx == END_DONE);
      tx_late     <= end_event && (end_code_tx == END_LATE);
      tx_underrun <= end_event && (end_code_tx == END_UNDERRUN);
      tx_aborted  <= link_lost && response_active;
    end
  end

  // FIFO credit
  logic [DEPTH_BITS:0] issue_count;
  logic [DEPTH_BITS:0] read_pointer_core;
  logic [DEPTH_BITS:0] queued;
  logic                issue;

  assign queued = issue_count - read_pointer_core;
  assign issue  = (state == READ_SET) && link_run && !relink && (queued < (DEPTH_BITS + 1)'(DEPTH));

  // response and readout control
  logic        fft1024;
  logic        last_set;
  logic        first_set;
  logic        first_pending;
  logic [9:0]  index;
  logic [12:0] remaining;
  logic [2:0]  wait_count;
  logic [31:0] release_hold;
  logic [15:0] increment;
  logic [19:0] phase;
  logic [15:0] least_slack;
  logic [9:0]  index_mask;
  logic [9:0]  next_index;
  logic [15:0] set_slack;

  assign index_mask = fft1024 ? 10'h3FF : 10'h0FF;
  assign next_index = (index + 1'b1) & index_mask;
  assign set_slack  = 16'(queued) * 16'd12 + 16'(queued >> 1);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      state         <= READ_IDLE;
      first_set     <= 1'b0;
      first_pending <= 1'b0;
      wait_count    <= '0;
      ro_done       <= 1'b0;
      least_slack   <= '1;
    end else begin
      ro_done <= 1'b0;

      if (response_active && relink) begin
        state <= READ_IDLE;
      end else begin
        case (state)
          READ_IDLE: begin
            if (release_valid) begin
              state         <= READ_WAIT_SET;
              first_set     <= 1'b1;
              first_pending <= 1'b1;
              least_slack   <= '1;
            end
          end

          READ_WAIT_SET: begin
            if (link_run && ro_valid) begin
              state     <= READ_SET;
              first_set <= 1'b0;
              if (!first_set && (set_slack < least_slack)) begin
                least_slack <= set_slack;
              end
            end
          end

          READ_SET: begin
            if (issue) begin
              first_pending <= 1'b0;
              if (remaining == 13'd1) begin
                state      <= READ_DRAIN;
                wait_count <= '0;
              end
            end
          end

          READ_DRAIN: begin
            wait_count <= wait_count + 1'b1;
            if (wait_count == 3'd3) begin
              state      <= READ_GUARD;
              wait_count <= '0;
              ro_done    <= 1'b1;
            end
          end

          READ_GUARD: begin
            wait_count <= wait_count + 1'b1;
            if (wait_count == 3'd3 && last_set) begin
              state <= READ_TAIL;
            end else if (wait_count == 3'd3) begin
              state <= READ_WAIT_SET;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // set parameters and read address
  always_ff @(posedge clk_core) begin
    if ((state == READ_WAIT_SET) && ro_valid) begin
      fft1024   <= ro_tag.fft1024;
      last_set  <= ro_tag.last;
      remaining <= ro_tag.read_len;
      index     <= (10'd0 - ro_tag.cp_len) & (ro_tag.fft1024 ? 10'h3FF : 10'h0FF);
    end else if (issue) begin
      remaining <= remaining - 1'b1;
      index     <= next_index;
    end
  end

  always_ff @(posedge clk_core) begin
    if ((state == READ_IDLE) && release_valid) begin
      release_hold <= release_count;
      increment    <= cfo;
      phase        <= '0;
    end else if (issue) begin
      phase <= phase + {{4{increment[15]}}, increment};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      issue_count <= '0;
      rd_en       <= 1'b0;
    end else begin
      rd_en <= issue;
      if (!link_run) begin
        issue_count <= '0;
      end else if (issue) begin
        issue_count <= issue_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (issue) begin
      rd_index <= index;
    end
  end

  // sample tags along the pipeline, from rd_en in cycle t to the FIFO write in cycle t + 8
  logic [PIPE_DEPTH-1:0] pipe_valid;
  logic [PIPE_DEPTH-1:0] pipe_first;
  logic [PIPE_DEPTH-1:0] pipe_last;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || !link_run || relink) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[PIPE_DEPTH-2:0], issue};
    end
  end

  always_ff @(posedge clk_core) begin
    pipe_first <= {pipe_first[PIPE_DEPTH-2:0], first_pending};
    pipe_last  <= {pipe_last[PIPE_DEPTH-2:0], last_set && (remaining == 13'd1)};
  end

  // datapath clock, open while a response is active or samples are in flight, and during reset
  logic clk_datapath;

  uls_clock_gate u_datapath_gate (
    .clk     (clk_core),
    .en      (response_active || (pipe_valid != '0) || !rst_core_n),
    .test_en (scan_en),
    .gclk    (clk_datapath)
  );

  // phasor and rotation
  logic signed [12:0] phasor_cos;
  logic signed [12:0] phasor_sin;
  logic signed [11:0] out_i;
  logic signed [11:0] out_q;

  uls_output_nco u_nco (
    .clk               (clk_datapath),
    .advance           (issue),
    .phase             (phase),
    .phasor_cos        (phasor_cos),
    .phasor_sin        (phasor_sin)
  );

  uls_output_rotator u_rotator (
    .clk               (clk_datapath),
    .sample_i          (rd_data[31:16]),
    .sample_q          (rd_data[15:0]),
    .phasor_cos        (phasor_cos),
    .phasor_sin        (phasor_sin),
    .out_i             (out_i),
    .out_q             (out_q)
  );

  // FIFO write and first-sample report
  logic write_en;

  assign write_en = pipe_valid[PIPE_DEPTH-1] && link_run && !relink;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      first_queued <= 1'b0;
    end else begin
      first_queued <= write_en && pipe_first[PIPE_DEPTH-1];
    end
  end

  // slack report at the end of a response that was sent
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      perf_slack_valid <= 1'b0;
    end else begin
      perf_slack_valid <= end_event && ((end_code_tx == END_DONE) || (end_code_tx == END_UNDERRUN));
    end
  end

  always_ff @(posedge clk_core) begin
    if (end_event) begin
      perf_slack_cycles <= least_slack;
    end
  end

  // release request, raised once the link is up and held until the next flush
  logic release_request;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      release_request <= 1'b0;
    end else begin
      release_request <= link_run && !relink && response_active;
    end
  end

  // crossing into clk_tx
  logic                read_clear;
  logic                read_en;
  logic [24:0]         read_data;
  logic [DEPTH_BITS:0] read_level;

  uls_output_fifo #(
    .WIDTH      (25),
    .DEPTH_BITS (DEPTH_BITS)
  ) u_fifo (
    .clk_core          (clk_core),
    .write_clear       (link == LINK_WAIT),
    .write_en          (write_en),
    .write_data        ({pipe_last[PIPE_DEPTH-1], out_i, out_q}),
    .read_pointer_core (read_pointer_core),
    .clk_tx            (clk_tx),
    .read_clear        (read_clear),
    .read_en           (read_en),
    .read_data         (read_data),
    .read_level        (read_level)
  );

  uls_output_timer #(
    .DEPTH_BITS  (DEPTH_BITS),
    .START_LEVEL (START_LEVEL)
  ) u_timer (
    .clk_tx          (clk_tx),
    .rst_tx_n        (rst_tx_n),
    .rst_tx_pin_n    (rst_tx_pin_n),
    .flush_request   (flush_request),
    .release_request (release_request),
    .release_count   (release_hold),
    .link_state      (link_state_tx),
    .end_flag        (end_flag_tx),
    .end_code        (end_code_tx),
    .read_clear      (read_clear),
    .read_en         (read_en),
    .read_data       (read_data),
    .read_level      (read_level),
    .tx_sample_count (tx_sample_count),
    .tx_i            (tx_i),
    .tx_q            (tx_q),
    .tx_valid        (tx_valid)
  );

endmodule
