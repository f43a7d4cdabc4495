// Nukus-ULS trigger-based uplink sequencer, top level
module nukus_uls
  import uls_pkg::*;
(
  // clocks and resets
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        clk_mac,
  input  logic        clk_tx,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        rst_mac_n,
  input  logic        rst_tx_n,

  // MAC stream, west
  input  logic [63:0] mac_tdata,
  input  logic [7:0]  mac_tkeep,
  input  logic        mac_tlast,
  input  logic        mac_tvalid,
  output logic        mac_tready,
  output logic        mac_req_valid,
  input  logic        mac_req_ready,
  output logic [22:0] mac_req_bytes,
  output logic        mac_status_valid,
  output logic [7:0]  mac_status,

  // AXI4-Lite, north
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [11:0] cfg_araddr,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_irq,

  // RF, east
  output logic [11:0] tx_i,
  output logic [11:0] tx_q,
  output logic        tx_valid,
  input  logic [31:0] tx_sample_count,

  // scan, south
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        scan_en,
  input  logic        scan_mode
);

  // Chains are stitched after synthesis, so the RTL only reserves the ports.
  assign scan_out = '0;

  // domain resets
  logic rst_core_sync_n;
  logic rst_cfg_sync_n;
  logic rst_mac_sync_n;
  logic rst_tx_sync_n;

  uls_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_sync_n)
  );

  uls_reset_sync u_reset_cfg (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_cfg_sync_n)
  );

  uls_reset_sync u_reset_mac (
    .clk       (clk_mac),
    .rst_in_n  (rst_mac_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_mac_sync_n)
  );

  uls_reset_sync u_reset_tx (
    .clk       (clk_tx),
    .rst_in_n  (rst_tx_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_tx_sync_n)
  );

  // MAC stream into the core
  logic [63:0] rx_data;
  logic [7:0]  rx_keep;
  logic        rx_last;
  logic        rx_psdu;
  logic        rx_valid;
  logic        rx_ready;
  logic        psdu_req_valid;
  logic [22:0] psdu_req_bytes;
  logic        psdu_req_busy;
  logic        status_valid;
  logic [7:0]  status_code;
  logic        mac_flush;

  // static configuration
  logic        cfg_enable;
  logic [11:0] cfg_aid;
  logic [15:0] cfg_sifs_samples;
  logic [15:0] cfg_tx_latency;
  logic [6:0]  cfg_he_base;
  logic [6:0]  cfg_eht_base;
  logic [5:0]  cfg_bss_color;
  logic [10:0] cfg_scrambler_seed;
  logic [15:0] cfg_tx_gain;

  // events and performance figures
  logic        evt_trigger;
  logic        evt_reject;
  logic        evt_response;
  logic        evt_late;
  logic        evt_underrun;
  logic        evt_abort;
  logic        evt_unsupported;
  logic [15:0] perf_transform_cycles;
  logic        perf_transform_valid;
  logic [15:0] perf_fill_cycles;
  logic        perf_fill_valid;
  logic [15:0] perf_turnaround_cycles;
  logic        perf_turnaround_valid;
  logic [15:0] perf_slack_cycles;
  logic        perf_slack_valid;
  logic [7:0]  status_tx_power;

  // table windows
  logic        desc_req;
  logic        desc_we;
  logic [6:0]  desc_addr;
  logic [63:0] desc_wdata;
  logic        desc_ack;
  logic [63:0] desc_rdata;
  logic        twd_req;
  logic        twd_we;
  logic [7:0]  twd_addr;
  logic [31:0] twd_wdata;
  logic        twd_ack;
  logic [31:0] twd_rdata;

  // trigger
  logic        trig_valid;
  trig_info_t  trig_info;
  logic        trig_reject;
  logic [3:0]  reject_code;
  logic        trig_last_word;
  logic        payload_open;
  logic        drain_req;

  // payload
  logic [63:0] psdu_data;
  logic [7:0]  psdu_keep;
  logic        psdu_last;
  logic        psdu_valid;
  logic        psdu_ready;

  // response control
  ppdu_t       ppdu;
  logic        ppdu_start;
  logic        ppdu_abort;
  logic        job_valid;
  logic        job_ready;
  job_t        job;
  logic        sig_valid;
  logic        sig_ready;
  logic [51:0] sig_bits;
  logic        release_valid;
  logic [31:0] release_count;
  logic [15:0] release_cfo;
  logic        tx_done;
  logic        tx_late;
  logic        tx_underrun;
  logic        tx_aborted;
  logic        first_queued;

  // coded bits
  logic        cb_valid;
  logic        cb_ready;
  logic [11:0] cb_bits;

  // symbol sets
  logic              fill_ready;
  logic [3:0]        fill_we;
  logic [3:0][9:0]   fill_addr;
  logic [3:0][31:0]  fill_data;
  logic              fill_done;
  set_tag_t          fill_tag;
  logic              ro_valid;
  set_tag_t          ro_tag;
  logic              ro_done;
  logic              rd_en;
  logic [9:0]        rd_index;
  logic [31:0]       rd_data;

  uls_mac_if u_mac_if (
    .clk_mac          (clk_mac),
    .clk_core         (clk_core),
    .rst_mac_n        (rst_mac_sync_n),
    .rst_core_n       (rst_core_sync_n),
    .rst_mac_pin_n    (rst_mac_n),
    .rst_core_pin_n   (rst_core_n),
    .mac_tdata        (mac_tdata),
    .mac_tkeep        (mac_tkeep),
    .mac_tlast        (mac_tlast),
    .mac_tvalid       (mac_tvalid),
    .mac_tready       (mac_tready),
    .mac_req_valid    (mac_req_valid),
    .mac_req_ready    (mac_req_ready),
    .mac_req_bytes    (mac_req_bytes),
    .mac_status_valid (mac_status_valid),
    .mac_status       (mac_status),
    .rx_data          (rx_data),
    .rx_keep          (rx_keep),
    .rx_last          (rx_last),
    .rx_psdu          (rx_psdu),
    .rx_valid         (rx_valid),
    .rx_ready         (rx_ready),
    .psdu_req_valid   (psdu_req_valid),
    .psdu_req_bytes   (psdu_req_bytes),
    .psdu_req_busy    (psdu_req_busy),
    .status_valid     (status_valid),
    .status_code      (status_code),
    .mac_flush        (mac_flush)
  );

  uls_trigger_parser u_parser (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .rx_data        (rx_data),
    .rx_keep        (rx_keep),
    .rx_last        (rx_last),
    .rx_psdu        (rx_psdu),
    .rx_valid       (rx_valid),
    .rx_ready       (rx_ready),
    .cfg_aid        (cfg_aid),
    .cfg_enable     (cfg_enable),
    .trig_valid     (trig_valid),
    .trig_info      (trig_info),
    .trig_reject    (trig_reject),
    .reject_code    (reject_code),
    .trig_last_word (trig_last_word),
    .payload_open   (payload_open),
    .drain_req      (drain_req),
    .mac_flush      (mac_flush),
    .psdu_data      (psdu_data),
    .psdu_keep      (psdu_keep),
    .psdu_last      (psdu_last),
    .psdu_valid     (psdu_valid),
    .psdu_ready     (psdu_ready)
  );

  uls_regs u_regs (
    .clk_cfg                (clk_cfg),
    .clk_core               (clk_core),
    .rst_cfg_n              (rst_cfg_sync_n),
    .rst_core_n             (rst_core_sync_n),
    .rst_cfg_pin_n          (rst_cfg_n),
    .cfg_awvalid            (cfg_awvalid),
    .cfg_awready            (cfg_awready),
    .cfg_awaddr             (cfg_awaddr),
    .cfg_wvalid             (cfg_wvalid),
    .cfg_wready             (cfg_wready),
    .cfg_wdata              (cfg_wdata),
    .cfg_wstrb              (cfg_wstrb),
    .cfg_bvalid             (cfg_bvalid),
    .cfg_bready             (cfg_bready),
    .cfg_bresp              (cfg_bresp),
    .cfg_arvalid            (cfg_arvalid),
    .cfg_arready            (cfg_arready),
    .cfg_araddr             (cfg_araddr),
    .cfg_rvalid             (cfg_rvalid),
    .cfg_rready             (cfg_rready),
    .cfg_rdata              (cfg_rdata),
    .cfg_rresp              (cfg_rresp),
    .cfg_irq                (cfg_irq),
    .cfg_enable             (cfg_enable),
    .cfg_aid                (cfg_aid),
    .cfg_sifs_samples       (cfg_sifs_samples),
    .cfg_tx_latency         (cfg_tx_latency),
    .cfg_he_base            (cfg_he_base),
    .cfg_eht_base           (cfg_eht_base),
    .cfg_bss_color          (cfg_bss_color),
    .cfg_scrambler_seed     (cfg_scrambler_seed),
    .cfg_tx_gain            (cfg_tx_gain),
    .evt_trigger            (evt_trigger),
    .evt_reject             (evt_reject),
    .evt_response           (evt_response),
    .evt_late               (evt_late),
    .evt_underrun           (evt_underrun),
    .evt_abort              (evt_abort),
    .evt_unsupported        (evt_unsupported),
    .perf_transform_cycles  (perf_transform_cycles),
    .perf_transform_valid   (perf_transform_valid),
    .perf_fill_cycles       (perf_fill_cycles),
    .perf_fill_valid        (perf_fill_valid),
    .perf_turnaround_cycles (perf_turnaround_cycles),
    .perf_turnaround_valid  (perf_turnaround_valid),
    .perf_slack_cycles      (perf_slack_cycles),
    .perf_slack_valid       (perf_slack_valid),
    .status_tx_power        (status_tx_power),
    .desc_req               (desc_req),
    .desc_we                (desc_we),
    .desc_addr              (desc_addr),
    .desc_wdata             (desc_wdata),
    .desc_ack               (desc_ack),
    .desc_rdata             (desc_rdata),
    .twd_req                (twd_req),
    .twd_we                 (twd_we),
    .twd_addr               (twd_addr),
    .twd_wdata              (twd_wdata),
    .twd_ack                (twd_ack),
    .twd_rdata              (twd_rdata)
  );

  uls_sequencer u_sequencer (
    .clk                    (clk_core),
    .rst_n                  (rst_core_sync_n),
    .trig_valid             (trig_valid),
    .trig_info              (trig_info),
    .trig_reject            (trig_reject),
    .reject_code            (reject_code),
    .trig_last_word         (trig_last_word),
    .cfg_enable             (cfg_enable),
    .cfg_sifs_samples       (cfg_sifs_samples),
    .cfg_tx_latency         (cfg_tx_latency),
    .cfg_he_base            (cfg_he_base),
    .cfg_eht_base           (cfg_eht_base),
    .cfg_bss_color          (cfg_bss_color),
    .cfg_scrambler_seed     (cfg_scrambler_seed),
    .cfg_tx_gain            (cfg_tx_gain),
    .ppdu                   (ppdu),
    .ppdu_start             (ppdu_start),
    .ppdu_abort             (ppdu_abort),
    .job_valid              (job_valid),
    .job_ready              (job_ready),
    .job                    (job),
    .sig_valid              (sig_valid),
    .sig_ready              (sig_ready),
    .sig_bits               (sig_bits),
    .psdu_req_valid         (psdu_req_valid),
    .psdu_req_bytes         (psdu_req_bytes),
    .psdu_req_busy          (psdu_req_busy),
    .payload_open           (payload_open),
    .drain_req              (drain_req),
    .mac_flush              (mac_flush),
    .release_valid          (release_valid),
    .release_count          (release_count),
    .cfo                    (release_cfo),
    .tx_done                (tx_done),
    .tx_late                (tx_late),
    .tx_underrun            (tx_underrun),
    .tx_aborted             (tx_aborted),
    .first_queued           (first_queued),
    .status_valid           (status_valid),
    .status_code            (status_code),
    .evt_trigger            (evt_trigger),
    .evt_reject             (evt_reject),
    .evt_response           (evt_response),
    .evt_late               (evt_late),
    .evt_underrun           (evt_underrun),
    .evt_abort              (evt_abort),
    .evt_unsupported        (evt_unsupported),
    .perf_turnaround_cycles (perf_turnaround_cycles),
    .perf_turnaround_valid  (perf_turnaround_valid),
    .status_tx_power        (status_tx_power),
    .desc_req               (desc_req),
    .desc_we                (desc_we),
    .desc_addr              (desc_addr),
    .desc_wdata             (desc_wdata),
    .desc_ack               (desc_ack),
    .desc_rdata             (desc_rdata)
  );

  uls_ldpc_encoder u_ldpc (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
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

  uls_mapper u_mapper (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .ppdu             (ppdu),
    .ppdu_start       (ppdu_start),
    .ppdu_abort       (ppdu_abort),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job              (job),
    .sig_valid        (sig_valid),
    .sig_ready        (sig_ready),
    .sig_bits         (sig_bits),
    .cb_valid         (cb_valid),
    .cb_ready         (cb_ready),
    .cb_bits          (cb_bits),
    .fill_ready       (fill_ready),
    .fill_we          (fill_we),
    .fill_addr        (fill_addr),
    .fill_data        (fill_data),
    .fill_done        (fill_done),
    .fill_tag         (fill_tag),
    .perf_fill_cycles (perf_fill_cycles),
    .perf_fill_valid  (perf_fill_valid)
  );

  uls_ifft u_ifft (
    .clk                   (clk_core),
    .rst_n                 (rst_core_sync_n),
    .scan_en               (scan_en),
    .ppdu_abort            (ppdu_abort),
    .fill_ready            (fill_ready),
    .fill_we               (fill_we),
    .fill_addr             (fill_addr),
    .fill_data             (fill_data),
    .fill_done             (fill_done),
    .fill_tag              (fill_tag),
    .ro_valid              (ro_valid),
    .ro_tag                (ro_tag),
    .ro_done               (ro_done),
    .rd_en                 (rd_en),
    .rd_index              (rd_index),
    .rd_data               (rd_data),
    .twd_req               (twd_req),
    .twd_we                (twd_we),
    .twd_addr              (twd_addr),
    .twd_wdata             (twd_wdata),
    .twd_ack               (twd_ack),
    .twd_rdata             (twd_rdata),
    .perf_transform_cycles (perf_transform_cycles),
    .perf_transform_valid  (perf_transform_valid)
  );

  uls_output u_output (
    .clk_core          (clk_core),
    .clk_tx            (clk_tx),
    .rst_core_n        (rst_core_sync_n),
    .rst_tx_n          (rst_tx_sync_n),
    .rst_tx_pin_n      (rst_tx_n),
    .scan_en           (scan_en),
    .ro_valid          (ro_valid),
    .ro_tag            (ro_tag),
    .ro_done           (ro_done),
    .rd_en             (rd_en),
    .rd_index          (rd_index),
    .rd_data           (rd_data),
    .release_valid     (release_valid),
    .release_count     (release_count),
    .cfo               (release_cfo),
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

endmodule
