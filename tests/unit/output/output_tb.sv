// Unit testbench of uls_output: stub IFFT readout port, RF sample counter, every sample checked
`timescale 1ns / 1ps

module output_tb;

  localparam int MAX_SETS    = 8;
  localparam int MAX_SAMPLES = 16384;

  // plusargs
  string       case_dir;
  string       test_name;
  int          set_count;
  int          sample_count_expected;
  int          cfo_value;
  int          tx_phase_ps;
  int unsigned count_start;
  int          lead_samples;
  int          pin_latency;

  // clocks
  logic clk_core = 1'b0;
  logic clk_tx   = 1'b0;

  always #0.5 clk_core = ~clk_core;

  initial begin
    if (!$value$plusargs("tx_phase_ps=%d", tx_phase_ps)) tx_phase_ps = 300;
    #(tx_phase_ps * 1ps);
    forever #6.25 clk_tx = ~clk_tx;
  end

  // resets through the project's synchronizers, as at the top level
  logic rst_core_pin_n = 1'b0;
  logic rst_tx_pin_n   = 1'b0;
  logic rst_core_n;
  logic rst_tx_n;

  uls_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_pin_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_core_n)
  );

  uls_reset_sync u_tx_reset (
    .clk       (clk_tx),
    .rst_in_n  (rst_tx_pin_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_tx_n)
  );

  // RF sample counter
  logic [31:0] tx_sample_count;

  always @(posedge clk_tx) tx_sample_count <= tx_sample_count + 1;

  // device under test
  logic                ro_valid;
  uls_pkg::set_tag_t   ro_tag;
  logic                ro_done;
  logic                rd_en;
  logic [9:0]          rd_index;
  logic [31:0]         rd_data;
  logic                release_valid = 1'b0;
  logic [31:0]         release_count = '0;
  logic [15:0]         cfo = '0;
  logic                ppdu_abort = 1'b0;
  logic                tx_done;
  logic                tx_late;
  logic                tx_underrun;
  logic                tx_aborted;
  logic                first_queued;
  logic [15:0]         perf_slack_cycles;
  logic                perf_slack_valid;
  logic [11:0]         tx_i;
  logic [11:0]         tx_q;
  logic                tx_valid;

  uls_output dut (
    .clk_core          (clk_core),
    .clk_tx            (clk_tx),
    .rst_core_n        (rst_core_n),
    .rst_tx_n          (rst_tx_n),
    .rst_tx_pin_n      (rst_tx_pin_n),
    .scan_en           (1'b0),
    .ro_valid          (ro_valid),
    .ro_tag            (ro_tag),
    .ro_done           (ro_done),
    .rd_en             (rd_en),
    .rd_index          (rd_index),
    .rd_data           (rd_data),
    .release_valid     (release_valid),
    .release_count     (release_count),
    .cfo               (cfo),
    .ppdu_abort        (ppdu_abort),
    .tx_done           (tx_done),
    .tx_late           (tx_late),
    .tx_underrun       (tx_underrun),
    .tx_aborted        (tx_aborted),
    .first_queued      (first_queued),
    .perf_slack_cycles (perf_slack_cycles),
    .perf_slack_valid  (perf_slack_valid),
    .tx_i              (tx_i),
    .tx_q              (tx_q),
    .tx_valid          (tx_valid),
    .tx_sample_count   (tx_sample_count)
  );

  // case data written by the model
  logic [31:0] set_words [MAX_SETS * 1024];
  logic [25:0] set_tags [MAX_SETS];
  logic [23:0] expected [MAX_SAMPLES];

  // stub IFFT readout: sets in order, each ready after its own delay from the release
  int          ready_delay [MAX_SETS];
  int          current_set = 0;
  longint      cycles_since_release = 0;
  logic        stub_armed = 1'b0;
  logic        stub_clear = 1'b0;
  logic [31:0] read_pipe [3];
  int          rd_before_ready;

  assign ro_valid = stub_armed && (current_set < set_count) && (cycles_since_release >= ready_delay[current_set]);
  assign ro_tag   = set_tags[(current_set < set_count) ? current_set : 0];

  always @(posedge clk_core) begin
    if (release_valid) begin
      stub_armed           <= 1'b1;
      current_set          <= 0;
      cycles_since_release <= 0;
    end else begin
      cycles_since_release <= cycles_since_release + 1;
    end
    if (ppdu_abort || stub_clear) begin
      stub_armed  <= 1'b0;
      current_set <= 0;
    end
    if (ro_done) begin
      if (!stub_armed || current_set >= set_count) begin
        $error("ro_done with no set out for readout");
      end
      current_set <= current_set + 1;
    end
    if (rd_en && !ro_valid) rd_before_ready++;
    read_pipe[0]    <= rd_en ? set_words[current_set * 1024 + int'(rd_index)] : 32'hDEAD_BEEF;
    read_pipe[1]    <= read_pipe[0];
    read_pipe[2]    <= read_pipe[1];
    rd_data         <= read_pipe[2];
  end

  // events
  int done_count;
  int late_count;
  int underrun_count;
  int aborted_count;
  int queued_count;
  int slack_count;

  always @(posedge clk_core) begin
    if (tx_done) done_count++;
    if (tx_late) late_count++;
    if (tx_underrun) underrun_count++;
    if (tx_aborted) aborted_count++;
    if (first_queued) queued_count++;
    if (perf_slack_valid) begin
      slack_count++;
      $display("perf_slack_cycles %0d", perf_slack_cycles);
    end
  end

  // sample checker on the port
  int          received;
  int          errors;
  logic [31:0] first_count;
  logic [31:0] expected_first;
  logic        checking;
  logic        seen_gap;
  logic        previous_valid;

  always @(posedge clk_tx) begin
    previous_valid <= tx_valid;
    if (tx_valid) begin
      if (received == 0) begin
        first_count = tx_sample_count;
        if (checking && (tx_sample_count != expected_first)) begin
          $display("first sample at count %08h, expected %08h", tx_sample_count, expected_first);
          errors++;
        end
      end
      if (received >= sample_count_expected) begin
        $display("extra sample %0d", received);
        errors++;
      end else if ({tx_i, tx_q} != expected[received]) begin
        if (errors < 10) begin
          $display("sample %0d: got %03h %03h, expected %03h %03h", received, tx_i, tx_q,
                   expected[received][23:12], expected[received][11:0]);
        end
        errors++;
      end
      if (received > 0 && !previous_valid) seen_gap = 1'b1;
      received++;
    end
  end

  // edges of the gated datapath clock
  int datapath_edges = 0;
  int edges;

  always @(posedge dut.clk_datapath) datapath_edges++;

  // helpers
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic tx_cycles(input int count);
    repeat (count) @(posedge clk_tx);
  endtask

  task automatic clear_counts();
    done_count     = 0;
    late_count     = 0;
    underrun_count = 0;
    aborted_count  = 0;
    queued_count   = 0;
    slack_count    = 0;
    received       = 0;
    seen_gap       = 1'b0;
    rd_before_ready = 0;
  endtask

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s", test_name, message);
    $finish;
  endtask

  task automatic start_response(input int lead_samples);
    @(posedge clk_core);
    #0.1;
    release_count  = tx_sample_count + lead_samples;
    expected_first = release_count + pin_latency;
    cfo            = cfo_value[15:0];
    release_valid  = 1'b1;
    @(posedge clk_core);
    #0.1;
    release_valid = 1'b0;
  endtask

  task automatic abort_response();
    @(posedge clk_core);
    #0.1;
    ppdu_abort = 1'b1;
    @(posedge clk_core);
    #0.1;
    ppdu_abort = 1'b0;
  endtask

  task automatic wait_event(input string name, input int limit_ns);
    int waited;
    waited = 0;
    while ((done_count + late_count + underrun_count + aborted_count) == 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit_ns) fail({"no outcome while waiting for ", name});
    end
  endtask

  // complete response, every sample and the first count checked
  task automatic full_response(input string name);
    clear_counts();
    for (int set = 0; set < set_count; set++) ready_delay[set] = 0;
    checking = 1'b1;
    start_response(lead_samples);
    // the tail of an interrupted response must stop well before this one is due
    tx_cycles(8);
    if (tx_valid) fail({name, ": tx_valid high before the release"});
    received = 0;
    errors   = 0;
    seen_gap = 1'b0;
    wait_event(name, sample_count_expected * 13 + 10000);
    core_cycles(40);
    if (done_count != 1 || late_count != 0 || underrun_count != 0 || aborted_count != 0) begin
      fail($sformatf("%s: done %0d late %0d underrun %0d aborted %0d", name, done_count, late_count,
                     underrun_count, aborted_count));
    end
    if (received != sample_count_expected) fail($sformatf("%s: %0d of %0d samples", name, received,
                                                          sample_count_expected));
    if (errors != 0) fail($sformatf("%s: %0d sample errors", name, errors));
    if (seen_gap) fail({name, ": gap in tx_valid"});
    if (queued_count != 1) fail({name, ": first_queued count"});
    if (slack_count != 1) fail({name, ": perf_slack_valid count"});
    if (rd_before_ready != 0) fail({name, ": read with no set ready"});
    $display("%s: %0d samples, first at count %08h", name, received, first_count);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "build/output/cases/normal";
    if (!$value$plusargs("test=%s", test_name)) test_name = "normal";
    if (!$value$plusargs("sets=%d", set_count)) set_count = 1;
    if (!$value$plusargs("samples=%d", sample_count_expected)) sample_count_expected = 0;
    if (!$value$plusargs("cfo=%d", cfo_value)) cfo_value = 0;
    if (!$value$plusargs("count_start=%h", count_start)) count_start = 32'h1000_0000;
    if (!$value$plusargs("lead=%d", lead_samples)) lead_samples = 300;
    if (!$value$plusargs("pin_latency=%d", pin_latency)) fail("no +pin_latency");
    $readmemh({case_dir, "/words.hex"}, set_words);
    $readmemh({case_dir, "/tags.hex"}, set_tags);
    $readmemh({case_dir, "/expected.hex"}, expected);
    tx_sample_count = count_start;
    errors          = 0;
    checking        = 1'b0;
    clear_counts();

    core_cycles(5);
    rst_core_pin_n = 1'b1;
    tx_cycles(4);
    rst_tx_pin_n = 1'b1;
    tx_cycles(12);

    case (test_name)
      "normal": begin
        full_response("first response");
        full_response("second response");
      end

      "late_arrival": begin
        clear_counts();
        checking = 1'b0;
        start_response(-3);
        wait_event("late drop", 2000);
        core_cycles(200);
        if (late_count != 1 || done_count != 0 || received != 0) begin
          fail($sformatf("late %0d done %0d samples %0d", late_count, done_count, received));
        end
        if (slack_count != 0) fail("perf_slack_valid with a late drop");
        abort_response();
        full_response("after late drop");
      end

      "late_queue": begin
        clear_counts();
        checking = 1'b0;
        ready_delay[0] = 4000;
        start_response(200);
        wait_event("late drop", 6000);
        core_cycles(5000);
        if (late_count != 1 || received != 0 || queued_count > 1) begin
          fail($sformatf("late %0d samples %0d", late_count, received));
        end
        if (slack_count != 0) fail("perf_slack_valid with a late drop");
        abort_response();
        full_response("after late drop");
      end

      "underrun": begin
        clear_counts();
        checking = 1'b1;
        for (int set = 0; set < set_count; set++) ready_delay[set] = 0;
        ready_delay[1] = 30000;
        start_response(100);
        wait_event("underrun", 40000);
        core_cycles(200);
        if (underrun_count != 1 || done_count != 0) fail("no single underrun");
        if (errors != 0) fail("sample errors before the underrun");
        if (seen_gap) fail("samples after the underrun");
        if (received < 320 || received >= sample_count_expected) fail($sformatf("%0d samples", received));
        if (tx_valid) fail("tx_valid after underrun");
        $display("underrun after %0d samples", received);
        abort_response();
        full_response("after underrun");
      end

      "core_reset": begin
        // a 3 ns core reset at several offsets into a clk_tx cycle, mid-response
        for (int offset = 0; offset < 5; offset++) begin
          clear_counts();
          checking = 1'b1;
          for (int set = 0; set < set_count; set++) ready_delay[set] = 0;
          start_response(100);
          tx_cycles(150);
          #(offset * 2.5 + 0.3);
          rst_core_pin_n = 1'b0;
          #3.0;
          rst_core_pin_n = 1'b1;
          stub_clear = 1'b1;
          if (errors != 0) fail($sformatf("offset %0d: sample errors before the reset", offset));
          if (received < 10) fail($sformatf("offset %0d: reset came before the response started", offset));
          // first release in the first cycle after the reset synchronizer lets go
          @(posedge rst_core_n);
          stub_clear = 1'b0;
          full_response($sformatf("after core reset at offset %0d", offset));
        end
      end

      "tx_reset": begin
        for (int offset = 0; offset < 3; offset++) begin
          clear_counts();
          checking = 1'b1;
          for (int set = 0; set < set_count; set++) ready_delay[set] = 0;
          start_response(100);
          tx_cycles(200);
          #(offset * 4.0 + 1.1);
          rst_tx_pin_n = 1'b0;
          #0.01;
          if (tx_valid) fail("tx_valid did not fall with the tx reset");
          wait_event("abort", 2000);
          if (aborted_count != 1 || done_count != 0) fail("no single abort report");
          abort_response();
          tx_cycles(3);
          rst_tx_pin_n = 1'b1;
          // first release in the first core cycle after the tx reset synchronizer lets go
          @(posedge rst_tx_n);
          full_response($sformatf("after tx reset at offset %0d", offset));
        end
      end

      "reset_in_flush": begin
        // a core reset while the flush after an abort is waiting for the tx side to come up
        for (int offset = 0; offset < 9; offset++) begin
          clear_counts();
          checking = 1'b1;
          for (int set = 0; set < set_count; set++) ready_delay[set] = 0;
          start_response(100);
          tx_cycles(20);
          abort_response();
          wait (dut.link == 1);
          #(offset * 1.5 + 0.1);
          rst_core_pin_n = 1'b0;
          #3.0;
          rst_core_pin_n = 1'b1;
          @(posedge rst_core_n);
          full_response($sformatf("after core reset in flush at offset %0d", offset));
        end
      end

      "abort": begin
        clear_counts();
        checking = 1'b1;
        for (int set = 0; set < set_count; set++) ready_delay[set] = 0;
        start_response(100);
        tx_cycles(250);

        // Abort in the cycle after a read, with samples in the pipeline. The flush drops
        // them, so the datapath clock must stop.
        do @(posedge clk_core); while (!rd_en);
        abort_response();
        edges = datapath_edges;
        core_cycles(60);
        if (datapath_edges != edges) fail($sformatf("%0d datapath clock edges during the flush",
                                                    datapath_edges - edges));
        tx_cycles(8);
        if (tx_valid) fail("tx_valid after ppdu_abort");
        if (done_count + late_count + underrun_count + aborted_count != 0) fail("report after ppdu_abort");
        full_response("after abort");
      end

      default: fail("unknown test");
    endcase

    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
