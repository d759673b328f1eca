// VAMOS paired-user uplink detector for eight GSM carriers.
module camas_mud (
  // CLOCKS AND RESETS
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        clk_rx,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        rst_rx_n,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // SAMPLES (clk_rx)
  input  logic [31:0] rx_data,
  input  logic [2:0]  rx_carrier,
  input  logic        rx_burst_start,
  input  logic        rx_valid,

  // SOFT BITS (clk_core)
  output logic [39:0] sb_data,
  output logic        sb_valid,
  input  logic        sb_ready,

  // AXI4-LITE (clk_cfg)
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  output logic [1:0]  cfg_bresp,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  input  logic [11:0] cfg_araddr,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic        cfg_irq
);

  import camas_pkg::*;

  // CLOCK ROOTS
  logic core_clk;
  logic cfg_clk;
  logic rx_clk;

  clock_mux u_clkmux_core (
    .clk0    (clk_core),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  clock_mux u_clkmux_cfg (
    .clk0    (clk_cfg),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (cfg_clk)
  );

  clock_mux u_clkmux_rx (
    .clk0    (clk_rx),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (rx_clk)
  );

  // RESETS
  logic core_rst_n;
  logic cfg_rst_n;
  logic rx_rst_n;

  reset_sync u_rstsync_core (
    .clk       (core_clk),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_rstsync_cfg (
    .clk       (cfg_clk),
    .rst_n_in  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_n)
  );

  reset_sync u_rstsync_rx (
    .clk       (rx_clk),
    .rst_n_in  (rst_rx_n),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_n)
  );

  // RESETS SEEN ACROSS DOMAINS
  logic rx_running_core;
  logic cfg_running_core;
  logic core_running_cfg;
  logic rx_running_cfg;
  logic core_running_rx;

  sync_2ff u_sync_rx_core (
    .clk (core_clk),
    .d   (rx_rst_n),
    .q   (rx_running_core)
  );

  sync_2ff u_sync_cfg_core (
    .clk (core_clk),
    .d   (cfg_rst_n),
    .q   (cfg_running_core)
  );

  sync_2ff u_sync_core_cfg (
    .clk (cfg_clk),
    .d   (core_rst_n),
    .q   (core_running_cfg)
  );

  sync_2ff u_sync_rx_cfg (
    .clk (cfg_clk),
    .d   (rx_rst_n),
    .q   (rx_running_cfg)
  );

  sync_2ff u_sync_core_rx (
    .clk (rx_clk),
    .d   (core_rst_n),
    .q   (core_running_rx)
  );

  // CLOCK GATES
  logic est_clock_en;
  logic est_enable;
  logic trellis_clock_en;
  logic est_clk;
  logic trellis_clk;

  // Both gates stay open while the core is in reset so that the synchronous reset reaches the gated flops.
  assign est_enable = est_clock_en | ~core_rst_n;

  clock_gate u_cg_estimator (
    .clk         (core_clk),
    .enable      (est_enable),
    .test_enable (scan_en),
    .gclk        (est_clk)
  );

  clock_gate u_cg_trellis (
    .clk         (core_clk),
    .enable      (trellis_clock_en | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (trellis_clk)
  );

  // CONFIGURATION
  logic [7:0]   carrier_enable;
  logic [1:0]   reestimate_passes;
  logic [2:0]   soft_gain;
  logic [3:0]   table_enable;
  logic [47:0]  carrier_cfg;
  logic [3:0]   table_in_use;
  logic         burst_running;
  logic [63:0]  drop_count;
  logic [23:0]  drop_reason;
  logic [127:0] record_count;
  logic [16:0]  irq_status;
  logic [16:0]  irq_clear;
  logic [7:0]   drop_clear;
  logic         coef_cs;
  logic         coef_we;
  logic [3:0]   coef_wmask;
  logic [8:0]   coef_addr;
  logic [31:0]  coef_wdata;
  logic [31:0]  coef_rdata;

  cfg_regs u_cfg_regs (
    .clk               (cfg_clk),
    .rst_n             (cfg_rst_n),
    .cfg_awaddr        (cfg_awaddr),
    .cfg_awvalid       (cfg_awvalid),
    .cfg_awready       (cfg_awready),
    .cfg_wdata         (cfg_wdata),
    .cfg_wstrb         (cfg_wstrb),
    .cfg_wvalid        (cfg_wvalid),
    .cfg_wready        (cfg_wready),
    .cfg_bresp         (cfg_bresp),
    .cfg_bvalid        (cfg_bvalid),
    .cfg_bready        (cfg_bready),
    .cfg_araddr        (cfg_araddr),
    .cfg_arvalid       (cfg_arvalid),
    .cfg_arready       (cfg_arready),
    .cfg_rdata         (cfg_rdata),
    .cfg_rresp         (cfg_rresp),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rready        (cfg_rready),
    .cfg_irq           (cfg_irq),
    .coef_cs           (coef_cs),
    .coef_we           (coef_we),
    .coef_wmask        (coef_wmask),
    .coef_addr         (coef_addr),
    .coef_wdata        (coef_wdata),
    .coef_rdata        (coef_rdata),
    .carrier_enable    (carrier_enable),
    .reestimate_passes (reestimate_passes),
    .soft_gain         (soft_gain),
    .table_enable      (table_enable),
    .carrier_cfg       (carrier_cfg),
    .table_in_use      (table_in_use),
    .burst_running     (burst_running),
    .drop_count        (drop_count),
    .drop_reason       (drop_reason),
    .record_count      (record_count),
    .irq_status        (irq_status),
    .irq_clear         (irq_clear),
    .drop_clear        (drop_clear),
    .core_in_reset_cfg (~core_running_cfg),
    .rx_in_reset_cfg   (~rx_running_cfg)
  );

  // SAMPLE PATH
  logic        fifo_rd_en;
  logic        fifo_rd_valid;
  logic [35:0] fifo_rd_entry;
  logic        fifo_overflow;
  logic        sample_wr_en;
  logic [2:0]  sample_wr_carrier;
  logic [7:0]  sample_wr_index;
  logic [31:0] sample_wr_data;
  logic        win_done;
  logic [2:0]  win_carrier;
  logic [7:0]  win_base;
  logic        win_lost;
  logic [63:0] carrier_wp;

  rx_front u_rx_front (
    .clk_rx           (rx_clk),
    .rst_rx_n         (rx_rst_n),
    .core_in_reset_rx (~core_running_rx),
    .rx_data          (rx_data),
    .rx_carrier       (rx_carrier),
    .rx_burst_start   (rx_burst_start),
    .rx_valid         (rx_valid),
    .clk_core         (core_clk),
    .rst_core_n       (core_rst_n),
    .rx_in_reset_core (~rx_running_core),
    .rd_en            (fifo_rd_en),
    .rd_valid         (fifo_rd_valid),
    .rd_entry         (fifo_rd_entry),
    .overflow         (fifo_overflow)
  );

  ingest u_ingest (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .rd_en          (fifo_rd_en),
    .rd_valid       (fifo_rd_valid),
    .rd_entry       (fifo_rd_entry),
    .overflow       (fifo_overflow),
    .carrier_enable (carrier_enable),
    .rx_reset_seen  (~rx_running_core),
    .wr_en          (sample_wr_en),
    .wr_carrier     (sample_wr_carrier),
    .wr_index       (sample_wr_index),
    .wr_data        (sample_wr_data),
    .win_done       (win_done),
    .win_carrier    (win_carrier),
    .win_base       (win_base),
    .win_lost       (win_lost),
    .carrier_wp     (carrier_wp)
  );

  // MEMORIES
  logic        est_sample_rd_en;
  logic [7:0]  est_sample_rd_index;
  logic        cancel_rd_en;
  logic [7:0]  cancel_rd_index;
  logic [31:0] sample_rd_data;
  logic [2:0]  burst_carrier;
  logic        coef_rd_en;
  logic [8:0]  coef_rd_addr;
  logic [31:0] coef_rd_data;
  logic        residual_wr_en;
  logic [7:0]  residual_wr_index;
  logic [31:0] residual_wr_data;
  logic        residual_rd_en;
  logic [7:0]  residual_rd_index;
  logic [31:0] residual_rd_data;

  sample_store u_sample_store (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .wr_en      (sample_wr_en),
    .wr_carrier (sample_wr_carrier),
    .wr_index   (sample_wr_index),
    .wr_data    (sample_wr_data),
    .rd0_en     (est_sample_rd_en),
    .rd0_index  (est_sample_rd_index),
    .rd1_en     (cancel_rd_en),
    .rd1_index  (cancel_rd_index),
    .rd_carrier (burst_carrier),
    .rd_data    (sample_rd_data)
  );

  coef_store u_coef_store (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .cs        (coef_cs),
    .we        (coef_we),
    .wmask     (coef_wmask),
    .addr      (coef_addr),
    .wdata     (coef_wdata),
    .rdata     (coef_rdata),
    .rd_en     (coef_rd_en),
    .rd_addr   (coef_rd_addr),
    .rd_data   (coef_rd_data)
  );

  residual_store u_residual_store (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .wr_en     (residual_wr_en),
    .wr_index  (residual_wr_index),
    .wr_data   (residual_wr_data),
    .rd_en     (residual_rd_en),
    .rd_index  (residual_rd_index),
    .rd_data   (residual_rd_data)
  );

  // ESTIMATION
  logic         cmd_valid;
  logic [1:0]   cmd_op;
  logic         cmd_user;
  logic         cmd_source;
  logic         cmd_done;
  logic [7:0]   burst_base;
  logic [1:0]   burst_table;
  logic [1:0]   burst_offset0;
  logic [1:0]   burst_offset1;
  logic [2:0]   burst_gain;
  logic         strong_user;
  logic         fallback;
  logic [5:0]   noise_exp;
  logic [319:0] taps;
  logic [127:0] ss_bus;
  logic [11:0]  soft_shift;
  logic [147:0] dec0;
  logic [147:0] dec1;
  logic         mf_valid;
  logic [15:0]  mf_z;

  estimator u_estimator (
    .clk               (est_clk),
    .rst_n             (core_rst_n),
    .core_clk          (core_clk),
    .clock_en          (est_enable),
    .scan_en           (scan_en),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_user          (cmd_user),
    .cmd_source        (cmd_source),
    .cmd_done          (cmd_done),
    .burst_base        (burst_base),
    .burst_table       (burst_table),
    .burst_offset0     (burst_offset0),
    .burst_offset1     (burst_offset1),
    .burst_gain        (burst_gain),
    .strong_user       (strong_user),
    .fallback          (fallback),
    .noise_exp         (noise_exp),
    .taps              (taps),
    .ss_bus            (ss_bus),
    .soft_shift        (soft_shift),
    .sample_rd_en      (est_sample_rd_en),
    .sample_rd_index   (est_sample_rd_index),
    .sample_rd_data    (sample_rd_data),
    .coef_rd_en        (coef_rd_en),
    .coef_rd_addr      (coef_rd_addr),
    .coef_rd_data      (coef_rd_data),
    .residual_rd_en    (residual_rd_en),
    .residual_rd_index (residual_rd_index),
    .residual_rd_data  (residual_rd_data),
    .dec0              (dec0),
    .dec1              (dec1),
    .mf_valid          (mf_valid),
    .mf_z              (mf_z)
  );

  // DETECTION
  logic        det_start;
  logic        det_user;
  logic        det_emit;
  logic [63:0] det_ss;
  logic [5:0]  det_shift;
  logic        det_done;
  logic        tb_valid;
  logic [7:0]  tb_index;
  logic        tb_bit;
  logic        soft_valid;
  logic        soft_user;
  logic [6:0]  soft_index;
  logic [7:0]  soft_value;
  logic        cancel_start;
  logic        cancel_done;

  trellis u_trellis (
    .clk        (trellis_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .det_start  (det_start),
    .det_user   (det_user),
    .det_emit   (det_emit),
    .det_ss     (det_ss),
    .det_shift  (det_shift),
    .det_done   (det_done),
    .mf_valid   (mf_valid),
    .mf_z       (mf_z),
    .tb_valid   (tb_valid),
    .tb_index   (tb_index),
    .tb_bit     (tb_bit),
    .soft_valid (soft_valid),
    .soft_user  (soft_user),
    .soft_index (soft_index),
    .soft_value (soft_value)
  );

  decision_store u_decision_store (
    .clk      (core_clk),
    .tb_valid (tb_valid),
    .tb_index (tb_index),
    .tb_bit   (tb_bit),
    .user     (det_user),
    .dec0     (dec0),
    .dec1     (dec1)
  );

  cancel u_cancel (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .start       (cancel_start),
    .done        (cancel_done),
    .strong_user (strong_user),
    .base        (burst_base),
    .offset0     (burst_offset0),
    .offset1     (burst_offset1),
    .taps        (taps),
    .dec0        (dec0),
    .dec1        (dec1),
    .rd_en       (cancel_rd_en),
    .rd_index    (cancel_rd_index),
    .rd_data     (sample_rd_data),
    .wr_en       (residual_wr_en),
    .wr_index    (residual_wr_index),
    .wr_data     (residual_wr_data)
  );

  // CONTROL AND RECORDS
  logic       rec_open;
  logic       rec_close;
  logic [7:0] rec_seq;
  logic       rec_strong;
  logic [1:0] rec_passes;
  logic       rec_fallback;
  logic [5:0] rec_noise;
  logic       drop_valid;
  logic [2:0] drop_carrier;
  logic [2:0] drop_cause;
  logic [7:0] drop_merged;
  logic [7:0] drop_seq;
  logic [8:0] free_words;
  logic       sent_valid;
  logic [2:0] sent_carrier;

  sequencer u_sequencer (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .win_done          (win_done),
    .win_carrier       (win_carrier),
    .win_base          (win_base),
    .win_lost          (win_lost),
    .carrier_wp        (carrier_wp),
    .cfg_passes        (reestimate_passes),
    .cfg_gain          (soft_gain),
    .cfg_table_enable  (table_enable),
    .cfg_carrier       (carrier_cfg),
    .cfg_in_reset      (~cfg_running_core),
    .table_in_use      (table_in_use),
    .burst_running     (burst_running),
    .stat_drop_count   (drop_count),
    .stat_drop_reason  (drop_reason),
    .stat_record_count (record_count),
    .stat_events       (irq_status),
    .event_clear       (irq_clear),
    .drop_count_clear  (drop_clear),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_user          (cmd_user),
    .cmd_source        (cmd_source),
    .cmd_done          (cmd_done),
    .burst_carrier     (burst_carrier),
    .burst_base        (burst_base),
    .burst_table       (burst_table),
    .burst_offset0     (burst_offset0),
    .burst_offset1     (burst_offset1),
    .burst_gain        (burst_gain),
    .strong_user       (strong_user),
    .fallback          (fallback),
    .noise_exp         (noise_exp),
    .ss_bus            (ss_bus),
    .soft_shift        (soft_shift),
    .det_start         (det_start),
    .det_user          (det_user),
    .det_emit          (det_emit),
    .det_ss            (det_ss),
    .det_shift         (det_shift),
    .det_done          (det_done),
    .tb_valid          (tb_valid),
    .cancel_start      (cancel_start),
    .cancel_done       (cancel_done),
    .rec_open          (rec_open),
    .rec_close         (rec_close),
    .rec_seq           (rec_seq),
    .rec_strong        (rec_strong),
    .rec_passes        (rec_passes),
    .rec_fallback      (rec_fallback),
    .rec_noise         (rec_noise),
    .drop_valid        (drop_valid),
    .drop_carrier      (drop_carrier),
    .drop_reason       (drop_cause),
    .drop_merged       (drop_merged),
    .drop_seq          (drop_seq),
    .free_words        (free_words),
    .sent_valid        (sent_valid),
    .sent_carrier      (sent_carrier),
    .est_clock_en      (est_clock_en),
    .trellis_clock_en  (trellis_clock_en)
  );

  formatter u_formatter (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .rec_open     (rec_open),
    .rec_close    (rec_close),
    .rec_carrier  (burst_carrier),
    .rec_seq      (rec_seq),
    .rec_strong   (rec_strong),
    .rec_passes   (rec_passes),
    .rec_fallback (rec_fallback),
    .rec_noise    (rec_noise),
    .drop_valid   (drop_valid),
    .drop_carrier (drop_carrier),
    .drop_reason  (drop_cause),
    .drop_merged  (drop_merged),
    .drop_seq     (drop_seq),
    .free_words   (free_words),
    .sent_valid   (sent_valid),
    .sent_carrier (sent_carrier),
    .soft_valid   (soft_valid),
    .soft_user    (soft_user),
    .soft_index   (soft_index),
    .soft_value   (soft_value),
    .sb_data      (sb_data),
    .sb_valid     (sb_valid),
    .sb_ready     (sb_ready)
  );

  // SCAN
  // The chains are stitched in the layout, so the RTL leaves them open.
  assign scan_out = '0;

endmodule
