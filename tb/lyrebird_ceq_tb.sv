`timescale 1ns / 1ps

// Lyrebird-CEQ top-level testbench
module lyrebird_ceq_tb;

  localparam int MAX_LINES = 1 << 18;
  localparam int MBIST_LIMIT = 10400;

  // Time from the run bit's update edge to a busy bit that capture can still see:
  // run bit synchronizer and start (up to 8 clk), status synchronizer into tck and the
  // capture edge (up to 3 tck periods, 15 clk), rounded up.
  localparam int MBIST_SLACK = 40;

  localparam logic [31:0] IDCODE = 32'h1CE0_40D3;
  localparam logic [19:0] DESIGN_ID = 20'hCE042;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // MBIST_STATUS {first, map, fail, done, busy}
  localparam logic [25:0] STATUS_IDLE = {5'd31, 18'd0, 1'b0, 1'b0, 1'b0};
  localparam logic [25:0] STATUS_BUSY = {5'd31, 18'd0, 1'b0, 1'b0, 1'b1};
  localparam logic [25:0] STATUS_DONE = {5'd31, 18'd0, 1'b0, 1'b1, 1'b0};

  localparam logic [2:0] UNIT_TOP = 3'd4;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_COMMAND = 2'd3;

  // Vector line kinds
  localparam logic [3:0] KIND_SAMPLE = 4'd0;
  localparam logic [3:0] KIND_PACKET = 4'd1;
  localparam logic [3:0] KIND_CORE_RESET = 4'd2;
  localparam logic [3:0] KIND_TAP_RESET = 4'd3;
  localparam logic [3:0] KIND_RUN_BIT = 4'd4;
  localparam logic [3:0] KIND_RESYNC = 4'd5;
  localparam logic [3:0] KIND_END = 4'd15;
  localparam logic [3:0] KIND_SYMBOL = 4'd0;
  localparam logic [3:0] KIND_READBACK = 4'd1;

  // Design ports
  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [1:0]  in_carrier;
  logic        in_config;
  logic [31:0] in_data;
  logic        out_valid;
  logic        out_config;
  logic [31:0] out_data;
  logic        tck;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  lyrebird_ceq dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_carrier (in_carrier),
    .in_config  (in_config),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_config (out_config),
    .out_data   (out_data),
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int cycle;

  ceq_tap_host tap (
    .cycle (cycle),
    .tck   (tck),
    .tms   (tms),
    .tdi   (tdi),
    .tdo   (tdo)
  );

  // Core clock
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
  initial cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Bookkeeping
  string test_name;
  string test_list [$];
  string cases_dir;
  int    errors;
  int    differences;
  int    watchdog_cycles;
  int    watchdog_base;
  bit    outputs_checked;
  bit    vectors_checked;
  bit    directed_checked;

  task automatic error(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  task automatic difference(input string message);
    differences++;
    if (differences <= 10) $display("DIFFERENCE %0d: %s", differences, message);
  endtask

  task automatic stop(input string message);
    $fatal(1, "BENCH FAIL: %s", message);
  endtask

  always @(negedge clk) begin
    if (cycle - watchdog_base > watchdog_cycles) stop($sformatf("watchdog at cycle %0d", cycle));
  end

  // Output rules that hold in every cycle after reset
  always @(negedge clk) begin
    if (outputs_checked) begin
      assert (!$isunknown({out_valid, out_config}))
        else $error("out_valid or out_config unknown");
      assert (out_valid || out_data == 32'd0)
        else $error("out_data is 0x%08x while out_valid is 0", out_data);
    end
  end

  always @(posedge tck) begin
    if (outputs_checked) begin
      assert (!$isunknown(tdo))
        else $error("tdo unknown");
    end
  end

  // Inputs for rising edge n of clk are driven on the falling edge before it, and the
  // outputs are sampled there too. A word is in cycle n when edge n samples it, on the
  // inputs and the outputs alike, so a read-back that leaves 16 cycles after its packet
  // is sampled by edge a + 16 when edge a accepted the packet.
  task automatic drive_idle();
    in_valid = 1'b0;
    in_config = 1'b0;
    in_carrier = 2'd0;
    in_data = 32'd0;
  endtask

  task automatic next_cycle();
    @(negedge clk);
    drive_idle();
  endtask

  function automatic logic [31:0] packet(input logic [1:0] op, input logic [2:0] unit,
                                         input logic [6:0] address, input logic [19:0] data);
    return {op, unit, address, data};
  endfunction

  function automatic logic [31:0] readback(input logic [2:0] unit, input logic [6:0] address,
                                           input logic [19:0] value);
    return {1'b0, unit, address, 1'b0, value};
  endfunction

  function automatic string word_text(input logic config_bit, input logic [31:0] data);
    if (config_bit)
      return $sformatf("read-back 0x%08x (unit %0d, address 0x%02x, value 0x%05x)",
                       data, data[30:28], data[27:21], data[19:0]);
    return $sformatf("soft symbol 0x%08x", data);
  endfunction

  // Throughput figures from the read-back words
  logic [19:0] output_cycles [4];
  logic [19:0] nlms_passes [4];
  logic [3:0]  output_cycles_seen;
  logic [3:0]  nlms_passes_seen;

  always @(negedge clk) begin
    if (outputs_checked && out_valid && out_config && out_data[30:28] < 3'd4) begin
      if (out_data[27:21] == 7'h0C) begin
        output_cycles[out_data[29:28]] <= out_data[19:0];
        output_cycles_seen[out_data[29:28]] <= 1'b1;
      end
      if (out_data[27:21] == 7'h0D) begin
        nlms_passes[out_data[29:28]] <= out_data[19:0];
        nlms_passes_seen[out_data[29:28]] <= 1'b1;
      end
    end
  end

  // Peak window, in which all four carriers train and filter at once. Periods count from
  // each carrier's anchor, and training runs from the period of chip 576 to the final update
  // in that of chip 768, so we take the periods strictly between them. A burst whose
  // regressors begin before the anchor (anchor chip above 448) is not trained.
  localparam int CHIP_CYCLES = 96;
  localparam int HALF_SLOT = 1024;
  localparam int LAST_TRAINED_ANCHOR = 448;
  localparam int TRAINING_FIRST_CHIP = 576;
  localparam int TRAINING_LAST_CHIP = 768;
  localparam int PASS_PERIODS = 96;

  logic [3:0] start_pending;
  logic [9:0] start_chip [4];
  logic [3:0] anchored;
  longint     training_first [4];
  longint     training_last [4];
  bit         peak_valid;
  longint     peak_first_edge;
  longint     peak_last_edge;
  real        peak_start_ns;
  real        peak_end_ns;

  initial begin
    start_pending = 4'h0;
    anchored = 4'h0;
    peak_valid = 1'b0;
    peak_first_edge = -1;
    peak_last_edge = -1;
    peak_start_ns = -1.0;
    peak_end_ns = -1.0;
  end

  task automatic note_anchor(input int carrier, input int chip);
    longint first_period;
    first_period = longint'(TRAINING_FIRST_CHIP - chip) + (chip > LAST_TRAINED_ANCHOR ? HALF_SLOT : 0);
    training_first[carrier] = longint'(cycle) + CHIP_CYCLES * (first_period + 1);
    training_last[carrier] = longint'(cycle) + CHIP_CYCLES * (first_period + TRAINING_LAST_CHIP - TRAINING_FIRST_CHIP);
    anchored[carrier] = 1'b1;
    if (anchored == 4'hF) begin
      peak_first_edge = training_first[0];
      peak_last_edge = training_last[0];
      for (int c = 1; c < 4; c++) begin
        if (training_first[c] > peak_first_edge) peak_first_edge = training_first[c];
        if (training_last[c] < peak_last_edge) peak_last_edge = training_last[c];
      end
      peak_valid = 1'b1;
      peak_start_ns = -1.0;
      peak_end_ns = -1.0;
    end
  endtask

  // A stop, a restart or a core reset before the window has ended cancels it
  always @(posedge clk) begin
    if (!rst_n) begin
      if (peak_valid && peak_end_ns < 0.0) peak_valid = 1'b0;
      start_pending = 4'h0;
      anchored = 4'h0;
    end else if (in_valid && in_config && in_data[31:30] == OP_COMMAND && !in_data[29]) begin
      if (in_data[11:10] == 2'd1 || in_data[11:10] == 2'd2) begin
        if (peak_valid && peak_end_ns < 0.0) peak_valid = 1'b0;
        anchored[in_data[28:27]] = 1'b0;
        start_pending[in_data[28:27]] = in_data[11:10] == 2'd1;
        start_chip[in_data[28:27]] = in_data[9:0];
      end
    end else if (in_valid && !in_config && start_pending[in_carrier]) begin
      start_pending[in_carrier] = 1'b0;
      note_anchor(int'(in_carrier), int'(start_chip[in_carrier]));
    end
    if (peak_valid && longint'(cycle) == peak_first_edge) peak_start_ns = $realtime;
    if (peak_valid && longint'(cycle) == peak_last_edge) peak_end_ns = $realtime;
  end

  task automatic print_peak();
    if (!peak_valid || peak_start_ns < 0.0 || peak_end_ns < 0.0) begin
      error("no interval in which all four carriers train ran to its end");
      return;
    end
    if (peak_last_edge - peak_first_edge < longint'(CHIP_CYCLES * PASS_PERIODS)) begin
      error($sformatf("all four carriers train together for %0d cycles only, less than one NLMS pass",
                      peak_last_edge - peak_first_edge));
      return;
    end
    $display("FIGURE peak_start_ns %0d", longint'($ceil(peak_start_ns)));
    $display("FIGURE peak_end_ns %0d", longint'($floor(peak_end_ns)));
  endtask

  task automatic print_figures();
    logic [19:0] largest_output_cycles;
    logic [19:0] fewest_nlms_passes;
    if (output_cycles_seen != 4'hF || nlms_passes_seen != 4'hF) begin
      error($sformatf("OUTPUT_CYCLES read back from carriers %b and NLMS_PASSES from %b, not all four",
                      output_cycles_seen, nlms_passes_seen));
      return;
    end
    largest_output_cycles = output_cycles[0];
    fewest_nlms_passes = nlms_passes[0];
    for (int c = 1; c < 4; c++) begin
      if (output_cycles[c] > largest_output_cycles) largest_output_cycles = output_cycles[c];
      if (nlms_passes[c] < fewest_nlms_passes) fewest_nlms_passes = nlms_passes[c];
    end
    $display("FIGURE output_cycles %0d", largest_output_cycles);
    $display("FIGURE nlms_passes %0d", fewest_nlms_passes);
  endtask

  // ------------------------------------------------------------------
  // Vector runs
  // ------------------------------------------------------------------

  logic [71:0] in_lines [MAX_LINES];
  logic [71:0] out_lines [MAX_LINES];

  // first cycle of each epoch from which outputs are not compared (a kind 4 or 5 line)
  longint ignore_from [$];
  longint in_end_cycle;
  longint out_last_cycle;
  int     epoch_count;

  longint base;
  int     player_epoch;
  int     check_epoch;
  int     check_index;

  function automatic longint line_cycle(input logic [71:0] line);
    return longint'(line[71:40]);
  endfunction

  function automatic logic [3:0] line_kind(input logic [71:0] line);
    return line[39:36];
  endfunction

  function automatic bit is_word(input logic [71:0] line);
    return line[39:36] == KIND_SYMBOL || line[39:36] == KIND_READBACK;
  endfunction

  task automatic load_vectors(input string name);
    string  in_path;
    string  out_path;
    int     file;
    int     in_epochs;
    longint last;
    longint first_ignored;
    logic [3:0] kind;
    bit     ended;

    ignore_from.delete();
    in_path = {cases_dir, "/", name, "_in.hex"};
    out_path = {cases_dir, "/", name, "_out.hex"};
    file = $fopen(in_path, "r");
    if (file == 0) stop({"cannot open ", in_path});
    $fclose(file);
    file = $fopen(out_path, "r");
    if (file == 0) stop({"cannot open ", out_path});
    $fclose(file);

    // all ones marks lines past the end of a file
    for (int i = 0; i < MAX_LINES; i++) begin
      in_lines[i] = '1;
      out_lines[i] = '1;
    end
    $readmemh(in_path, in_lines);
    $readmemh(out_path, out_lines);

    // input file: epochs, ignore windows and the end
    in_epochs = 0;
    last = 0;
    first_ignored = -1;
    ended = 0;
    for (int i = 0; i < MAX_LINES && !ended; i++) begin
      kind = line_kind(in_lines[i]);
      if (in_lines[i] === '1) stop({in_path, " has no end line"});
      if (line_cycle(in_lines[i]) < last) stop($sformatf("%s entry %0d is out of cycle order", in_path, i + 1));
      last = line_cycle(in_lines[i]);
      if ((kind == KIND_RUN_BIT || kind == KIND_RESYNC) && first_ignored < 0) first_ignored = last;
      case (kind)
        KIND_SAMPLE, KIND_PACKET, KIND_CORE_RESET, KIND_TAP_RESET, KIND_RUN_BIT: ;
        KIND_RESYNC: begin
          ignore_from.push_back(first_ignored);
          in_epochs++;
          first_ignored = -1;
          last = 0;
        end
        KIND_END: begin
          ignore_from.push_back(first_ignored < 0 ? 64'sh7FFF_FFFF_FFFF : first_ignored);
          in_end_cycle = last;
          ended = 1;
        end
        default: stop($sformatf("%s entry %0d has unknown kind %0d", in_path, i + 1, kind));
      endcase
    end
    epoch_count = in_epochs + 1;

    // output file: same epochs, one word a cycle
    in_epochs = 0;
    last = -1;
    out_last_cycle = 0;
    ended = 0;
    for (int i = 0; i < MAX_LINES && !ended; i++) begin
      kind = line_kind(out_lines[i]);
      if (out_lines[i] === '1) stop({out_path, " has no end line"});
      case (kind)
        KIND_SYMBOL, KIND_READBACK: begin
          if (line_cycle(out_lines[i]) <= last)
            stop($sformatf("%s entry %0d is out of cycle order or repeats a cycle", out_path, i + 1));
          last = line_cycle(out_lines[i]);
          if (in_epochs == epoch_count - 1) out_last_cycle = last;
        end
        KIND_RESYNC: begin
          in_epochs++;
          last = -1;
        end
        KIND_END: ended = 1;
        default: stop($sformatf("%s entry %0d has unknown kind %0d", out_path, i + 1, kind));
      endcase
    end
    if (in_epochs != epoch_count - 1)
      stop($sformatf("%s has %0d resync lines and %s has %0d", in_path, epoch_count - 1, out_path, in_epochs));
  endtask

  // Output checker, one call a cycle
  task automatic check_vector_cycle();
    longint now;
    logic [71:0] expected;

    // what is left of a finished epoch lies in its ignore window or is missing
    while (check_epoch < player_epoch) begin
      while (is_word(out_lines[check_index])) begin
        if (line_cycle(out_lines[check_index]) < ignore_from[check_epoch])
          difference($sformatf("epoch %0d cycle %0d: expected %s, none came", check_epoch,
                               line_cycle(out_lines[check_index]),
                               word_text(out_lines[check_index][36], out_lines[check_index][31:0])));
        check_index++;
      end
      if (line_kind(out_lines[check_index]) == KIND_RESYNC) check_index++;
      check_epoch++;
    end

    now = longint'(cycle) - base;
    if (now < 0 || now >= ignore_from[check_epoch]) return;

    while (is_word(out_lines[check_index]) && line_cycle(out_lines[check_index]) < now) begin
      difference($sformatf("epoch %0d cycle %0d: expected %s, none came", check_epoch,
                           line_cycle(out_lines[check_index]),
                           word_text(out_lines[check_index][36], out_lines[check_index][31:0])));
      check_index++;
    end

    expected = out_lines[check_index];
    if (is_word(expected) && line_cycle(expected) == now) begin
      if (!out_valid)
        difference($sformatf("epoch %0d cycle %0d: expected %s, none came", check_epoch, now,
                             word_text(expected[36], expected[31:0])));
      else if (out_config !== expected[36] || out_data !== expected[31:0])
        difference($sformatf("epoch %0d cycle %0d: expected %s, got %s", check_epoch, now,
                             word_text(expected[36], expected[31:0]), word_text(out_config, out_data)));
      check_index++;
    end else if (out_valid) begin
      difference($sformatf("epoch %0d cycle %0d: unexpected %s", check_epoch, now,
                           word_text(out_config, out_data)));
    end
  endtask

  always @(negedge clk) begin
    if (vectors_checked) check_vector_cycle();
  end

  // TAP operations of the player run one at a time, in the order of their tickets.
  // Their arguments are copied when they are forked, since the player moves on at once.
  int tap_tickets;
  int tap_serving;
  bit resync_done;

  task automatic set_run_bit(input int ticket, input logic value);
    logic [3:0]  captured;
    logic [63:0] shifted;
    wait (tap_serving == ticket);
    tap.scan_ir(IR_MBIST_CTRL, captured);
    tap.scan_dr(1, {63'd0, value}, shifted);
    tap_serving++;
  endtask

  task automatic poll_mbist(input int ticket, input logic [31:0] data);
    logic [3:0]  captured;
    logic [63:0] shifted;
    int polls;
    wait (tap_serving == ticket);
    tap.scan_ir(IR_MBIST_STATUS, captured);
    polls = 0;
    forever begin
      tap.scan_dr(26, 64'd0, shifted);
      if (data[31] ? !shifted[0] : shifted[1]) break;
      polls++;
      if (polls > 150) stop("MBIST status never reached the resync condition");
    end
    tap_serving++;
    resync_done = 1'b1;
  endtask

  task automatic pulse_trst(input int length_ns);
    @(posedge clk);
    #1;
    trst_n = 1'b0;
    #(length_ns);
    trst_n = 1'b1;
  endtask

  // Reset at the start of a run: rst_n low for 6 edges, trst_n low for 6 clk periods
  task automatic power_on_reset();
    rst_n = 1'b0;
    trst_n = 1'b0;
    drive_idle();
    repeat (6) next_cycle();
    trst_n = 1'b1;
    rst_n = 1'b1;
  endtask

  typedef enum {PLAYING, RESYNCING, ENDING} player_state_t;

  task automatic run_vectors(input string name);
    player_state_t state;
    int     index;
    longint now;
    longint reset_release;
    longint end_edge;
    int     resync_wait;
    logic [71:0] line;

    load_vectors(name);
    $display("playing %s_in.hex: %0d epochs", name, epoch_count);
    watchdog_cycles = 1000;
    for (int i = 0; i < MAX_LINES && line_kind(in_lines[i]) != KIND_END; i++) begin
      if (line_kind(in_lines[i]) == KIND_RESYNC)
        watchdog_cycles += int'(line_cycle(in_lines[i])) + int'(in_lines[i][15:0]) + 30000;
    end
    watchdog_cycles += int'(in_end_cycle) + int'(out_last_cycle) + 1000;

    base = 64'sh7FFF_FFFF_FFFF;
    player_epoch = 0;
    check_epoch = 0;
    check_index = 0;
    tap_tickets = 0;
    tap_serving = 0;
    power_on_reset();
    base = longint'(cycle) + 2;
    outputs_checked = 1'b1;
    vectors_checked = 1'b1;

    // Reads at the two edges before cycle 0 must be ignored, so no read-back may follow
    repeat (2) send_packet(packet(OP_READ, UNIT_TOP, 7'h00, 20'd0));

    state = PLAYING;
    index = 0;
    reset_release = -1;
    end_edge = 0;
    resync_wait = 0;
    forever begin
      if (longint'(cycle) == reset_release) rst_n = 1'b1;
      now = longint'(cycle) - base;

      if (state == PLAYING) begin
        while (state == PLAYING && line_cycle(in_lines[index]) == now) begin
          line = in_lines[index];
          index++;
          case (line_kind(line))
            KIND_SAMPLE: begin
              in_valid = 1'b1;
              in_config = 1'b0;
              in_carrier = line[33:32];
              in_data = line[31:0];
            end
            KIND_PACKET: begin
              in_valid = 1'b1;
              in_config = 1'b1;
              in_carrier = 2'd0;
              in_data = line[31:0];
            end
            KIND_CORE_RESET: begin
              rst_n = 1'b0;
              reset_release = longint'(cycle) + longint'(line[31:0]);
            end
            KIND_TAP_RESET: begin
              fork
                automatic int length_ns = int'(line[31:0]);
                pulse_trst(length_ns);
              join_none
            end
            KIND_RUN_BIT: begin
              fork
                automatic int ticket = tap_tickets;
                automatic logic value = line[0];
                set_run_bit(ticket, value);
              join_none
              tap_tickets++;
            end
            KIND_RESYNC: begin
              resync_done = 1'b0;
              resync_wait = int'(line[15:0]);
              state = RESYNCING;
              fork
                automatic int ticket = tap_tickets;
                automatic logic [31:0] data = line[31:0];
                poll_mbist(ticket, data);
              join_none
              tap_tickets++;
            end
            KIND_END: begin
              state = ENDING;
              end_edge = base + (in_end_cycle > out_last_cycle ? in_end_cycle : out_last_cycle) + 200;
            end
            default: ;
          endcase
        end
      end else if (state == RESYNCING) begin
        // The new cycle 0 is set one edge ahead, so the checker never sees half a change.
        if (resync_done) begin
          base = longint'(cycle) + resync_wait + 1;
          player_epoch++;
          state = PLAYING;
        end
      end else if (longint'(cycle) >= end_edge) begin
        break;
      end

      next_cycle();
    end

    // final flush
    vectors_checked = 1'b0;
    while (is_word(out_lines[check_index])) begin
      if (line_cycle(out_lines[check_index]) < ignore_from[check_epoch])
        difference($sformatf("epoch %0d cycle %0d: expected %s, none came", check_epoch,
                             line_cycle(out_lines[check_index]),
                             word_text(out_lines[check_index][36], out_lines[check_index][31:0])));
      check_index++;
    end
    if (name == "workload") begin
      print_figures();
      print_peak();
    end
  endtask

  // ------------------------------------------------------------------
  // Directed runs
  // ------------------------------------------------------------------

  typedef struct {
    int          edge_number;
    logic [31:0] data;
  } expected_readback_t;

  expected_readback_t expected_readbacks [$];

  task automatic check_directed_cycle();
    while (expected_readbacks.size() > 0 && expected_readbacks[0].edge_number < cycle) begin
      difference($sformatf("cycle %0d: expected %s, none came", expected_readbacks[0].edge_number,
                           word_text(1'b1, expected_readbacks[0].data)));
      void'(expected_readbacks.pop_front());
    end
    if (expected_readbacks.size() > 0 && expected_readbacks[0].edge_number == cycle) begin
      if (!out_valid)
        difference($sformatf("cycle %0d: expected %s, none came", cycle,
                             word_text(1'b1, expected_readbacks[0].data)));
      else if (out_config !== 1'b1 || out_data !== expected_readbacks[0].data)
        difference($sformatf("cycle %0d: expected %s, got %s", cycle,
                             word_text(1'b1, expected_readbacks[0].data), word_text(out_config, out_data)));
      void'(expected_readbacks.pop_front());
    end else if (out_valid) begin
      difference($sformatf("cycle %0d: unexpected %s with no traffic", cycle, word_text(out_config, out_data)));
    end
  endtask

  always @(negedge clk) begin
    if (directed_checked) check_directed_cycle();
  end

  // These are called on a falling edge of clk and return on the next one.
  task automatic send_packet(input logic [31:0] word);
    in_valid = 1'b1;
    in_config = 1'b1;
    in_carrier = 2'd0;
    in_data = word;
    next_cycle();
  endtask

  task automatic write_register(input logic [2:0] unit, input logic [6:0] address, input logic [19:0] value);
    send_packet(packet(OP_WRITE, unit, address, value));
  endtask

  // With no traffic and no read-back waiting, the word leaves 16 cycles after the packet.
  task automatic read_register(input logic [2:0] unit, input logic [6:0] address, input logic [19:0] value);
    expected_readback_t entry;
    entry.edge_number = cycle + 16;
    entry.data = readback(unit, address, value);
    expected_readbacks.push_back(entry);
    send_packet(packet(OP_READ, unit, address, 20'd0));
  endtask

  // rst_n sampled low by 3 edges, the minimum. A read packet is offered in every cycle up
  // to the first accepted edge, and none of them may return. Returns before that edge.
  task automatic pulse_core_reset();
    rst_n = 1'b0;
    repeat (3) send_packet(packet(OP_READ, UNIT_TOP, 7'h00, 20'd0));
    rst_n = 1'b1;
    repeat (2) send_packet(packet(OP_READ, UNIT_TOP, 7'h00, 20'd0));
  endtask

  // trst_n low for 40 ns, the minimum
  task automatic pulse_tap_reset();
    trst_n = 1'b0;
    #40;
    trst_n = 1'b1;
  endtask

  task automatic expect_tap(input string what, input logic [63:0] got, input logic [63:0] expected);
    if (got !== expected) error($sformatf("%s: got 0x%0x, expected 0x%0x", what, got, expected));
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic [3:0] captured;
    tap.scan_ir(code, captured);
    expect_tap($sformatf("IR capture while loading %b", code), 64'(captured), 64'(IR_CAPTURE));
  endtask

  task automatic read_idcode(input string after);
    logic [63:0] shifted;
    tap.scan_dr(32, 64'd0, shifted);
    expect_tap({"IDCODE without an IR load after ", after}, shifted, 64'(IDCODE));
  endtask

  task automatic expect_status(input string what, input logic [25:0] expected);
    logic [63:0] shifted;
    tap.scan_dr(26, 64'd0, shifted);
    expect_tap({"MBIST_STATUS ", what}, shifted, 64'(expected));
  endtask

  // Shifts a new run bit in and checks the one that was captured
  task automatic shift_run_bit(input string what, input logic value, input logic captured);
    logic [63:0] shifted;
    tap.scan_dr(1, {63'd0, value}, shifted);
    expect_tap({"MBIST_CTRL ", what}, shifted, 64'(captured));
  endtask

  // BYPASS: 0 captured, then the pattern one bit late
  task automatic check_bypass(input string what);
    logic [63:0] pattern;
    logic [63:0] shifted;
    pattern = {$urandom(), $urandom()};
    tap.scan_dr(40, pattern, shifted);
    expect_tap({"BYPASS data register with ", what}, shifted & 64'hFF_FFFF_FFFF, {pattern[38:0], 1'b0} & 64'hFF_FFFF_FFFF);
  endtask

  task automatic check_tdo_idle();
    @(posedge tck);
    if (tdo !== 1'b0) error("tdo is not 0 in Run-Test/Idle");
  endtask

  task automatic run_jtag();
    logic [63:0] shifted;
    logic [3:0]  captured;
    logic [25:0] status;
    int   age;
    int   last_busy;
    int   run_bit_cycle;
    logic unused;
    bit   done;

    watchdog_cycles = 30000;
    power_on_reset();
    repeat (2) next_cycle();
    outputs_checked = 1'b1;
    directed_checked = 1'b1;
    read_register(UNIT_TOP, 7'h00, DESIGN_ID);

    // TAP reset by trst_n
    read_idcode("trst_n at power-on");
    check_tdo_idle();
    load_ir(IR_BYPASS);
    check_bypass("BYPASS");
    @(negedge clk);
    pulse_tap_reset();
    read_idcode("a 40 ns trst_n pulse");

    // TAP reset by five TMS=1 clocks, from Run-Test/Idle and from Shift-DR
    load_ir(IR_BYPASS);
    tap.reset_by_tms();
    read_idcode("five TMS=1 clocks from Run-Test/Idle");
    load_ir(IR_MBIST_STATUS);
    tap.step(1'b1, 1'b0, unused);
    tap.step(1'b0, 1'b0, unused);
    tap.step(1'b0, 1'b0, unused);
    repeat (3) tap.step(1'b0, 1'b1, unused);
    tap.reset_by_tms();
    read_idcode("five TMS=1 clocks from Shift-DR");
    check_tdo_idle();

    // Every code but IDCODE and the MBIST pair selects BYPASS
    for (int code = 0; code < 16; code++) begin
      if (code == IR_IDCODE || code == IR_MBIST_CTRL || code == IR_MBIST_STATUS) continue;
      load_ir(4'(code));
      check_bypass($sformatf("code %b", 4'(code)));
    end
    load_ir(IR_IDCODE);
    tap.scan_dr(32, 64'd0, shifted);
    expect_tap("IDCODE loaded through the IR", shifted, 64'(IDCODE));

    // An instruction shifted from the first tck edge after trst_n rises must load,
    // because trst_n reaches the TAP controller without a synchronizer.
    // TMS rests at 0 for the first edge, then 1, 1, 0, 0 reach Shift-IR.
    trst_n = 1'b0;
    #45;
    @(negedge tck);
    #5;
    trst_n = 1'b1;
    tap.step(1'b1, 1'b0, unused);
    tap.step(1'b1, 1'b0, unused);
    tap.step(1'b0, 1'b0, unused);
    tap.step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) tap.step(i == 3, IR_BYPASS[i], captured[i]);
    tap.step(1'b1, 1'b0, unused);
    tap.step(1'b0, 1'b0, unused);
    expect_tap("IR capture in a scan from the first tck edge after trst_n", 64'(captured), 64'(IR_CAPTURE));
    check_bypass("BYPASS shifted from the first tck edge after trst_n");

    // MBIST with no traffic
    load_ir(IR_MBIST_CTRL);
    shift_run_bit("after trst_n", 1'b1, 1'b0);
    run_bit_cycle = tap.update_cycle;
    load_ir(IR_MBIST_STATUS);
    done = 0;
    last_busy = -1;
    age = 0;
    while (!done && age < MBIST_LIMIT + 2000) begin
      // One capture is placed just after the limit, so a slow run cannot hide between
      // polls. The capture edge comes 16 to 19 clk cycles after a scan starts.
      if (cycle < run_bit_cycle + MBIST_LIMIT + MBIST_SLACK && cycle + 200 > run_bit_cycle + MBIST_LIMIT + MBIST_SLACK)
        wait (cycle >= run_bit_cycle + MBIST_LIMIT + MBIST_SLACK - 16);
      tap.scan_dr(26, 64'd0, shifted);
      status = shifted[25:0];
      age = tap.capture_cycle - run_bit_cycle;
      if (status[0]) begin
        last_busy = age;
        expect_tap($sformatf("MBIST_STATUS while busy, %0d cycles after the run bit rose", age),
                   64'(status), 64'(STATUS_BUSY));
        if (age > MBIST_LIMIT + MBIST_SLACK)
          error($sformatf("MBIST still busy %0d cycles after the run bit rose", age));
      end
      if (status[1]) done = 1;
    end
    if (last_busy < 0) error("MBIST busy never seen");
    if (!done) error("MBIST done never seen");
    expect_tap("MBIST_STATUS at the end of the run", 64'(status), 64'(STATUS_DONE));
    $display("MBIST: busy at %0d and done at %0d cycles after the run bit rose", last_busy, age);

    // clearing the run bit after the run leaves the result
    load_ir(IR_MBIST_CTRL);
    shift_run_bit("after the run", 1'b0, 1'b1);
    load_ir(IR_MBIST_STATUS);
    expect_status("after the run bit was cleared", STATUS_DONE);
    check_tdo_idle();

    repeat (100) next_cycle();
  endtask

  // Start a carrier and feed it random samples, two a chip, then stop it. The chips
  // stay below the first filter period, so no soft symbol is due.
  task automatic run_carrier(input int carrier, input logic [9:0] anchor_chip, input int chips);
    send_packet(packet(OP_COMMAND, {1'b0, 2'(carrier)}, 7'd0, {8'd0, 2'd1, anchor_chip}));
    repeat (20) next_cycle();
    for (int i = 0; i < 2 * chips; i++) begin
      in_valid = 1'b1;
      in_carrier = 2'(carrier);
      in_data = $urandom();
      repeat (CHIP_CYCLES / 2) next_cycle();
    end
    send_packet(packet(OP_COMMAND, {1'b0, 2'(carrier)}, 7'd0, {8'd0, 2'd2, 10'd0}));
  endtask

  task automatic wait_cycle(input int edge_number);
    @(negedge clk);
    while (cycle < edge_number) next_cycle();
  endtask

  // STATUS of every carrier: stopped, not zeroing, tap set 0, four lanes
  task automatic read_carrier_status(input string when);
    $display("carrier STATUS reads %s", when);
    for (int c = 0; c < 4; c++) begin
      read_register(3'(c), 7'h08, 20'h40);
      repeat (3) next_cycle();
    end
  endtask

  // MBIST runs aborted by the run bit in group 0, each followed by training traffic on
  // carrier 0 that moves the ring read data away from the March background. The next
  // run must still find every macro good, so its status shows no fail while busy and at
  // the end. Carrier STATUS is read in group 0 of every run, where no tap set is zeroed.
  localparam int ABORT_ROUNDS = 4;
  localparam int ABORT_DELAYS [ABORT_ROUNDS] = '{1501, 2213, 3432, 2737};

  task automatic run_mbist_abort();
    int   run_bit_cycle;
    logic [63:0] shifted;
    logic [25:0] status;
    int   polls;

    watchdog_cycles = 100000;
    power_on_reset();
    repeat (2) next_cycle();
    outputs_checked = 1'b1;
    directed_checked = 1'b1;
    load_ir(IR_MBIST_CTRL);

    for (int round = 0; round < ABORT_ROUNDS; round++) begin
      shift_run_bit($sformatf("to start run %0d", round), 1'b1, 1'b0);
      run_bit_cycle = tap.update_cycle;
      wait_cycle(run_bit_cycle + 600);
      read_carrier_status($sformatf("in group 0 of run %0d", round));
      load_ir(IR_MBIST_STATUS);
      expect_status($sformatf("while run %0d is busy", round), STATUS_BUSY);
      load_ir(IR_MBIST_CTRL);
      wait_cycle(run_bit_cycle + ABORT_DELAYS[round]);
      shift_run_bit($sformatf("to abort run %0d", round), 1'b0, 1'b1);
      $display("run %0d aborted by an update %0d cycles after the one that started it", round,
               tap.update_cycle - run_bit_cycle);
      load_ir(IR_MBIST_STATUS);
      expect_status($sformatf("after run %0d was aborted", round), STATUS_IDLE);
      load_ir(IR_MBIST_CTRL);
      repeat (200) next_cycle();
      run_carrier(0, 10'd440, 150);
      repeat (200) next_cycle();
    end

    // A last run to its end
    shift_run_bit("to start the last run", 1'b1, 1'b0);
    run_bit_cycle = tap.update_cycle;
    wait_cycle(run_bit_cycle + 600);
    read_carrier_status("in group 0 of the last run");
    load_ir(IR_MBIST_STATUS);
    polls = 0;
    do begin
      tap.scan_dr(26, 64'd0, shifted);
      status = shifted[25:0];
      if (status[0]) expect_tap("MBIST_STATUS while the last run is busy", 64'(status), 64'(STATUS_BUSY));
      polls++;
      if (polls > 100) stop("the last MBIST run never ended");
    end while (!status[1]);
    expect_tap("MBIST_STATUS at the end of the last run", 64'(status), 64'(STATUS_DONE));
    load_ir(IR_MBIST_CTRL);
    shift_run_bit("after the last run", 1'b0, 1'b1);

    repeat (200) next_cycle();
  endtask

  // Random traffic: samples on every carrier and packets of every kind, starts included
  task automatic random_input_traffic(input int cycles);
    logic [2:0]  unit;
    logic [1:0]  op;
    logic [19:0] data;
    repeat (cycles) begin
      case ($urandom_range(0, 9))
        0, 1, 2, 3: ;
        4, 5, 6, 7: begin
          in_valid = 1'b1;
          in_carrier = 2'($urandom_range(0, 3));
          in_data = $urandom();
        end
        default: begin
          op = 2'($urandom_range(0, 3));
          unit = $urandom_range(0, 4) == 0 ? 3'($urandom_range(4, 7)) : 3'($urandom_range(0, 3));
          data = 20'($urandom());
          if (op == OP_COMMAND && $urandom_range(0, 1) == 1) data[11:10] = 2'd1;
          in_valid = 1'b1;
          in_config = 1'b1;
          in_data = packet(op, unit, 7'($urandom()), data);
        end
      endcase
      next_cycle();
    end
  endtask

  // Registers for the read after each reset: carrier MU, TARGET, PN_I and PN_Q, top
  // MAC_COUNT and MAC_INDEX. Written values avoid the reset value.
  task automatic pick_register(input int number, output logic [2:0] unit, output logic [6:0] address,
                               output logic [19:0] reset_value, output logic [19:0] value);
    logic [1:0] carrier;
    carrier = 2'(number);
    case (number % 6)
      0: begin unit = {1'b0, carrier}; address = 7'h00; reset_value = 20'h40;   value = 20'($urandom_range(0, 'h3F)); end
      1: begin unit = {1'b0, carrier}; address = 7'h01; reset_value = 20'h40;   value = 20'($urandom_range('h41, 'hFF)); end
      2: begin unit = {1'b0, carrier}; address = 7'h02; reset_value = 20'h0001; value = 20'($urandom_range(2, 'hFFFF)); end
      3: begin unit = {1'b0, carrier}; address = 7'h03; reset_value = 20'h0001; value = 20'($urandom_range(2, 'hFFFF)); end
      4: begin unit = UNIT_TOP; address = 7'h10 + 7'(carrier); reset_value = 20'h0; value = 20'($urandom_range(1, 16)); end
      default: begin
        unit = UNIT_TOP;
        address = 7'h40 + 7'(16 * carrier) + 7'($urandom_range(0, 15));
        reset_value = 20'h0;
        value = 20'($urandom_range(1, 'h7F));
      end
    endcase
  endtask

  task automatic set_register(input logic [2:0] unit, input logic [6:0] address, input logic [19:0] value);
    next_cycle();
    write_register(unit, address, value);
    read_register(unit, address, value);
    repeat (20) next_cycle();
  endtask

  task automatic run_reset_min();
    int          traffic_cycles;
    int          seed;
    logic [2:0]  unit;
    logic [6:0]  address;
    logic [19:0] reset_value;
    logic [19:0] value;

    watchdog_cycles = 60000;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    // Random start: rst_n low for one edge only, trst_n never, then random traffic
    trst_n = 1'b1;
    rst_n = 1'b0;
    drive_idle();
    next_cycle();
    rst_n = 1'b1;
    traffic_cycles = $urandom_range(100, 3000);
    $display("random traffic for %0d cycles before the first full reset", traffic_cycles);
    fork
      random_input_traffic(traffic_cycles);
      tap.random_steps(int'(real'(traffic_cycles) * period_ns / 40.0));
    join
    next_cycle();

    // Both resets at their minimum lengths; from here on no word may leave unasked
    fork
      pulse_tap_reset();
      pulse_core_reset();
      begin
        @(negedge clk);
        outputs_checked = 1'b1;
        directed_checked = 1'b1;
      end
    join
    read_register(3'd0, 7'h00, 20'h40);
    read_register(3'd1, 7'h01, 20'h40);
    read_register(3'd2, 7'h02, 20'h0001);
    read_register(3'd3, 7'h03, 20'h0001);
    read_register(UNIT_TOP, 7'h00, DESIGN_ID);
    read_register(UNIT_TOP, 7'h01, 20'h0);
    read_register(UNIT_TOP, 7'h12, 20'h0);
    read_register(UNIT_TOP, 7'h04, 20'h0);
    read_idcode("trst_n and rst_n together");
    load_ir(IR_MBIST_STATUS);
    expect_status("after both resets", STATUS_IDLE);
    expect_status("later after both resets", STATUS_IDLE);
    load_ir(IR_MBIST_CTRL);
    shift_run_bit("after both resets", 1'b0, 1'b0);

    // rst_n alone during a run: the core resets, the TAP keeps its instruction and run bit
    set_register(3'd1, 7'h00, 20'h5A);
    for (int c = 0; c < 4; c++) begin
      write_register(UNIT_TOP, 7'h10 + 7'(c), 20'(17 + c));
      read_register(UNIT_TOP, 7'h10 + 7'(c), 20'd16);
    end
    read_register(UNIT_TOP, 7'h06, 20'hF);
    shift_run_bit("before the run", 1'b1, 1'b0);
    load_ir(IR_MBIST_STATUS);
    expect_status("during the run", STATUS_BUSY);
    @(negedge clk);
    pulse_core_reset();
    read_register(3'd1, 7'h00, 20'h40);
    read_register(UNIT_TOP, 7'h06, 20'd0);
    for (int c = 0; c < 4; c++) read_register(UNIT_TOP, 7'h10 + 7'(c), 20'd0);
    repeat (20) next_cycle();
    expect_status("after rst_n aborted the run", STATUS_IDLE);
    expect_status("later after rst_n aborted the run", STATUS_IDLE);
    load_ir(IR_MBIST_CTRL);
    shift_run_bit("after rst_n", 1'b0, 1'b1);

    // trst_n alone during a run: the TAP resets and the run is aborted, the core keeps its state
    set_register(3'd2, 7'h00, 20'h33);
    shift_run_bit("before the run", 1'b1, 1'b0);
    load_ir(IR_MBIST_STATUS);
    expect_status("during the run", STATUS_BUSY);
    @(negedge clk);
    pulse_tap_reset();
    next_cycle();
    read_register(3'd2, 7'h00, 20'h33);
    read_idcode("trst_n alone");
    load_ir(IR_MBIST_STATUS);
    expect_status("after trst_n aborted the run", STATUS_IDLE);
    load_ir(IR_MBIST_CTRL);
    shift_run_bit("after trst_n", 1'b0, 1'b0);

    // both together during a run
    set_register(3'd3, 7'h00, 20'h21);
    shift_run_bit("before the run", 1'b1, 1'b0);
    load_ir(IR_MBIST_STATUS);
    expect_status("during the run", STATUS_BUSY);
    @(negedge clk);
    fork
      pulse_tap_reset();
      pulse_core_reset();
    join
    read_register(3'd3, 7'h00, 20'h40);
    read_idcode("both resets during a run");
    load_ir(IR_MBIST_STATUS);
    expect_status("after both resets aborted the run", STATUS_IDLE);
    expect_status("later after both resets aborted the run", STATUS_IDLE);
    load_ir(IR_MBIST_CTRL);
    shift_run_bit("after both resets", 1'b0, 1'b0);

    // rst_n at every clk offset from the run bit's update edge. Depending on the offset,
    // the pulse meets the bit inside the synchronizer or a run that has just started.
    // Either way the rst_n rules give one outcome: a run in progress is aborted with its
    // status cleared, and a run bit left at 1 starts no new run after rst_n, so busy
    // stays 0 and the status reads as after reset while the run bit still reads 1.
    for (int offset = 0; offset <= 12; offset++) begin
      pick_register(offset, unit, address, reset_value, value);
      set_register(unit, address, value);
      shift_run_bit("before clearing", 1'b0, offset == 0 ? 1'b0 : 1'b1);
      fork
        shift_run_bit("before the offset reset", 1'b1, 1'b0);
        begin
          @(tap.update_dr);
          @(negedge clk);
          repeat (offset) @(negedge clk);
          pulse_core_reset();
          read_register(unit, address, reset_value);
        end
      join
      repeat (20) next_cycle();
      load_ir(IR_MBIST_STATUS);
      expect_status($sformatf("after rst_n at offset %0d", offset), STATUS_IDLE);
      expect_status($sformatf("later after rst_n at offset %0d", offset), STATUS_IDLE);
      load_ir(IR_MBIST_CTRL);
    end
    shift_run_bit("after the offset resets", 1'b0, 1'b1);

    repeat (200) next_cycle();
  endtask

  // Taps zeroed after rst_n. Edge 0 is the first edge that samples rst_n high, and a
  // STATUS read accepted from edge 2 to edge 63 returns bit 2 set, one from edge 64 on clear.
  localparam int ZEROING_CLEAR_EDGE = 64;
  localparam int ZEROING_ROUNDS = 4;
  localparam int ZEROING_RESET_DELAYS [ZEROING_ROUNDS] = '{10, 900, 40, 2000};

  task automatic expect_zeroing(input int carrier, input int release_edge, input int accepted,
                                input string after);
    bit    expected;
    string found;
    string ending;
    expected = accepted < ZEROING_CLEAR_EDGE;
    found = expected ? "clear" : "set";
    ending = expected ? "early" : "late";
    wait_cycle(release_edge + accepted + 16);
    if (out_valid && out_config && out_data[2] !== expected)
      error($sformatf("STATUS of carrier %0d accepted at edge %0d after %s has bit 2 %s, so the tap zeroing ended %s (bit 2 must clear from edge %0d)",
                      carrier, accepted, after, found, ending, ZEROING_CLEAR_EDGE));
  endtask

  task automatic check_zeroing_edges(input int carrier, input int release_edge, input string after);
    wait_cycle(release_edge + 2);
    read_register(3'(carrier), 7'h08, 20'h44);
    expect_zeroing(carrier, release_edge, 2, after);

    // the last edge with the flag set and the first with it clear
    wait_cycle(release_edge + ZEROING_CLEAR_EDGE - 1);
    read_register(3'(carrier), 7'h08, 20'h44);
    read_register(3'(carrier), 7'h08, 20'h40);
    expect_zeroing(carrier, release_edge, ZEROING_CLEAR_EDGE - 1, after);
    expect_zeroing(carrier, release_edge, ZEROING_CLEAR_EDGE, after);
  endtask

  task automatic run_zeroing();
    int release_edge;

    watchdog_cycles = 30000;
    power_on_reset();
    release_edge = cycle;
    outputs_checked = 1'b1;
    directed_checked = 1'b1;
    check_zeroing_edges(0, release_edge, "the power-on reset");

    // Core reset of a running carrier, in rounds 0 and 2 while its anchor zeroing is in progress
    for (int round = 0; round < ZEROING_ROUNDS; round++) begin
      wait_cycle(release_edge + 200);
      send_packet(packet(OP_COMMAND, 3'(round), 7'd0, {8'd0, 2'd1, 10'd0}));
      repeat (20) next_cycle();
      for (int i = 0; i < ZEROING_RESET_DELAYS[round]; i++) begin
        if (i % (CHIP_CYCLES / 2) == 0) begin
          in_valid = 1'b1;
          in_carrier = 2'(round);
          in_data = $urandom();
        end
        next_cycle();
      end

      rst_n = 1'b0;
      repeat (3) next_cycle();
      rst_n = 1'b1;
      release_edge = cycle;
      check_zeroing_edges(round, release_edge, $sformatf("core reset %0d", round));
    end

    repeat (200) next_cycle();
  endtask

  // ------------------------------------------------------------------
  // Traffic of several carriers at once, for the MAC_COUNT and training tests
  // ------------------------------------------------------------------

  // Packets planned for a cycle, in cycle order. A sample that falls due in the cycle of
  // a packet waits for the next free cycle, so it arrives a cycle or two late, which
  // the cadence allows. The plans below keep packets off the on-time samples.
  typedef struct {
    int          edge_number;
    logic [31:0] word;
    bit          is_read;
    logic [19:0] value;
  } timed_packet_t;

  timed_packet_t timed_packets [$];
  int            samples_waiting [$];
  logic [3:0]    feeding;
  int            feed_from [4];
  int            feed_origin [4];
  logic [3:0]    anchor_due;
  int            anchor_cycle [4];

  task automatic traffic_reset();
    timed_packets.delete();
    samples_waiting.delete();
    feeding = 4'h0;
    anchor_due = 4'h0;
    for (int c = 0; c < 4; c++) begin
      feed_from[c] = 0;
      feed_origin[c] = 0;
      anchor_cycle[c] = -1;
    end
  endtask

  task automatic plan_packet(input int edge_number, input logic [31:0] word, input bit is_read = 1'b0,
                             input logic [19:0] value = 20'd0);
    timed_packet_t entry;
    int i;
    if (edge_number <= cycle) stop($sformatf("a packet planned for cycle %0d at cycle %0d", edge_number, cycle));
    entry.edge_number = edge_number;
    entry.word = word;
    entry.is_read = is_read;
    entry.value = value;
    i = 0;
    while (i < timed_packets.size() && timed_packets[i].edge_number < edge_number) i++;
    if (i < timed_packets.size() && timed_packets[i].edge_number == edge_number)
      stop($sformatf("two packets planned for cycle %0d", edge_number));
    timed_packets.insert(i, entry);
  endtask

  task automatic plan_read(input int edge_number, input logic [2:0] unit, input logic [6:0] address,
                           input logic [19:0] value);
    plan_packet(edge_number, packet(OP_READ, unit, address, 20'd0), 1'b1, value);
  endtask

  // A start accepted two cycles before the anchor, which carrier c's samples then follow
  task automatic plan_start(input int carrier, input logic [9:0] chip, input int anchor);
    plan_packet(anchor - 2, packet(OP_COMMAND, {1'b0, 2'(carrier)}, 7'd0, {8'd0, 2'd1, chip}));
    feeding[carrier] = 1'b1;
    feed_from[carrier] = anchor;
    feed_origin[carrier] = anchor;
  endtask

  // Drives the word of the current cycle and returns on the next falling edge
  task automatic traffic_step();
    timed_packet_t entry;
    int c;
    for (int k = 0; k < 4; k++) begin
      if (feeding[k] && cycle >= feed_from[k] && (cycle - feed_origin[k]) % (CHIP_CYCLES / 2) == 0)
        samples_waiting.push_back(k);
    end
    if (timed_packets.size() > 0 && timed_packets[0].edge_number < cycle)
      stop($sformatf("the packet planned for cycle %0d was not sent", timed_packets[0].edge_number));
    if (timed_packets.size() > 0 && timed_packets[0].edge_number == cycle) begin
      entry = timed_packets.pop_front();
      in_valid = 1'b1;
      in_config = 1'b1;
      in_data = entry.word;
      if (entry.is_read) begin
        expected_readback_t expected;
        expected.edge_number = cycle + 16;
        expected.data = readback(entry.word[29:27], entry.word[26:20], entry.value);
        expected_readbacks.push_back(expected);
      end
      if (entry.word[31:30] == OP_COMMAND && !entry.word[29]) begin
        c = int'(entry.word[28:27]);
        if (entry.word[11:10] == 2'd1) anchor_due[c] = 1'b1;
        if (entry.word[11:10] == 2'd2) begin
          anchor_due[c] = 1'b0;
          feeding[c] = 1'b0;
        end
      end
    end else if (samples_waiting.size() > 0) begin
      c = samples_waiting.pop_front();
      in_valid = 1'b1;
      in_carrier = 2'(c);
      in_data = $urandom();
      if (anchor_due[c]) begin
        anchor_due[c] = 1'b0;
        anchor_cycle[c] = cycle;
      end
    end
    next_cycle();
  endtask

  task automatic traffic_until(input int edge_number);
    while (cycle < edge_number) traffic_step();
  endtask

  // ------------------------------------------------------------------
  // MAC_COUNT written around the despreading of chip 400
  // ------------------------------------------------------------------

  // Each carrier is anchored at chip 398, so its output filter reaches chip 400 of the
  // half-slot, where the despreader reads MAC_COUNT, in the period of input chip 840
  // (period 442), and slot j of that half-slot references period 162 + j. In round h the
  // write falls in period 442 + 1024 h, and the value before it was written 300 periods
  // earlier. Writes accepted up to cycle 50 of that period apply to the half-slot, writes
  // from cycle 66 on to the next one, and in between the half-slot takes the one or the
  // other, but all its slots take the same. The anchors are 20 cycles apart, so the
  // carriers' walks of the despreader (16 cycles each) never wait for one another.
  localparam int MAC_ANCHOR_CHIP = 398;
  localparam int MAC_READ_PERIOD = 840 - MAC_ANCHOR_CHIP;
  localparam int MAC_REFERENCE_PERIOD = 560 - MAC_ANCHOR_CHIP;
  localparam int MAC_CHECK_PERIOD = 700;
  localparam int MAC_SET_PERIODS = 300;
  localparam int MAC_ANCHOR_SPACING = 20;
  localparam int MAC_NEW_BY = 50;
  localparam int MAC_OLD_FROM = 66;
  localparam int MAC_ROUNDS = 6;

  // MAC_COUNT before and after the write for the four directions
  localparam int MAC_BEFORE [4] = '{0, 16, 4, 16};
  localparam int MAC_AFTER [4] = '{16, 0, 16, 4};

  // Direction and cycle of the write for round h and carrier c, at index 4 h + c. Every
  // direction is written in cycles 50 and 66 and in four cycles among 44 to 72, and no
  // write meets another or an on-time or half-late sample.
  localparam int MAC_DIRECTIONS [4 * MAC_ROUNDS] = '{0, 1, 2, 3,  1, 2, 3, 0,  2, 3, 0, 1,
                                                    3, 0, 1, 2,  0, 1, 2, 3,  1, 2, 3, 0};
  localparam int MAC_OFFSETS [4 * MAC_ROUNDS] = '{44, 60, 58, 53,  66, 50, 57, 58,  56, 66, 50, 54,
                                                 50, 64, 65, 62,  52, 72, 46, 61,  50, 66, 70, 66};

  bit          mac_watch;
  logic [15:0] mac_slots [4][MAC_ROUNDS];

  // Every MAC symbol must leave in the cycle that the release rule gives its slot
  task automatic take_mac_symbol();
    int carrier;
    int slot;
    int delay;
    int periods;
    int round;
    carrier = int'(out_data[31:30]);
    slot = int'(out_data[28:24]);
    delay = cycle - anchor_cycle[carrier] - CHIP_CYCLES * 512;
    periods = delay / CHIP_CYCLES - MAC_REFERENCE_PERIOD - slot;
    round = periods / HALF_SLOT;
    if (slot > 15 || delay < 0 || delay % CHIP_CYCLES != 0 || periods < 0 || periods % HALF_SLOT != 0
        || round >= MAC_ROUNDS)
      error($sformatf("MAC symbol 0x%08x of carrier %0d slot %0d in a cycle that is not its release cycle",
                      out_data, carrier, slot));
    else if (out_data[23:12] != 12'd0)
      error($sformatf("MAC symbol 0x%08x has Q bits", out_data));
    else if (mac_slots[carrier][round][slot])
      error($sformatf("MAC slot %0d of carrier %0d came twice in half-slot %0d", slot, carrier, round));
    else
      mac_slots[carrier][round][slot] = 1'b1;
  endtask

  always @(negedge clk) begin
    if (mac_watch && out_valid && !out_config && out_data[29]) take_mac_symbol();
  end

  function automatic int write_edge(input int carrier, input int round);
    return anchor_cycle[carrier] + CHIP_CYCLES * (MAC_READ_PERIOD + HALF_SLOT * round)
           + MAC_OFFSETS[4 * round + carrier];
  endfunction

  task automatic check_mac_round(input int round);
    int          direction;
    int          offset;
    int          old_count;
    int          new_count;
    int          count;
    logic [15:0] slots;
    string       text;
    for (int c = 0; c < 4; c++) begin
      direction = MAC_DIRECTIONS[4 * round + c];
      offset = MAC_OFFSETS[4 * round + c];
      old_count = MAC_BEFORE[direction];
      new_count = MAC_AFTER[direction];
      slots = mac_slots[c][round];
      count = $countones(slots);
      text = $sformatf("carrier %0d half-slot %0d, MAC_COUNT %0d to %0d accepted in cycle %0d of the period of chip 840: MAC slots 0x%04x",
                       c, round, old_count, new_count, offset, slots);
      $display("mac_count_window: %s", text);
      if (32'(slots) != (32'd1 << count) - 32'd1)
        error({text, ", which are not slots 0 to N-1"});
      else if (offset <= MAC_NEW_BY && count != new_count)
        error($sformatf("%s, %0d slots where the write applies to the half-slot (%0d)", text, count, new_count));
      else if (offset >= MAC_OLD_FROM && count != old_count)
        error($sformatf("%s, %0d slots where the write applies to the next half-slot (%0d)", text, count, old_count));
      else if (count != old_count && count != new_count)
        error($sformatf("%s, %0d slots, neither the old value nor the new", text, count));
    end
  endtask

  task automatic run_mac_count_window();
    int first_anchor;
    int direction;

    watchdog_cycles = 1000 + CHIP_CYCLES * (MAC_CHECK_PERIOD + HALF_SLOT * MAC_ROUNDS);
    power_on_reset();
    repeat (2) next_cycle();
    outputs_checked = 1'b1;
    traffic_reset();
    for (int c = 0; c < 4; c++)
      for (int h = 0; h < MAC_ROUNDS; h++) mac_slots[c][h] = 16'h0;
    mac_watch = 1'b1;

    // Starts are refused for 100 cycles after the reset
    first_anchor = cycle + 200;
    for (int c = 0; c < 4; c++) plan_start(c, 10'(MAC_ANCHOR_CHIP), first_anchor + MAC_ANCHOR_SPACING * c);
    traffic_until(first_anchor + MAC_ANCHOR_SPACING * 3 + 1);
    for (int c = 0; c < 4; c++) begin
      if (anchor_cycle[c] != first_anchor + MAC_ANCHOR_SPACING * c)
        stop($sformatf("carrier %0d was anchored in cycle %0d, not %0d", c, anchor_cycle[c],
                       first_anchor + MAC_ANCHOR_SPACING * c));
    end

    for (int h = 0; h < MAC_ROUNDS; h++) begin
      for (int c = 0; c < 4; c++) begin
        direction = MAC_DIRECTIONS[4 * h + c];
        plan_packet(write_edge(c, h) - MAC_OFFSETS[4 * h + c] + 30 - CHIP_CYCLES * MAC_SET_PERIODS,
                    packet(OP_WRITE, UNIT_TOP, 7'h10 + 7'(c), 20'(MAC_BEFORE[direction])));
        plan_packet(write_edge(c, h), packet(OP_WRITE, UNIT_TOP, 7'h10 + 7'(c), 20'(MAC_AFTER[direction])));
      end
      traffic_until(anchor_cycle[0] + CHIP_CYCLES * (MAC_CHECK_PERIOD + HALF_SLOT * h));
      check_mac_round(h);
    end
    mac_watch = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Stops, restarts and MBIST starts of a training carrier
  // ------------------------------------------------------------------

  // Carrier 0 is anchored at chip 448, so it trains from period 128 (chip 576) to period
  // 320 (chip 768), and no soft symbol is due before period 512. In each round one stop
  // packet, one start packet for carrier 0, or one MBIST start is placed in a cycle
  // around 65 of a training period. The NLMS loop checks in the partition must not fire,
  // and the carrier must start again and train. A start of the running carrier makes the
  // next sample its new anchor, so the restart rounds follow one another.
  localparam int TRAIN_FIRST_PERIOD = TRAINING_FIRST_CHIP - LAST_TRAINED_ANCHOR;
  localparam int TRAIN_LAST_PERIOD = TRAINING_LAST_CHIP - LAST_TRAINED_ANCHOR;
  localparam int TRAIN_ROUNDS = 5;
  localparam int TRAIN_OFFSETS [TRAIN_ROUNDS] = '{63, 64, 65, 66, 67};
  localparam int STOP_PERIODS [TRAIN_ROUNDS] = '{30, 1, 100, 5, 170};
  localparam int RESTART_PERIODS [TRAIN_ROUNDS] = '{2, 60, 3, 120, 10};
  localparam int MBIST_PERIODS [TRAIN_ROUNDS] = '{3, 20, 40, 80, 150};
  localparam logic [19:0] STATUS_STOPPED = 20'h40;
  localparam logic [19:0] STATUS_RUNNING = 20'h41;
  localparam logic [19:0] STATUS_TRAINING = 20'h43;
  localparam real TCK_NS = 40.0;

  // Times of the last rising edge of clk, for placing a TAP update edge
  realtime last_rise_time;
  realtime rise_step;
  int      last_rise_edge;

  initial begin
    last_rise_time = 0.0;
    rise_step = 0.0;
    last_rise_edge = 0;
  end

  always @(posedge clk) begin
    rise_step = $realtime - last_rise_time;
    last_rise_time = $realtime;
    last_rise_edge = cycle;
  end

  // Number of the first edge of clk after the time, or -1 if the time lies within
  // 1% of a period of an edge
  function automatic int edge_after(input realtime when);
    real periods;
    real fraction;
    periods = (when - last_rise_time) / rise_step;
    fraction = periods - $floor(periods);
    if (fraction < 0.01 || fraction > 0.99) return -1;
    return last_rise_edge + int'($floor(periods)) + 1;
  endfunction

  // With MBIST_CTRL in the IR, shifts 1 into it and waits in Pause-DR for a tck edge
  // that puts the update where the run's start stops the carriers as a stop packet
  // accepted in cycle `offset` of a period from `first_period` on would. The update
  // edge is sampled by clk edge u, the run starts on edge u + 2 and the carriers see the
  // stop one edge later, as after a packet accepted in cycle u + 1.
  task automatic place_mbist_start(input int anchor, input int first_period, input int offset,
                                   output int period);
    logic unused;
    logic captured;
    int   predicted;
    int   seen;
    int   equivalent;
    tap.step(1'b1, 1'b0, unused);
    tap.step(1'b0, 1'b0, unused);
    tap.step(1'b0, 1'b0, unused);
    tap.step(1'b1, 1'b1, captured);
    expect_tap("MBIST_CTRL before a run during training", 64'(captured), 64'd0);
    tap.step(1'b0, 1'b0, unused);
    forever begin
      // From this rising edge of tck: Exit2-DR, Update-DR, update 2.5 periods on
      predicted = edge_after($realtime + 2.5 * TCK_NS);
      equivalent = predicted + 1 - anchor;
      if (predicted >= 0 && equivalent % CHIP_CYCLES == offset && equivalent / CHIP_CYCLES >= first_period) break;
      if (equivalent / CHIP_CYCLES >= TRAIN_LAST_PERIOD - 2)
        stop($sformatf("no tck edge puts an MBIST start in cycle %0d of a training period", offset));
      tap.step(1'b0, 1'b0, unused);
    end
    tap.step(1'b1, 1'b0, unused);
    tap.step(1'b1, 1'b0, unused);
    seen = -1;
    fork
      begin
        @(negedge tck);
        seen = cycle;
      end
      tap.step(1'b0, 1'b0, unused);
    join
    if (seen != predicted) error($sformatf("the MBIST update edge was sampled by edge %0d, not %0d", seen, predicted));
    period = (seen + 1 - anchor) / CHIP_CYCLES;
    $display("training_abort: MBIST start as a stop accepted in cycle %0d of period %0d (chip %0d)",
             (seen + 1 - anchor) % CHIP_CYCLES, period, LAST_TRAINED_ANCHOR + period);
  endtask

  task automatic run_mbist_to_end();
    logic [63:0] shifted;
    logic [25:0] status;
    int polls;
    load_ir(IR_MBIST_STATUS);
    polls = 0;
    do begin
      tap.scan_dr(26, 64'd0, shifted);
      status = shifted[25:0];
      polls++;
      if (polls > 100) stop("an MBIST run started during training never ended");
    end while (!status[1]);
    expect_tap("MBIST_STATUS at the end of a run started during training", 64'(status), 64'(STATUS_DONE));
    load_ir(IR_MBIST_CTRL);
    shift_run_bit("after a run started during training", 1'b0, 1'b1);
  endtask

  // Cycle `offset` of period TRAIN_FIRST_PERIOD + step from the anchor
  function automatic int event_edge(input int anchor, input int step, input int offset);
    return anchor + CHIP_CYCLES * (TRAIN_FIRST_PERIOD + step) + offset;
  endfunction

  task automatic check_stopped(input int edge_number);
    plan_read(edge_number, 3'd0, 7'h08, STATUS_STOPPED);
    plan_read(edge_number + 20, UNIT_TOP, 7'h01, 20'h0);
  endtask

  // Soft symbols of codes 0 to 15 of the data symbol at the anchor, one a period from
  // period 512
  int first_symbol_anchor;
  int first_symbols_seen;

  task automatic run_training_abort();
    int anchor;
    int next_anchor;
    int at;
    int period;
    bit tap_done;

    watchdog_cycles = 600000;
    power_on_reset();
    repeat (2) next_cycle();
    outputs_checked = 1'b1;
    directed_checked = 1'b1;
    traffic_reset();
    anchor = cycle + 200;

    // Stop packets
    for (int r = 0; r < TRAIN_ROUNDS; r++) begin
      plan_start(0, 10'(LAST_TRAINED_ANCHOR), anchor);
      at = event_edge(anchor, STOP_PERIODS[r], TRAIN_OFFSETS[r]);
      plan_read(at - TRAIN_OFFSETS[r] + 10, 3'd0, 7'h08, STATUS_TRAINING);
      plan_packet(at, packet(OP_COMMAND, 3'd0, 7'd0, {8'd0, 2'd2, 10'd0}));
      traffic_until(at + 1);
      if (anchor_cycle[0] != anchor) error($sformatf("carrier 0 anchored in cycle %0d, not %0d", anchor_cycle[0], anchor));
      $display("training_abort: stop accepted in cycle %0d of period %0d (chip %0d)", TRAIN_OFFSETS[r],
               TRAIN_FIRST_PERIOD + STOP_PERIODS[r], TRAINING_FIRST_CHIP + STOP_PERIODS[r]);
      check_stopped(at + 200);
      anchor = at + 400 - (at + 400 - anchor) % CHIP_CYCLES;
    end
    traffic_until(anchor - 100);

    // Start packets for the running carrier; the next sample is the new anchor
    plan_start(0, 10'(LAST_TRAINED_ANCHOR), anchor);
    for (int r = 0; r < TRAIN_ROUNDS; r++) begin
      at = event_edge(anchor, RESTART_PERIODS[r], TRAIN_OFFSETS[r]);
      next_anchor = at - TRAIN_OFFSETS[r] + CHIP_CYCLES;
      plan_read(at - TRAIN_OFFSETS[r] + 10, 3'd0, 7'h08, STATUS_TRAINING);
      plan_packet(at, packet(OP_COMMAND, 3'd0, 7'd0, {8'd0, 2'd1, 10'(LAST_TRAINED_ANCHOR)}));
      plan_read(next_anchor + 2 * CHIP_CYCLES + 10, 3'd0, 7'h08, STATUS_RUNNING);
      plan_read(next_anchor + 2 * CHIP_CYCLES + 30, UNIT_TOP, 7'h01, 20'h1);
      traffic_until(next_anchor + 1);
      $display("training_abort: start of carrier 0 accepted in cycle %0d of period %0d (chip %0d)",
               TRAIN_OFFSETS[r], TRAIN_FIRST_PERIOD + RESTART_PERIODS[r], TRAINING_FIRST_CHIP + RESTART_PERIODS[r]);
      if (anchor_cycle[0] != next_anchor)
        error($sformatf("carrier 0 anchored again in cycle %0d, not %0d", anchor_cycle[0], next_anchor));
      anchor = next_anchor;
    end
    at = event_edge(anchor, 1, 20);
    plan_read(at, 3'd0, 7'h08, STATUS_TRAINING);
    plan_packet(at + 30, packet(OP_COMMAND, 3'd0, 7'd0, {8'd0, 2'd2, 10'd0}));
    check_stopped(at + 200);
    traffic_until(at + 400);

    // MBIST starts, each run to its end
    tap_done = 1'b0;
    fork
      begin
        load_ir(IR_MBIST_CTRL);
        tap_done = 1'b1;
      end
    join_none
    while (!tap_done) traffic_step();
    for (int r = 0; r < TRAIN_ROUNDS; r++) begin
      anchor = cycle + 200;
      plan_start(0, 10'(LAST_TRAINED_ANCHOR), anchor);
      traffic_until(anchor + 1);
      if (anchor_cycle[0] != anchor) error($sformatf("carrier 0 anchored in cycle %0d, not %0d", anchor_cycle[0], anchor));
      plan_read(event_edge(anchor, MBIST_PERIODS[r], 10), 3'd0, 7'h08, STATUS_TRAINING);
      traffic_until(event_edge(anchor, MBIST_PERIODS[r], 0) - 300);
      tap_done = 1'b0;
      fork
        begin
          place_mbist_start(anchor, TRAIN_FIRST_PERIOD + MBIST_PERIODS[r], TRAIN_OFFSETS[r], period);
          feeding[0] = 1'b0;
          run_mbist_to_end();
          tap_done = 1'b1;
        end
      join_none
      while (!tap_done) traffic_step();
      check_stopped(cycle + 200);
      traffic_until(cycle + 400);
    end

    // A last start, at chip 0: the soft symbols of the first data symbol leave in the
    // cycles of the release rule
    anchor = cycle + 200;
    plan_start(0, 10'd0, anchor);
    plan_read(anchor + 2 * CHIP_CYCLES + 10, 3'd0, 7'h08, STATUS_RUNNING);
    traffic_until(anchor + CHIP_CYCLES * 512 - 100);
    directed_checked = 1'b0;
    first_symbol_anchor = anchor;
    first_symbols_seen = 0;
    traffic_until(anchor + CHIP_CYCLES * 528);
    first_symbol_anchor = -1;
    if (first_symbols_seen != 16)
      error($sformatf("carrier 0 gave %0d of the 16 soft symbols of its first data symbol after the aborts",
                      first_symbols_seen));
    feeding = 4'h0;
    plan_packet(cycle + 10, packet(OP_COMMAND, 3'd0, 7'd0, {8'd0, 2'd2, 10'd0}));
    traffic_until(cycle + 200);
    directed_checked = 1'b1;
    repeat (200) next_cycle();
  endtask

  always @(negedge clk) begin
    if (first_symbol_anchor >= 0 && cycle >= first_symbol_anchor + CHIP_CYCLES * 511) begin
      automatic int delay = cycle - first_symbol_anchor - CHIP_CYCLES * 512;
      automatic bit due = delay >= 0 && delay % CHIP_CYCLES == 0 && delay / CHIP_CYCLES < 16;
      if (due && !(out_valid && !out_config))
        error($sformatf("no soft symbol of code %0d of carrier 0 after the aborts", delay / CHIP_CYCLES));
      else if (due && out_data[31:24] != 8'(delay / CHIP_CYCLES))
        error($sformatf("soft symbol 0x%08x where code %0d of carrier 0 is due", out_data, delay / CHIP_CYCLES));
      else if (due)
        first_symbols_seen++;
      else if (out_valid && !out_config && delay / CHIP_CYCLES < 16)
        error($sformatf("soft symbol 0x%08x of carrier 0 out of its cycle", out_data));
    end
  end

  // ------------------------------------------------------------------

  initial begin
    errors = 0;
    differences = 0;
    watchdog_cycles = 100000;
    watchdog_base = 0;
    mac_watch = 1'b0;
    first_symbol_anchor = -1;
    outputs_checked = 1'b0;
    vectors_checked = 1'b0;
    directed_checked = 1'b0;
    output_cycles_seen = 4'h0;
    nlms_passes_seen = 4'h0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    drive_idle();

    // Power-on reset edge
    // The simulator clears a register only on the falling edge of its reset, and a random
    // start can leave the top's synchronizer output low already, so the partitions' own
    // synchronizers would keep their random state up to the first clk edge. In test mode
    // every reset pin follows rst_n, so we drop rst_n there once before the first clk edge
    // and then leave test mode with rst_n still low. trst_n stays high until then, so the
    // reset_min run still starts without a TAP reset.
    test_mode = 1'b1;
    rst_n = 1'b1;
    trst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    #1;
    test_mode = 1'b0;
    trst_n = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) stop("no +test=NAME");
    cases_dir = "tests/cases";
    void'($value$plusargs("cases=%s", cases_dir));
    $display("run %s, clk period %0.4f ns", test_name, period_ns);

    // +test=A,B runs the tests one after another in one simulation, each from its own
    // reset (the bench allows twelve runs). reset_min starts from the simulator's
    // initial state, so it can only come first.
    begin
      int first;
      first = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          if (i > first) test_list.push_back(test_name.substr(first, i - 1));
          first = i + 1;
        end
      end
    end
    foreach (test_list[i]) begin
      if (test_list.size() > 1) $display("test %s begins at cycle %0d", test_list[i], cycle);
      if (i > 0 && test_list[i] == "reset_min") stop("reset_min must be the first test of a run");
      watchdog_base = cycle;
      case (test_list[i])
        "jtag": run_jtag();
        "reset_min": run_reset_min();
        "mbist_abort": run_mbist_abort();
        "zeroing": run_zeroing();
        "mac_count_window": run_mac_count_window();
        "training_abort": run_training_abort();
        default: run_vectors(test_list[i]);
      endcase

      directed_checked = 1'b0;
      vectors_checked = 1'b0;
      outputs_checked = 1'b0;
      foreach (expected_readbacks[j])
        difference($sformatf("cycle %0d: expected %s, none came", expected_readbacks[j].edge_number,
                             word_text(1'b1, expected_readbacks[j].data)));
      expected_readbacks.delete();
      if (test_list.size() > 1)
        $display("test %s ends at cycle %0d: %0d errors, %0d output differences so far", test_list[i],
                 cycle, errors, differences);
    end
    $display("FIGURE cycles %0d", cycle);
    if (differences > 0) $display("%0d output differences in all", differences);
    if (errors > 0 || differences > 0)
      $display("BENCH FAIL: %0d errors, %0d output differences", errors, differences);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
