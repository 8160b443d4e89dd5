// Block sequencer

module block_sequencer #(
  parameter int LAG_LANES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              abort,

  // Ping control
  input  logic              ping_end,
  input  logic [1:0]        ping_status,
  input  logic [2:0]        ping_errors,
  input  logic [1:0]        role_p,
  input  logic [1:0]        role_t,
  input  logic              ping_done,
  output logic              ping_start,
  output logic [1:0]        ping_start_status,
  output logic [2:0]        ping_start_errors,

  // Sets of the ping
  output logic [1:0]        read_set_p,
  output logic [1:0]        read_set_t,

  // Coarse reads
  output logic              coarse_slot,
  output logic              coarse_final,
  output logic [1:0]        coarse_bank,
  output logic              coarse_p_read,
  output logic [8:0]        coarse_p_addr,
  output logic              coarse_t_read,
  output logic [8:0]        coarse_t_addr,

  // Fine reads
  output logic [1:0]        fine_bank,
  output logic              fine_p_read,
  output logic [8:0]        fine_p_addr,
  output logic              fine_t_read,
  output logic [8:0]        fine_t_addr,

  // Peak search
  input  logic              final_merge,
  input  logic signed [5:0] final_lag,

  // Complex correlator
  input  logic              fine_ready,
  output logic              fine_start,
  output logic [5:0]        fine_block
);

  localparam int PASS_COUNT  = (33 + LAG_LANES - 1) / LAG_LANES;
  localparam int PASS_CYCLES = 32 + LAG_LANES - 1;
  localparam int PREFILL     = LAG_LANES - 1;
  localparam int LAST_BLOCK  = 47;

  typedef enum logic [1:0] {
    IDLE,
    PROCESS,
    FINISH
  } ping_state_t;

  ping_state_t ping_state;

  // Sequencer clock
  logic sequencer_clk;
  logic active;
  logic active_delayed;

  // Coarse pass position
  logic [5:0]        coarse_block;
  logic [2:0]        pass;
  logic [5:0]        pass_slot;
  logic              sweeps_done;
  logic signed [9:0] coarse_t_index;

  // Fine pass position
  logic [5:0]        swept_block;
  logic              fine_owed;
  logic              fine_loaded;
  logic              fine_slot;
  logic [4:0]        fine_offset;
  logic signed [9:0] fine_t_index;

  // Next pass
  logic              slot_last;
  logic              pass_last;
  logic              sweep_end;
  logic [2:0]        next_pass;
  logic [5:0]        next_block;
  logic              next_exists;
  logic              next_allowed;
  logic              resume_allowed;
  logic signed [9:0] next_base;
  logic signed [9:0] resume_base;
  logic              fine_go;
  logic signed [9:0] merged_index;

  // Index of the first T sample of a pass: 32 b - 16 + pass x lanes
  function automatic logic signed [9:0] pass_base(input logic [2:0] range_block, input logic [2:0] number);
    return $signed({2'b00, range_block, 5'd0}) - 10'sd16 + 10'(number * LAG_LANES);
  endfunction

  assign slot_last   = coarse_slot && pass_slot == 6'(PASS_CYCLES - 1);
  assign pass_last   = pass == 3'(PASS_COUNT - 1);
  assign sweep_end   = slot_last && pass_last;
  assign next_pass   = pass_last ? 3'd0 : pass + 1'b1;
  assign next_block  = pass_last ? coarse_block + 1'b1 : coarse_block;
  assign next_exists = !(pass_last && coarse_block == 6'(LAST_BLOCK));
  assign next_base   = pass_base(next_block[2:0], next_pass);
  assign resume_base = pass_base(coarse_block[2:0], pass);

  // Hold back the last pass of a sweep until the previous block's fine pass has
  // started, so that the next final merge cannot replace a lag still in use
  assign next_allowed   = next_exists && !(next_pass == 3'(PASS_COUNT - 1) && fine_owed);
  assign resume_allowed = ping_state == PROCESS && !sweeps_done && !(pass_last && fine_owed);

  // Gate the sequencer between pings
  // Keep the clock for one cycle after a ping, so that the idle state clears
  // the pass and fine registers. Run it in reset too, so that a two-state
  // start sees the reset on a clock edge.
  assign active = ping_state != IDLE;

  mnav_clock_gate u_gate (
    .clk         (clk),
    .enable      (!rst_n || abort || ping_end || final_merge || active || active_delayed),
    .test_enable (scan_en),
    .gclk        (sequencer_clk)
  );

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_delayed <= 1'b0;
    end else begin
      active_delayed <= active;
    end
  end

  // Follow the ping
  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      ping_state        <= IDLE;
      ping_start        <= 1'b0;
      ping_start_status <= '0;
      ping_start_errors <= '0;
      read_set_p        <= '0;
      read_set_t        <= '0;
    end else if (abort) begin
      ping_state <= IDLE;
      ping_start <= 1'b0;
    end else begin
      ping_start <= 1'b0;
      case (ping_state)
        IDLE: begin
          if (ping_end) begin
            ping_start        <= 1'b1;
            ping_start_status <= ping_status;
            ping_start_errors <= ping_errors;
            read_set_p        <= role_p;
            read_set_t        <= role_t;
            ping_state        <= ping_status == 2'd0 ? PROCESS : FINISH;
          end
        end
        PROCESS: begin
          if (fine_slot && fine_offset == 5'd31 && fine_block == 6'(LAST_BLOCK)) begin
            ping_state <= FINISH;
          end
        end
        default: begin
          if (ping_done) begin
            ping_state <= IDLE;
          end
        end
      endcase
    end
  end

  // Step through passes and sweeps on port 1
  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_slot     <= 1'b0;
      coarse_block    <= '0;
      pass            <= '0;
      pass_slot       <= '0;
      sweeps_done     <= 1'b0;
      coarse_t_index  <= '0;
      coarse_p_read   <= 1'b0;
    end else if (abort || ping_state == IDLE) begin
      coarse_slot     <= 1'b0;
      coarse_block    <= '0;
      pass            <= '0;
      pass_slot       <= '0;
      sweeps_done     <= 1'b0;
      coarse_p_read   <= 1'b0;
    end else if (coarse_slot && !slot_last) begin
      pass_slot       <= pass_slot + 1'b1;
      coarse_t_index  <= coarse_t_index + 1'b1;
      coarse_p_read   <= pass_slot >= 6'(PREFILL - 1);
    end else if (coarse_slot) begin
      pass            <= next_pass;
      coarse_block    <= next_block;
      sweeps_done     <= !next_exists;
      coarse_slot     <= next_allowed;
      pass_slot       <= '0;
      coarse_t_index  <= next_base;
      coarse_p_read   <= 1'b0;
    end else if (resume_allowed) begin
      coarse_slot     <= 1'b1;
      pass_slot       <= '0;
      coarse_t_index  <= resume_base;
      coarse_p_read   <= 1'b0;
    end
  end

  assign coarse_final  = pass_last;
  assign coarse_bank   = coarse_block[5:4];
  assign coarse_p_addr = {coarse_block[3], coarse_block[2:0], 5'(pass_slot - 6'(PREFILL))};
  assign coarse_t_read = coarse_slot && coarse_t_index[9:8] == 2'b00;
  assign coarse_t_addr = {coarse_block[3], coarse_t_index[7:0]};

  // Start the fine pass at the final merge, or once the correlator frees up
  assign fine_go      = (final_merge || fine_loaded) && fine_ready && !fine_slot;
  assign merged_index = $signed({2'b00, swept_block[2:0], 5'd0}) + 10'(final_lag);

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      swept_block <= '0;
      fine_owed   <= 1'b0;
      fine_loaded <= 1'b0;
      fine_slot   <= 1'b0;
      fine_start  <= 1'b0;
      fine_offset <= '0;
    end else if (abort || ping_state == IDLE) begin
      fine_owed   <= 1'b0;
      fine_loaded <= 1'b0;
      fine_slot   <= 1'b0;
      fine_start  <= 1'b0;
      fine_offset <= '0;
    end else begin
      fine_start <= fine_go;
      if (sweep_end) begin
        swept_block <= coarse_block;
        fine_owed   <= 1'b1;
      end else if (fine_go) begin
        fine_owed <= 1'b0;
      end
      if (fine_go) begin
        fine_loaded <= 1'b0;
        fine_slot   <= 1'b1;
        fine_offset <= '0;
      end else begin
        if (final_merge) begin
          fine_loaded <= 1'b1;
        end
        if (fine_slot) begin
          fine_slot   <= fine_offset != 5'd31;
          fine_offset <= fine_offset + 1'b1;
        end
      end
    end
  end

  // Load the block and its lag at the final merge
  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      fine_block   <= '0;
      fine_t_index <= '0;
    end else if (final_merge) begin
      fine_block   <= swept_block;
      fine_t_index <= merged_index;
    end else if (fine_slot) begin
      fine_t_index <= fine_t_index + 1'b1;
    end
  end

  assign fine_bank   = fine_block[5:4];
  assign fine_p_read = fine_slot;
  assign fine_p_addr = {fine_block[3], fine_block[2:0], fine_offset};
  assign fine_t_read = fine_slot && fine_t_index[9:8] == 2'b00;
  assign fine_t_addr = {fine_block[3], fine_t_index[7:0]};

  // Turnaround: the first fine read follows the last coarse read of the
  // sweep by 10 cycles. The owed flag drops the check for a sweep that an
  // abort cut short.
  property turnaround_bound;
    @(posedge clk) disable iff (abort || !rst_n)
      $past(sweep_end, 10) && $past(fine_owed) |-> fine_start && fine_p_read;
  endproperty

  turnaround_check : assert property (turnaround_bound);

  // The final merge finds the fine channel free
  assert property (@(posedge clk) disable iff (abort || !rst_n) final_merge |-> !fine_slot && !fine_loaded);

  // A ping ends only while the sequencer is idle, and is done only once finished
  assert property (@(posedge clk) disable iff (abort || !rst_n) ping_end |-> ping_state == IDLE);
  assert property (@(posedge clk) disable iff (abort || !rst_n) ping_done |-> ping_state == FINISH);

endmodule
