// Echo stream capture

module echo_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        abort,

  input  logic        echo_tvalid,
  input  logic [31:0] echo_tdata,
  input  logic [3:0]  echo_tuser,
  input  logic        echo_tlast,
  output logic        echo_tready,

  output logic        cap_we,
  output logic [1:0]  cap_set,
  output logic [1:0]  cap_bank,
  output logic [8:0]  cap_addr,
  output logic [2:0][31:0] cap_data,

  output logic        ping_end,
  output logic [1:0]  ping_status,
  output logic [2:0]  ping_errors,
  output logic [1:0]  role_p,
  output logic [1:0]  role_t,
  input  logic        ping_done
);

  localparam int ELEMENTS = 12;
  localparam int HALF = ELEMENTS / 2;
  localparam int SAMPLE_BITS = 8;
  localparam int COUNT_BITS = SAMPLE_BITS + 1;
  localparam int DATA_BITS = 32;
  localparam int TAG_BITS = 4;
  localparam int BANKS = 3;

  localparam logic [1:0] STATUS_PROCESS = 2'd0;
  localparam logic [1:0] STATUS_FILL = 2'd1;
  localparam logic [1:0] STATUS_INCOMPLETE = 2'd2;

  // Stream state
  logic open;
  logic in_ping;
  logic take;

  // Beat register
  logic                 beat_valid;
  logic                 beat_last;
  logic [TAG_BITS-1:0]  beat_tag;
  logic [DATA_BITS-1:0] beat_data;

  // Counters and flags
  logic [ELEMENTS-1:0][COUNT_BITS-1:0] count;
  logic [ELEMENTS-1:0]                 full;
  logic [ELEMENTS-1:0]                 hit;
  logic [COUNT_BITS-1:0]               selected;
  logic                                bad_tag;
  logic                                extra;
  logic                                beat_bad_tag;
  logic                                beat_extra;
  logic                                store;
  logic                                complete;

  // Roles
  logic       p_valid;
  logic [1:0] role_l;

  // Capture clock
  logic capture_enable;
  logic capture_clk;

  // Write data, one word for each bank row
  logic [1:0]             store_bank;
  logic [BANKS-1:0]       row_store;
  logic [BANKS-1:0]       row_clk;

  // Accept beats only while the core is enabled
  assign echo_tready = open & ~abort;
  assign take = echo_tvalid & echo_tready;

  // Open after reset or abort, close on the last beat, reopen on ping_done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      in_ping <= 1'b0;
    end else if (abort) begin
      open <= 1'b0;
      in_ping <= 1'b0;
    end else begin
      if (open) begin
        open <= ~(take & echo_tlast);
      end else begin
        open <= ~in_ping | ping_done;
      end
      in_ping <= (in_ping | take) & ~ping_done;
    end
  end

  // Gate the capture registers
  // The enable takes echo_tvalid from the port so that the gate stays closed
  // while the stream idles. That input path ends at the gate's early clock.
  // Run the clock in reset too, so that the registers behind the gate take
  // their reset on a clock edge. A two-state simulator starts the reset
  // synchronizer at 0 and sees no falling edge of the reset.
  assign capture_enable = ~rst_n | take | beat_valid | cap_we | (in_ping & (ping_done | abort));

  mnav_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  // Register the beat
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take;
    end
  end

  always_ff @(posedge capture_clk) begin
    if (take) begin
      beat_last <= echo_tlast;
      beat_tag <= echo_tuser;
      beat_data <= echo_tdata;
    end
  end

  // Decode the tag
  always_comb begin
    for (int e = 0; e < ELEMENTS; e++) begin
      hit[e] = beat_valid & (beat_tag == TAG_BITS'(e));
      full[e] = count[e][SAMPLE_BITS];
    end
  end

  always_comb begin
    selected = '0;
    for (int e = 0; e < ELEMENTS; e++) begin
      selected = selected | ({COUNT_BITS{hit[e]}} & count[e]);
    end
  end

  assign beat_bad_tag = beat_valid & (beat_tag >= TAG_BITS'(ELEMENTS));
  assign beat_extra = |(hit & full);
  assign store = |hit & ~selected[SAMPLE_BITS];

  // Count samples and record drops
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      bad_tag <= 1'b0;
      extra <= 1'b0;
    end else if (abort | ping_done) begin
      count <= '0;
      bad_tag <= 1'b0;
      extra <= 1'b0;
    end else begin
      for (int e = 0; e < ELEMENTS; e++) begin
        if (hit[e] & ~full[e]) begin
          count[e] <= count[e] + 1'b1;
        end
      end
      bad_tag <= bad_tag | beat_bad_tag;
      extra <= extra | beat_extra;
    end
  end

  // Write the sample into set T or L
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_we <= 1'b0;
    end else begin
      cap_we <= store & ~abort;
    end
  end

  assign store_bank = 2'(beat_tag[TAG_BITS-1:1] % 3'd3);

  always_ff @(posedge capture_clk) begin
    if (store) begin
      cap_set <= (beat_tag < TAG_BITS'(HALF)) ? role_t : role_l;
      cap_bank <= store_bank;
      cap_addr <= {beat_tag[0], selected[SAMPLE_BITS-1:0]};
    end
  end

  // Hold the data word of each bank row
  // Each row of macros takes its din0 from a register of its own, clocked
  // only for a write to that row, so that a beat toggles the wires of one
  // row and not the broadcast to all nine macros. The other rows keep their
  // last word, which their macros do not sample.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_row
    assign row_store[bank] = store & (store_bank == 2'(bank));

    mnav_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_store[bank]),
      .test_enable (scan_en),
      .gclk        (row_clk[bank])
    );

    logic [DATA_BITS-1:0] data;

    always_ff @(posedge row_clk[bank]) begin
      data <= beat_data;
    end

    assign cap_data[bank] = data;
  end

  // Signal the end of the ping once its last beat is counted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ping_end <= 1'b0;
    end else begin
      ping_end <= beat_valid & beat_last & ~abort;
    end
  end

  // Classify the ping
  // Counters and flags are frozen from ping_end to ping_done, because the
  // stream stays closed, so the status needs no register of its own.
  assign complete = &full & ~bad_tag & ~extra;
  assign ping_errors = {~&full, extra, bad_tag};

  always_comb begin
    if (!complete) begin
      ping_status = STATUS_INCOMPLETE;
    end else if (p_valid) begin
      ping_status = STATUS_PROCESS;
    end else begin
      ping_status = STATUS_FILL;
    end
  end

  // Derive L from P and T
  assign role_l = role_p ^ role_t ^ 2'b11;

  // Rotate the roles after a complete ping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      role_p <= 2'd0;
      role_t <= 2'd1;
      p_valid <= 1'b0;
    end else if (abort) begin
      p_valid <= 1'b0;
    end else if (ping_done) begin
      p_valid <= complete;
      if (complete) begin
        role_p <= role_l;
        role_t <= role_p;
      end
    end
  end

  // Protocol checks
  ping_done_while_closed: assert property (
    @(posedge clk) disable iff (!rst_n) ping_done |-> ~open & in_ping);

  roles_distinct: assert property (
    @(posedge clk) disable iff (!rst_n) ping_end |-> role_p != role_t && role_p != 2'd3 && role_t != 2'd3);

  never_write_p: assert property (
    @(posedge clk) disable iff (!rst_n) cap_we |-> cap_set != role_p);

endmodule
