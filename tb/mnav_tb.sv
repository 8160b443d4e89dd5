// Beitbridge-MNAV top-level testbench

module mnav_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] REG_CARRIER     = 12'h010;
  localparam logic [11:0] REG_SCALE       = 12'h014;
  localparam logic [11:0] REG_FLOOR       = 12'h018;
  localparam logic [11:0] REG_MIN_BLOCKS  = 12'h01C;
  localparam logic [11:0] REG_LAST_HEADER = 12'h020;
  localparam logic [11:0] REG_LAST_SWAY   = 12'h024;
  localparam logic [11:0] REG_LAST_YAW    = 12'h028;
  localparam logic [11:0] REG_LAST_WEIGHT = 12'h02C;
  localparam logic [11:0] REG_ERRORS      = 12'h030;
  localparam logic [11:0] REG_COEF        = 12'h100;
  localparam logic [11:0] REG_BLOCK       = 12'h200;

  // Register fields
  localparam logic [31:0] CTRL_ENABLE          = 32'h1;
  localparam logic [31:0] CTRL_IRQ_EN          = 32'h2;
  localparam logic [31:0] STATUS_CORE_ACTIVE   = 32'h1;
  localparam logic [31:0] STATUS_LOCKED        = 32'h2;
  localparam logic [31:0] STATUS_CORE_IN_RESET = 32'h4;
  localparam logic [31:0] IRQ_PING_DONE        = 32'h1;
  localparam logic [31:0] IRQ_STREAM_ERROR     = 32'h2;
  localparam logic [31:0] IRQ_CORE_RESET       = 32'h4;
  localparam logic [31:0] IRQ_PACKET           = IRQ_PING_DONE | IRQ_STREAM_ERROR;
  localparam logic [31:0] IRQ_ALL              = IRQ_PACKET | IRQ_CORE_RESET;
  localparam logic [2:0]  ERROR_BAD_TAG        = 3'b001;
  localparam logic [2:0]  ERROR_EXTRA          = 3'b010;
  localparam logic [2:0]  ERROR_SHORT          = 3'b100;
  localparam logic [15:0] ID_DESIGN            = 16'h4D4E;
  localparam logic [7:0]  ID_VERSION           = 8'h02;
  localparam logic [23:0] ID_CONSTANT          = {ID_DESIGN, ID_VERSION};
  localparam logic [31:0] MIN_BLOCKS_FIELD     = 32'h0000_003F;

  // Packet status codes
  localparam int STATUS_VALID          = 0;
  localparam int STATUS_FILL           = 1;
  localparam int STATUS_INCOMPLETE     = 2;
  localparam int STATUS_ZERO_WEIGHT    = 3;
  localparam int STATUS_SINGULAR       = 4;
  localparam int STATUS_OVERFLOW       = 5;
  localparam int STATUS_TOO_FEW_BLOCKS = 6;

  // Stream and case sizes
  localparam int ELEMENTS     = 12;
  localparam int SAMPLES      = 256;
  localparam int PING_BEATS   = ELEMENTS * SAMPLES;
  localparam int BLOCKS       = 48;
  localparam int CONFIG_WORDS = 3 + BLOCKS;
  localparam int EXPECT_WORDS = 4 + BLOCKS;
  localparam int MAX_BEATS    = 65536;
  localparam int MAX_PINGS    = 32;
  localparam int MAX_RUNS     = 8;
  localparam int RUN_PINGS    = 2;
  localparam int RUN_WORDS    = 1 + 4 * RUN_PINGS;

  // AHB-Lite codes
  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_BYTE    = 3'd0;
  localparam logic [2:0] SIZE_HALF    = 3'd1;
  localparam logic [2:0] SIZE_WORD    = 3'd2;
  localparam logic [2:0] SIZE_DOUBLE  = 3'd3;
  localparam int MAX_TRANSFERS = 112;

  // Timing
  localparam real HCLK_PERIOD      = 20.0;
  localparam real DRIVE_DELAY      = 1.0;
  localparam int  PACKET_TIMEOUT   = 20000;
  localparam int  OFFER_TIMEOUT    = 100000;
  localparam int  READY_TIMEOUT    = 64;
  localparam int  FABRIC_RESET_MIN = 3;
  localparam int  SETTLE_HCLK      = 40;

  // Run options
  string       test_name   = "workload";
  string       case_filter = "";
  int unsigned seed        = 1;
  real         clk_period  = 11.764;
  bit          clocks_running = 1'b0;
  bit          checks_on   = 1'b0;

  // Clocks
  logic clk  = 1'b0;
  logic hclk = 1'b0;

  initial begin
    wait (clocks_running);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Start hclk off the clk edges, rising before the first clk edge
  initial begin
    wait (clocks_running);
    #3.0;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // Design ports
  logic        rst_n         = 1'b1;
  logic        echo_tvalid   = 1'b0;
  logic [31:0] echo_tdata    = '0;
  logic [3:0]  echo_tuser    = '0;
  logic        echo_tlast    = 1'b0;
  logic        echo_tready;
  logic        result_tvalid;
  logic [31:0] result_tdata;
  logic        result_tlast;
  logic        result_tready = 1'b1;
  logic        ahb_hresetn   = 1'b1;
  logic        ahb_hsel      = 1'b0;
  logic [11:0] ahb_haddr     = '0;
  logic [1:0]  ahb_htrans    = TRANS_IDLE;
  logic        ahb_hwrite    = 1'b0;
  logic [2:0]  ahb_hsize     = SIZE_WORD;
  logic [31:0] ahb_hwdata    = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [7:0]  scan_in       = '0;
  logic [7:0]  scan_out;

  // The only slave drives the bus ready in its own data phases
  logic data_phase_selected = 1'b0;

  assign ahb_hready = data_phase_selected ? ahb_hreadyout : 1'b1;

  mnav dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .echo_tvalid   (echo_tvalid),
    .echo_tdata    (echo_tdata),
    .echo_tuser    (echo_tuser),
    .echo_tlast    (echo_tlast),
    .echo_tready   (echo_tready),
    .result_tvalid (result_tvalid),
    .result_tdata  (result_tdata),
    .result_tlast  (result_tlast),
    .result_tready (result_tready),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  mnav_tb_protocol protocol (
    .enable        (checks_on),
    .clk           (clk),
    .rst_n         (rst_n),
    .echo_tvalid   (echo_tvalid),
    .echo_tdata    (echo_tdata),
    .echo_tuser    (echo_tuser),
    .echo_tlast    (echo_tlast),
    .echo_tready   (echo_tready),
    .result_tvalid (result_tvalid),
    .result_tdata  (result_tdata),
    .result_tlast  (result_tlast),
    .result_tready (result_tready),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq)
  );

  // Cycle counters
  longint clk_cycle  = 0;
  longint hclk_cycle = 0;

  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  always @(posedge hclk)
    hclk_cycle <= hclk_cycle + 1;

  // Time of the last clk rising edge
  realtime clk_rise = 0.0;

  always @(posedge clk)
    clk_rise = $realtime;

  // Seeded random numbers, the same in every simulator
  int unsigned random_state = 32'h1;

  // Case data
  string       case_name = "";
  logic [31:0] case_config [CONFIG_WORDS];
  logic [39:0] case_echo   [MAX_BEATS];
  logic [31:0] case_info   [3];
  logic [31:0] case_expect [MAX_PINGS * EXPECT_WORDS];
  int          case_beats  = 0;
  int          case_pings  = 0;
  int          ping_start  [MAX_PINGS + 1];
  logic [2:0]  ping_errors [MAX_PINGS];

  // MIN_BLOCKS is not in the case files, which are all made with its reset value 0; the
  // min_blocks_status test takes its values and packets from NAME.min_blocks.hex
  logic [31:0] case_min_blocks = '0;
  logic [31:0] case_base_header [MAX_PINGS];
  logic [31:0] min_blocks_runs  [2 + MAX_RUNS * RUN_WORDS];
  int          min_blocks_count = 0;

  // AHB-Lite master
  typedef struct packed {
    logic        select;
    logic [1:0]  trans;
    logic [11:0] address;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
  } request_t;

  bit          bus_busy = 1'b0;
  int          transfer_count = 0;
  request_t    transfers      [MAX_TRANSFERS];
  logic [31:0] transfer_rdata [MAX_TRANSFERS];
  logic        transfer_error [MAX_TRANSFERS];
  logic        transfer_irq   [MAX_TRANSFERS];
  int          transfer_waits [MAX_TRANSFERS];

  // BLOCK registers as last read
  logic [31:0] block_values [BLOCKS];

  // Lane count from the ID register
  int lag_lanes = 0;

  // Stream monitor
  logic [127:0] packet_words  [$];
  longint       packet_cycles [$];
  longint       tlast_cycles  [$];
  logic [127:0] current_packet   = '0;
  int           result_word      = 0;
  bit           packet_announced = 1'b0;
  longint       announced_cycle  = 0;
  int           waiting_pings    = 0;
  longint       beats_taken      = 0;
  longint       pings_ended      = 0;

  // Ping checking
  longint worst_latency     = -1;
  bit     latency_limited   = 1'b1;
  bit     registers_checked = 1'b1;
  int     packet_timeout    = PACKET_TIMEOUT;
  int     pings_checked     = 0;

  // Requests to the drivers of the design inputs
  event        bus_start;
  bit          bus_done          = 1'b0;
  int          bus_reset_cycles  = 0;
  bit          bus_reset_core    = 1'b0;
  bit          bus_reset_now     = 1'b0;
  event        echo_start;
  bit          echo_done         = 1'b0;
  bit          echo_completed    = 1'b0;
  bit          echo_single       = 1'b0;
  logic [39:0] echo_beat         = '0;
  int          echo_first        = 0;
  int          echo_count        = 0;
  int          echo_gap_permille = 0;
  event        core_reset_start;
  bit          core_reset_done   = 1'b0;
  real         core_reset_length_ns = 0.0;
  int          ready_hold        = 0;
  int          ready_percent     = 100;

  // Windows in which the estimator must rest, for clock checks outside this bench
  bit idle_window    = 1'b0;
  bit capture_window = 1'b0;
  bit run_over       = 1'b0;

  // Packet-status poller
  bit poll_running      = 1'b0;
  bit poll_finished     = 1'b0;
  int poll_ping_done    = 0;
  int poll_stream_error = 0;

  // Bench steps. Static methods of a class are compiled once, where Verilator would inline a
  // module task at every call and take most of an hour to compile the bench.
  class Bench;

    // Messages
    static function automatic void note(string message);
      $display("%t  %s: %s", $realtime, test_name, message);
    endfunction

    // String choice; a conditional of two literals would pad the shorter one
    static function automatic string pick(bit condition, string chosen, string otherwise);
      if (condition)
        return chosen;
      return otherwise;
    endfunction

    static function automatic void fail(string message);
      $display("%t  %s: %s", $realtime, test_name, message);
      $display("BENCH FAIL %s", test_name);
      $fatal(1, "%s", message);
    endfunction

    static function automatic int unsigned random_next();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    static function automatic int random_below(int limit);
      return int'(random_next() % limit);
    endfunction

    static task automatic require_file(string path);
      int handle;
      handle = $fopen(path, "r");
      if (handle == 0)
        fail($sformatf("case file %s is missing", path));
      $fclose(handle);
    endtask

    static task automatic load_case(string name);
      string prefix;
      prefix = {"tests/cases/", name};
      require_file({prefix, ".cfg.hex"});
      require_file({prefix, ".echo.hex"});
      require_file({prefix, ".info.hex"});
      require_file({prefix, ".expect.hex"});
      $readmemh({prefix, ".cfg.hex"}, case_config);
      $readmemh({prefix, ".info.hex"}, case_info);
      case_beats = int'(case_info[0]);
      case_pings = int'(case_info[1]);
      if (case_beats > MAX_BEATS || case_pings > MAX_PINGS)
        fail($sformatf("case %s has %0d beats and %0d pings, more than the bench holds",
                       name, case_beats, case_pings));
      $readmemh({prefix, ".echo.hex"}, case_echo, 0, case_beats - 1);
      $readmemh({prefix, ".expect.hex"}, case_expect, 0, case_pings * EXPECT_WORDS - 1);
      case_min_blocks = '0;
      case_name = name;
      analyze_case();
      note($sformatf("case %s: %0d pings, %0d beats", name, case_pings, case_beats));
    endtask

    static function automatic int expected_status(int ping);
      return int'(case_expect[ping * EXPECT_WORDS][19:16]);
    endfunction

    static function automatic logic [31:0] expected_word(int ping, int index, int number);
      logic [31:0] word;
      word = case_expect[ping * EXPECT_WORDS + index];
      if (index == 0)
        word[15:0] = number[15:0];
      return word;
    endfunction

    static function automatic logic [31:0] expected_block(int ping, int block);
      return case_expect[ping * EXPECT_WORDS + 4 + block];
    endfunction

    static function automatic bit is_processed(int status);
      return status != STATUS_FILL && status != STATUS_INCOMPLETE;
    endfunction

    // Apply the stream rules to every ping and hold the case file to them
    static function automatic void analyze_case();
      int         counts [ELEMENTS];
      int         ping;
      bit         reference_valid;
      logic [2:0] errors;
      int         want;
      int         status;

      ping = 0;
      reference_valid = 1'b0;
      errors = '0;
      ping_start[0] = 0;
      foreach (counts[element])
        counts[element] = 0;

      for (int beat = 0; beat < case_beats; beat++) begin
        int tag;
        tag = int'(case_echo[beat][35:32]);
        if (tag >= ELEMENTS)
          errors |= ERROR_BAD_TAG;
        else if (counts[tag] == SAMPLES)
          errors |= ERROR_EXTRA;
        else
          counts[tag]++;

        if (case_echo[beat][36]) begin
          if (ping == case_pings)
            fail($sformatf("case %s: more pings in the echo file than the %0d of its info file", case_name, case_pings));
          foreach (counts[element])
            if (counts[element] < SAMPLES)
              errors |= ERROR_SHORT;

          status = expected_status(ping);
          want = errors != 0 ? STATUS_INCOMPLETE : reference_valid ? -1 : STATUS_FILL;
          if (want >= 0 ? status != want : !is_processed(status))
            fail($sformatf("case %s ping %0d: the file gives status %0d, the stream rules give %s",
                           case_name, ping, status,
                           pick(want >= 0, $sformatf("%0d", want), "a processed ping")));

          ping_errors[ping] = errors;
          reference_valid = errors == 0;
          ping++;
          ping_start[ping] = beat + 1;
          errors = '0;
          foreach (counts[element])
            counts[element] = 0;
        end
      end

      if (ping != case_pings || ping_start[ping] != case_beats)
        fail($sformatf("case %s: %0d pings end by beat %0d, the info file gives %0d pings of %0d beats",
                       case_name, ping, ping_start[ping], case_pings, case_beats));
    endfunction

    static function automatic string register_name(logic [11:0] address);
      case (address)
        REG_ID:          return "ID";
        REG_CTRL:        return "CTRL";
        REG_STATUS:      return "STATUS";
        REG_IRQ_STATUS:  return "IRQ_STATUS";
        REG_CARRIER:     return "CARRIER";
        REG_SCALE:       return "SCALE";
        REG_FLOOR:       return "FLOOR";
        REG_MIN_BLOCKS:  return "MIN_BLOCKS";
        REG_LAST_HEADER: return "LAST_HEADER";
        REG_LAST_SWAY:   return "LAST_SWAY";
        REG_LAST_YAW:    return "LAST_YAW";
        REG_LAST_WEIGHT: return "LAST_WEIGHT";
        REG_ERRORS:      return "ERRORS";
        default: begin
          if (address >= REG_COEF && address < REG_COEF + 4 * BLOCKS && address[1:0] == 2'b00)
            return $sformatf("COEF[%0d]", (address - REG_COEF) / 4);
          if (address >= REG_BLOCK && address < REG_BLOCK + 4 * BLOCKS && address[1:0] == 2'b00)
            return $sformatf("BLOCK[%0d]", (address - REG_BLOCK) / 4);
          return $sformatf("address 0x%03h", address);
        end
      endcase
    endfunction

    static task automatic bus_claim();
      while (bus_busy)
        @(posedge hclk);
      bus_busy = 1'b1;
      transfer_count = 0;
    endtask

    static function automatic void bus_release();
      bus_busy = 1'b0;
    endfunction

    static function automatic void bus_add(logic [11:0] address, logic write, logic [31:0] wdata,
                                           logic [2:0] size = SIZE_WORD, logic [1:0] trans = TRANS_NONSEQ,
                                           logic select = 1'b1);
      if (transfer_count == MAX_TRANSFERS)
        fail("bench transfer list is full");
      transfers[transfer_count] = '{select: select, trans: trans, address: address,
                                    write: write, size: size, wdata: wdata};
      transfer_rdata[transfer_count] = 'x;
      transfer_error[transfer_count] = 1'bx;
      transfer_waits[transfer_count] = 0;
      transfer_count++;
    endfunction

    // Run the list back to back from the next hclk edge
    static task automatic bus_run();
      bus_reset_cycles = 0;
      bus_done = 1'b0;
      -> bus_start;
      wait (bus_done);
    endtask

    // Pulse ahb_hresetn, with rst_n too if asked, then run the list from the first cycle after
    static task automatic reset_and_run(int cycles, bit with_core = 1'b0);
      bus_reset_cycles = cycles;
      bus_reset_core = with_core;
      bus_done = 1'b0;
      -> bus_start;
      wait (bus_done);
    endtask

    static function automatic string transfer_label(int index);
      return $sformatf("%s %s", pick(transfers[index].write, "write to", "read of"),
                       register_name(transfers[index].address));
    endfunction

    static function automatic void expect_okay(int index);
      if (transfer_error[index] !== 1'b0 || transfer_waits[index] != 0)
        fail($sformatf("%s: expected OKAY with no wait state, got %s after %0d wait cycles",
                       transfer_label(index), pick(transfer_error[index] === 1'b1, "ERROR", "OKAY"),
                       transfer_waits[index]));
    endfunction

    static function automatic void expect_error(int index);
      if (transfer_error[index] !== 1'b1 || transfer_waits[index] != 1)
        fail($sformatf("%s: expected a two-cycle ERROR, got %s after %0d wait cycles",
                       transfer_label(index), pick(transfer_error[index] === 1'b1, "ERROR", "OKAY"),
                       transfer_waits[index]));
    endfunction

    static function automatic void expect_all_okay();
      for (int index = 0; index < transfer_count; index++)
        if (transfers[index].select && transfers[index].trans == TRANS_NONSEQ)
          expect_okay(index);
    endfunction

    static task automatic write_register(logic [11:0] address, logic [31:0] data);
      bus_claim();
      bus_add(address, 1'b1, data);
      bus_run();
      expect_okay(0);
      bus_release();
    endtask

    static task automatic read_register(logic [11:0] address, output logic [31:0] data);
      bus_claim();
      bus_add(address, 1'b0, '0);
      bus_run();
      expect_okay(0);
      data = transfer_rdata[0];
      bus_release();
    endtask

    static task automatic write_refused(logic [11:0] address, logic [31:0] data, logic [2:0] size = SIZE_WORD);
      bus_claim();
      bus_add(address, 1'b1, data, size);
      bus_run();
      expect_error(0);
      bus_release();
    endtask

    static task automatic check_register(logic [11:0] address, logic [31:0] expected, string moment = "");
      logic [31:0] value;
      read_register(address, value);
      if (value !== expected)
        fail($sformatf("%s reads 0x%08h, expected 0x%08h%s", register_name(address), value, expected,
                       pick(moment == "", "", {" ", moment})));
    endtask

    static task automatic read_blocks();
      bus_claim();
      for (int block = 0; block < BLOCKS; block++)
        bus_add(REG_BLOCK + 12'(4 * block), 1'b0, '0);
      bus_run();
      expect_all_okay();
      for (int block = 0; block < BLOCKS; block++)
        block_values[block] = transfer_rdata[block];
      bus_release();
    endtask

    static function automatic string block_text(logic [31:0] value);
      return $sformatf("w %0d tau %0d", value[31:16], $signed(value[15:0]));
    endfunction

    static task automatic check_blocks(int ping, string moment);
      read_blocks();
      for (int block = 0; block < BLOCKS; block++)
        if (block_values[block] !== expected_block(ping, block))
          fail($sformatf("BLOCK[%0d] (pair %0d, range block %0d) %s: got %s, expected %s from ping %0d of case %s",
                         block, block / 8, block % 8, moment, block_text(block_values[block]),
                         block_text(expected_block(ping, block)), ping, case_name));
    endtask

    // Each block holds its old or its new result, and the new ones come first
    static task automatic check_blocks_mixed(logic [31:0] old_values [BLOCKS], int new_ping, string moment);
      bit kept_older;
      kept_older = 1'b0;
      read_blocks();
      for (int block = 0; block < BLOCKS; block++) begin
        logic [31:0] new_value;
        new_value = expected_block(new_ping, block);
        if (block_values[block] === new_value && new_value !== old_values[block]) begin
          if (kept_older)
            fail($sformatf("BLOCK[%0d] %s took its new result after an earlier block kept its old one",
                           block, moment));
        end else if (block_values[block] === old_values[block]) begin
          if (new_value !== old_values[block])
            kept_older = 1'b1;
        end else begin
          fail($sformatf("BLOCK[%0d] %s holds %s, neither the old %s nor the new %s",
                         block, moment, block_text(block_values[block]), block_text(old_values[block]),
                         block_text(new_value)));
        end
      end
    endtask

    static task automatic check_blocks_between(int old_ping, int new_ping, string moment);
      logic [31:0] old_values [BLOCKS];
      for (int block = 0; block < BLOCKS; block++)
        old_values[block] = expected_block(old_ping, block);
      check_blocks_mixed(old_values, new_ping, moment);
    endtask

    static task automatic check_blocks_against(string moment);
      logic [31:0] previous [BLOCKS];
      previous = block_values;
      read_blocks();
      for (int block = 0; block < BLOCKS; block++)
        if (block_values[block] !== previous[block])
          fail($sformatf("BLOCK[%0d] changed from %s to %s %s", block, block_text(previous[block]),
                         block_text(block_values[block]), moment));
    endtask

    static task automatic configure();
      bus_claim();
      bus_add(REG_CARRIER, 1'b1, case_config[0]);
      bus_add(REG_SCALE, 1'b1, case_config[1]);
      bus_add(REG_FLOOR, 1'b1, case_config[2]);
      for (int block = 0; block < BLOCKS; block++)
        bus_add(REG_COEF + 12'(4 * block), 1'b1, case_config[3 + block]);
      bus_add(REG_MIN_BLOCKS, 1'b1, case_min_blocks);
      bus_run();
      expect_all_okay();
      bus_release();
    endtask

    static task automatic check_configuration(string moment);
      bus_claim();
      bus_add(REG_CARRIER, 1'b0, '0);
      bus_add(REG_SCALE, 1'b0, '0);
      bus_add(REG_FLOOR, 1'b0, '0);
      for (int block = 0; block < BLOCKS; block++)
        bus_add(REG_COEF + 12'(4 * block), 1'b0, '0);
      bus_add(REG_MIN_BLOCKS, 1'b0, '0);
      bus_run();
      expect_all_okay();
      bus_release();
      for (int index = 0; index <= CONFIG_WORDS; index++) begin
        logic [31:0] expected;
        if (index == CONFIG_WORDS)
          expected = case_min_blocks & MIN_BLOCKS_FIELD;
        else
          expected = index < 2 ? {16'h0, case_config[index][15:0]} : case_config[index];
        if (transfer_rdata[index] !== expected)
          fail($sformatf("%s reads 0x%08h %s, expected 0x%08h", register_name(transfers[index].address),
                         transfer_rdata[index], moment, expected));
      end
    endtask

    // Every register at its reset value; CTRL and the IRQ_STATUS mask allow for what the test did since
    static task automatic check_reset_values(string moment, logic [31:0] ctrl = '0,
                                             logic [31:0] irq_mask = IRQ_ALL, bit tables = 1'b1);
      logic [11:0] addresses [13];
      logic [31:0] expected  [13];
      addresses = '{REG_ID, REG_CTRL, REG_STATUS, REG_IRQ_STATUS, REG_CARRIER, REG_SCALE, REG_FLOOR,
                    REG_MIN_BLOCKS, REG_LAST_HEADER, REG_LAST_SWAY, REG_LAST_YAW, REG_LAST_WEIGHT,
                    REG_ERRORS};
      expected = '{'0, ctrl, '0, '0, '0, '0, '0, '0, '0, '0, '0, '0, '0};

      bus_claim();
      foreach (addresses[index])
        bus_add(addresses[index], 1'b0, '0);
      if (tables)
        for (int block = 0; block < BLOCKS; block++) begin
          bus_add(REG_COEF + 12'(4 * block), 1'b0, '0);
          bus_add(REG_BLOCK + 12'(4 * block), 1'b0, '0);
        end
      bus_run();
      expect_all_okay();
      bus_release();

      if (transfer_rdata[0][31:8] !== ID_CONSTANT)
        fail($sformatf("ID reads 0x%08h %s, expected 0x%hxx (version %0d)", transfer_rdata[0], moment,
                       ID_CONSTANT, ID_VERSION));
      for (int index = 1; index < transfer_count; index++) begin
        logic [31:0] value;
        logic [31:0] want;
        value = transfer_rdata[index];
        want = index < 13 ? expected[index] : '0;
        if (transfers[index].address == REG_IRQ_STATUS)
          value &= irq_mask;
        if (value !== want)
          fail($sformatf("%s reads 0x%08h %s, expected its reset value 0x%08h",
                         register_name(transfers[index].address), transfer_rdata[index], moment, want));
      end
    endtask

    // The lane count at the start of each run; the version is held to ID_VERSION where the reset
    // values are checked (registers, reset_*, min_blocks_register)
    static task automatic read_identity();
      logic [31:0] id;
      read_register(REG_ID, id);
      if (id[31:16] !== ID_DESIGN || id[7:0] < 6 || id[7:0] > 12)
        fail($sformatf("ID reads 0x%08h, expected 0x%04h in 31:16 and a lane count of 6 to 12", id, ID_DESIGN));
      lag_lanes = int'(id[7:0]);
    endtask

    static task automatic wait_echo_ready(string moment);
      for (int cycle = 0; cycle < READY_TIMEOUT; cycle++) begin
        @(posedge clk);
        if (echo_tready === 1'b1)
          return;
      end
      fail($sformatf("echo_tready still low %0d cycles %s", READY_TIMEOUT, moment));
    endtask

    static task automatic enable_core();
      write_register(REG_CTRL, CTRL_ENABLE | CTRL_IRQ_EN);
      wait_echo_ready("after ENABLE was set");
    endtask

    static task automatic wait_core_active(logic active, string moment);
      logic [31:0] status;
      for (int poll = 0; poll < 64; poll++) begin
        read_register(REG_STATUS, status);
        if (status[0] === active)
          return;
      end
      fail($sformatf("STATUS.CORE_ACTIVE did not become %0d %s (STATUS 0x%08h)", active, moment, status));
    endtask

    static task automatic disable_core();
      write_register(REG_CTRL, CTRL_IRQ_EN);
      wait_core_active(1'b0, "after ENABLE was cleared");
    endtask

    static task automatic prepare_case(string name);
      load_case(name);
      configure();
      enable_core();
    endtask

    // Resets
    static function automatic real core_reset_length();
      return 4.0 * clk_period > 3.0 * HCLK_PERIOD ? 4.0 * clk_period : 3.0 * HCLK_PERIOD;
    endfunction

    static function automatic int both_reset_cycles();
      int cycles;
      cycles = FABRIC_RESET_MIN;
      while (cycles * HCLK_PERIOD < 4.0 * clk_period)
        cycles++;
      return cycles;
    endfunction

    // Pulse rst_n from now on, off any clock edge chosen by the caller
    static task automatic core_reset(real length);
      core_reset_length_ns = length;
      core_reset_done = 1'b0;
      -> core_reset_start;
      wait (core_reset_done);
    endtask

    static task automatic fabric_reset(int cycles);
      bus_claim();
      reset_and_run(cycles);
      bus_release();
    endtask

    // Pulse ahb_hresetn from the clk cycle the caller is in, off its edges
    static task automatic fabric_reset_now(int cycles);
      bus_claim();
      bus_reset_now = 1'b1;
      reset_and_run(cycles);
      bus_reset_now = 1'b0;
      bus_release();
    endtask

    static task automatic both_resets(int cycles);
      bus_claim();
      reset_and_run(cycles, 1'b1);
      bus_release();
    endtask

    // Offer beats of the case, or one given beat; stops early on a core reset
    static task automatic send_beats(int first, int count, int gap_permille, output bit completed);
      echo_first = first;
      echo_count = count;
      echo_gap_permille = gap_permille;
      echo_single = 1'b0;
      echo_done = 1'b0;
      -> echo_start;
      wait (echo_done);
      completed = echo_completed;
    endtask

    static task automatic send_ping(int ping, int gap_permille = 0);
      bit completed;
      send_beats(ping_start[ping], ping_start[ping + 1] - ping_start[ping], gap_permille, completed);
      if (!completed)
        fail($sformatf("ping %0d of case %s was cut off", ping, case_name));
    endtask

    // One-beat pings that end at once; kind 0 carries a sample, kind 1 tag 13 and kind 2 tag 12
    static function automatic logic [39:0] short_ping_beat(int kind);
      case (kind)
        0:       return {3'b000, 1'b1, 4'd0, 32'h0100_0100};
        1:       return {3'b000, 1'b1, 4'd13, 32'h0200_0200};
        default: return {3'b000, 1'b1, 4'd12, 32'h0300_0300};
      endcase
    endfunction

    static function automatic logic [2:0] short_ping_errors(int kind);
      return kind == 0 ? ERROR_SHORT : ERROR_SHORT | ERROR_BAD_TAG;
    endfunction

    static task automatic send_short_ping(int kind);
      echo_beat = short_ping_beat(kind);
      echo_single = 1'b1;
      echo_done = 1'b0;
      -> echo_start;
      wait (echo_done);
      if (!echo_completed)
        fail("short ping was not taken");
    endtask

    // Packets, word 0 in bits 31:0
    static function automatic logic [127:0] pack_words(logic [31:0] word0, logic [31:0] word1,
                                                       logic [31:0] word2, logic [31:0] word3);
      return {word3, word2, word1, word0};
    endfunction

    static function automatic logic [127:0] case_packet(int ping, int number);
      return pack_words(expected_word(ping, 0, number), expected_word(ping, 1, number),
                        expected_word(ping, 2, number), expected_word(ping, 3, number));
    endfunction

    static function automatic logic [127:0] fill_packet(int number);
      return pack_words({8'd0, 4'd0, 4'(STATUS_FILL), number[15:0]}, '0, '0, '0);
    endfunction

    static function automatic logic [127:0] short_packet(int number);
      return pack_words({8'd0, 4'd0, 4'(STATUS_INCOMPLETE), number[15:0]}, '0, '0, '0);
    endfunction

    // Drop the bookkeeping of pings that a reset or ENABLE abandoned
    static function automatic void forget_pings();
      waiting_pings = 0;
      tlast_cycles.delete();
    endfunction

    static task automatic next_packet(int timeout_cycles, output logic [127:0] words,
                                      output longint first_cycle, output bit received);
      longint deadline;
      deadline = clk_cycle + timeout_cycles;
      received = 1'b0;
      while (packet_words.size() == 0 && clk_cycle < deadline)
        @(posedge clk);
      if (packet_words.size() == 0)
        return;
      words = packet_words.pop_front();
      first_cycle = packet_cycles.pop_front();
      received = 1'b1;
    endtask

    static function automatic void expect_no_packets(string moment);
      if (packet_words.size() != 0)
        fail($sformatf("unexpected packet %s: header 0x%08h", moment, packet_words[0][31:0]));
      if (result_word != 0)
        fail($sformatf("a packet stopped after %0d words %s", result_word, moment));
    endfunction

    static function automatic void compare_words(logic [127:0] got, logic [127:0] want, string label);
      string detail;
      detail = $sformatf(" (got %08h %08h %08h %08h, expected %08h %08h %08h %08h)",
                         got[31:0], got[63:32], got[95:64], got[127:96],
                         want[31:0], want[63:32], want[95:64], want[127:96]);
      if (got[15:0] !== want[15:0])
        fail($sformatf("%s: sequence number %0d, expected %0d%s", label, got[15:0], want[15:0], detail));
      if (got[19:16] !== want[19:16])
        fail($sformatf("%s: status %0d, expected %0d%s", label, got[19:16], want[19:16], detail));
      if (got[23:20] !== 4'h0)
        fail($sformatf("%s: header bits 23:20 are %0h, expected 0%s", label, got[23:20], detail));
      if (got[31:24] !== want[31:24])
        fail($sformatf("%s: %0d blocks with weight, expected %0d%s", label, got[31:24], want[31:24], detail));
      if (got[63:32] !== want[63:32])
        fail($sformatf("%s: sway %0d, expected %0d%s", label, $signed(got[63:32]), $signed(want[63:32]), detail));
      if (got[95:64] !== want[95:64])
        fail($sformatf("%s: yaw %0d, expected %0d%s", label, $signed(got[95:64]), $signed(want[95:64]), detail));
      if (got[127:96] !== want[127:96])
        fail($sformatf("%s: W %0d, expected %0d%s", label, got[127:96], want[127:96], detail));
    endfunction

    static task automatic check_short_packet(int number);
      logic [127:0] words;
      longint       first_cycle;
      bit           received;
      next_packet(200, words, first_cycle, received);
      if (!received)
        fail("no packet for a short ping within 200 cycles");
      compare_words(words, short_packet(number), "packet of a short ping");
    endtask

    // Poll IRQ_STATUS until a packet's status has arrived
    static task automatic wait_ping_done(output logic [31:0] bits);
      for (int poll = 0; poll < 400; poll++) begin
        read_register(REG_IRQ_STATUS, bits);
        if (bits[0] === 1'b1)
          return;
      end
      fail($sformatf("IRQ_STATUS.PING_DONE not set after a packet (IRQ_STATUS 0x%08h)", bits));
    endtask

    static task automatic check_last_registers(logic [127:0] want, logic [2:0] errors, bit check_errors,
                                               string moment);
      bus_claim();
      bus_add(REG_LAST_HEADER, 1'b0, '0);
      bus_add(REG_LAST_SWAY, 1'b0, '0);
      bus_add(REG_LAST_YAW, 1'b0, '0);
      bus_add(REG_LAST_WEIGHT, 1'b0, '0);
      bus_add(REG_ERRORS, 1'b0, '0);
      bus_run();
      expect_all_okay();
      bus_release();
      for (int index = 0; index < 4; index++)
        if (transfer_rdata[index] !== want[32 * index +: 32])
          fail($sformatf("%s reads 0x%08h %s, expected 0x%08h", register_name(transfers[index].address),
                         transfer_rdata[index], moment, want[32 * index +: 32]));
      if (check_errors && transfer_rdata[4] !== {29'd0, errors})
        fail($sformatf("ERRORS reads 0x%08h %s, expected 0x%08h", transfer_rdata[4], moment, errors));
    endtask

    static function automatic int latency_limit();
      return lag_lanes <= 8 ? 11500 + 500 * (8 - lag_lanes) : 11500 - 375 * (lag_lanes - 8);
    endfunction

    // Packet, latency and registers of one ping; a fill keeps BLOCK as read before it
    static task automatic check_ping(int ping, int number, bit as_fill = 1'b0);
      logic [127:0] words;
      logic [127:0] want;
      logic [31:0]  kept [BLOCKS];
      logic [31:0]  bits;
      longint       first_cycle;
      longint       tlast_cycle;
      longint       latency;
      bit           received;
      int           status;
      string        moment;

      status = as_fill ? STATUS_FILL : expected_status(ping);
      want = as_fill ? fill_packet(number) : case_packet(ping, number);
      kept = block_values;
      moment = $sformatf("after ping %0d of case %s", ping, case_name);

      next_packet(packet_timeout, words, first_cycle, received);
      if (!received)
        fail($sformatf("no packet for ping %0d of case %s within %0d cycles", ping, case_name, packet_timeout));
      compare_words(words, want, $sformatf("packet of ping %0d of case %s%s", ping, case_name,
                                           pick(as_fill, " as a fill", "")));
      if (tlast_cycles.size() == 0)
        fail($sformatf("packet of ping %0d arrived before the ping ended", ping));
      tlast_cycle = tlast_cycles.pop_front();
      latency = first_cycle - 1 - tlast_cycle;
      if (is_processed(status)) begin
        if (latency > worst_latency)
          worst_latency = latency;
        if (latency_limited && latency > latency_limit())
          fail($sformatf("ping %0d: packet %0d cycles after TLAST, the limit for %0d lanes is %0d",
                         ping, latency, lag_lanes, latency_limit()));
      end

      if (!registers_checked) begin
        note($sformatf("ping %0d: status %0d, packet matches", ping, status));
        return;
      end

      wait_ping_done(bits);
      if (bits[1] !== (status == STATUS_INCOMPLETE))
        fail($sformatf("IRQ_STATUS.STREAM_ERROR is %b %s, a status %0d ping", bits[1], moment, status));
      if (bits[2] !== 1'b0)
        fail($sformatf("IRQ_STATUS.CORE_RESET is set %s", moment));
      write_register(REG_IRQ_STATUS, IRQ_PACKET);

      check_last_registers(want, ping_errors[ping], status == STATUS_INCOMPLETE, moment);
      if (as_fill) begin
        block_values = kept;
        check_blocks_against(moment);
      end else begin
        check_blocks(ping, moment);
      end
      note($sformatf("ping %0d: status %0d, packet %0d cycles after TLAST, registers match", ping, status, latency));
    endtask

    // Feed and check pings first to last; back to back keeps the echo stream full
    static task automatic play_pings(int first, int last, int first_number, bit back_to_back,
                                     int gap_permille = 0, bit first_fills = 1'b0);
      if (first_fills)
        read_blocks();
      pings_checked = first;
      fork
        begin
          for (int ping = first; ping <= last; ping++) begin
            if (!back_to_back)
              wait (pings_checked == ping);
            send_ping(ping, gap_permille);
          end
        end
        begin
          for (int ping = first; ping <= last; ping++) begin
            check_ping(ping, first_number + ping - first, first_fills && ping == first);
            pings_checked = ping + 1;
          end
        end
      join
    endtask

    // Ping fill refills the reference and ping fill + 1 is estimated against it
    static task automatic fill_and_estimate(int fill, string moment);
      note($sformatf("ping %0d fills and ping %0d is estimated %s", fill, fill + 1, moment));
      play_pings(fill, fill + 1, 0, 1'b0, 0, 1'b1);
    endtask

    // Wait past the latency limit of a ping that must give no packet
    static task automatic expect_silence(longint tlast_cycle, string moment);
      while (clk_cycle < tlast_cycle + latency_limit() + 100)
        @(posedge clk);
      expect_no_packets(moment);
    endtask

    // Poll BLOCK while the results of a ping are posted. Every word must go from its old value to
    // its new one once, and in block order. The words are read from the last down, so a word read
    // later in a sweep was posted earlier and must already be new when a higher one is.
    static task automatic watch_block_posts(int ping, string moment);
      logic [31:0] old_values [BLOCKS];
      bit          moved      [BLOCKS];
      int          sweeps;
      int          pending;
      int          changing;
      longint      deadline;

      old_values = block_values;
      changing = 0;
      for (int block = 0; block < BLOCKS; block++) begin
        moved[block] = 1'b0;
        if (expected_block(ping, block) !== old_values[block])
          changing++;
      end
      sweeps = 0;
      deadline = clk_cycle + PING_BEATS + latency_limit() + 1000;

      do begin
        bit newer_seen;
        bus_claim();
        for (int block = BLOCKS - 1; block >= 0; block--)
          bus_add(REG_BLOCK + 12'(4 * block), 1'b0, '0);
        bus_run();
        expect_all_okay();
        bus_release();
        sweeps++;

        // Judge the sweep from the first word read to the last
        pending = 0;
        newer_seen = 1'b0;
        for (int slot = 0; slot < BLOCKS; slot++) begin
          int          block;
          logic [31:0] value;
          logic [31:0] new_value;
          block = BLOCKS - 1 - slot;
          value = transfer_rdata[slot];
          new_value = expected_block(ping, block);
          if (moved[block]) begin
            if (value !== new_value)
              fail($sformatf("BLOCK[%0d] %s changed again, to %s, after taking its new value %s", block, moment,
                             block_text(value), block_text(new_value)));
          end else if (value === new_value) begin
            moved[block] = 1'b1;
          end else if (value === old_values[block]) begin
            if (newer_seen)
              fail($sformatf("BLOCK[%0d] %s still holds its old value after a later block took its new one",
                             block, moment));
            pending++;
          end else begin
            fail($sformatf("BLOCK[%0d] %s holds %s, neither the old %s nor the new %s", block, moment,
                           block_text(value), block_text(old_values[block]), block_text(new_value)));
          end
          if (moved[block] && new_value !== old_values[block])
            newer_seen = 1'b1;
        end
      end while (pending > 0 && clk_cycle < deadline);

      if (pending > 0)
        fail($sformatf("%0d BLOCK words %s never took their new values", pending, moment));
      note($sformatf("BLOCK watched over %0d sweeps: %0d words changed once each, in block order",
                     sweeps, changing));
    endtask

    // As fill_and_estimate, with BLOCK watched while the estimate is posted
    static task automatic fill_and_watch(int fill, string moment);
      note($sformatf("ping %0d fills and ping %0d is estimated %s, BLOCK watched", fill, fill + 1, moment));
      play_pings(fill, fill, 0, 1'b0, 0, 1'b1);
      fork
        send_ping(fill + 1);
        watch_block_posts(fill + 1, $sformatf("while ping %0d is posted", fill + 1));
      join
      check_ping(fill + 1, 1);
    endtask

    // Reset the fabric while the core is active, then write a locked register and read STATUS at
    // once: the reset clears ENABLE, and the core stops well within the minimum reset length.
    static task automatic fabric_reset_while_active(int points);
      for (int point = 0; point < points; point++) begin
        logic [31:0] value;
        bit          completed;
        string       moment;
        int          cycle;

        moment = $sformatf("in the first cycles after ahb_hresetn with the core active (point %0d)", point);
        send_beats(ping_start[0], 64 + 16 * point, 0, completed);
        repeat (point) @(posedge clk);

        // Even points write first, odd points read STATUS first
        value = 32'h6A00_0000 + 32'(point);
        bus_claim();
        if (point % 2 == 1)
          bus_add(REG_STATUS, 1'b0, '0);
        bus_add(REG_COEF + 12'(4 * 9), 1'b1, value);
        bus_add(REG_STATUS, 1'b0, '0);
        bus_add(REG_COEF + 12'(4 * 9), 1'b0, '0);
        reset_and_run(FABRIC_RESET_MIN);
        expect_all_okay();

        // CORE_IN_RESET reads 1 only for an address phase in the first cycle after the release
        cycle = 1;
        for (int index = 0; index < transfer_count; index++) begin
          logic [31:0] expected;
          expected = cycle == 1 ? STATUS_CORE_IN_RESET : '0;
          if (transfers[index].address == REG_STATUS && transfer_rdata[index] !== expected)
            fail($sformatf("STATUS reads 0x%08h in cycle %0d %s, expected 0x%08h", transfer_rdata[index], cycle,
                           moment, expected));
          cycle += 1 + transfer_waits[index];
        end
        if (transfer_rdata[transfer_count - 1] !== value)
          fail($sformatf("COEF[9] reads 0x%08h after a write %s, expected 0x%08h",
                         transfer_rdata[transfer_count - 1], moment, value));
        bus_release();

        forget_pings();
        repeat (SETTLE_HCLK) @(posedge hclk);
        check_register(REG_STATUS, '0, moment);
        if (echo_tready !== 1'b0)
          fail($sformatf("echo_tready high %s", moment));
        expect_no_packets(moment);
        note($sformatf("point %0d: locked write taken and STATUS as given in the first cycles after ahb_hresetn", point));

        configure();
        enable_core();
      end
    endtask

    // Tests

    static task automatic run_workload();
      prepare_case("workload");
      play_pings(0, case_pings - 1, 0, 1'b1);
      $display("FIGURE estimate_latency_cycles %0d", worst_latency);
      $display("FIGURE lag_lanes %0d", lag_lanes);
    endtask

    static task automatic run_idle();
      longint ended;
      prepare_case("workload");
      play_pings(0, 0, 0, 1'b0);

      // Let the estimator rest, then capture with the bus quiet
      repeat (200) @(posedge clk);
      note("idle window: capture at full rate, estimator at rest, bus quiet");
      $display("FIGURE idle_start_ns %0d", $rtoi($realtime));
      idle_window = 1'b1;
      ended = pings_ended;
      send_ping(1);
      idle_window = 1'b0;
      $display("FIGURE idle_end_ns %0d", $rtoi($realtime));
      @(posedge clk);
      if (pings_ended != ended + 1)
        fail("the idle capture did not end exactly one ping");

      check_ping(1, 1);
    endtask

    static task automatic run_reset_core();
      longint released;
      longint beats_before;
      longint tlast_cycle;
      bit     completed;
      logic [31:0] bits;

      prepare_case("workload");
      play_pings(0, 0, 0, 1'b0);
      read_blocks();

      // Cut the capture of ping 1
      beats_before = beats_taken;
      fork
        send_beats(ping_start[1], PING_BEATS, 0, completed);
        begin
          wait (beats_taken >= beats_before + 1000);
          #(0.4 * clk_period);
          note("rst_n pulsed at its minimum length in mid-capture");
          core_reset(core_reset_length());
        end
      join
      if (completed)
        fail("ping 1 was taken whole through a core reset");
      forget_pings();
      released = clk_cycle;

      // Offer ping 1 again from the release on, and look at the fabric meanwhile
      beats_before = beats_taken;
      fork
        send_ping(1);
        begin
          wait (beats_taken > beats_before);
          note($sformatf("first beat after the reset taken %0d cycles after the release", clk_cycle - released));
          if (clk_cycle - released > 12)
            fail("echo_tready rose more than 12 cycles after rst_n was released");
        end
        begin
          repeat (SETTLE_HCLK) @(posedge hclk);
          expect_no_packets("from the ping cut by the core reset");
          read_register(REG_IRQ_STATUS, bits);
          if (bits !== IRQ_CORE_RESET)
            fail($sformatf("IRQ_STATUS reads 0x%08h after rst_n, expected CORE_RESET alone", bits));
          write_register(REG_IRQ_STATUS, IRQ_CORE_RESET);
          check_register(REG_CTRL, CTRL_ENABLE | CTRL_IRQ_EN, "after a core reset");
          check_configuration("after a core reset");
        end
      join

      // The whole ping fills, the next is estimated
      check_ping(1, 0, 1'b1);
      play_pings(2, 2, 1, 1'b0);

      // Reset in mid-processing of ping 3
      send_ping(3);
      tlast_cycle = clk_cycle;
      repeat (3000) @(posedge clk);
      #(0.4 * clk_period);
      note("rst_n pulsed at its minimum length in mid-processing");
      core_reset(core_reset_length());
      forget_pings();
      wait_echo_ready("after the core reset");
      repeat (SETTLE_HCLK) @(posedge hclk);
      check_blocks_between(2, 3, "after a core reset in mid-processing");
      read_register(REG_IRQ_STATUS, bits);
      if (bits !== IRQ_CORE_RESET)
        fail($sformatf("IRQ_STATUS reads 0x%08h after a core reset in mid-processing, expected CORE_RESET alone", bits));
      write_register(REG_IRQ_STATUS, IRQ_CORE_RESET);
      check_configuration("after a core reset in mid-processing");
      expect_silence(tlast_cycle, "from the ping processed during the core reset");

      fill_and_estimate(4, "after the core reset");
    endtask

    static task automatic run_reset_fabric();
      longint tlast_cycle;

      prepare_case("workload");
      play_pings(0, 0, 0, 1'b0);

      // Reset the fabric in mid-processing of ping 1, then write and read at once
      send_ping(1);
      tlast_cycle = clk_cycle;
      repeat (3000) @(posedge clk);
      note("ahb_hresetn pulsed at its minimum length in mid-processing");
      bus_claim();
      bus_add(REG_CTRL, 1'b1, CTRL_IRQ_EN);
      bus_add(REG_CTRL, 1'b0, '0, SIZE_WORD, TRANS_IDLE);
      bus_add(REG_CTRL, 1'b0, '0);
      reset_and_run(FABRIC_RESET_MIN);
      expect_all_okay();
      if (transfer_rdata[2] !== CTRL_IRQ_EN)
        fail($sformatf("CTRL reads 0x%08h after a write in the first cycle after reset", transfer_rdata[2]));
      bus_release();
      forget_pings();
      repeat (SETTLE_HCLK) @(posedge hclk);
      check_reset_values("after a fabric reset in mid-processing", CTRL_IRQ_EN);
      expect_silence(tlast_cycle, "from the ping processed during the fabric reset");
      check_reset_values("after the abandoned ping", CTRL_IRQ_EN);

      configure();
      enable_core();
      fill_and_estimate(2, "after the fabric reset");

      // Reset the idle fabric, then read and write at once
      note("ahb_hresetn pulsed at its minimum length with the core idle");
      bus_claim();
      bus_add(REG_ID, 1'b0, '0);
      bus_add(REG_CARRIER, 1'b1, case_config[0]);
      bus_add(REG_CARRIER, 1'b0, '0, SIZE_WORD, TRANS_IDLE);
      bus_add(REG_CARRIER, 1'b0, '0);
      reset_and_run(FABRIC_RESET_MIN);
      expect_all_okay();
      if (transfer_rdata[0][31:8] !== ID_CONSTANT)
        fail($sformatf("ID reads 0x%08h in the first cycle after reset", transfer_rdata[0]));
      if (transfer_rdata[3] !== {16'h0, case_config[0][15:0]})
        fail($sformatf("CARRIER reads 0x%08h after a write in the second cycle after reset", transfer_rdata[3]));
      bus_release();
      repeat (SETTLE_HCLK) @(posedge hclk);

      configure();
      enable_core();
      fill_and_estimate(4, "after the second fabric reset");

      note("ahb_hresetn pulsed at its minimum length with the core active in mid-capture");
      fabric_reset_while_active(4);
    endtask

    static task automatic run_reset_both();
      prepare_case("workload");

      for (int round = 0; round < 3; round++) begin
        int           delay;
        int           fill;
        int           received;
        logic [127:0] words;
        longint       first_cycle;
        bit           got;

        // Feed a fill and an estimate, and reset both domains somewhere along them
        fill = 2 * round;
        delay = random_below(2 * PING_BEATS + 11000);
        note($sformatf("round %0d: both resets %0d cycles into pings %0d and %0d", round, delay, fill, fill + 1));
        fork
          begin
            bit completed;
            send_beats(ping_start[fill], 2 * PING_BEATS, 0, completed);
          end
          begin
            repeat (delay) @(posedge clk);
            both_resets(both_reset_cycles());
          end
        join
        forget_pings();

        // Packets sent before the reset are the fill and the estimate, in order
        received = 0;
        while (packet_words.size() > 0) begin
          next_packet(1, words, first_cycle, got);
          compare_words(words, received == 0 ? fill_packet(0) : case_packet(fill + 1, 1),
                        $sformatf("packet %0d of round %0d", received, round));
          received++;
        end
        note($sformatf("round %0d: %0d correct packet(s) before the reset", round, received));

        repeat (SETTLE_HCLK) @(posedge hclk);
        check_reset_values("after both resets", '0, IRQ_ALL & ~IRQ_CORE_RESET);
        write_register(REG_IRQ_STATUS, IRQ_ALL);
        configure();
        enable_core();
      end

      fill_and_estimate(6, "after both resets");
    endtask

    // Count packet-status arrivals, clearing each as it is seen
    static task automatic poll_packet_status();
      logic [31:0] bits;
      poll_ping_done = 0;
      poll_stream_error = 0;
      poll_finished = 1'b0;
      while (poll_running) begin
        read_register(REG_IRQ_STATUS, bits);
        if ((bits & IRQ_PACKET) != 0) begin
          poll_ping_done += int'(bits[0]);
          poll_stream_error += int'(bits[1]);
          write_register(REG_IRQ_STATUS, bits & IRQ_PACKET);
        end
      end
      poll_finished = 1'b1;
    endtask

    // A short ping whose status becomes the old register contents
    static task automatic old_short_packet();
      logic [31:0] bits;
      wait_echo_ready("before a short ping");
      send_short_ping(0);
      check_short_packet(0);
      wait_ping_done(bits);
      write_register(REG_IRQ_STATUS, IRQ_PACKET);
      forget_pings();
    endtask

    // Any packet of the cut ping must be whole and right
    static task automatic accept_short_packet(string moment);
      logic [127:0] words;
      longint       first_cycle;
      bit           got;
      if (packet_words.size() > 0) begin
        next_packet(1, words, first_cycle, got);
        compare_words(words, short_packet(1), {"packet of a short ping ", moment});
      end
      expect_no_packets(moment);
    endtask

    static task automatic sweep_packet_post_core(int first, int last);
      int delivered [2];
      delivered = '{0, 0};
      for (int offset = first; offset <= last; offset++) begin
        logic [31:0] bits;
        int          count;
        string       moment;

        moment = $sformatf("after rst_n %0d cycles after a short ping", offset);
        old_short_packet();

        // New packet, with the reset in flight
        poll_running = 1'b1;
        fork
          poll_packet_status();
        join_none
        send_short_ping(1);
        repeat (offset) @(posedge clk);
        #(0.4 * clk_period);
        core_reset(core_reset_length());
        forget_pings();
        wait_echo_ready("after the core reset");
        repeat (SETTLE_HCLK) @(posedge hclk);
        poll_running = 1'b0;
        wait (poll_finished);

        read_register(REG_IRQ_STATUS, bits);
        count = poll_ping_done + int'(bits[0]);
        if (bits[2] !== 1'b1)
          fail($sformatf("IRQ_STATUS.CORE_RESET not set %s", moment));
        if (count > 1)
          fail($sformatf("PING_DONE set %0d times for one packet %s", count, moment));
        if (poll_stream_error + int'(bits[1]) != count)
          fail($sformatf("STREAM_ERROR set %0d times and PING_DONE %0d times %s",
                         poll_stream_error + int'(bits[1]), count, moment));
        write_register(REG_IRQ_STATUS, IRQ_ALL);

        if (count == 1)
          check_last_registers(short_packet(1), short_ping_errors(1), 1'b1, {moment, ", status delivered"});
        else
          check_last_registers(short_packet(0), short_ping_errors(0), 1'b1, {moment, ", status lost"});
        accept_short_packet(moment);
        delivered[count]++;
      end
      note($sformatf("rst_n swept over %0d cycles around a packet post: status delivered %0d times, lost %0d times",
                     last - first + 1, delivered[1], delivered[0]));
    endtask

    static task automatic sweep_packet_post_fabric(int first, int last);
      for (int offset = first; offset <= last; offset++) begin
        string moment;

        moment = $sformatf("after ahb_hresetn %0d hclk cycles after a short ping", offset);
        old_short_packet();

        send_short_ping(1);
        repeat (offset) @(posedge hclk);
        bus_claim();
        bus_add(REG_ID, 1'b0, '0);
        reset_and_run(FABRIC_RESET_MIN);
        expect_okay(0);
        if (transfer_rdata[0][31:8] !== ID_CONSTANT)
          fail($sformatf("ID reads 0x%08h in the first cycle %s", transfer_rdata[0], moment));
        bus_release();
        forget_pings();
        repeat (SETTLE_HCLK) @(posedge hclk);
        check_reset_values(moment, '0, IRQ_ALL, 1'b0);

        // A packet already handed to the stream goes out whole
        accept_short_packet(moment);
        enable_core();
      end
      note($sformatf("ahb_hresetn swept over %0d hclk cycles around a packet post", last - first + 1));
    endtask

    // Find when BLOCK[0] of an estimate appears, in cycles of each clock after TLAST
    static task automatic measure_block_post(int fill, output int post_clk, output int post_hclk);
      logic [31:0] old_value;
      logic [31:0] value;
      longint      start_clk;
      longint      start_hclk;

      play_pings(fill, fill, 0, 1'b0, 0, 1'b1);
      old_value = block_values[0];
      if (old_value === expected_block(fill + 1, 0))
        fail($sformatf("BLOCK[0] of ping %0d equals the value it replaces, so a sweep cannot see it", fill + 1));
      send_ping(fill + 1);
      start_clk = clk_cycle;
      start_hclk = hclk_cycle;
      do
        read_register(REG_BLOCK, value);
      while (value === old_value && clk_cycle < start_clk + PACKET_TIMEOUT);
      post_clk = int'(clk_cycle - start_clk);
      post_hclk = int'(hclk_cycle - start_hclk);
      check_ping(fill + 1, 1);
      note($sformatf("BLOCK[0] of ping %0d seen %0d cycles (%0d hclk cycles) after TLAST",
                     fill + 1, post_clk, post_hclk));
    endtask

    static task automatic block_sweep_point(int fill, bit fabric, int offset);
      logic [31:0] bits;
      logic [31:0] previous [BLOCKS];
      string       moment;

      moment = $sformatf("after %s %0d %s cycles after TLAST of ping %0d", pick(fabric, "ahb_hresetn", "rst_n"),
                          offset, pick(fabric, "hclk", "clk"), fill + 1);
      play_pings(fill, fill, 0, 1'b0, 0, 1'b1);
      previous = block_values;
      send_ping(fill + 1);
      if (fabric) begin
        repeat (offset) @(posedge hclk);
        fabric_reset(FABRIC_RESET_MIN);
      end else begin
        repeat (offset) @(posedge clk);
        #(0.4 * clk_period);
        core_reset(core_reset_length());
      end
      forget_pings();
      repeat (SETTLE_HCLK) @(posedge hclk);

      if (fabric) begin
        check_reset_values(moment);
        expect_no_packets(moment);
        configure();
        enable_core();
        note($sformatf("ahb_hresetn at +%0d hclk cycles: every register at its reset value", offset));
      end else begin
        wait_echo_ready("after the core reset");
        check_blocks_mixed(previous, fill + 1, moment);
        read_register(REG_IRQ_STATUS, bits);
        if (bits !== IRQ_CORE_RESET)
          fail($sformatf("IRQ_STATUS reads 0x%08h %s, expected CORE_RESET alone", bits, moment));
        write_register(REG_IRQ_STATUS, IRQ_CORE_RESET);
        expect_no_packets(moment);
        note($sformatf("rst_n at +%0d cycles: BLOCK[0] %s", offset,
                       pick(block_values[0] === previous[0], "kept", "updated")));
      end
    endtask

    static task automatic run_reset_crossing();
      int post_clk  [2];
      int post_hclk [2];
      int fills     [2];
      int points;

      prepare_case("workload");

      // Packet posts: a one-beat ping is finished and posted at once
      note("sweeping rst_n over every clk cycle around a packet post");
      sweep_packet_post_core(0, 36);
      note("sweeping ahb_hresetn over every hclk cycle around a packet post");
      sweep_packet_post_fabric(0, 22);

      // Block posts of two estimates in turn, so that old and new values differ
      fills = '{0, 2};
      disable_core();
      forget_pings();
      configure();
      enable_core();
      measure_block_post(fills[0], post_clk[0], post_hclk[0]);
      write_register(REG_CTRL, CTRL_IRQ_EN);
      wait_core_active(1'b0, "before the second measurement");
      enable_core();
      measure_block_post(fills[1], post_clk[1], post_hclk[1]);
      #(0.4 * clk_period);
      core_reset(core_reset_length());
      forget_pings();
      wait_echo_ready("after the core reset");
      write_register(REG_IRQ_STATUS, IRQ_ALL);

      note("sweeping rst_n over every clk cycle around a block post");
      points = 0;
      for (int offset = -24; offset < 16; offset++) begin
        block_sweep_point(fills[points % 2], 1'b0, post_clk[points % 2] + offset);
        points++;
      end
      note($sformatf("rst_n swept over %0d clk cycles around block posts", points));

      note("sweeping ahb_hresetn over every hclk cycle around a block post");
      points = 0;
      for (int offset = -14; offset < 8; offset++) begin
        block_sweep_point(fills[points % 2], 1'b1, post_hclk[points % 2] + offset);
        points++;
      end
      note($sformatf("ahb_hresetn swept over %0d hclk cycles around block posts", points));

      fill_and_estimate(4, "after the sweeps");
    endtask

    // Clear IRQ_STATUS on a sweep of edges around a packet post, to meet the set event
    static task automatic provoke_set_wins();
      int coincident;
      coincident = 0;
      for (int offset = 0; offset < 24; offset++) begin
        logic [31:0] status_before;
        logic [31:0] status_after;
        logic [31:0] status_later;

        // Restart the sequence so that every short packet is number 0
        write_register(REG_CTRL, CTRL_IRQ_EN);
        wait_core_active(1'b0, "between short pings");
        enable_core();

        send_short_ping(0);
        bus_claim();
        repeat (offset) @(posedge hclk);
        bus_add(REG_IRQ_STATUS, 1'b1, IRQ_PACKET);
        bus_add(REG_IRQ_STATUS, 1'b0, '0);
        bus_add(REG_IRQ_STATUS, 1'b0, '0);
        bus_run();
        expect_all_okay();
        // The read behind the clear sees the edge that clears; irq during the
        // clear's data phase tells whether the packet arrived before it.
        status_before = {31'd0, transfer_irq[0]};
        status_after = transfer_rdata[1];
        bus_release();
        check_short_packet(0);
        forget_pings();
        repeat (SETTLE_HCLK) @(posedge hclk);
        read_register(REG_IRQ_STATUS, status_later);

        if (status_before[0] === 1'b1) begin
          if (status_after[1:0] !== 2'b00 || status_later[1:0] !== 2'b00)
            fail($sformatf("IRQ_STATUS reads 0x%08h, then 0x%08h, after clearing PING_DONE and STREAM_ERROR",
                           status_after, status_later));
        end else if (status_after[1:0] === 2'b11) begin
          coincident++;
        end else if (status_after[1:0] !== 2'b00 || status_later[1:0] !== 2'b11) begin
          fail($sformatf("packet status lost by a clear near its arrival (IRQ_STATUS 0x%08h, 0x%08h, then 0x%08h)",
                         status_before, status_after, status_later));
        end
        write_register(REG_IRQ_STATUS, IRQ_ALL);
      end
      if (coincident > 0)
        note($sformatf("set and clear met on the same edge %0d time(s), and the set won", coincident));
      else
        note("set and clear never met on the same edge in this run");
    endtask

    static task automatic run_registers();
      logic [31:0] status;
      logic [11:0] unmapped  [9];
      logic [11:0] read_only [9];
      int          refused;

      note("reset values");
      check_reset_values("after power-up");

      // Configuration round trip with distinct values
      note("configuration registers");
      for (int index = 0; index < CONFIG_WORDS; index++)
        case_config[index] = index < 2 ? 32'(16'h1357 + 16'(index * 16'h2468))
                                       : 32'hA5C3_0000 + 32'(index * 32'h0001_0203);
      case_min_blocks = 32'hA5C3_FFEA;
      configure();
      check_configuration("after configuration writes");

      // CTRL and STATUS
      note("CTRL and STATUS");
      write_register(REG_CTRL, CTRL_IRQ_EN);
      check_register(REG_CTRL, CTRL_IRQ_EN);

      // A read whose address phase ends on a write's update edge returns the new value
      note("read in the cycle a write updates the same register");
      bus_claim();
      bus_add(REG_CTRL, 1'b1, '0);
      bus_add(REG_CTRL, 1'b0, '0);
      bus_add(REG_CTRL, 1'b0, '0);
      bus_run();
      expect_all_okay();
      if (transfer_rdata[1] !== '0 || transfer_rdata[2] !== '0)
        fail($sformatf("CTRL reads 0x%08h then 0x%08h after a write of 0 over 0x%08h, expected the new value",
                       transfer_rdata[1], transfer_rdata[2], CTRL_IRQ_EN));
      bus_release();
      write_register(REG_CTRL, CTRL_IRQ_EN);
      check_register(REG_STATUS, '0, "with ENABLE clear");
      write_register(REG_CTRL, CTRL_ENABLE | CTRL_IRQ_EN);
      check_register(REG_CTRL, CTRL_ENABLE | CTRL_IRQ_EN);
      read_register(REG_STATUS, status);
      if (status[1] !== 1'b1)
        fail($sformatf("STATUS.LOCKED clear right after ENABLE was set (STATUS 0x%08h)", status));
      wait_core_active(1'b1, "after ENABLE was set");
      check_register(REG_STATUS, STATUS_CORE_ACTIVE | STATUS_LOCKED, "with the core running");

      // Locked writes
      note("configuration locked while enabled");
      write_refused(REG_COEF + 12'(4 * 5), 32'h1111_2222);
      write_refused(REG_CARRIER, 32'h0000_0777);
      write_refused(REG_SCALE, 32'h0000_0888);
      write_refused(REG_FLOOR, 32'h9999_9999);
      write_refused(REG_MIN_BLOCKS, 32'h0000_0015);
      check_configuration("after writes refused while enabled");

      // Clear ENABLE; the lock holds until the core has stopped
      note("lock held until CORE_ACTIVE falls");
      bus_claim();
      bus_add(REG_CTRL, 1'b1, CTRL_IRQ_EN);
      bus_add(REG_CTRL, 1'b0, '0, SIZE_WORD, TRANS_IDLE);
      bus_add(REG_COEF + 12'(4 * 7), 1'b1, 32'h0BAD_0BAD);
      bus_run();
      expect_okay(0);
      expect_error(2);
      bus_release();
      refused = 1;
      for (int attempt = 0; attempt < 64; attempt++) begin
        logic [31:0] value;
        value = 32'h7000_0000 + 32'(attempt);
        bus_claim();
        bus_add(REG_STATUS, 1'b0, '0);
        bus_add(REG_COEF + 12'(4 * 7), 1'b1, value);
        bus_add(REG_STATUS, 1'b0, '0);
        bus_run();
        expect_okay(0);
        expect_okay(2);
        if (transfer_rdata[0][0] !== transfer_rdata[0][1] || transfer_rdata[0][2] !== 1'b0)
          fail($sformatf("STATUS reads 0x%08h with ENABLE clear: LOCKED must follow CORE_ACTIVE", transfer_rdata[0]));
        if (transfer_error[1] === 1'b1) begin
          expect_error(1);
          if (transfer_rdata[0][1] !== 1'b1)
            fail("COEF write refused although STATUS.LOCKED was already clear");
          refused++;
          bus_release();
        end else begin
          expect_okay(1);
          if (transfer_rdata[2][1] !== 1'b0)
            fail("COEF write accepted while STATUS.LOCKED is still set");
          bus_release();
          case_config[3 + 7] = value;
          break;
        end
        if (attempt == 63)
          fail("STATUS.CORE_ACTIVE never fell after ENABLE was cleared");
      end
      note($sformatf("%0d COEF write(s) refused after ENABLE was cleared, then one accepted", refused));
      check_configuration("after the lock was released");

      // A core reset alone keeps the configuration
      note("core reset alone, long enough to see CORE_IN_RESET");
      enable_core();
      wait_core_active(1'b1, "before the core reset");
      fork
        core_reset(40 * HCLK_PERIOD);
        begin
          bit seen;
          seen = 1'b0;
          repeat (12) begin
            read_register(REG_STATUS, status);
            if (status[2] === 1'b1)
              seen = 1'b1;
          end
          if (!seen)
            fail("STATUS.CORE_IN_RESET never set during a long core reset");
          if (status !== (STATUS_LOCKED | STATUS_CORE_IN_RESET))
            fail($sformatf("STATUS reads 0x%08h in a core reset with ENABLE set", status));
          check_register(REG_CTRL, CTRL_ENABLE | CTRL_IRQ_EN, "during a core reset");
        end
      join
      forget_pings();
      wait_echo_ready("after the core reset");
      wait_core_active(1'b1, "after the core reset");
      check_register(REG_STATUS, STATUS_CORE_ACTIVE | STATUS_LOCKED, "after the core reset");
      check_register(REG_IRQ_STATUS, IRQ_CORE_RESET, "after the core reset");
      if (irq !== 1'b1)
        fail("irq low with CORE_RESET and IRQ_EN set");
      check_configuration("after a core reset");
      write_register(REG_IRQ_STATUS, IRQ_CORE_RESET);
      repeat (2) @(posedge hclk);
      if (irq !== 1'b0)
        fail("irq still high after CORE_RESET was cleared");

      // ENABLE written while the core is in reset
      note("ENABLE written during a core reset");
      disable_core();
      fork
        core_reset(20 * HCLK_PERIOD);
        begin
          repeat (6) @(posedge hclk);
          write_register(REG_CTRL, CTRL_ENABLE | CTRL_IRQ_EN);
          check_register(REG_CTRL, CTRL_ENABLE | CTRL_IRQ_EN, "written during a core reset");
        end
      join
      forget_pings();
      wait_echo_ready("after a core reset with ENABLE written during it");
      wait_core_active(1'b1, "after a core reset with ENABLE written during it");
      write_register(REG_IRQ_STATUS, IRQ_CORE_RESET);

      // IRQ_STATUS and irq
      note("interrupt status and irq");
      write_register(REG_CTRL, CTRL_ENABLE);
      send_short_ping(0);
      check_short_packet(0);
      forget_pings();
      repeat (SETTLE_HCLK) @(posedge hclk);
      check_register(REG_IRQ_STATUS, IRQ_PACKET, "after a short ping");
      if (irq !== 1'b0)
        fail("irq high with IRQ_EN clear");
      write_register(REG_IRQ_STATUS, '0);
      check_register(REG_IRQ_STATUS, IRQ_PACKET, "after writing 0");
      write_register(REG_CTRL, CTRL_ENABLE | CTRL_IRQ_EN);
      repeat (2) @(posedge hclk);
      if (irq !== 1'b1)
        fail("irq low with IRQ_EN and two status bits set");
      write_register(REG_IRQ_STATUS, IRQ_PING_DONE);
      check_register(REG_IRQ_STATUS, IRQ_STREAM_ERROR, "after clearing PING_DONE");
      repeat (2) @(posedge hclk);
      if (irq !== 1'b1)
        fail("irq low with STREAM_ERROR and IRQ_EN set");
      write_register(REG_IRQ_STATUS, IRQ_STREAM_ERROR);
      check_register(REG_IRQ_STATUS, '0, "after clearing STREAM_ERROR");
      repeat (2) @(posedge hclk);
      if (irq !== 1'b0)
        fail("irq high with IRQ_STATUS clear");
      check_last_registers(short_packet(0), short_ping_errors(0), 1'b1, "after a short ping");

      note("set and clear of IRQ_STATUS on one edge");
      provoke_set_wins();

      // Sizes and alignment
      note("transfer sizes and alignment");
      disable_core();
      write_refused(REG_CTRL, '0, SIZE_BYTE);
      write_refused(REG_CTRL, '0, SIZE_HALF);
      write_refused(REG_CTRL, '0, SIZE_DOUBLE);
      write_refused(REG_CTRL, '0, 3'd4);
      write_refused(REG_CTRL + 12'd1, '0);
      write_refused(REG_CTRL + 12'd2, '0);
      write_refused(REG_CTRL + 12'd3, '0, SIZE_BYTE);
      write_refused(REG_CARRIER, 32'h0000_FFFF, SIZE_HALF);
      write_refused(REG_COEF + 12'd6, 32'hFFFF_FFFF);
      write_refused(REG_IRQ_STATUS, IRQ_ALL, SIZE_BYTE);
      write_refused(12'h03C, 32'hFFFF_FFFF, SIZE_HALF);
      bus_claim();
      bus_add(REG_ID, 1'b0, '0, SIZE_HALF);
      bus_add(REG_ID + 12'd2, 1'b0, '0);
      bus_add(REG_ID, 1'b0, '0);
      bus_run();
      expect_error(0);
      expect_error(1);
      expect_okay(2);
      bus_release();
      check_register(REG_CTRL, CTRL_IRQ_EN, "after refused writes");
      check_configuration("after refused writes");

      // Unmapped addresses and read-only registers
      note("unmapped addresses and read-only registers");
      unmapped = '{12'h034, 12'h0FC, 12'h1C0, 12'h1FC, 12'h2C0, 12'h2FC, 12'h300, 12'h800, 12'hFFC};
      foreach (unmapped[index]) begin
        check_register(unmapped[index], '0, "(unmapped)");
        write_register(unmapped[index], 32'hFFFF_FFFF);
        check_register(unmapped[index], '0, "after a write (unmapped)");
      end
      read_blocks();
      read_only = '{REG_ID, REG_STATUS, REG_LAST_HEADER, REG_LAST_SWAY, REG_LAST_YAW, REG_LAST_WEIGHT,
                    REG_ERRORS, REG_BLOCK, REG_BLOCK + 12'(4 * 47)};
      foreach (read_only[index])
        write_register(read_only[index], 32'h5A5A_5A5A);
      check_register(REG_ID, {ID_CONSTANT, 8'(lag_lanes)}, "after a write to it");
      check_register(REG_STATUS, '0, "after a write to it");
      check_last_registers(short_packet(0), short_ping_errors(0), 1'b1, "after writes to read-only registers");
      check_blocks_against("after writes to read-only registers");
      check_register(REG_CTRL, CTRL_IRQ_EN, "after writes to other addresses");
      check_configuration("after writes to other addresses");

      // Transfers that are idle or not selected change nothing
      note("idle and unselected transfers");
      bus_claim();
      bus_add(REG_CTRL, 1'b1, CTRL_ENABLE, SIZE_WORD, TRANS_IDLE);
      bus_add(REG_CTRL, 1'b1, CTRL_ENABLE, SIZE_WORD, TRANS_NONSEQ, 1'b0);
      bus_add(REG_FLOOR, 1'b1, '0, SIZE_WORD, TRANS_NONSEQ, 1'b0);
      bus_add(REG_CTRL, 1'b0, '0);
      bus_run();
      if (transfer_waits[0] != 0 || transfer_error[0] !== 1'b0)
        fail("IDLE transfer answered with a wait state or ERROR");
      expect_okay(3);
      if (transfer_rdata[3] !== CTRL_IRQ_EN)
        fail($sformatf("CTRL reads 0x%08h after idle and unselected writes", transfer_rdata[3]));
      bus_release();
      check_configuration("after idle and unselected writes");
    endtask

    static task automatic run_stream_errors();
      prepare_case("stream_errors");
      play_pings(0, case_pings - 1, 0, 1'b0);
    endtask

    static task automatic run_backpressure();
      bit stalling;
      int last;
      int handover;

      // Held packets delay the pings behind them beyond the latency limit, and the registers move on
      prepare_case("workload");
      latency_limited = 1'b0;
      registers_checked = 1'b0;
      packet_timeout = 4 * PACKET_TIMEOUT;
      last = case_pings < 5 ? case_pings - 1 : 4;
      handover = -1;
      stalling = 1'b1;
      fork
        begin
          // Hold the first estimate until the next ping is finished behind it, the rest at random
          int     packet;
          int     word;
          bit     held;
          longint finished;
          packet = 0;
          word = 0;
          held = 1'b0;
          finished = -1;
          ready_percent = 60;
          while (stalling) begin
            @(posedge clk);
            if (result_tvalid === 1'b1 && word == 0 && !held) begin
              held = 1'b1;
              ready_hold = packet == 1 ? 4000 + latency_limit() + random_below(1000) : random_below(3000);
            end
            if (handover < 0 && finished >= 0 && clk_cycle > finished && result_tvalid === 1'b1)
              handover = int'(clk_cycle - finished);
            if (result_tvalid === 1'b1 && result_tready === 1'b1) begin
              word++;
              if (word == 4) begin
                if (packet == 1)
                  finished = clk_cycle;
                word = 0;
                held = 1'b0;
                packet++;
              end
            end
          end
          ready_percent = 100;
        end
        begin
          play_pings(0, last, 0, 1'b1, 150);
          stalling = 1'b0;
        end
      join
      if (handover < 0 || handover > 16)
        fail($sformatf("the estimate finished behind a held packet was not handed over at once (%0d cycles)", handover));
      note($sformatf("a finished ping waited behind a held packet and was handed over %0d cycles after it", handover));

      repeat (SETTLE_HCLK) @(posedge hclk);
      check_last_registers(case_packet(last, last), ping_errors[last], 1'b0, "after the last ping");
      check_blocks(last, "after the last ping");
    endtask

    static task automatic run_cases();
      string names [8];
      int    played;
      names = '{"fine_delay", "fine_delay_f4", "decaying", "blank", "edges", "singular", "zero_weight", "overflow"};
      played = 0;
      foreach (names[index]) begin
        if (case_filter == "" || case_filter == names[index]) begin
          if (played > 0) begin
            both_resets(both_reset_cycles());
            forget_pings();
            repeat (SETTLE_HCLK) @(posedge hclk);
            write_register(REG_IRQ_STATUS, IRQ_ALL);
          end
          prepare_case(names[index]);
          play_pings(0, case_pings - 1, 0, 1'b1);
          played++;
        end
      end
      if (played == 0)
        fail($sformatf("no case named %s", case_filter));
    endtask

    static task automatic run_enable();
      longint tlast_cycle;
      bit     completed;

      prepare_case("workload");
      play_pings(0, 0, 0, 1'b0);

      // Clear ENABLE in mid-capture of ping 1
      send_beats(ping_start[1], 1500, 0, completed);
      note("ENABLE cleared in mid-capture");
      disable_core();
      forget_pings();
      repeat (200) @(posedge clk);
      if (echo_tready !== 1'b0)
        fail("echo_tready high with ENABLE clear");
      expect_no_packets("from a ping cut by clearing ENABLE");
      enable_core();
      fill_and_estimate(1, "after ENABLE was set again");

      // Clear ENABLE in mid-processing of ping 3
      send_ping(3);
      tlast_cycle = clk_cycle;
      repeat (3000) @(posedge clk);
      note("ENABLE cleared in mid-processing");
      disable_core();
      forget_pings();
      check_blocks_between(2, 3, "after ENABLE was cleared in mid-processing");
      expect_silence(tlast_cycle, "from a ping processed while ENABLE was cleared");
      check_blocks_against("while ENABLE is clear");
      enable_core();
      fill_and_watch(3, "after ENABLE was set again");
    endtask

    // MIN_BLOCKS: reset value, read-back of bits 5:0, decode, the lock, both resets, and the ID version
    static task automatic run_min_blocks_register();
      logic [31:0] writes     [7];
      logic [11:0] neighbours [10];
      logic [31:0] id;
      logic [31:0] value;
      logic [31:0] held;

      note("MIN_BLOCKS reset value");
      check_register(REG_MIN_BLOCKS, '0, "after power-up");

      // Each bit 5:0 taken at 0 and 1; bits 31:6 are not stored and read 0
      note("MIN_BLOCKS read-back, bits 31:6 read 0");
      writes = '{32'h0000_0015, 32'h0000_002A, 32'hFFFF_FFFF, 32'hFFFF_FFC0, 32'h0000_0030,
                 32'h5555_5540, 32'h0000_0001};
      foreach (writes[index]) begin
        write_register(REG_MIN_BLOCKS, writes[index]);
        check_register(REG_MIN_BLOCKS, writes[index] & MIN_BLOCKS_FIELD,
                       $sformatf("after writing 0x%08h", writes[index]));
      end

      // Every address one bit away from 0x01C: a write there leaves MIN_BLOCKS alone, and a read
      // there does not return it
      note("MIN_BLOCKS decode against the addresses one bit away");
      held = 32'h0000_002A;
      write_register(REG_MIN_BLOCKS, held);
      foreach (neighbours[index])
        neighbours[index] = REG_MIN_BLOCKS ^ (12'h004 << index);
      foreach (neighbours[index]) begin
        if (neighbours[index] != REG_IRQ_STATUS) begin
          write_register(neighbours[index], 32'h1234_5615);
          check_register(REG_MIN_BLOCKS, held, $sformatf("after a write to %s", register_name(neighbours[index])));
        end
      end
      foreach (neighbours[index]) begin
        logic [31:0] expected;
        case (neighbours[index])
          REG_FLOOR, REG_COEF + 12'(4 * 7): expected = 32'h1234_5615;
          REG_SCALE:                        expected = 32'h0000_5615;
          default:                          expected = '0;
        endcase
        if (neighbours[index] != REG_IRQ_STATUS)
          check_register(neighbours[index], expected, "after writes to MIN_BLOCKS and its neighbours");
      end
      check_register(REG_MIN_BLOCKS, held, "after reads of its neighbours");

      // A core reset alone keeps the registers of the slave
      note("a core reset alone keeps MIN_BLOCKS");
      core_reset(core_reset_length());
      forget_pings();
      repeat (SETTLE_HCLK) @(posedge hclk);
      check_register(REG_MIN_BLOCKS, held, "after a core reset");
      write_register(REG_IRQ_STATUS, IRQ_CORE_RESET);

      // Locked from the write that sets ENABLE until CORE_ACTIVE has fallen
      note("MIN_BLOCKS locked while the estimator runs");
      bus_claim();
      bus_add(REG_CTRL, 1'b1, CTRL_ENABLE | CTRL_IRQ_EN);
      bus_add(REG_CTRL, 1'b0, '0, SIZE_WORD, TRANS_IDLE);
      bus_add(REG_MIN_BLOCKS, 1'b1, 32'h0000_0015);
      bus_add(REG_MIN_BLOCKS, 1'b0, '0);
      bus_run();
      expect_okay(0);
      expect_error(2);
      expect_okay(3);
      value = transfer_rdata[3];
      bus_release();
      if (value !== held)
        fail($sformatf("MIN_BLOCKS reads 0x%08h after a write refused right after ENABLE was set, expected 0x%08h",
                       value, held));
      wait_core_active(1'b1, "after ENABLE was set");
      foreach (writes[index]) begin
        write_refused(REG_MIN_BLOCKS, writes[index]);
        check_register(REG_MIN_BLOCKS, held, $sformatf("after writing 0x%08h while locked", writes[index]));
      end
      write_refused(REG_MIN_BLOCKS, '0);
      check_register(REG_MIN_BLOCKS, held, "after writing 0 while locked");
      bus_claim();
      bus_add(REG_CTRL, 1'b1, CTRL_IRQ_EN);
      bus_add(REG_CTRL, 1'b0, '0, SIZE_WORD, TRANS_IDLE);
      bus_add(REG_MIN_BLOCKS, 1'b1, 32'h0000_0015);
      bus_run();
      expect_okay(0);
      expect_error(2);
      bus_release();
      check_register(REG_MIN_BLOCKS, held, "after a write refused before CORE_ACTIVE fell");
      wait_core_active(1'b0, "after ENABLE was cleared");
      write_register(REG_MIN_BLOCKS, 32'h0000_0015);
      check_register(REG_MIN_BLOCKS, 32'h0000_0015, "after the lock was released");

      // A fabric reset clears it
      note("a fabric reset clears MIN_BLOCKS");
      fabric_reset(FABRIC_RESET_MIN);
      repeat (SETTLE_HCLK) @(posedge hclk);
      check_register(REG_MIN_BLOCKS, '0, "after a fabric reset");
      check_reset_values("after a fabric reset");

      note("ID version");
      read_register(REG_ID, id);
      if (id[15:8] !== ID_VERSION)
        fail($sformatf("ID reads 0x%08h: version %0d, expected %0d", id, id[15:8], ID_VERSION));
      if (id !== {ID_CONSTANT, 8'(lag_lanes)})
        fail($sformatf("ID reads 0x%08h, expected 0x%08h", id, {ID_CONSTANT, 8'(lag_lanes)}));
    endtask

    // The MIN_BLOCKS runs of the loaded case, held to the status order of the interface document
    static task automatic load_min_blocks_runs(string name);
      string path;
      path = {"tests/cases/", name, ".min_blocks.hex"};
      require_file(path);
      if (case_pings != RUN_PINGS)
        fail($sformatf("case %s has %0d pings, a MIN_BLOCKS run plays %0d", name, case_pings, RUN_PINGS));
      foreach (min_blocks_runs[index])
        min_blocks_runs[index] = '0;
      $readmemh(path, min_blocks_runs);
      min_blocks_count = int'(min_blocks_runs[0]);
      if (min_blocks_count < 1 || min_blocks_count > MAX_RUNS)
        fail($sformatf("%s gives %0d runs, the bench holds 1 to %0d", path, min_blocks_count, MAX_RUNS));
      if (min_blocks_runs[1 + min_blocks_count * RUN_WORDS] !== 32'(min_blocks_count))
        fail($sformatf("%s does not end its %0d runs of %0d words with their count", path, min_blocks_count,
                       RUN_WORDS));
      for (int ping = 0; ping < case_pings; ping++)
        case_base_header[ping] = case_expect[ping * EXPECT_WORDS];

      for (int run = 0; run < min_blocks_count; run++) begin
        int          base;
        logic [31:0] min_blocks;
        base = 1 + run * RUN_WORDS;
        min_blocks = min_blocks_runs[base];
        if ((min_blocks & ~MIN_BLOCKS_FIELD) != 0)
          fail($sformatf("%s run %0d: MIN_BLOCKS %0d does not fit bits 5:0", path, run, min_blocks));
        for (int ping = 0; ping < case_pings; ping++) begin
          logic [31:0] header;
          logic [31:0] weight;
          int          base_status;
          int          want;
          header = min_blocks_runs[base + 1 + 4 * ping];
          weight = min_blocks_runs[base + 4 + 4 * ping];
          base_status = int'(case_base_header[ping][19:16]);
          if (!is_processed(base_status))
            want = base_status;
          else if (weight == 0)
            want = STATUS_ZERO_WEIGHT;
          else if (32'(header[31:24]) < min_blocks)
            want = STATUS_TOO_FEW_BLOCKS;
          else
            want = base_status;
          if (int'(header[19:16]) != want || header[31:24] !== case_base_header[ping][31:24] ||
              header[15:0] !== case_base_header[ping][15:0] ||
              weight !== case_expect[ping * EXPECT_WORDS + 3])
            fail($sformatf("%s run %0d ping %0d: header 0x%08h and W %0d against 0x%08h in %s.expect.hex, MIN_BLOCKS %0d gives status %0d",
                           path, run, ping, header, weight, case_base_header[ping], name, min_blocks, want));
        end
      end
    endtask

    // Set the expected packets of one MIN_BLOCKS run; BLOCK stays as the case file gives it
    static function automatic void take_min_blocks_run(int run);
      int base;
      base = 1 + run * RUN_WORDS;
      case_min_blocks = min_blocks_runs[base];
      for (int ping = 0; ping < case_pings; ping++)
        for (int index = 0; index < 4; index++)
          case_expect[ping * EXPECT_WORDS + index] = min_blocks_runs[base + 1 + 4 * ping + index];
    endfunction

    // Each case again from its fill with MIN_BLOCKS at the values of its runs file. The estimate's
    // packet is compared on the result stream and in LAST_*, and BLOCK with the case file.
    static task automatic run_min_blocks_status();
      string       names [4];
      int          seen  [7];
      bit          enabled;
      logic [31:0] value;
      names = '{"blank", "zero_weight", "singular", "overflow"};
      foreach (seen[status])
        seen[status] = 0;
      enabled = 1'b0;
      foreach (names[index]) begin
        load_case(names[index]);
        load_min_blocks_runs(names[index]);
        for (int run = 0; run < min_blocks_count; run++) begin
          int status;
          if (enabled)
            disable_core();
          forget_pings();
          take_min_blocks_run(run);
          status = expected_status(case_pings - 1);
          configure();

          // The register's own checks are min_blocks_register's; here its value is only shown
          read_register(REG_MIN_BLOCKS, value);
          note($sformatf("case %s run %0d: MIN_BLOCKS %0d (reads 0x%08h), %0d weighted blocks, status %0d expected",
                         case_name, run, case_min_blocks, value, case_expect[(case_pings - 1) * EXPECT_WORDS][31:24],
                         status));
          enable_core();
          enabled = 1'b1;
          play_pings(0, case_pings - 1, 0, 1'b1, 0, 1'b1);
          seen[status]++;
        end
      end

      // The runs must reach status 6 and each status it is ordered against
      foreach (seen[status])
        if (status != STATUS_FILL && status != STATUS_INCOMPLETE && seen[status] == 0)
          fail($sformatf("no MIN_BLOCKS run gives a status %0d estimate", status));
      note($sformatf("estimates with status 0, 3, 4, 5, 6: %0d, %0d, %0d, %0d, %0d", seen[STATUS_VALID],
                     seen[STATUS_ZERO_WEIGHT], seen[STATUS_SINGULAR], seen[STATUS_OVERFLOW],
                     seen[STATUS_TOO_FEW_BLOCKS]));
    endtask

    // LAST_*, ERRORS and IRQ_STATUS read together, so that a failure shows them all
    static task automatic check_newest_status(logic [127:0] want, logic [2:0] errors, string moment);
      logic [11:0] addresses [6];
      logic [31:0] expected  [6];
      logic [31:0] values    [6];
      string       wrong;

      addresses = '{REG_LAST_HEADER, REG_LAST_SWAY, REG_LAST_YAW, REG_LAST_WEIGHT, REG_ERRORS, REG_IRQ_STATUS};
      expected = '{want[31:0], want[63:32], want[95:64], want[127:96], {29'd0, errors}, IRQ_PACKET};
      bus_claim();
      foreach (addresses[index])
        bus_add(addresses[index], 1'b0, '0);
      bus_run();
      expect_all_okay();
      foreach (addresses[index])
        values[index] = transfer_rdata[index];
      bus_release();

      wrong = "";
      foreach (addresses[index])
        if (values[index] !== expected[index])
          wrong = {wrong, pick(wrong == "", "", ", "), $sformatf("%s 0x%08h (expected 0x%08h)",
                   register_name(addresses[index]), values[index], expected[index])};
      if (wrong != "")
        fail($sformatf("%s %s", wrong, moment));
      if (irq !== 1'b1)
        fail($sformatf("irq low with IRQ_EN, PING_DONE and STREAM_ERROR set %s", moment));
    endtask

    // Pings offered gap idle cycles after the beat before them. With a fill, one one-beat ping with
    // tag 12 (BAD_TAG and SHORT) follows it. Without, three one-beat pings follow each other, tags 12 and
    // 13 and then a sample of element 0 (SHORT alone), so that a status waiting to cross is replaced.
    static task automatic spacing_round(int gap, bit with_fill, inout int number, output int closest);
      int           kinds [$];
      logic [127:0] want;
      logic [127:0] words;
      longint       first_cycle;
      longint       previous_cycle;
      bit           received;
      string        moment;

      if (with_fill)
        kinds = '{2};
      else
        kinds = '{2, 1, 0};
      moment = $sformatf("after %s%0d one-beat ping(s) %0d idle cycles apart", pick(with_fill, "a fill and ", ""),
                         kinds.size(), gap);

      if (with_fill)
        send_ping(0);
      foreach (kinds[index]) begin
        if (with_fill || index > 0)
          repeat (gap) @(posedge clk);
        send_short_ping(kinds[index]);
      end

      // Packets in order, and the closest two
      closest = 0;
      previous_cycle = 0;
      for (int index = 0; index < int'(with_fill) + kinds.size(); index++) begin
        want = with_fill && index == 0 ? fill_packet(number) : short_packet(number);
        next_packet(200, words, first_cycle, received);
        if (!received)
          fail($sformatf("packet %0d of the round missing %s", index, moment));
        compare_words(words, want, $sformatf("packet %0d of the round %s", index, moment));
        if (index > 0 && (closest == 0 || first_cycle - previous_cycle < closest))
          closest = int'(first_cycle - previous_cycle);
        previous_cycle = first_cycle;
        number++;
      end

      // Give the last status time to cross before reading
      repeat (100) @(posedge clk);
      expect_no_packets(moment);
      check_newest_status(want, short_ping_errors(kinds[$]), moment);
      write_register(REG_IRQ_STATUS, IRQ_ALL);
      forget_pings();
    endtask

    // Packet statuses handed over a few cycles apart must each reach the fabric, the newest last.
    // Gaps above 10 offer the beat after echo_tready has risen.
    static task automatic run_status_spacing();
      int number;
      int closest;
      int nearest;
      int farthest;

      prepare_case("workload");
      write_register(REG_IRQ_STATUS, IRQ_ALL);
      number = 0;
      nearest = 0;
      farthest = 0;
      for (int gap = 0; gap <= 14; gap++)
        for (int round = 0; round < 2; round++) begin
          bit with_fill;
          with_fill = round == 0;
          spacing_round(gap, with_fill, number, closest);
          note($sformatf("gap %0d, %s: packets %0d cycles apart at the closest, registers show packet %0d", gap,
                         pick(with_fill, "fill and one-beat ping", "three one-beat pings"), closest, number - 1));
          if (nearest == 0 || closest < nearest)
            nearest = closest;
          if (closest > farthest)
            farthest = closest;
        end
      note($sformatf("30 rounds: packets %0d to %0d cycles apart, LAST_*, ERRORS and IRQ_STATUS showed the newest every time",
                     nearest, farthest));
    endtask

    // Fill and estimate from a fresh enable. ahb_hresetn falls delay cycles after the edge that takes
    // the estimate's TLAST, or never for a negative delay. The packet, if any, is compared with want.
    // The wait ends wait_cycles after TLAST; a packet after that shows up as the next one.
    static task automatic min_blocks_point(int delay, int wait_cycles, logic [127:0] want, string moment,
                                           output bit delivered, output int handover);
      logic [127:0] words;
      logic [127:0] last;
      longint       first_cycle;
      longint       tlast_cycle;
      bit           received;

      wait_core_active(1'b0, {"before ", moment});
      configure();
      enable_core();
      send_ping(0);
      next_packet(200, words, first_cycle, received);
      if (!received)
        fail($sformatf("no packet for the fill %s", moment));
      compare_words(words, fill_packet(0), {"fill packet ", moment});

      send_ping(1);
      tlast_cycle = tlast_cycles[$];
      if (delay >= 0) begin
        repeat (delay) @(posedge clk);
        fabric_reset_now(FABRIC_RESET_MIN);
        forget_pings();
      end

      while (clk_cycle < tlast_cycle + wait_cycles)
        @(posedge clk);
      delivered = packet_words.size() > 0;
      handover = -1;
      if (delivered) begin
        next_packet(1, words, first_cycle, received);
        compare_words(words, want, {"estimate ", moment});
        handover = int'(first_cycle - tlast_cycle);
      end
      expect_no_packets(moment);
      forget_pings();

      // After a reset LAST_* read 0, or the packet if it went out
      bus_claim();
      bus_add(REG_LAST_HEADER, 1'b0, '0);
      bus_add(REG_LAST_SWAY, 1'b0, '0);
      bus_add(REG_LAST_YAW, 1'b0, '0);
      bus_add(REG_LAST_WEIGHT, 1'b0, '0);
      bus_run();
      expect_all_okay();
      last = pack_words(transfer_rdata[0], transfer_rdata[1], transfer_rdata[2], transfer_rdata[3]);
      bus_release();
      if (delay < 0 ? last !== want : last !== '0 && !(delivered && last === want))
        fail($sformatf("LAST_* read %08h %08h %08h %08h %s, expected %s", last[31:0], last[63:32], last[95:64],
                       last[127:96], moment,
                       pick(delay < 0, $sformatf("%08h %08h %08h %08h", want[31:0], want[63:32], want[95:64],
                                                 want[127:96]),
                            pick(delivered, "0 or the packet", "0"))));
    endtask

    // MIN_BLOCKS 40 over the 39 weighted blocks of blank gives status 6. A fabric reset near the hand-over
    // clears MIN_BLOCKS, and the packet must then be abandoned or go out as judged before the reset.
    static task automatic run_min_blocks_reset();
      logic [127:0] want;
      bit           delivered;
      int           handover;
      int           measured;
      int           sent;
      int           abandoned;
      string        moment;

      load_case("blank");
      load_min_blocks_runs("blank");
      take_min_blocks_run(0);
      if (case_min_blocks != 40 || expected_status(1) != STATUS_TOO_FEW_BLOCKS)
        fail($sformatf("run 0 of blank.min_blocks.hex gives MIN_BLOCKS %0d and status %0d, expected 40 and 6",
                       case_min_blocks, expected_status(1)));
      want = case_packet(1, 1);

      // Undisturbed, to find the hand-over
      note("fill and estimate with MIN_BLOCKS 40, undisturbed");
      min_blocks_point(-1, latency_limit() + 100, want, "undisturbed", delivered, measured);
      if (!delivered)
        fail("no packet for the undisturbed estimate");
      note($sformatf("status 6 packet (header 0x%08h) handed over %0d cycles after TLAST", want[31:0], measured));
      disable_core();

      // Offset 0 drops ahb_hresetn in the cycle in which result_tvalid rises
      sent = 0;
      abandoned = 0;
      for (int offset = -12; offset <= 4; offset++) begin
        moment = $sformatf("with ahb_hresetn at %0d cycles from the hand-over", offset);
        min_blocks_point(measured - 1 + offset, measured + 100, want, moment, delivered, handover);
        if (delivered) begin
          sent++;
          note($sformatf("offset %0d: status 6 packet handed over %0d cycles after TLAST", offset, handover));
        end else begin
          if (offset >= 0)
            fail($sformatf("no packet %s, after it was handed to the result stream", moment));
          abandoned++;
          note($sformatf("offset %0d: ping abandoned, no packet", offset));
        end
      end
      if (abandoned == 0)
        fail("ahb_hresetn never abandoned the estimate: the sweep starts too late");
      note($sformatf("ahb_hresetn swept over 17 cycles around the hand-over: %0d ping(s) abandoned, %0d status 6 packet(s), no other status",
                     abandoned, sent));
    endtask

    // One test by name
    static task automatic run_test(string name);
      case (name)
        "workload":            run_workload();
        "idle":                run_idle();
        "reset_core":          run_reset_core();
        "reset_fabric":        run_reset_fabric();
        "reset_both":          run_reset_both();
        "reset_crossing":      run_reset_crossing();
        "registers":           run_registers();
        "stream_errors":       run_stream_errors();
        "backpressure":        run_backpressure();
        "cases":               run_cases();
        "enable":              run_enable();
        "min_blocks_register": run_min_blocks_register();
        "min_blocks_status":   run_min_blocks_status();
        "status_spacing":      run_status_spacing();
        "min_blocks_reset":    run_min_blocks_reset();
        default:               fail($sformatf("no test named %s", name));
      endcase
    endtask

  endclass

  // AHB-Lite master, running the transfer list on request
  task automatic drive_address(int index);
    if (index < 0) begin
      ahb_hsel   = 1'b0;
      ahb_htrans = TRANS_IDLE;
      ahb_hwrite = 1'b0;
    end else begin
      ahb_hsel   = transfers[index].select;
      ahb_htrans = transfers[index].trans;
      ahb_haddr  = transfers[index].address;
      ahb_hwrite = transfers[index].write;
      ahb_hsize  = transfers[index].size;
    end
  endtask

  // Class methods never drive design inputs, because Verilator does not wake combinational logic on their
  // writes. The drivers below change inputs shortly after the clock edge, clear of the gated clocks inside.
  initial begin : bus_master
    int address_index;
    int data_index;
    bit ready;
    forever begin
      @(bus_start);

      // Reset ahb_hresetn, and rst_n with it if asked, releasing both in step with hclk
      if (bus_reset_cycles > 0) begin
        if (bus_reset_now) begin
          clear_of_clk_edge();
        end else begin
          @(posedge hclk);
          #(DRIVE_DELAY);
        end
        ahb_hresetn = 1'b0;
        data_phase_selected = 1'b0;
        if (bus_reset_core)
          rst_n = 1'b0;
        // A reset asserted between hclk edges is held over one edge more, so that it lasts the whole cycles
        repeat (bus_reset_cycles + int'(bus_reset_now)) @(posedge hclk);
        #(DRIVE_DELAY);
        ahb_hresetn = 1'b1;
        if (bus_reset_core)
          rst_n = 1'b1;
      end else begin
        @(posedge hclk);
        #(DRIVE_DELAY);
      end

      // Pipeline address and data phases, sampling on the edge
      address_index = transfer_count > 0 ? 0 : -1;
      data_index = -1;
      drive_address(address_index);
      while (address_index >= 0 || data_index >= 0) begin
        @(posedge hclk);
        ready = ahb_hready === 1'b1;
        if (ready && data_index >= 0) begin
          transfer_rdata[data_index] = ahb_hrdata;
          transfer_error[data_index] = ahb_hresp;
          transfer_irq[data_index] = irq;
        end
        if (!ready && data_index >= 0) begin
          transfer_waits[data_index]++;
          if (transfer_waits[data_index] > 8)
            Bench::fail($sformatf("AHB transfer to %s stalled with hready low",
                                  Bench::register_name(transfers[data_index].address)));
        end
        #(DRIVE_DELAY);
        if (ready) begin
          data_index = address_index;
          data_phase_selected = data_index >= 0 && transfers[data_index].select;
          if (data_index >= 0 && transfers[data_index].write)
            ahb_hwdata = transfers[data_index].wdata;
          else
            ahb_hwdata = '0;
          address_index = address_index >= 0 && address_index + 1 < transfer_count ? address_index + 1 : -1;
          drive_address(address_index);
        end
      end
      bus_done = 1'b1;
    end
  end

  // Move a request that arrives from the hclk domain off the clk edges
  task automatic clear_of_clk_edge();
    realtime phase;
    phase = $realtime - clk_rise;
    if (phase < DRIVE_DELAY)
      #(DRIVE_DELAY - phase);
    else if (clk_period - phase < DRIVE_DELAY)
      #(clk_period - phase + DRIVE_DELAY);
  endtask

  // Echo stream driver; a core reset ends the request early
  initial begin : echo_driver
    int beats;
    int waited;
    bit stopped;
    forever begin
      @(echo_start);
      beats = echo_single ? 1 : echo_count;
      stopped = 1'b0;
      clear_of_clk_edge();
      for (int index = 0; index < beats && !stopped; index++) begin
        while (!stopped && echo_gap_permille > 0 && Bench::random_below(1000) < echo_gap_permille) begin
          echo_tvalid = 1'b0;
          @(posedge clk);
          stopped = rst_n !== 1'b1;
          #(DRIVE_DELAY);
        end
        if (!stopped) begin
          echo_tvalid = 1'b1;
          {echo_tlast, echo_tuser, echo_tdata} = echo_single ? echo_beat[36:0] : case_echo[echo_first + index][36:0];
          waited = 0;
          do begin
            @(posedge clk);
            stopped = rst_n !== 1'b1;
            waited++;
            if (waited > OFFER_TIMEOUT)
              Bench::fail($sformatf("echo_tready low for %0d cycles with a beat offered", OFFER_TIMEOUT));
          end while (!stopped && echo_tready !== 1'b1);
          #(DRIVE_DELAY);
        end
      end
      echo_tvalid = 1'b0;
      echo_completed = !stopped;
      echo_done = 1'b1;
    end
  end

  // Core reset pulses
  initial begin : core_reset_driver
    forever begin
      @(core_reset_start);
      clear_of_clk_edge();
      rst_n = 1'b0;
      #(core_reset_length_ns);
      rst_n = 1'b1;
      core_reset_done = 1'b1;
    end
  end

  // Result stream ready: low for ready_hold cycles, then high with ready_percent chance
  always @(posedge clk) begin : ready_driver
    #(DRIVE_DELAY);
    if (ready_hold > 0) begin
      ready_hold--;
      result_tready = 1'b0;
    end else begin
      result_tready = ready_percent >= 100 || Bench::random_below(100) < ready_percent;
    end
  end

  always @(posedge clk) begin : stream_monitor
    if (rst_n !== 1'b1) begin
      result_word = 0;
      packet_announced = 1'b0;
      waiting_pings = 0;
      capture_window = 1'b0;
    end else if (checks_on) begin
      // Result words
      if (result_tvalid === 1'b1) begin
        if (!packet_announced) begin
          packet_announced = 1'b1;
          announced_cycle = clk_cycle;
          if (waiting_pings > 0)
            waiting_pings--;
        end
        if (result_tready === 1'b1) begin
          if (result_tlast !== (result_word == 3))
            Bench::fail($sformatf("result_tlast is %b on word %0d of a packet", result_tlast, result_word));
          current_packet[32 * result_word +: 32] = result_tdata;
          result_word++;
          if (result_word == 4) begin
            packet_words.push_back(current_packet);
            packet_cycles.push_back(announced_cycle);
            result_word = 0;
            packet_announced = 1'b0;
          end
        end
      end

      // A finished ping holds the echo stream until its packet is handed over
      if (waiting_pings > 0 && echo_tready === 1'b1)
        Bench::fail($sformatf("echo_tready high while %0d finished ping(s) wait for the result stream",
                              waiting_pings));

      // Echo beats; a ping's capture runs from its first beat to its last
      if (echo_tvalid === 1'b1 && echo_tready === 1'b1) begin
        beats_taken++;
        capture_window = !echo_tlast;
        if (echo_tlast) begin
          pings_ended++;
          waiting_pings++;
          tlast_cycles.push_back(clk_cycle);
        end
      end
    end
  end

  // Watchdog
  initial begin
    wait (clocks_running);
    #(15_000_000.0 * clk_period / 11.764);
    Bench::fail("watchdog: the run took too long");
  end

  // +test=NAME, or several names joined by '+' that run in turn in one run, with both resets between
  string test_list = "workload";
  string tests [$];

  initial begin : main
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_list));
    begin
      int start;
      start = 0;
      for (int index = 0; index <= test_list.len(); index++)
        if (index == test_list.len() || test_list.getc(index) == "+") begin
          tests.push_back(test_list.substr(start, index - 1));
          start = index + 1;
        end
    end
    test_name = tests[0];
    void'($value$plusargs("case=%s", case_filter));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    random_state = seed * 32'h9E37_79B9 + 32'h6A09_E667;
    if (random_state == 0)
      random_state = 1;
    Bench::note($sformatf("seed %0d, clk period %.3f ns, hclk period %.1f ns", seed, clk_period, HCLK_PERIOD));
    clocks_running = 1'b1;

    // Both resets at their minimum length straight from the start state, or a long power-up reset
    if (test_name == "reset_both") begin
      #1.0;
      rst_n = 1'b0;
      ahb_hresetn = 1'b0;
      #(Bench::core_reset_length());
      @(posedge hclk);
      #(DRIVE_DELAY);
      rst_n = 1'b1;
      ahb_hresetn = 1'b1;
      @(posedge hclk);
      checks_on = 1'b1;
      repeat (SETTLE_HCLK) @(posedge hclk);
      Bench::check_reset_values("after both resets from the start state", '0, IRQ_ALL & ~IRQ_CORE_RESET);
      Bench::write_register(REG_IRQ_STATUS, IRQ_ALL);
    end else begin
      // Release the core first, so that the fabric never sees a core reset of its own
      #1.0;
      rst_n = 1'b0;
      ahb_hresetn = 1'b0;
      repeat (8) @(posedge hclk);
      #1.0;
      rst_n = 1'b1;
      repeat (8) @(posedge clk);
      @(posedge hclk);
      #(DRIVE_DELAY);
      ahb_hresetn = 1'b1;
      @(posedge hclk);
      checks_on = 1'b1;
    end
    Bench::read_identity();
    Bench::note($sformatf("design has %0d lag lanes", lag_lanes));

    foreach (tests[index]) begin
      if (index > 0) begin
        repeat (4) @(posedge clk);
        Bench::expect_no_packets("at the end of the test");
        Bench::note($sformatf("done; both resets, then %s", tests[index]));
        Bench::both_resets(Bench::both_reset_cycles());
        Bench::forget_pings();
        repeat (SETTLE_HCLK) @(posedge hclk);
        Bench::write_register(REG_IRQ_STATUS, IRQ_ALL);
        test_name = tests[index];
      end
      Bench::run_test(tests[index]);
    end

    repeat (4) @(posedge clk);
    Bench::expect_no_packets("at the end of the run");

    // Give monitors bound in from outside the bench their last word
    run_over = 1'b1;
    #(DRIVE_DELAY);
    Bench::note("done");
    $display("BENCH PASS");
    $finish;
  end

endmodule
