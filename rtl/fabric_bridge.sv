// Core and fabric bridge

module fabric_bridge (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             fabric_rst_core_n,
  input  logic             hclk,
  input  logic             ahb_hresetn,
  input  logic             core_rst_fabric_n,
  input  logic             scan_en,

  // Core side
  output logic             enable_core,
  input  logic             blk_post_valid,
  input  logic [5:0]       blk_post_index,
  input  logic [15:0]      blk_post_tau,
  input  logic [15:0]      blk_post_w,
  input  logic             pkt_post_valid,
  input  logic [3:0][31:0] pkt_post_words,
  input  logic [2:0]       pkt_post_errors,
  input  logic             pkt_post_incomplete,

  // Fabric side
  input  logic             ctrl_enable,
  output logic             core_active,
  output logic             core_in_reset,
  output logic             block_write,
  output logic [5:0]       block_index,
  output logic [15:0]      block_tau,
  output logic [15:0]      block_w,
  output logic             packet_write,
  output logic [3:0][31:0] packet_words,
  output logic [2:0]       packet_errors,
  output logic             packet_incomplete
);

  // Core end
  logic core_end_rst_n;
  logic enable_delayed;
  logic active_in_core;
  logic block_request;
  logic block_ack_seen;
  logic block_idle;
  logic packet_request;
  logic packet_ack_seen;
  logic packet_idle;
  logic block_load;
  logic packet_load;
  logic pending_valid;
  logic pending_incomplete;
  logic [3:0][31:0] pending_words;
  logic [2:0] pending_errors;
  logic pending_clk;
  logic block_clk;
  logic packet_clk;

  // Fabric end
  logic core_running;
  logic block_request_seen;
  logic block_ack;
  logic packet_request_seen;
  logic packet_ack;

  // Bring ENABLE into the core
  mnav_sync u_enable_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (ctrl_enable),
    .q     (enable_core)
  );

  // Hold CORE_ACTIVE until the core has stopped
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      enable_delayed <= 1'b0;
      active_in_core <= 1'b0;
    end else begin
      enable_delayed <= enable_core;
      active_in_core <= enable_core | enable_delayed;
    end
  end

  mnav_sync u_active_sync (
    .clk   (hclk),
    .rst_n (ahb_hresetn),
    .d     (active_in_core),
    .q     (core_active)
  );

  // See the core reset in the fabric
  // The fabric ends are cleared through this synchronizer, not by
  // core_rst_fabric_n itself, because an asynchronous clear could cut a write
  // strobe into registers that the core reset leaves alone. It starts in the
  // reset state so that a fabric reset never looks like a new core reset.
  mnav_sync u_core_reset_sync (
    .clk   (hclk),
    .rst_n (ahb_hresetn),
    .d     (core_rst_fabric_n),
    .q     (core_running)
  );

  assign core_in_reset = ~core_running;

  // Reset the sending ends from either domain
  assign core_end_rst_n = core_rst_n & fabric_rst_core_n;

  // Post block results while their handshake is idle
  assign block_idle = ~block_request & ~block_ack_seen;

  always_ff @(posedge clk or negedge core_end_rst_n) begin
    if (!core_end_rst_n) begin
      block_request <= 1'b0;
    end else if (block_idle & blk_post_valid) begin
      block_request <= 1'b1;
    end else if (block_ack_seen) begin
      block_request <= 1'b0;
    end
  end

  // Clock the held words only when they load
  assign block_load = block_idle & blk_post_valid;

  mnav_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_load),
    .test_enable (scan_en),
    .gclk        (block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (block_load) begin
      block_index <= blk_post_index;
      block_tau <= blk_post_tau;
      block_w <= blk_post_w;
    end
  end

  mnav_sync u_block_ack_sync (
    .clk   (clk),
    .rst_n (core_end_rst_n),
    .d     (block_ack),
    .q     (block_ack_seen)
  );

  // Hold packet status until its handshake is idle
  // A status is handed over while the previous one may still be crossing, so
  // it waits in a slot that the handshake empties as soon as it is idle. A
  // status that arrives while another waits takes its place: the words are
  // the newest packet's, and the error flags are those of the newest
  // incomplete ping among them, which is what LAST_* and ERRORS show. The
  // estimator never waits for the fabric.
  assign packet_idle = ~packet_request & ~packet_ack_seen;
  assign packet_load = packet_idle & pending_valid;

  always_ff @(posedge clk or negedge core_end_rst_n) begin
    if (!core_end_rst_n) begin
      pending_valid <= 1'b0;
      pending_incomplete <= 1'b0;
    end else if (pkt_post_valid) begin
      pending_valid <= 1'b1;
      pending_incomplete <= pkt_post_incomplete | (pending_incomplete & ~packet_load);
    end else if (packet_load) begin
      pending_valid <= 1'b0;
      pending_incomplete <= 1'b0;
    end
  end

  mnav_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pkt_post_valid),
    .test_enable (scan_en),
    .gclk        (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (pkt_post_valid) begin
      pending_words <= pkt_post_words;
      if (pkt_post_incomplete) begin
        pending_errors <= pkt_post_errors;
      end
    end
  end

  // Post the waiting status while its handshake is idle
  always_ff @(posedge clk or negedge core_end_rst_n) begin
    if (!core_end_rst_n) begin
      packet_request <= 1'b0;
    end else if (packet_load) begin
      packet_request <= 1'b1;
    end else if (packet_ack_seen) begin
      packet_request <= 1'b0;
    end
  end

  mnav_clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (packet_load),
    .test_enable (scan_en),
    .gclk        (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    if (packet_load) begin
      packet_words <= pending_words;
      packet_errors <= pending_errors;
      packet_incomplete <= pending_incomplete;
    end
  end

  mnav_sync u_packet_ack_sync (
    .clk   (clk),
    .rst_n (core_end_rst_n),
    .d     (packet_ack),
    .q     (packet_ack_seen)
  );

  // Deliver each block result once and acknowledge it
  mnav_sync u_block_request_sync (
    .clk   (hclk),
    .rst_n (ahb_hresetn),
    .d     (block_request),
    .q     (block_request_seen)
  );

  always_ff @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      block_ack <= 1'b0;
    end else begin
      block_ack <= block_request_seen & core_running;
    end
  end

  assign block_write = block_request_seen & ~block_ack & core_running;

  // Deliver each packet status once and acknowledge it
  mnav_sync u_packet_request_sync (
    .clk   (hclk),
    .rst_n (ahb_hresetn),
    .d     (packet_request),
    .q     (packet_request_seen)
  );

  always_ff @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      packet_ack <= 1'b0;
    end else begin
      packet_ack <= packet_request_seen & core_running;
    end
  end

  assign packet_write = packet_request_seen & ~packet_ack & core_running;

  // Handshake checks
  block_held_while_requested: assert property (
    @(posedge clk) disable iff (!core_rst_n) block_request |=> $stable({block_index, block_tau, block_w}));

  packet_held_while_requested: assert property (
    @(posedge clk) disable iff (!core_rst_n) packet_request |=> $stable({packet_words, packet_errors, packet_incomplete}));

endmodule
