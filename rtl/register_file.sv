// AHB-Lite register file

module register_file #(
  parameter int LAG_LANES = 8
) (
  input  logic              hclk,
  input  logic              ahb_hresetn,
  input  logic              scan_en,

  input  logic              ahb_hsel,
  input  logic [11:0]       ahb_haddr,
  input  logic [1:0]        ahb_htrans,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic [31:0]       ahb_hwdata,
  input  logic              ahb_hready,
  output logic              ahb_hreadyout,
  output logic              ahb_hresp,
  output logic [31:0]       ahb_hrdata,
  output logic              irq,

  output logic              ctrl_enable,
  output logic [15:0]       cfg_carrier,
  output logic [15:0]       cfg_scale,
  output logic [31:0]       cfg_floor,
  output logic [5:0]        cfg_min_blocks,
  output logic              coef_write,
  output logic [5:0]        coef_address,
  input  logic [31:0]       coef_read_word,

  input  logic              core_active,
  input  logic              core_in_reset,
  input  logic              block_write,
  input  logic [5:0]        block_index,
  input  logic [15:0]       block_tau,
  input  logic [15:0]       block_w,
  input  logic              packet_write,
  input  logic [3:0][31:0]  packet_words,
  input  logic [2:0]        packet_errors,
  input  logic              packet_incomplete
);

  localparam int BLOCKS = 48;
  localparam int WORD_BITS = 10;

  // Word addresses
  localparam logic [WORD_BITS-1:0] WORD_ID          = 10'h000;
  localparam logic [WORD_BITS-1:0] WORD_CTRL        = 10'h001;
  localparam logic [WORD_BITS-1:0] WORD_STATUS      = 10'h002;
  localparam logic [WORD_BITS-1:0] WORD_IRQ_STATUS  = 10'h003;
  localparam logic [WORD_BITS-1:0] WORD_CARRIER     = 10'h004;
  localparam logic [WORD_BITS-1:0] WORD_SCALE       = 10'h005;
  localparam logic [WORD_BITS-1:0] WORD_FLOOR       = 10'h006;
  localparam logic [WORD_BITS-1:0] WORD_MIN_BLOCKS  = 10'h007;
  localparam logic [WORD_BITS-1:0] WORD_LAST_HEADER = 10'h008;
  localparam logic [WORD_BITS-1:0] WORD_LAST_SWAY   = 10'h009;
  localparam logic [WORD_BITS-1:0] WORD_LAST_YAW    = 10'h00A;
  localparam logic [WORD_BITS-1:0] WORD_LAST_WEIGHT = 10'h00B;
  localparam logic [WORD_BITS-1:0] WORD_ERRORS      = 10'h00C;
  localparam logic [3:0]           PAGE_COEF        = 4'h1;
  localparam logic [3:0]           PAGE_BLOCK       = 4'h2;

  localparam logic [31:0] ID_VALUE = {16'h4D4E, 8'h02, 8'(LAG_LANES)};
  localparam logic [1:0]  TRANS_NONSEQ = 2'b10;
  localparam logic [1:0]  TRANS_SEQ = 2'b11;

  // Address phase
  logic                 take;
  logic [WORD_BITS-1:0] word;
  logic                 coef_target;
  logic                 malformed;
  logic                 locked_target;
  logic                 enable_next;
  logic                 refuse;
  logic                 read_next;

  // Data phase
  logic                 read_pending;
  logic                 write_pending;
  logic [WORD_BITS-1:0] write_word;
  logic                 error_first;
  logic                 error_second;

  // Read selects
  logic                 id_select;
  logic                 ctrl_select;
  logic                 status_select;
  logic                 irq_status_select;
  logic                 carrier_select;
  logic                 scale_select;
  logic                 floor_select;
  logic                 min_blocks_select;
  logic [3:0]           last_select;
  logic                 errors_select;
  logic                 coef_select;
  logic [BLOCKS-1:0]    block_select;

  // Read data
  logic [31:0]          system_data;
  logic [31:0]          table_data;

  // Registers
  logic                         irq_enable;
  logic [2:0]                   irq_status;
  logic [2:0]                   irq_clear;
  logic [2:0]                   irq_set;
  logic                         core_in_reset_previous;
  logic [3:0][31:0]             last;
  logic [2:0]                   errors;
  logic [BLOCKS-1:0][31:0]      block;
  logic                         locked;

  // Take a transfer only when the bus is ready
  assign take = ahb_hsel & ahb_hready & ((ahb_htrans == TRANS_NONSEQ) | (ahb_htrans == TRANS_SEQ));
  assign word = ahb_haddr[11:2];

  assign coef_target = (word[9:6] == PAGE_COEF) & (word[5:0] < 6'(BLOCKS));

  // Refuse other sizes, unaligned addresses and locked writes
  // A CTRL write still in its data phase counts with its new ENABLE, so a
  // configuration write that directly follows the enabling write is refused.
  assign malformed = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'b00);
  assign locked_target = (word == WORD_CARRIER) | (word == WORD_SCALE) | (word == WORD_FLOOR)
                       | (word == WORD_MIN_BLOCKS) | coef_target;
  assign enable_next = (write_pending & (write_word == WORD_CTRL)) ? ahb_hwdata[0] : ctrl_enable;
  assign refuse = malformed | (ahb_hwrite & locked_target & (enable_next | core_active));

  // Gate the bus registers while the bus is quiet
  // The clock runs from a transfer's address phase until its data phase and
  // any ERROR response are over, and in reset.
  logic bus_clock_enable;
  logic bus_clk;

  assign bus_clock_enable = ~ahb_hresetn | take | read_pending | write_pending | error_first | error_second;

  mnav_clock_gate u_bus_gate (
    .clk         (hclk),
    .enable      (bus_clock_enable),
    .test_enable (scan_en),
    .gclk        (bus_clk)
  );

  // Answer with a two-cycle ERROR or a zero-wait OKAY
  always_ff @(posedge bus_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      error_first <= take & refuse;
      error_second <= error_first;
    end
  end

  assign ahb_hreadyout = ~error_first;
  assign ahb_hresp = error_first | error_second;

  // Hold the write address for the data phase
  always_ff @(posedge bus_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= take & ahb_hwrite & ~refuse;
    end
  end

  always_ff @(posedge bus_clk) begin
    if (take) begin
      write_word <= word;
    end
  end

  // Decode the read address
  // Fold the read flag into the selects, so that the read data is 0 outside a
  // read's data phase with no gate added on the output path. Test malformed
  // alone, as reads are never locked, to keep the lock terms out of the decode.
  assign read_next = take & ~ahb_hwrite & ~malformed;

  always_ff @(posedge bus_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      read_pending <= 1'b0;
      id_select <= 1'b0;
      ctrl_select <= 1'b0;
      status_select <= 1'b0;
      irq_status_select <= 1'b0;
      carrier_select <= 1'b0;
      scale_select <= 1'b0;
      floor_select <= 1'b0;
      min_blocks_select <= 1'b0;
      last_select <= '0;
      errors_select <= 1'b0;
      coef_select <= 1'b0;
      block_select <= '0;
    end else begin
      read_pending <= read_next;
      id_select <= read_next & (word == WORD_ID);
      ctrl_select <= read_next & (word == WORD_CTRL);
      status_select <= read_next & (word == WORD_STATUS);
      irq_status_select <= read_next & (word == WORD_IRQ_STATUS);
      carrier_select <= read_next & (word == WORD_CARRIER);
      scale_select <= read_next & (word == WORD_SCALE);
      floor_select <= read_next & (word == WORD_FLOOR);
      min_blocks_select <= read_next & (word == WORD_MIN_BLOCKS);
      last_select[0] <= read_next & (word == WORD_LAST_HEADER);
      last_select[1] <= read_next & (word == WORD_LAST_SWAY);
      last_select[2] <= read_next & (word == WORD_LAST_YAW);
      last_select[3] <= read_next & (word == WORD_LAST_WEIGHT);
      errors_select <= read_next & (word == WORD_ERRORS);
      coef_select <= read_next & coef_target;
      for (int n = 0; n < BLOCKS; n++) begin
        block_select[n] <= read_next & (word == {PAGE_BLOCK, 6'(n)});
      end
    end
  end

  // Drive the read data
  // Keep each select on its own word and the OR tree flat: no flop stands
  // between this logic and ahb_hrdata, which has only what the output delay
  // leaves of the cycle.
  assign locked = ctrl_enable | core_active;

  always_comb begin
    system_data = ({32{id_select}} & ID_VALUE)
                | ({32{ctrl_select}} & {30'd0, irq_enable, ctrl_enable})
                | ({32{status_select}} & {29'd0, core_in_reset, locked, core_active})
                | ({32{irq_status_select}} & {29'd0, irq_status})
                | ({32{carrier_select}} & {16'd0, cfg_carrier})
                | ({32{scale_select}} & {16'd0, cfg_scale})
                | ({32{floor_select}} & cfg_floor)
                | ({32{min_blocks_select}} & {26'd0, cfg_min_blocks})
                | ({32{errors_select}} & {29'd0, errors});
    for (int n = 0; n < 4; n++) begin
      system_data |= {32{last_select[n]}} & last[n];
    end
  end

  always_comb begin
    table_data = {32{coef_select}} & coef_read_word;
    for (int n = 0; n < BLOCKS; n++) begin
      table_data |= {32{block_select[n]}} & block[n];
    end
  end

  assign ahb_hrdata = system_data | table_data;

  // Write control and configuration
  always_ff @(posedge bus_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      ctrl_enable <= 1'b0;
      irq_enable <= 1'b0;
      cfg_carrier <= '0;
      cfg_scale <= '0;
      cfg_floor <= '0;
      cfg_min_blocks <= '0;
    end else if (write_pending) begin
      if (write_word == WORD_CTRL) begin
        ctrl_enable <= ahb_hwdata[0];
        irq_enable <= ahb_hwdata[1];
      end
      if (write_word == WORD_CARRIER) begin
        cfg_carrier <= ahb_hwdata[15:0];
      end
      if (write_word == WORD_SCALE) begin
        cfg_scale <= ahb_hwdata[15:0];
      end
      if (write_word == WORD_FLOOR) begin
        cfg_floor <= ahb_hwdata;
      end
      if (write_word == WORD_MIN_BLOCKS) begin
        cfg_min_blocks <= ahb_hwdata[5:0];
      end
    end
  end

  // Write the coefficient table
  // The word register holds the address of every transfer through its data
  // phase, so it also picks the table's read word. A read right after a
  // write to the same word therefore sees the new value.
  assign coef_write = write_pending & (write_word[WORD_BITS-1:6] == PAGE_COEF);
  assign coef_address = write_word[5:0];

  // Gate the result table clock
  // The table gate sits at the clock root and each word has a second gate
  // behind it, opened only for a write to that word, so the words load
  // without a hold multiplexer and in idle only the table gate sees a running
  // clock. Every gate also opens in reset, so that every word sees its reset
  // in a two-state start.
  logic              block_clock_enable;
  logic              block_clk;
  logic [BLOCKS-1:0] block_word_enable;
  logic [BLOCKS-1:0] block_word_clk;

  assign block_clock_enable = ~ahb_hresetn | block_write;

  mnav_clock_gate u_block_gate (
    .clk         (hclk),
    .enable      (block_clock_enable),
    .test_enable (scan_en),
    .gclk        (block_clk)
  );

  // Store the posted block results
  for (genvar n = 0; n < BLOCKS; n++) begin : g_block_word
    assign block_word_enable[n] = ~ahb_hresetn | (block_write & (block_index == 6'(n)));

    mnav_clock_gate u_gate (
      .clk         (block_clk),
      .enable      (block_word_enable[n]),
      .test_enable (scan_en),
      .gclk        (block_word_clk[n])
    );

    always_ff @(posedge block_word_clk[n] or negedge ahb_hresetn) begin
      if (!ahb_hresetn) begin
        block[n] <= '0;
      end else begin
        block[n] <= {block_w, block_tau};
      end
    end
  end

  // Store the posted packet status
  // ERRORS keeps the flags of the last incomplete ping, so a complete ping
  // leaves it unchanged.
  always_ff @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      last <= '0;
      errors <= '0;
    end else if (packet_write) begin
      last <= packet_words;
      if (packet_incomplete) begin
        errors <= packet_errors;
      end
    end
  end

  // Set and clear the interrupt flags
  // CORE_RESET is set when the core reset begins, so a fabric reset that
  // overlaps a core reset leaves IRQ_STATUS clear. A flag set on the same edge
  // as its write-one-to-clear stays set.
  assign irq_set[0] = packet_write;
  assign irq_set[1] = packet_write & packet_incomplete;
  assign irq_set[2] = core_in_reset & ~core_in_reset_previous;
  assign irq_clear = (write_pending & (write_word == WORD_IRQ_STATUS)) ? ahb_hwdata[2:0] : 3'b000;

  always_ff @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      core_in_reset_previous <= 1'b1;
      irq_status <= '0;
    end else begin
      core_in_reset_previous <= core_in_reset;
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  assign irq = irq_enable & |irq_status;

  // Bus checks
  error_second_follows_first: assert property (
    @(posedge hclk) disable iff (!ahb_hresetn) error_second |-> $past(error_first));

  no_write_on_error: assert property (
    @(posedge hclk) disable iff (!ahb_hresetn) error_first |-> ~write_pending);

  one_read_select: assert property (
    @(posedge hclk) disable iff (!ahb_hresetn) $onehot0({id_select, ctrl_select, status_select, irq_status_select, carrier_select,
                              scale_select, floor_select, min_blocks_select, last_select, errors_select,
                              coef_select, block_select}));

endmodule
