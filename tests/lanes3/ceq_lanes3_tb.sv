`timescale 1ns / 1ps

// ceq_carrier alone at LANES = 3: one trained burst, its chips and its throughput registers
//
// Vector lines are 72 bits, {cycle[71:40], kind[39:36], arg[35:32], data[31:0]}, on the
// partition's ports, in tests/cases/lanes3_in.hex and lanes3_out.hex:
//
//   in   0  smp_valid with smp_data = data
//   in   7  chip index data[9:0] for the kind 6 line that follows in the same cycle
//   in   6  the anchor: smp_valid, smp_start, smp_chip from the kind 7 line, smp_data = data
//   in   1  register write: cfg_valid, cfg_write, cfg_addr = data[26:20], cfg_wdata = data[19:0]
//   in   8  register read: cfg_valid, cfg_addr = data[26:20]
//   in  15  end of the stimulus
//   out  0  chp_valid with chp_data = data
//   out  1  chp_rvalid with chp_rdata = data[19:0]
//   out 15  end
//
// Cycle 0 is the fourth rising edge after rst_n is first sampled high. A line belongs to
// cycle n when rising edge n samples it, on the inputs and the outputs alike, so a read
// in cycle n returns in cycle n + 3. Without the vector files the bench makes its own
// samples and checks the chip cadence, the zero chips before the tap switch and the
// registers only.
module ceq_lanes3_tb #(
  parameter int LANES = 3
);

  localparam int MAX_LINES = 1 << 16;
  localparam int CHIP = 96;
  localparam int LAG = 440;

  localparam logic [6:0] STATUS = 7'h08;
  localparam logic [6:0] OUTPUT_CYCLES = 7'h0C;
  localparam logic [6:0] NLMS_PASSES = 7'h0D;
  localparam logic [6:0] BURSTS = 7'h0E;

  localparam logic [3:0] KIND_SAMPLE = 4'd0;
  localparam logic [3:0] KIND_WRITE = 4'd1;
  localparam logic [3:0] KIND_ANCHOR = 4'd6;
  localparam logic [3:0] KIND_ANCHOR_CHIP = 4'd7;
  localparam logic [3:0] KIND_READ = 4'd8;
  localparam logic [3:0] KIND_END = 4'd15;

  // Own stimulus: anchor on chip 392, so pilot chips 464 to 559 and all their
  // regressors lie after it and chips 392 to 399 are still filtered with zero taps.
  localparam int OWN_ANCHOR_CYCLE = 300;
  localparam int OWN_ANCHOR_CHIP = 392;
  localparam int OWN_ZERO_CHIPS = 8;
  localparam int OWN_CHIPS = 16;

  logic        clk;
  logic        rst_n;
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
  logic [15:0] scan_out;

  ceq_carrier #(
    .LANES (LANES)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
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

  initial begin
    clk = 1'b0;
    forever #4.23855 clk = ~clk;
  end

  int cycle;

  initial cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  int errors;
  int differences;
  int base;
  bit checking;

  task automatic error(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle - base, message);
  endtask

  task automatic difference(input string message);
    differences++;
    if (differences <= 10) $display("DIFFERENCE %0d: %s", differences, message);
  endtask

  always @(negedge clk) begin
    if (cycle > 200000) $fatal(1, "BENCH FAIL: watchdog");
  end

  task automatic drive_idle();
    smp_valid = 1'b0;
    smp_start = 1'b0;
    smp_stop = 1'b0;
    smp_chip = 10'd0;
    smp_data = 32'd0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 7'd0;
    cfg_wdata = 20'd0;
  endtask

  // Expected words, one queue for each output
  typedef struct {
    int          cycle;
    logic [31:0] data;
    bit          known;
  } expected_word_t;

  expected_word_t expected_chips [$];
  expected_word_t expected_reads [$];
  bit chips_checked;

  always @(negedge clk) begin
    int now;
    now = cycle - base;
    if (checking) begin
      if (chips_checked) begin
        while (expected_chips.size() > 0 && expected_chips[0].cycle < now) begin
          difference($sformatf("cycle %0d: chip 0x%08x expected, none came",
                               expected_chips[0].cycle, expected_chips[0].data));
          void'(expected_chips.pop_front());
        end
        if (expected_chips.size() > 0 && expected_chips[0].cycle == now) begin
          if (!chp_valid)
            difference($sformatf("cycle %0d: chip 0x%08x expected, none came", now, expected_chips[0].data));
          else if (expected_chips[0].known && chp_data !== expected_chips[0].data)
            difference($sformatf("cycle %0d: chip 0x%08x expected, got 0x%08x", now, expected_chips[0].data, chp_data));
          void'(expected_chips.pop_front());
        end else if (chp_valid) begin
          difference($sformatf("cycle %0d: unexpected chip 0x%08x", now, chp_data));
        end
      end

      while (expected_reads.size() > 0 && expected_reads[0].cycle < now) begin
        difference($sformatf("cycle %0d: read data 0x%05x expected, none came",
                             expected_reads[0].cycle, expected_reads[0].data[19:0]));
        void'(expected_reads.pop_front());
      end
      if (expected_reads.size() > 0 && expected_reads[0].cycle == now) begin
        if (!chp_rvalid)
          difference($sformatf("cycle %0d: read data 0x%05x expected, none came", now, expected_reads[0].data[19:0]));
        else if (chp_rdata !== expected_reads[0].data[19:0])
          difference($sformatf("cycle %0d: read data 0x%05x expected, got 0x%05x", now,
                               expected_reads[0].data[19:0], chp_rdata));
        void'(expected_reads.pop_front());
      end else if (chp_rvalid) begin
        difference($sformatf("cycle %0d: unexpected read data 0x%05x", now, chp_rdata));
      end
    end
  end

  // Register reads of our own, outside the vector checker
  task automatic read_register(input logic [6:0] address, output logic [19:0] value);
    int issued;
    issued = cycle;
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = address;
    @(negedge clk);
    drive_idle();
    while (cycle < issued + 3) @(negedge clk);
    if (chp_rvalid !== 1'b1) error($sformatf("no read data 3 cycles after a read of 0x%02x", address));
    value = chp_rdata;
    @(negedge clk);
  endtask

  task automatic check_registers();
    logic [19:0] value;
    checking = 1'b0;
    repeat (10) @(negedge clk);
    read_register(OUTPUT_CYCLES, value);
    $display("OUTPUT_CYCLES %0d", value);
    if (value !== 20'((128 + LANES - 1) / LANES)) error($sformatf("OUTPUT_CYCLES reads %0d", value));
    read_register(NLMS_PASSES, value);
    $display("NLMS_PASSES %0d", value);
    if (value !== (LANES == 4 ? 20'd2 : 20'd1)) error($sformatf("NLMS_PASSES reads %0d", value));
    read_register(BURSTS, value);
    if (value !== 20'd1) error($sformatf("BURSTS reads %0d after one burst", value));
    read_register(STATUS, value);
    if (value[7:4] !== 4'(LANES) || value[0] !== 1'b1)
      error($sformatf("STATUS reads 0x%02x, expected LANES %0d and running", value[7:0], LANES));
  endtask

  // Vector player
  logic [71:0] in_lines [MAX_LINES];
  logic [71:0] out_lines [MAX_LINES];

  function automatic bit vectors_present();
    int file;
    file = $fopen("tests/cases/lanes3_in.hex", "r");
    if (file == 0) return 0;
    $fclose(file);
    file = $fopen("tests/cases/lanes3_out.hex", "r");
    if (file == 0) return 0;
    $fclose(file);
    return 1;
  endfunction

  task automatic play_vectors();
    int end_cycle;
    int index;
    logic [71:0] line;
    expected_word_t entry;

    for (int i = 0; i < MAX_LINES; i++) begin
      in_lines[i] = '1;
      out_lines[i] = '1;
    end
    $readmemh("tests/cases/lanes3_in.hex", in_lines);
    $readmemh("tests/cases/lanes3_out.hex", out_lines);

    end_cycle = -1;
    for (int i = 0; i < MAX_LINES && end_cycle < 0; i++) begin
      if (in_lines[i] === '1) $fatal(1, "BENCH FAIL: lanes3_in.hex has no end line");
      if (in_lines[i][39:36] == KIND_END) end_cycle = int'(in_lines[i][71:40]);
    end
    for (int i = 0; i < MAX_LINES; i++) begin
      if (out_lines[i] === '1) $fatal(1, "BENCH FAIL: lanes3_out.hex has no end line");
      if (out_lines[i][39:36] == KIND_END) break;
      entry.cycle = int'(out_lines[i][71:40]);
      entry.data = out_lines[i][31:0];
      entry.known = 1'b1;
      case (out_lines[i][39:36])
        4'd0: expected_chips.push_back(entry);
        4'd1: expected_reads.push_back(entry);
        default: $fatal(1, "BENCH FAIL: lanes3_out.hex entry %0d has kind %0d", i + 1, out_lines[i][39:36]);
      endcase
      if (entry.cycle > end_cycle) end_cycle = entry.cycle;
    end
    $display("playing lanes3_in.hex: %0d chips and %0d reads expected", expected_chips.size(), expected_reads.size());

    chips_checked = 1'b1;
    checking = 1'b1;
    index = 0;
    while (cycle - base <= end_cycle) begin
      while (int'(in_lines[index][71:40]) == cycle - base && in_lines[index][39:36] != KIND_END) begin
        line = in_lines[index];
        index++;
        case (line[39:36])
          KIND_SAMPLE: begin
            smp_valid = 1'b1;
            smp_data = line[31:0];
          end
          KIND_ANCHOR_CHIP: smp_chip = line[9:0];
          KIND_ANCHOR: begin
            smp_valid = 1'b1;
            smp_start = 1'b1;
            smp_data = line[31:0];
          end
          KIND_WRITE: begin
            cfg_valid = 1'b1;
            cfg_write = 1'b1;
            cfg_addr = line[26:20];
            cfg_wdata = line[19:0];
          end
          KIND_READ: begin
            cfg_valid = 1'b1;
            cfg_write = 1'b0;
            cfg_addr = line[26:20];
          end
          default: $fatal(1, "BENCH FAIL: lanes3_in.hex entry %0d has kind %0d", index, line[39:36]);
        endcase
      end
      @(negedge clk);
      drive_idle();
    end
    repeat (4) @(negedge clk);
    if (expected_chips.size() > 0 || expected_reads.size() > 0) begin
      difference($sformatf("%0d chips and %0d reads never came", expected_chips.size(), expected_reads.size()));
    end
    chips_checked = 1'b0;
  endtask

  // Own stimulus: random samples of moderate size, two in every chip period. Chips before
  // the tap switch are filtered with zero taps and must be 0; later ones are only timed.
  function automatic logic [31:0] random_sample();
    logic [31:0] word;
    for (int i = 0; i < 4; i++) word[8 * i +: 8] = 8'($urandom_range(0, 63)) - 8'd32;
    return word;
  endfunction

  task automatic play_own();
    int last_chip;
    expected_word_t entry;

    $display("NOTE: tests/cases/lanes3_in.hex and lanes3_out.hex are missing, so the chip values");
    $display("NOTE: after the tap switch are not compared; cadence, zero chips and registers are.");
    last_chip = LAG + OWN_CHIPS;
    for (int n = 0; n < OWN_CHIPS; n++) begin
      entry.cycle = OWN_ANCHOR_CYCLE + CHIP * (n + LAG) + CHIP / 2;
      entry.data = 32'd0;
      entry.known = n < OWN_ZERO_CHIPS;
      expected_chips.push_back(entry);
    end
    chips_checked = 1'b1;
    checking = 1'b1;
    while (cycle - base < OWN_ANCHOR_CYCLE + CHIP * last_chip) begin
      if (cycle - base >= OWN_ANCHOR_CYCLE && (cycle - base - OWN_ANCHOR_CYCLE) % (CHIP / 2) == 0) begin
        smp_valid = 1'b1;
        smp_data = random_sample();
        if (cycle - base == OWN_ANCHOR_CYCLE) begin
          smp_start = 1'b1;
          smp_chip = 10'(OWN_ANCHOR_CHIP);
        end
      end
      @(negedge clk);
      drive_idle();
    end
    repeat (4) @(negedge clk);
    if (expected_chips.size() > 0) difference($sformatf("%0d chips never came", expected_chips.size()));
    chips_checked = 1'b0;
  endtask

  initial begin
    errors = 0;
    differences = 0;
    checking = 1'b0;
    chips_checked = 1'b0;
    base = 1 << 30;
    bist_en = 1'b0;
    bist_clear = 1'b0;
    bist_write = 1'b0;
    bist_read = 1'b0;
    bist_addr = 9'd0;
    bist_data = 1'b0;
    drive_idle();

    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    base = cycle + 4;

    if (vectors_present()) play_vectors();
    else play_own();
    check_registers();

    $display("FIGURE cycles %0d", cycle);
    if (differences > 0) $display("%0d differences in all", differences);
    if (errors > 0 || differences > 0) $display("BENCH FAIL: %0d errors, %0d differences", errors, differences);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
