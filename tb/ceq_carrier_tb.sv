`timescale 1ns / 1ps

// Partition testbench: drives the ports of one ceq_carrier directly
module ceq_carrier_tb;

  localparam logic [6:0] ADDRESS_MU = 7'h00;
  localparam logic [6:0] ADDRESS_TARGET = 7'h01;
  localparam logic [6:0] ADDRESS_PN_I = 7'h02;
  localparam logic [6:0] ADDRESS_PN_Q = 7'h03;
  localparam logic [6:0] ADDRESS_STATUS = 7'h08;
  localparam logic [6:0] ADDRESS_LATE = 7'h09;
  localparam logic [6:0] ADDRESS_MISSING = 7'h0A;
  localparam logic [6:0] ADDRESS_EXTRA = 7'h0B;
  localparam logic [6:0] ADDRESS_OUTPUT_CYCLES = 7'h0C;
  localparam logic [6:0] ADDRESS_NLMS_PASSES = 7'h0D;
  localparam logic [6:0] ADDRESS_BURSTS = 7'h0E;

  // STATUS fields
  localparam logic [19:0] RUNNING = 20'h1;
  localparam logic [19:0] TRAINING = 20'h2;
  localparam logic [19:0] ZEROING = 20'h4;
  localparam logic [19:0] TAP_SET = 20'h8;
  localparam logic [19:0] FOUR_LANES = 20'h40;

  // Equalizer lag D and the cycle of a period in which a chip leaves
  localparam int LAG = 440;
  localparam int CHIP_PHASE = 48;
  localparam int ANCHOR_CHIP = 448;

  // Design ports
  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        smp_valid;
  logic        smp_start;
  logic        smp_stop;
  logic [9:0]  smp_chip;
  logic [31:0] smp_data;
  logic        cfg_valid;
  logic        cfg_write;
  logic [6:0]  cfg_addr;
  logic [19:0] cfg_wdata;
  logic        chp_valid;
  logic [31:0] chp_data;
  logic        chp_rvalid;
  logic [19:0] chp_rdata;
  logic        bist_en;
  logic        bist_clear;
  logic        bist_write;
  logic        bist_read;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic [3:0]  bist_fail;

  ceq_carrier dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .smp_valid  (smp_valid),
    .smp_start  (smp_start),
    .smp_stop   (smp_stop),
    .smp_chip   (smp_chip),
    .smp_data   (smp_data),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .chp_valid  (chp_valid),
    .chp_data   (chp_data),
    .chp_rvalid (chp_rvalid),
    .chp_rdata  (chp_rdata),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (bist_fail)
  );

  // Clock
  real period_ns;

  initial begin
    period_ns = 8.4771;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Number of the next rising edge of clk
  int cycle;

  initial cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Bookkeeping
  string test_name;
  string ending;
  int    errors;
  int    watchdog_cycles;
  bit    checking;

  task automatic error(input string message);
    errors++;
    if (errors <= 20) $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  task automatic stop(input string message);
    $fatal(1, "BENCH FAIL: %s", message);
  endtask

  always @(negedge clk) begin
    if (cycle > watchdog_cycles) stop($sformatf("watchdog at cycle %0d", cycle));
  end

  // Inputs for rising edge n are driven on the falling edge before it, where the
  // outputs are sampled too, and both belong to cycle n. A read accepted by edge k
  // therefore has its data in cycle k + 3.
  task automatic next_cycle();
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 7'd0;
    cfg_wdata = 20'd0;
  endtask

  task automatic wait_until(input int target);
    while (cycle < target) next_cycle();
  endtask

  task automatic hold_bist_idle();
    bist_en = 1'b0;
    bist_clear = 1'b0;
    bist_write = 1'b0;
    bist_read = 1'b0;
    bist_addr = 9'd0;
    bist_data = 1'b0;
  endtask

  task automatic hold_samples_idle();
    smp_valid = 1'b0;
    smp_start = 1'b0;
    smp_stop = 1'b0;
    smp_chip = 10'd0;
    smp_data = 32'd0;
  endtask

  // Reset values at the ports, also while reset is held
  task automatic check_reset_outputs(input string when);
    if (chp_valid !== 1'b0 || chp_data !== 32'd0)
      error($sformatf("%s: chp_valid %b, chp_data 0x%08x, not 0", when, chp_valid, chp_data));
    if (chp_rvalid !== 1'b0 || chp_rdata !== 20'd0)
      error($sformatf("%s: chp_rvalid %b, chp_rdata 0x%05x, not 0", when, chp_rvalid, chp_rdata));
    if (bist_fail !== 4'd0)
      error($sformatf("%s: bist_fail %b, not 0", when, bist_fail));
  endtask

  // ------------------------------------------------------------------
  // Register reads
  // ------------------------------------------------------------------

  typedef struct {
    int          due;
    logic [6:0]  address;
    logic [19:0] value;
    logic [19:0] mask;
  } read_t;

  read_t expected_reads [$];

  task automatic read_register(input logic [6:0] address, input logic [19:0] value,
                               input logic [19:0] mask = 20'hFFFFF);
    read_t entry;
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = address;
    cfg_wdata = 20'($urandom);
    entry.due = cycle + 3;
    entry.address = address;
    entry.value = value;
    entry.mask = mask;
    expected_reads.push_back(entry);
    next_cycle();
  endtask

  // A read that the partition must ignore, such as one while in reset
  task automatic read_ignored(input logic [6:0] address);
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = address;
    cfg_wdata = 20'd0;
    next_cycle();
  endtask

  task automatic write_register(input logic [6:0] address, input logic [19:0] data);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    next_cycle();
  endtask

  // Port rules in every cycle: read data only when due, zero data while not valid
  always @(negedge clk) begin
    if (checking) begin
      if (expected_reads.size() > 0 && expected_reads[0].due == cycle) begin
        if (chp_rvalid !== 1'b1)
          error($sformatf("no read data for address 0x%02x", expected_reads[0].address));
        else if ((chp_rdata & expected_reads[0].mask) !== expected_reads[0].value)
          error($sformatf("address 0x%02x read 0x%05x, expected 0x%05x", expected_reads[0].address,
                          chp_rdata, expected_reads[0].value));
        void'(expected_reads.pop_front());
      end else begin
        if (chp_rvalid !== 1'b0) error("chp_rvalid with no read due");
        if (chp_rdata !== 20'd0) error($sformatf("chp_rdata 0x%05x while chp_rvalid is low", chp_rdata));
      end
      if (scan_out !== 16'd0) error($sformatf("scan_out 0x%04x, not 0", scan_out));
      if (!chp_valid && chp_data !== 32'd0) error($sformatf("chp_data 0x%08x while chp_valid is low", chp_data));
    end
  end

  task automatic drain_reads();
    repeat (4) next_cycle();
    if (expected_reads.size() > 0) error($sformatf("%0d reads still due", expected_reads.size()));
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // rst_n comes from the top's synchronizer, so it rises just after an edge.
  // Returns edge 0, the first edge that samples it high.
  task automatic release_reset(output int edge_zero);
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    edge_zero = cycle;
    @(negedge clk);
  endtask

  task automatic hold_reset(input int cycles, input string when);
    repeat (cycles) begin
      @(negedge clk);
      check_reset_outputs(when);
    end
  endtask

  task automatic check_register_resets(input logic [19:0] status);
    read_register(ADDRESS_MU, 20'h40);
    read_register(ADDRESS_TARGET, 20'h40);
    read_register(ADDRESS_PN_I, 20'h1);
    read_register(ADDRESS_PN_Q, 20'h1);
    read_register(ADDRESS_STATUS, status);
    read_register(ADDRESS_LATE, 20'h0);
    read_register(ADDRESS_MISSING, 20'h0);
    read_register(ADDRESS_EXTRA, 20'h0);
    read_register(ADDRESS_OUTPUT_CYCLES, 20'h0);
    read_register(ADDRESS_NLMS_PASSES, 20'h0);
    read_register(ADDRESS_BURSTS, 20'h0);
  endtask

  task automatic run_reset();
    int edge_zero;

    // Power-up: the assertion acts before any clock edge
    #1;
    rst_n = 1'b0;
    #1;
    check_reset_outputs("at the first assertion of rst_n");
    checking = 1'b1;
    hold_reset(4, "while rst_n is held");

    // Reads sampled by edges 0 and 1 are lost, and edge 2 is the first out of reset
    release_reset(edge_zero);
    read_ignored(ADDRESS_MU);
    read_ignored(ADDRESS_TARGET);
    if (cycle != edge_zero + 2) stop("release sequence out of step");
    read_register(ADDRESS_PN_I, 20'h1);
    read_register(ADDRESS_STATUS, FOUR_LANES | ZEROING);
    check_register_resets(FOUR_LANES | ZEROING);
    read_register(7'h04, 20'h0);
    read_register(7'h0F, 20'h0);
    read_register(7'h7F, 20'h0);

    // Zeroing the taps takes 64 cycles
    wait_until(edge_zero + 100);
    read_register(ADDRESS_STATUS, FOUR_LANES);

    // Writes: unused bits read 0, read-only and unmapped addresses ignore writes
    write_register(ADDRESS_MU, 20'hFF1A5);
    read_register(ADDRESS_MU, 20'hA5);
    write_register(ADDRESS_TARGET, 20'h0FF3C);
    write_register(ADDRESS_PN_I, 20'hABCDE);
    write_register(ADDRESS_PN_Q, 20'h18001);
    write_register(ADDRESS_STATUS, 20'hFFFFF);
    write_register(ADDRESS_OUTPUT_CYCLES, 20'hFFFFF);
    write_register(ADDRESS_NLMS_PASSES, 20'hFFFFF);
    write_register(7'h04, 20'hFFFFF);
    write_register(7'h10, 20'hFFFFF);
    read_register(ADDRESS_TARGET, 20'h3C);
    read_register(ADDRESS_PN_I, 20'hBCDE);
    read_register(ADDRESS_PN_Q, 20'h8001);
    read_register(ADDRESS_STATUS, FOUR_LANES);
    read_register(ADDRESS_OUTPUT_CYCLES, 20'h0);
    read_register(ADDRESS_NLMS_PASSES, 20'h0);
    read_register(7'h04, 20'h0);
    read_register(7'h10, 20'h0);

    // A read right behind a write of the same register sees the write
    write_register(ADDRESS_MU, 20'h00077);
    read_register(ADDRESS_MU, 20'h77);
    write_register(ADDRESS_PN_Q, 20'h00000);
    read_register(ADDRESS_PN_Q, 20'h0);
    drain_reads();

    // Reset in the middle of a cycle, with a read in flight
    read_ignored(ADDRESS_MU);
    #1;
    rst_n = 1'b0;
    #1;
    check_reset_outputs("just after rst_n fell");
    expected_reads.delete();
    hold_reset(3, "while rst_n is held again");
    release_reset(edge_zero);
    wait_until(edge_zero + 2);
    check_register_resets(FOUR_LANES | ZEROING);
    wait_until(edge_zero + 100);
    read_register(ADDRESS_STATUS, FOUR_LANES);
    drain_reads();

    // In test mode the port drives the resets, so edge 0 takes the read
    test_mode = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    hold_reset(3, "while rst_n is held in test mode");
    release_reset(edge_zero);
    read_register(ADDRESS_TARGET, 20'h40);
    read_register(ADDRESS_STATUS, FOUR_LANES | ZEROING);
    drain_reads();
  endtask

  // ------------------------------------------------------------------
  // MBIST collar
  // ------------------------------------------------------------------

  task automatic bist_command(input logic clear, input logic write, input logic read,
                              input logic [8:0] address, input logic data);
    bist_en = 1'b1;
    bist_clear = clear;
    bist_write = write;
    bist_read = read;
    bist_addr = address;
    bist_data = data;
    next_cycle();
    bist_clear = 1'b0;
    bist_write = 1'b0;
    bist_read = 1'b0;
  endtask

  task automatic bist_end();
    hold_bist_idle();
    next_cycle();
  endtask

  // A read's compare reaches bist_fail within 8 cycles of the command
  task automatic expect_fail(input logic [3:0] value, input string when);
    repeat (8) next_cycle();
    if (bist_fail !== value) error($sformatf("%s: bist_fail %b, expected %b", when, bist_fail, value));
  endtask

  task automatic run_bist();
    int edge_zero;

    #1;
    rst_n = 1'b0;
    #1;
    checking = 1'b1;
    hold_reset(3, "while rst_n is held");
    release_reset(edge_zero);
    wait_until(edge_zero + 100);

    // First run: the fail bits start clear
    bist_command(1'b1, 1'b0, 1'b0, 9'd0, 1'b0);
    bist_command(1'b0, 1'b0, 1'b0, 9'd0, 1'b0);

    // Background 0 in and beyond the tap macros' 64 words, then 1 beyond them.
    // The tap macros skip addresses 64 and up, so their word 0 keeps its 0.
    bist_command(1'b0, 1'b1, 1'b0, 9'd0, 1'b0);
    bist_command(1'b0, 1'b1, 1'b0, 9'd1, 1'b0);
    bist_command(1'b0, 1'b1, 1'b0, 9'd63, 1'b0);
    bist_command(1'b0, 1'b1, 1'b0, 9'd64, 1'b0);
    bist_command(1'b0, 1'b1, 1'b0, 9'd511, 1'b0);
    bist_command(1'b0, 1'b1, 1'b0, 9'd64, 1'b1);
    bist_command(1'b0, 1'b1, 1'b0, 9'd448, 1'b1);
    bist_command(1'b0, 1'b0, 1'b1, 9'd0, 1'b0);
    bist_command(1'b0, 1'b0, 1'b1, 9'd1, 1'b0);
    bist_command(1'b0, 1'b0, 1'b1, 9'd63, 1'b0);
    bist_command(1'b0, 1'b0, 1'b1, 9'd64, 1'b1);
    bist_command(1'b0, 1'b0, 1'b1, 9'd448, 1'b1);
    bist_command(1'b0, 1'b0, 1'b1, 9'd511, 1'b0);
    expect_fail(4'b0000, "reads of what was written");

    // A read against the wrong background fails the rings only, beyond the tap macros
    bist_command(1'b0, 1'b0, 1'b1, 9'd64, 1'b0);
    expect_fail(4'b0011, "ring read at address 64 against background 0");
    bist_command(1'b0, 1'b0, 1'b0, 9'd0, 1'b0);
    expect_fail(4'b0011, "two cycles later, the fail bits are sticky");
    bist_command(1'b1, 1'b0, 1'b0, 9'd0, 1'b0);
    expect_fail(4'b0000, "after bist_clear");

    // Ones in word 0 of every macro, read back as written
    bist_command(1'b0, 1'b1, 1'b0, 9'd0, 1'b1);
    bist_command(1'b0, 1'b0, 1'b1, 9'd0, 1'b1);
    bist_command(1'b0, 1'b0, 1'b1, 9'd1, 1'b0);
    expect_fail(4'b0000, "word 0 written with ones");

    // The last command is a failing read, and bist_en falls right after it
    bist_command(1'b0, 1'b0, 1'b1, 9'd0, 1'b0);
    bist_end();
    expect_fail(4'b1111, "word 0 read against background 0 as the last command");

    // When bist_en falls the taps are zeroed again, which takes 64 cycles
    read_register(ADDRESS_STATUS, FOUR_LANES | ZEROING);
    wait_until(cycle + 100);
    read_register(ADDRESS_STATUS, FOUR_LANES);
    if (bist_fail !== 4'b1111) error($sformatf("bist_fail %b after the run, expected 1111", bist_fail));

    // Second run: the rings kept their ones and the tap macros now hold zeros
    bist_command(1'b1, 1'b0, 1'b0, 9'd0, 1'b0);
    bist_command(1'b0, 1'b0, 1'b0, 9'd0, 1'b0);
    expect_fail(4'b0000, "second run after bist_clear");
    fork
      read_register(ADDRESS_STATUS, FOUR_LANES);
      bist_command(1'b0, 1'b0, 1'b1, 9'd0, 1'b0);
    join
    expect_fail(4'b0011, "word 0 after the taps were zeroed, against background 0");
    bist_command(1'b1, 1'b0, 1'b0, 9'd0, 1'b0);
    bist_command(1'b0, 1'b0, 1'b1, 9'd0, 1'b1);
    expect_fail(4'b1100, "word 0 after the taps were zeroed, against background 1");
    bist_command(1'b0, 1'b0, 1'b1, 9'd1, 1'b0);
    bist_command(1'b0, 1'b0, 1'b1, 9'd63, 1'b0);
    bist_end();
    expect_fail(4'b1100, "second run ended");
    drain_reads();

    // Reset clears the fail bits
    #1;
    rst_n = 1'b0;
    #1;
    check_reset_outputs("rst_n after the runs");
    hold_reset(3, "while rst_n is held after the runs");
    release_reset(edge_zero);
    wait_until(edge_zero + 10);
    check_reset_outputs("out of reset after the runs");
  endtask

  // ------------------------------------------------------------------
  // Sample traffic and equalized chips
  // ------------------------------------------------------------------

  int anchor_cycle;
  int stop_cycle;
  bit sending;
  bit chips_expected;
  int chips_seen;
  int nonzero_chips;

  // Chip period p of the carrier: on-time sample in its first cycle, half-late
  // sample 48 cycles on, except for three periods that test the counters
  always @(negedge clk) begin
    if (sending) begin
      int offset;
      int period;
      int position;
      offset = cycle - anchor_cycle;
      period = offset / 96;
      position = offset % 96;
      smp_start = (offset == 0);
      smp_chip = (offset == 0) ? 10'(ANCHOR_CHIP) : 10'($urandom);
      smp_valid = offset >= 0 && ((position == ((period == 2) ? 1 : 0)) || (position == 48 && period != 4)
                                  || (position == 80 && period == 6));
      smp_data = smp_valid ? $urandom : 32'd0;
      smp_stop = 1'b0;
    end
  end

  // chp_valid in exactly the cycles a + 96 (n + 440) + 48 from the anchor's cycle a
  always @(negedge clk) begin
    if (checking) begin
      int offset;
      bit due;
      offset = cycle - anchor_cycle - 96 * LAG - CHIP_PHASE;
      due = chips_expected && offset >= 0 && offset % 96 == 0;
      if (chp_valid !== due) error($sformatf("chp_valid %b, expected %b", chp_valid, due));
      if (chp_valid === 1'b1) begin
        chips_seen++;
        if (chp_data != 32'd0) nonzero_chips++;
      end
    end
  end

  // The driver above takes the anchor in the next cycle
  task automatic start_carrier();
    anchor_cycle = cycle + 1;
    sending = 1'b1;
    chips_expected = 1'b1;
    next_cycle();
  endtask

  task automatic wait_period(input int period, input int position);
    wait_until(anchor_cycle + 96 * period + position);
  endtask

  task automatic run_traffic();
    int edge_zero;

    #1;
    rst_n = 1'b0;
    #1;
    checking = 1'b1;
    hold_reset(3, "while rst_n is held");
    release_reset(edge_zero);
    wait_until(edge_zero + 100);
    read_register(ADDRESS_STATUS, FOUR_LANES);

    // The anchor zeroes the taps again
    start_carrier();
    wait_until(anchor_cycle + 10);
    read_register(ADDRESS_STATUS, FOUR_LANES | ZEROING | RUNNING);
    wait_period(1, 10);
    read_register(ADDRESS_STATUS, FOUR_LANES | RUNNING);

    // One late on-time sample (period 2), one missing half-late sample (period 4)
    // and one third sample (period 6)
    wait_period(8, 10);
    read_register(ADDRESS_LATE, 20'd1);
    read_register(ADDRESS_MISSING, 20'd1);
    read_register(ADDRESS_EXTRA, 20'd1);
    write_register(ADDRESS_LATE, 20'd0);
    write_register(ADDRESS_MISSING, 20'd0);
    read_register(ADDRESS_LATE, 20'd0);
    read_register(ADDRESS_MISSING, 20'd0);
    read_register(ADDRESS_EXTRA, 20'd1);
    write_register(ADDRESS_EXTRA, 20'hFFFFF);
    read_register(ADDRESS_EXTRA, 20'd0);

    // Training of the burst at chips 464 to 559 runs from chip 576 to chip 768
    wait_period(100, 10);
    read_register(ADDRESS_STATUS, FOUR_LANES | RUNNING);
    read_register(ADDRESS_BURSTS, 20'd0);
    read_register(ADDRESS_NLMS_PASSES, 20'd0);
    wait_period(200, 10);
    read_register(ADDRESS_STATUS, FOUR_LANES | RUNNING | TRAINING);
    wait_period(340, 10);
    read_register(ADDRESS_STATUS, FOUR_LANES | RUNNING);
    read_register(ADDRESS_BURSTS, 20'd1);
    read_register(ADDRESS_NLMS_PASSES, 20'd2);

    // Chips before the anchor are never filtered, so the first chip of the half-slot
    // at or after chip 400 is chip 448, the first to leave, and the new set starts there
    wait_period(LAG - 10, 10);
    read_register(ADDRESS_STATUS, FOUR_LANES | RUNNING);
    read_register(ADDRESS_OUTPUT_CYCLES, 20'd0);
    read_register(ADDRESS_LATE, 20'd0);
    read_register(ADDRESS_MISSING, 20'd0);
    read_register(ADDRESS_EXTRA, 20'd0);

    // Chips with the trained taps
    wait_period(LAG + 1, 10);
    read_register(ADDRESS_STATUS, FOUR_LANES | RUNNING | TAP_SET);
    read_register(ADDRESS_OUTPUT_CYCLES, 20'd32);
    if (ending == "reset") end_with_reset();
    else end_with_stop();
  endtask

  // A stop accepted by edge s cancels every chip due from cycle s + 2 on
  task automatic end_with_stop();
    wait_period(LAG + 12, CHIP_PHASE - 2);
    sending = 1'b0;
    hold_samples_idle();
    smp_stop = 1'b1;
    stop_cycle = cycle;
    next_cycle();
    smp_stop = 1'b0;
    if (chips_seen != 12) error($sformatf("%0d chips before the stop, expected 12", chips_seen));
    chips_expected = 1'b0;
    wait_until(stop_cycle + 10);
    read_register(ADDRESS_STATUS, FOUR_LANES, ~TAP_SET);
    read_register(ADDRESS_BURSTS, 20'd1);
    wait_until(stop_cycle + 300);

    // A new start zeroes the taps, takes set 0 and clears BURSTS
    start_carrier();
    chips_expected = 1'b0;
    wait_until(anchor_cycle + 10);
    read_register(ADDRESS_STATUS, FOUR_LANES | ZEROING | RUNNING);
    read_register(ADDRESS_BURSTS, 20'd0);
    wait_period(3, 0);
    read_register(ADDRESS_STATUS, FOUR_LANES | RUNNING);
    drain_reads();
    if (nonzero_chips == 0) error("every chip was zero, so the taps never left zero");
  endtask

  // Reset in the cycle of a nonzero chip: the port drops it at once
  task automatic end_with_reset();
    int edge_zero;
    int limit;
    limit = anchor_cycle + 96 * (LAG + 40);
    while (!(chp_valid === 1'b1 && chp_data != 32'd0) && cycle < limit) next_cycle();
    if (cycle >= limit) stop("no nonzero chip in 40 periods, so the reset check would prove nothing");
    #1;
    rst_n = 1'b0;
    #1;
    check_reset_outputs("rst_n in the cycle of a chip");
    sending = 1'b0;
    chips_expected = 1'b0;
    hold_samples_idle();
    expected_reads.delete();
    hold_reset(3, "while rst_n is held");
    release_reset(edge_zero);
    wait_until(edge_zero + 2);
    check_register_resets(FOUR_LANES | ZEROING);
    wait_until(edge_zero + 100);
    read_register(ADDRESS_STATUS, FOUR_LANES);
    wait_until(edge_zero + 400);
    drain_reads();
  endtask

  // ------------------------------------------------------------------

  initial begin
    errors = 0;
    checking = 1'b0;
    sending = 1'b0;
    chips_expected = 1'b0;
    chips_seen = 0;
    nonzero_chips = 0;
    anchor_cycle = 0;
    stop_cycle = 0;
    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    hold_samples_idle();
    hold_bist_idle();
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 7'd0;
    cfg_wdata = 20'd0;

    if (!$value$plusargs("test=%s", test_name)) stop("no +test=NAME");
    ending = "stop";
    void'($value$plusargs("end=%s", ending));
    $display("run %s, clk period %0.4f ns", test_name, period_ns);

    case (test_name)
      "reset": begin
        watchdog_cycles = 2000;
        run_reset();
      end
      "bist": begin
        watchdog_cycles = 2000;
        run_bist();
      end
      "traffic": begin
        watchdog_cycles = 48000;
        run_traffic();
      end
      default: stop({"unknown test ", test_name});
    endcase

    checking = 1'b0;
    $display("FIGURE cycles %0d", cycle);
    if (errors > 0)
      $display("BENCH FAIL: %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
