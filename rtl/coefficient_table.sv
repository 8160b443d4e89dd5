// Coefficient table

module coefficient_table (
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        scan_en,

  input  logic        write,
  input  logic [5:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_word,

  input  logic [5:0]  coef_index,
  output logic [31:0] coef_word
);

  localparam int BLOCKS = 48;

  logic [BLOCKS-1:0][31:0] cfg_coef;

  // Gate the table clock
  // The table gate sits at the clock root and each word has a second gate
  // behind it, opened only for a write to that word. Every gate also opens in
  // reset, so that every word sees its reset in a two-state start.
  logic              table_clock_enable;
  logic              table_clk;
  logic [BLOCKS-1:0] word_enable;
  logic [BLOCKS-1:0] word_clk;

  assign table_clock_enable = ~ahb_hresetn | write;

  mnav_clock_gate u_gate (
    .clk         (hclk),
    .enable      (table_clock_enable),
    .test_enable (scan_en),
    .gclk        (table_clk)
  );

  // Write the coefficients
  for (genvar n = 0; n < BLOCKS; n++) begin : g_word
    assign word_enable[n] = ~ahb_hresetn | (write & (address == 6'(n)));

    mnav_clock_gate u_gate (
      .clk         (table_clk),
      .enable      (word_enable[n]),
      .test_enable (scan_en),
      .gclk        (word_clk[n])
    );

    always_ff @(posedge word_clk[n] or negedge ahb_hresetn) begin
      if (!ahb_hresetn) begin
        cfg_coef[n] <= '0;
      end else begin
        cfg_coef[n] <= write_data;
      end
    end
  end

  // Read the bus word
  assign read_word = (address < 6'(BLOCKS)) ? cfg_coef[address] : '0;

  // Select the coefficients of the fit's block
  // The core's index selects static registers, so the path stays a static
  // crossing.
  assign coef_word = (coef_index < 6'(BLOCKS)) ? cfg_coef[coef_index] : '0;

endmodule
