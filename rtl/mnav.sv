// Beitbridge-MNAV top

module mnav #(
  parameter int LAG_LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        echo_tvalid,
  input  logic [31:0] echo_tdata,
  input  logic [3:0]  echo_tuser,
  input  logic        echo_tlast,
  output logic        echo_tready,

  output logic        result_tvalid,
  output logic [31:0] result_tdata,
  output logic        result_tlast,
  input  logic        result_tready,

  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic fabric_rst_core_n;
  logic core_rst_fabric_n;

  mnav_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Stage the fabric reset on hclk
  // The core takes the fabric reset from an hclk register rather than the
  // port, because the port's 11 ns AHB input budget leaves too little of the
  // one-period crossing bound. Scan takes the port itself.
  logic fabric_rst_staged_n;
  logic fabric_rst_source_n;

  always_ff @(posedge hclk) begin
    fabric_rst_staged_n <= ahb_hresetn;
  end

  assign fabric_rst_source_n = test_mode ? ahb_hresetn : fabric_rst_staged_n;

  mnav_reset_sync u_fabric_reset_core_sync (
    .clk       (clk),
    .rst_n_in  (fabric_rst_source_n),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_core_n)
  );

  mnav_reset_sync u_core_reset_fabric_sync (
    .clk       (hclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_fabric_n)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Enable and configuration
  logic                enable_core;
  logic                abort;
  logic                ctrl_enable;
  logic                core_active;
  logic                core_in_reset;
  logic [15:0]         cfg_carrier;
  logic [15:0]         cfg_scale;
  logic [31:0]         cfg_floor;
  logic [5:0]          cfg_min_blocks;
  logic [5:0]          coef_index;
  logic [31:0]         coef_word;
  logic                coef_write;
  logic [5:0]          coef_address;
  logic [31:0]         coef_read_word;

  assign abort = !enable_core;

  // Capture
  logic        cap_we;
  logic [1:0]  cap_set;
  logic [1:0]  cap_bank;
  logic [8:0]  cap_addr;
  logic [2:0][31:0] cap_data;
  logic        ping_end;
  logic [1:0]  ping_status;
  logic [2:0]  ping_errors;
  logic [1:0]  role_p;
  logic [1:0]  role_t;
  logic        ping_done;

  echo_capture u_echo_capture (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .abort       (abort),
    .echo_tvalid (echo_tvalid),
    .echo_tdata  (echo_tdata),
    .echo_tuser  (echo_tuser),
    .echo_tlast  (echo_tlast),
    .echo_tready (echo_tready),
    .cap_we      (cap_we),
    .cap_set     (cap_set),
    .cap_bank    (cap_bank),
    .cap_addr    (cap_addr),
    .cap_data    (cap_data),
    .ping_end    (ping_end),
    .ping_status (ping_status),
    .ping_errors (ping_errors),
    .role_p      (role_p),
    .role_t      (role_t),
    .ping_done   (ping_done)
  );

  // Sequencer
  logic        ping_start;
  logic [1:0]  ping_start_status;
  logic [2:0]  ping_start_errors;
  logic [1:0]  read_set_p;
  logic [1:0]  read_set_t;
  logic        coarse_slot;
  logic        coarse_final;
  logic [1:0]  coarse_bank;
  logic        coarse_p_read;
  logic [8:0]  coarse_p_addr;
  logic        coarse_t_read;
  logic [8:0]  coarse_t_addr;
  logic [1:0]  fine_bank;
  logic        fine_p_read;
  logic [8:0]  fine_p_addr;
  logic        fine_t_read;
  logic [8:0]  fine_t_addr;
  logic        final_merge;
  logic signed [5:0] final_lag;
  logic        fine_ready;
  logic        fine_start;
  logic [5:0]  fine_block;

  block_sequencer #(
    .LAG_LANES (LAG_LANES)
  ) u_block_sequencer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .abort             (abort),
    .ping_end          (ping_end),
    .ping_status       (ping_status),
    .ping_errors       (ping_errors),
    .role_p            (role_p),
    .role_t            (role_t),
    .ping_done         (ping_done),
    .ping_start        (ping_start),
    .ping_start_status (ping_start_status),
    .ping_start_errors (ping_start_errors),
    .read_set_p        (read_set_p),
    .read_set_t        (read_set_t),
    .coarse_slot       (coarse_slot),
    .coarse_final      (coarse_final),
    .coarse_bank       (coarse_bank),
    .coarse_p_read     (coarse_p_read),
    .coarse_p_addr     (coarse_p_addr),
    .coarse_t_read     (coarse_t_read),
    .coarse_t_addr     (coarse_t_addr),
    .fine_bank         (fine_bank),
    .fine_p_read       (fine_p_read),
    .fine_p_addr       (fine_p_addr),
    .fine_t_read       (fine_t_read),
    .fine_t_addr       (fine_t_addr),
    .final_merge       (final_merge),
    .final_lag         (final_lag),
    .fine_ready        (fine_ready),
    .fine_start        (fine_start),
    .fine_block        (fine_block)
  );

  // Read network and memories
  logic [8:0]        sram_clk0;
  logic              sram_clk1;
  logic [8:0]        sram_csb0;
  logic [8:0]        sram_web0;
  logic [8:0]        sram_csb1;
  logic [8:0][8:0]   sram_addr0;
  logic [8:0][8:0]   sram_addr1;
  logic [8:0][31:0]  sram_din0;
  logic [8:0][31:0]  sram_dout0;
  logic [8:0][31:0]  sram_dout1;
  logic [31:0]       coarse_a;
  logic [31:0]       coarse_b;
  logic              coarse_sample_slot;
  logic              coarse_sample_valid;
  logic              coarse_sample_final;
  logic [31:0]       fine_a;
  logic [31:0]       fine_b;
  logic              fine_sample_valid;

  read_network u_read_network (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .abort               (abort),
    .cap_we              (cap_we),
    .cap_set             (cap_set),
    .cap_bank            (cap_bank),
    .cap_addr            (cap_addr),
    .cap_data            (cap_data),
    .read_set_p          (read_set_p),
    .read_set_t          (read_set_t),
    .coarse_slot         (coarse_slot),
    .coarse_final        (coarse_final),
    .coarse_bank         (coarse_bank),
    .coarse_p_read       (coarse_p_read),
    .coarse_p_addr       (coarse_p_addr),
    .coarse_t_read       (coarse_t_read),
    .coarse_t_addr       (coarse_t_addr),
    .fine_bank           (fine_bank),
    .fine_p_read         (fine_p_read),
    .fine_p_addr         (fine_p_addr),
    .fine_t_read         (fine_t_read),
    .fine_t_addr         (fine_t_addr),
    .sram_clk0           (sram_clk0),
    .sram_clk1           (sram_clk1),
    .sram_csb0           (sram_csb0),
    .sram_web0           (sram_web0),
    .sram_csb1           (sram_csb1),
    .sram_addr0          (sram_addr0),
    .sram_addr1          (sram_addr1),
    .sram_din0           (sram_din0),
    .sram_dout0          (sram_dout0),
    .sram_dout1          (sram_dout1),
    .coarse_a            (coarse_a),
    .coarse_b            (coarse_b),
    .coarse_sample_slot  (coarse_sample_slot),
    .coarse_sample_valid (coarse_sample_valid),
    .coarse_sample_final (coarse_sample_final),
    .fine_a              (fine_a),
    .fine_b              (fine_b),
    .fine_sample_valid   (fine_sample_valid)
  );

  // Nine SRAMs, macro index 3 x set + bank
  mnav_sram u_sram_s0_b0 (
    .clk0   (sram_clk0[0]),
    .csb0   (sram_csb0[0]),
    .web0   (sram_web0[0]),
    .wmask0 (4'hf),
    .addr0  (sram_addr0[0]),
    .din0   (sram_din0[0]),
    .dout0  (sram_dout0[0]),
    .clk1   (sram_clk1),
    .csb1   (sram_csb1[0]),
    .addr1  (sram_addr1[0]),
    .dout1  (sram_dout1[0])
  );

  mnav_sram u_sram_s0_b1 (
    .clk0   (sram_clk0[1]),
    .csb0   (sram_csb0[1]),
    .web0   (sram_web0[1]),
    .wmask0 (4'hf),
    .addr0  (sram_addr0[1]),
    .din0   (sram_din0[1]),
    .dout0  (sram_dout0[1]),
    .clk1   (sram_clk1),
    .csb1   (sram_csb1[1]),
    .addr1  (sram_addr1[1]),
    .dout1  (sram_dout1[1])
  );

  mnav_sram u_sram_s0_b2 (
    .clk0   (sram_clk0[2]),
    .csb0   (sram_csb0[2]),
    .web0   (sram_web0[2]),
    .wmask0 (4'hf),
    .addr0  (sram_addr0[2]),
    .din0   (sram_din0[2]),
    .dout0  (sram_dout0[2]),
    .clk1   (sram_clk1),
    .csb1   (sram_csb1[2]),
    .addr1  (sram_addr1[2]),
    .dout1  (sram_dout1[2])
  );

  mnav_sram u_sram_s1_b0 (
    .clk0   (sram_clk0[3]),
    .csb0   (sram_csb0[3]),
    .web0   (sram_web0[3]),
    .wmask0 (4'hf),
    .addr0  (sram_addr0[3]),
    .din0   (sram_din0[3]),
    .dout0  (sram_dout0[3]),
    .clk1   (sram_clk1),
    .csb1   (sram_csb1[3]),
    .addr1  (sram_addr1[3]),
    .dout1  (sram_dout1[3])
  );

  mnav_sram u_sram_s1_b1 (
    .clk0   (sram_clk0[4]),
    .csb0   (sram_csb0[4]),
    .web0   (sram_web0[4]),
    .wmask0 (4'hf),
    .addr0  (sram_addr0[4]),
    .din0   (sram_din0[4]),
    .dout0  (sram_dout0[4]),
    .clk1   (sram_clk1),
    .csb1   (sram_csb1[4]),
    .addr1  (sram_addr1[4]),
    .dout1  (sram_dout1[4])
  );

  mnav_sram u_sram_s1_b2 (
    .clk0   (sram_clk0[5]),
    .csb0   (sram_csb0[5]),
    .web0   (sram_web0[5]),
    .wmask0 (4'hf),
    .addr0  (sram_addr0[5]),
    .din0   (sram_din0[5]),
    .dout0  (sram_dout0[5]),
    .clk1   (sram_clk1),
    .csb1   (sram_csb1[5]),
    .addr1  (sram_addr1[5]),
    .dout1  (sram_dout1[5])
  );

  mnav_sram u_sram_s2_b0 (
    .clk0   (sram_clk0[6]),
    .csb0   (sram_csb0[6]),
    .web0   (sram_web0[6]),
    .wmask0 (4'hf),
    .addr0  (sram_addr0[6]),
    .din0   (sram_din0[6]),
    .dout0  (sram_dout0[6]),
    .clk1   (sram_clk1),
    .csb1   (sram_csb1[6]),
    .addr1  (sram_addr1[6]),
    .dout1  (sram_dout1[6])
  );

  mnav_sram u_sram_s2_b1 (
    .clk0   (sram_clk0[7]),
    .csb0   (sram_csb0[7]),
    .web0   (sram_web0[7]),
    .wmask0 (4'hf),
    .addr0  (sram_addr0[7]),
    .din0   (sram_din0[7]),
    .dout0  (sram_dout0[7]),
    .clk1   (sram_clk1),
    .csb1   (sram_csb1[7]),
    .addr1  (sram_addr1[7]),
    .dout1  (sram_dout1[7])
  );

  mnav_sram u_sram_s2_b2 (
    .clk0   (sram_clk0[8]),
    .csb0   (sram_csb0[8]),
    .web0   (sram_web0[8]),
    .wmask0 (4'hf),
    .addr0  (sram_addr0[8]),
    .din0   (sram_din0[8]),
    .dout0  (sram_dout0[8]),
    .clk1   (sram_clk1),
    .csb1   (sram_csb1[8]),
    .addr1  (sram_addr1[8]),
    .dout1  (sram_dout1[8])
  );

  // Coarse lags
  logic signed [13:0] result_d;

  lag_array #(
    .LAG_LANES (LAG_LANES)
  ) u_lag_array (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .abort               (abort),
    .coarse_a            (coarse_a),
    .coarse_b            (coarse_b),
    .coarse_sample_slot  (coarse_sample_slot),
    .coarse_sample_valid (coarse_sample_valid),
    .coarse_sample_final (coarse_sample_final),
    .final_merge         (final_merge),
    .final_lag           (final_lag),
    .result_d            (result_d)
  );

  // Fine pass
  logic               blk_valid;
  logic               blk_ready;
  logic [5:0]         blk_index;
  logic signed [37:0] blk_xr;
  logic signed [37:0] blk_xi;
  logic [36:0]        blk_ep;
  logic [36:0]        blk_et;
  logic signed [13:0] blk_d;

  complex_correlator u_complex_correlator (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .abort             (abort),
    .fine_a            (fine_a),
    .fine_b            (fine_b),
    .fine_sample_valid (fine_sample_valid),
    .fine_start        (fine_start),
    .fine_block        (fine_block),
    .result_d          (result_d),
    .fine_ready        (fine_ready),
    .blk_valid         (blk_valid),
    .blk_ready         (blk_ready),
    .blk_index         (blk_index),
    .blk_xr            (blk_xr),
    .blk_xi            (blk_xi),
    .blk_ep            (blk_ep),
    .blk_et            (blk_et),
    .blk_d             (blk_d)
  );

  // Phase, weight and fit
  logic              blk_post_valid;
  logic [5:0]        blk_post_index;
  logic [15:0]       blk_post_tau;
  logic [15:0]       blk_post_w;
  logic              pkt_ready;
  logic              pkt_post_valid;
  logic [3:0][31:0]  pkt_post_words;
  logic [2:0]        pkt_post_errors;
  logic              pkt_post_incomplete;

  motion_fit u_motion_fit (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .abort             (abort),
    .ping_start        (ping_start),
    .ping_start_status (ping_start_status),
    .ping_start_errors (ping_start_errors),
    .ping_done         (ping_done),
    .blk_valid         (blk_valid),
    .blk_ready         (blk_ready),
    .blk_index         (blk_index),
    .blk_xr            (blk_xr),
    .blk_xi            (blk_xi),
    .blk_ep            (blk_ep),
    .blk_et            (blk_et),
    .blk_d             (blk_d),
    .cfg_carrier       (cfg_carrier),
    .cfg_scale         (cfg_scale),
    .cfg_floor         (cfg_floor),
    .cfg_min_blocks    (cfg_min_blocks),
    .coef_index        (coef_index),
    .coef_word         (coef_word),
    .blk_post_valid    (blk_post_valid),
    .blk_post_index    (blk_post_index),
    .blk_post_tau      (blk_post_tau),
    .blk_post_w        (blk_post_w),
    .pkt_ready         (pkt_ready),
    .pkt_post_valid    (pkt_post_valid),
    .pkt_post_words    (pkt_post_words),
    .pkt_post_errors   (pkt_post_errors),
    .pkt_post_incomplete (pkt_post_incomplete)
  );

  // Coefficient table
  coefficient_table u_coefficient_table (
    .hclk        (hclk),
    .ahb_hresetn (ahb_hresetn),
    .scan_en     (scan_en),
    .write       (coef_write),
    .address     (coef_address),
    .write_data  (ahb_hwdata),
    .read_word   (coef_read_word),
    .coef_index  (coef_index),
    .coef_word   (coef_word)
  );

  // Result stream
  result_stream u_result_stream (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .pkt_post_valid (pkt_post_valid),
    .pkt_post_words (pkt_post_words),
    .pkt_ready      (pkt_ready),
    .result_tvalid  (result_tvalid),
    .result_tdata   (result_tdata),
    .result_tlast   (result_tlast),
    .result_tready  (result_tready)
  );

  // Fabric crossing
  logic              block_write;
  logic [5:0]        block_index;
  logic [15:0]       block_tau;
  logic [15:0]       block_w;
  logic              packet_write;
  logic [3:0][31:0]  packet_words;
  logic [2:0]        packet_errors;
  logic              packet_incomplete;

  fabric_bridge u_fabric_bridge (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .fabric_rst_core_n (fabric_rst_core_n),
    .hclk              (hclk),
    .ahb_hresetn       (ahb_hresetn),
    .core_rst_fabric_n (core_rst_fabric_n),
    .scan_en           (scan_en),
    .enable_core       (enable_core),
    .blk_post_valid    (blk_post_valid),
    .blk_post_index    (blk_post_index),
    .blk_post_tau      (blk_post_tau),
    .blk_post_w        (blk_post_w),
    .pkt_post_valid    (pkt_post_valid),
    .pkt_post_words    (pkt_post_words),
    .pkt_post_errors   (pkt_post_errors),
    .pkt_post_incomplete (pkt_post_incomplete),
    .ctrl_enable       (ctrl_enable),
    .core_active       (core_active),
    .core_in_reset     (core_in_reset),
    .block_write       (block_write),
    .block_index       (block_index),
    .block_tau         (block_tau),
    .block_w           (block_w),
    .packet_write      (packet_write),
    .packet_words      (packet_words),
    .packet_errors     (packet_errors),
    .packet_incomplete (packet_incomplete)
  );

  // Register file
  register_file #(
    .LAG_LANES (LAG_LANES)
  ) u_register_file (
    .hclk           (hclk),
    .ahb_hresetn    (ahb_hresetn),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .irq            (irq),
    .ctrl_enable    (ctrl_enable),
    .cfg_carrier    (cfg_carrier),
    .cfg_scale      (cfg_scale),
    .cfg_floor      (cfg_floor),
    .cfg_min_blocks (cfg_min_blocks),
    .coef_write     (coef_write),
    .coef_address   (coef_address),
    .coef_read_word (coef_read_word),
    .core_active    (core_active),
    .core_in_reset  (core_in_reset),
    .block_write    (block_write),
    .block_index    (block_index),
    .block_tau      (block_tau),
    .block_w        (block_w),
    .packet_write   (packet_write),
    .packet_words   (packet_words),
    .packet_errors  (packet_errors),
    .packet_incomplete (packet_incomplete)
  );

endmodule
