// SRAM read network

module read_network (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             abort,

  // Capture writes
  input  logic             cap_we,
  input  logic [1:0]       cap_set,
  input  logic [1:0]       cap_bank,
  input  logic [8:0]       cap_addr,
  input  logic [2:0][31:0] cap_data,

  // Sets of the ping
  input  logic [1:0]       read_set_p,
  input  logic [1:0]       read_set_t,

  // Coarse reads
  input  logic             coarse_slot,
  input  logic             coarse_final,
  input  logic [1:0]       coarse_bank,
  input  logic             coarse_p_read,
  input  logic [8:0]       coarse_p_addr,
  input  logic             coarse_t_read,
  input  logic [8:0]       coarse_t_addr,

  // Fine reads
  input  logic [1:0]       fine_bank,
  input  logic             fine_p_read,
  input  logic [8:0]       fine_p_addr,
  input  logic             fine_t_read,
  input  logic [8:0]       fine_t_addr,

  // Macro pins, macro m = 3 set + bank
  output logic [8:0]       sram_clk0,
  output logic             sram_clk1,
  output logic [8:0]       sram_csb0,
  output logic [8:0]       sram_web0,
  output logic [8:0]       sram_csb1,
  output logic [8:0][8:0]  sram_addr0,
  output logic [8:0][8:0]  sram_addr1,
  output logic [8:0][31:0] sram_din0,
  input  logic [8:0][31:0] sram_dout0,
  input  logic [8:0][31:0] sram_dout1,

  // Coarse streams
  output logic [31:0]      coarse_a,
  output logic [31:0]      coarse_b,
  output logic             coarse_sample_slot,
  output logic             coarse_sample_valid,
  output logic             coarse_sample_final,

  // Fine streams
  output logic [31:0]      fine_a,
  output logic [31:0]      fine_b,
  output logic             fine_sample_valid
);

  logic             coarse_clk;
  logic             fine_clk;

  // Tags of reads in flight, indexed by cycles since the address was at the macro
  logic [3:1]       coarse_slot_stage;
  logic [3:1]       coarse_valid_stage;
  logic [3:1]       coarse_final_stage;
  logic [3:1]       fine_valid_stage;

  // Selects and masks in flight
  logic [3:1][1:0]  coarse_bank_stage;
  logic [3:1]       coarse_t_stage;
  logic [3:1][1:0]  fine_bank_stage;
  logic [3:1]       fine_t_stage;

  // Capture registers at the macro pins
  logic [8:0][31:0] coarse_capture;
  logic [8:0][31:0] fine_capture;

  // Set mux registers, one pair per bank row
  logic [2:0][31:0] coarse_row_p;
  logic [2:0][31:0] coarse_row_t;
  logic [2:0][31:0] fine_row_p;
  logic [2:0][31:0] fine_row_t;

  // Macro selects
  logic [8:0]       macro_write;
  logic [8:0]       fine_select;
  logic [8:0]       coarse_select;

  // Pick the word of a set within one bank row
  function automatic logic [31:0] set_select(input logic [8:0][31:0] capture, input logic [1:0] set, input int bank);
    case (set)
      2'd0:    return capture[bank];
      2'd1:    return capture[3 + bank];
      default: return capture[6 + bank];
    endcase
  endfunction

  // Pick the bank row of the pair
  function automatic logic [31:0] bank_select(input logic [2:0][31:0] row, input logic [1:0] bank);
    case (bank)
      2'd0:    return row[0];
      2'd1:    return row[1];
      default: return row[2];
    endcase
  endfunction

  for (genvar m = 0; m < 9; m++) begin : g_macro
    localparam logic [1:0] SET  = 2'(m / 3);
    localparam logic [1:0] BANK = 2'(m % 3);

    // Decode the macros of each access
    assign macro_write[m]   = cap_we && cap_set == SET && cap_bank == BANK;
    assign fine_select[m]   = fine_bank == BANK && ((fine_p_read && read_set_p == SET) || (fine_t_read && read_set_t == SET));
    assign coarse_select[m] = coarse_bank == BANK && ((coarse_p_read && read_set_p == SET) || (coarse_t_read && read_set_t == SET));

    // Drive port 0 for writes, else for fine reads
    assign sram_csb0[m]  = !(macro_write[m] || fine_select[m]);
    assign sram_web0[m]  = !macro_write[m];
    assign sram_addr0[m] = cap_we ? cap_addr : (read_set_p == SET ? fine_p_addr : fine_t_addr);
    assign sram_din0[m]  = cap_data[BANK];

    // Drive port 1 for coarse reads
    assign sram_csb1[m]  = !coarse_select[m];
    assign sram_addr1[m] = read_set_p == SET ? coarse_p_addr : coarse_t_addr;

    // Clock port 0 only for its own write or fine read
    mnav_clock_gate u_gate_port0 (
      .clk         (clk),
      .enable      (!sram_csb0[m]),
      .test_enable (scan_en),
      .gclk        (sram_clk0[m])
    );
  end

  // Channel clocks
  mnav_clock_gate u_gate_coarse (
    .clk         (clk),
    .enable      (coarse_slot || (|coarse_slot_stage)),
    .test_enable (scan_en),
    .gclk        (coarse_clk)
  );

  assign sram_clk1 = coarse_clk;

  mnav_clock_gate u_gate_fine (
    .clk         (clk),
    .enable      (fine_p_read || (|fine_valid_stage)),
    .test_enable (scan_en),
    .gclk        (fine_clk)
  );

  // Track reads in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_slot_stage   <= '0;
      coarse_valid_stage  <= '0;
      coarse_final_stage  <= '0;
      fine_valid_stage    <= '0;
      coarse_sample_slot  <= 1'b0;
      coarse_sample_valid <= 1'b0;
      coarse_sample_final <= 1'b0;
      fine_sample_valid   <= 1'b0;
    end else if (abort) begin
      coarse_slot_stage   <= '0;
      coarse_valid_stage  <= '0;
      coarse_final_stage  <= '0;
      fine_valid_stage    <= '0;
      coarse_sample_slot  <= 1'b0;
      coarse_sample_valid <= 1'b0;
      coarse_sample_final <= 1'b0;
      fine_sample_valid   <= 1'b0;
    end else begin
      coarse_slot_stage   <= {coarse_slot_stage[2:1], coarse_slot};
      coarse_valid_stage  <= {coarse_valid_stage[2:1], coarse_p_read};
      coarse_final_stage  <= {coarse_final_stage[2:1], coarse_final};
      fine_valid_stage    <= {fine_valid_stage[2:1], fine_p_read};
      coarse_sample_slot  <= coarse_slot_stage[3];
      coarse_sample_valid <= coarse_valid_stage[3];
      coarse_sample_final <= coarse_final_stage[3];
      fine_sample_valid   <= fine_valid_stage[3];
    end
  end

  // Coarse channel
  always_ff @(posedge coarse_clk) begin
    coarse_bank_stage <= {coarse_bank_stage[2:1], coarse_bank};
    coarse_t_stage    <= {coarse_t_stage[2:1], coarse_t_read};
    coarse_capture    <= sram_dout1;
  end

  for (genvar bank = 0; bank < 3; bank++) begin : g_coarse_row
    always_ff @(posedge coarse_clk) begin
      coarse_row_p[bank] <= set_select(coarse_capture, read_set_p, bank);
      coarse_row_t[bank] <= set_select(coarse_capture, read_set_t, bank);
    end
  end

  // Zero the samples that were not read
  always_ff @(posedge coarse_clk) begin
    coarse_a <= coarse_valid_stage[3] ? bank_select(coarse_row_p, coarse_bank_stage[3]) : '0;
    coarse_b <= coarse_t_stage[3] ? bank_select(coarse_row_t, coarse_bank_stage[3]) : '0;
  end

  // Fine channel
  always_ff @(posedge fine_clk) begin
    fine_bank_stage <= {fine_bank_stage[2:1], fine_bank};
    fine_t_stage    <= {fine_t_stage[2:1], fine_t_read};
    fine_capture    <= sram_dout0;
  end

  for (genvar bank = 0; bank < 3; bank++) begin : g_fine_row
    always_ff @(posedge fine_clk) begin
      fine_row_p[bank] <= set_select(fine_capture, read_set_p, bank);
      fine_row_t[bank] <= set_select(fine_capture, read_set_t, bank);
    end
  end

  always_ff @(posedge fine_clk) begin
    fine_a <= bank_select(fine_row_p, fine_bank_stage[3]);
    fine_b <= fine_t_stage[3] ? bank_select(fine_row_t, fine_bank_stage[3]) : '0;
  end

  // Port 0 never serves a write and a fine read in the same cycle
  assert property (@(posedge clk) disable iff (!rst_n) !(cap_we && (fine_p_read || fine_t_read)));

endmodule
