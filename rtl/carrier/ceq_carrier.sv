// One carrier's fractionally spaced NLMS chip equalizer. Samples of two
// antennas go into two ring macros, two tap macros hold two tap sets each, and
// LANES MAC lanes share a 96-cycle chip period between the output filter and
// one fused NLMS training step. The sequencer times every access from the
// anchor, so z_n leaves in a fixed cycle after its samples.

module ceq_carrier #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0] scan_out,
    input  logic        smp_valid,
    input  logic        smp_start,
    input  logic        smp_stop,
    input  logic [9:0]  smp_chip,
    input  logic [31:0] smp_data,
    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic [6:0]  cfg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [19:0] cfg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        chp_valid,
    output logic [31:0] chp_data,
    output logic        chp_rvalid,
    output logic [19:0] chp_rdata,
    input  logic        bist_en,
    input  logic        bist_clear,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [8:0]  bist_addr,
    input  logic        bist_data,
    output logic [3:0]  bist_fail
);

    logic reset_n;

    // Chains are stitched after synthesis
    assign scan_out = '0;

    ceq_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (reset_n)
    );

    // Port registers
    logic        sample_valid;
    logic        sample_start;
    logic        sample_stop;
    logic [9:0]  sample_chip;
    logic [31:0] sample_data;
    logic        access_valid;
    logic        access_write;
    logic [6:0]  access_addr;
    logic [15:0] access_data;
    logic        test_enable;
    logic        test_clear;
    logic        test_write;
    logic        test_read;
    logic [8:0]  test_addr;
    logic        test_data;
    logic        chip_out;
    logic [31:0] chip_value;
    logic        read_valid;
    logic [19:0] read_data;
    logic [3:0]  fail;
    logic        anchor;
    logic        chip_valid;

    // A restart or stop cancels a chip about to leave
    assign anchor = sample_valid && sample_start;
    assign chip_valid = chip_out && !anchor && !sample_stop;

    ceq_port_registers u_ports (
        .clk          (clk),
        .rst_n        (reset_n),
        .smp_valid    (smp_valid),
        .smp_start    (smp_start),
        .smp_stop     (smp_stop),
        .smp_chip     (smp_chip),
        .smp_data     (smp_data),
        .cfg_valid    (cfg_valid),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata[15:0]),
        .bist_en      (bist_en),
        .bist_clear   (bist_clear),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .sample_valid (sample_valid),
        .sample_start (sample_start),
        .sample_stop  (sample_stop),
        .sample_chip  (sample_chip),
        .sample_data  (sample_data),
        .access_valid (access_valid),
        .access_write (access_write),
        .access_addr  (access_addr),
        .access_data  (access_data),
        .test_enable  (test_enable),
        .test_clear   (test_clear),
        .test_write   (test_write),
        .test_read    (test_read),
        .test_addr    (test_addr),
        .test_data    (test_data),
        .chip_valid   (chip_valid),
        .chip_data    (chip_value),
        .read_valid   (read_valid),
        .read_data    (read_data),
        .fail         (fail),
        .chp_valid    (chp_valid),
        .chp_data     (chp_data),
        .chp_rvalid   (chp_rvalid),
        .chp_rdata    (chp_rdata),
        .bist_fail    (bist_fail)
    );

    logic test_enable_previous;
    logic zero_request;

    // Taps are zeroed at every anchor and when a BIST run ends
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            test_enable_previous <= 1'b0;
        end else begin
            test_enable_previous <= test_enable;
        end
    end

    assign zero_request = anchor || (test_enable_previous && !test_enable);

    // Sequencer
    logic       running;
    logic [6:0] phase;
    logic       period_odd;
    logic       training;
    logic       tap_set;
    logic       ring_men;
    logic       ring_wen;
    logic       ring_ren;
    logic [8:0] ring_addr;
    logic       ring_capture;
    logic [2:0] stream_load_upper;
    logic [2:0] stream_load_lower;
    logic [2:0] stream_shift;
    logic [2:0] stream_upper;
    logic       bus_valid;
    logic [1:0] bus_stream;
    logic       bus_high;
    logic       mask_even;
    logic       mask_odd;
    logic       request_men;
    logic       request_wen;
    logic       request_ren;
    logic [5:0] request_addr;
    logic       din_from_lanes;
    logic       din_from_hold;
    logic       din_from_last;
    logic       hold_load;
    logic       last_load;
    logic       write_capture;
    logic [1:0] write_residue;
    logic [5:0] write_address;
    logic       write_last;
    /* verilator lint_off UNUSEDSIGNAL */
    logic       tap_capture;
    logic [1:0] tap_residue;
    logic [1:0] sample_residue;
    logic       sample_last;
    /* verilator lint_on UNUSEDSIGNAL */
    logic       capture_partial;
    logic       use_partial;
    logic       lane_select_error;
    logic       lane_apply_update;
    logic       lane_accumulate;
    logic       lane_accumulate_first;
    logic       capture_train;
    logic       capture_filter;
    logic       product_last;
    logic       norm_enable;
    logic       norm_load;
    logic       norm_accumulate;
    logic       norm_first;
    logic       norm_skip;
    logic       divide_start;
    logic       divide_step;
    logic       scale_start;
    logic       scale_step;
    logic       train_enable;
    logic       pn_advance;
    logic       pilot_capture;
    logic       pilot_restart;
    logic       pilot_step;
    logic       training_start;
    logic       burst_done;

    ceq_sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk                   (clk),
        .rst_n                 (reset_n),
        .anchor                (anchor),
        .stop                  (sample_stop),
        .anchor_chip           (sample_chip),
        .running               (running),
        .phase                 (phase),
        .period_odd            (period_odd),
        .training              (training),
        .tap_set               (tap_set),
        .ring_men              (ring_men),
        .ring_wen              (ring_wen),
        .ring_ren              (ring_ren),
        .ring_addr             (ring_addr),
        .ring_capture          (ring_capture),
        .stream_load_upper     (stream_load_upper),
        .stream_load_lower     (stream_load_lower),
        .stream_shift          (stream_shift),
        .stream_upper          (stream_upper),
        .bus_valid             (bus_valid),
        .bus_stream            (bus_stream),
        .bus_high              (bus_high),
        .mask_even             (mask_even),
        .mask_odd              (mask_odd),
        .tap_men               (request_men),
        .tap_wen               (request_wen),
        .tap_ren               (request_ren),
        .tap_addr              (request_addr),
        .din_from_lanes        (din_from_lanes),
        .din_from_hold         (din_from_hold),
        .din_from_last         (din_from_last),
        .hold_load             (hold_load),
        .last_load             (last_load),
        .tap_capture           (tap_capture),
        .write_capture         (write_capture),
        .write_residue         (write_residue),
        .write_address         (write_address),
        .write_last            (write_last),
        .tap_residue           (tap_residue),
        .sample_residue        (sample_residue),
        .sample_last           (sample_last),
        .lane_select_error     (lane_select_error),
        .lane_apply_update     (lane_apply_update),
        .lane_accumulate       (lane_accumulate),
        .lane_accumulate_first (lane_accumulate_first),
        .capture_train         (capture_train),
        .capture_filter        (capture_filter),
        .capture_partial       (capture_partial),
        .use_partial           (use_partial),
        .product_last          (product_last),
        .norm_enable           (norm_enable),
        .norm_load             (norm_load),
        .norm_accumulate       (norm_accumulate),
        .norm_first            (norm_first),
        .norm_skip             (norm_skip),
        .divide_start          (divide_start),
        .divide_step           (divide_step),
        .scale_start           (scale_start),
        .scale_step            (scale_step),
        .train_enable          (train_enable),
        .pn_advance            (pn_advance),
        .pilot_capture         (pilot_capture),
        .pilot_restart         (pilot_restart),
        .pilot_step            (pilot_step),
        .chip_out              (chip_out),
        .training_start        (training_start),
        .burst_done            (burst_done)
    );

    // Clock gates
    logic train_clk;
    logic norm_clk;
    logic bist_clk;
    logic bist_active;

    ceq_clock_gate u_train_gate (
        .clk         (clk),
        .enable      (train_enable),
        .test_enable (scan_en),
        .gated_clk   (train_clk)
    );

    ceq_clock_gate u_norm_gate (
        .clk         (clk),
        .enable      (norm_enable),
        .test_enable (scan_en),
        .gated_clk   (norm_clk)
    );

    ceq_clock_gate u_bist_gate (
        .clk         (clk),
        .enable      (bist_active),
        .test_enable (scan_en),
        .gated_clk   (bist_clk)
    );

    // Ring writer
    logic [63:0] ring_word0;
    logic [63:0] ring_word1;
    logic        late;
    logic        extra;
    logic [1:0]  missing;

    ceq_ring_writer u_ring_writer (
        .clk          (clk),
        .rst_n        (reset_n),
        .anchor       (anchor),
        .stop         (sample_stop),
        .running      (running),
        .sample_valid (sample_valid),
        .sample_data  (sample_data),
        .phase        (phase),
        .period_odd   (period_odd),
        .ring_word0   (ring_word0),
        .ring_word1   (ring_word1),
        .late         (late),
        .extra        (extra),
        .missing      (missing)
    );

    // MBIST collar
    logic        macro_bist_en;
    logic        ring_bist_men;
    logic        tap_bist_men;
    logic        macro_bist_wen;
    logic        macro_bist_ren;
    logic [8:0]  macro_bist_addr;
    logic [63:0] macro_bist_din;
    logic        ring_bist_capture;
    logic [63:0] ring_read0;
    logic [63:0] ring_read1;
    logic [63:0] tap_read0;
    logic [63:0] tap_read1;

    ceq_mbist_collar u_mbist_collar (
        .clk             (bist_clk),
        .rst_n           (reset_n),
        .bist_en         (test_enable),
        .bist_clear      (test_clear),
        .bist_write      (test_write),
        .bist_read       (test_read),
        .bist_addr       (test_addr),
        .bist_data       (test_data),
        .ring0_word      (ring_read0),
        .ring1_word      (ring_read1),
        .tap0_word       (tap_read0),
        .tap1_word       (tap_read1),
        .macro_bist_en   (macro_bist_en),
        .ring_bist_men   (ring_bist_men),
        .tap_bist_men    (tap_bist_men),
        .macro_bist_wen  (macro_bist_wen),
        .macro_bist_ren  (macro_bist_ren),
        .macro_bist_addr (macro_bist_addr),
        .macro_bist_din  (macro_bist_din),
        .ring_capture    (ring_bist_capture),
        .fail            (fail),
        .active          (bist_active)
    );

    // Ring macros and sample windows
    logic [63:0] ring_data0;
    logic [63:0] ring_data1;
    logic [15:0] lane_even0;
    logic [15:0] lane_odd0;
    logic [15:0] lane_even1;
    logic [15:0] lane_odd1;

    ceq_sram_512x64 u_ring0 (
        .clk       (clk),
        .men       (ring_men),
        .wen       (ring_wen),
        .ren       (ring_ren),
        .addr      (ring_addr),
        .din       (ring_word0),
        .dout      (ring_data0),
        .bist_en   (macro_bist_en),
        .bist_men  (ring_bist_men),
        .bist_wen  (macro_bist_wen),
        .bist_ren  (macro_bist_ren),
        .bist_addr (macro_bist_addr),
        .bist_din  (macro_bist_din)
    );

    ceq_sram_512x64 u_ring1 (
        .clk       (clk),
        .men       (ring_men),
        .wen       (ring_wen),
        .ren       (ring_ren),
        .addr      (ring_addr),
        .din       (ring_word1),
        .dout      (ring_data1),
        .bist_en   (macro_bist_en),
        .bist_men  (ring_bist_men),
        .bist_wen  (macro_bist_wen),
        .bist_ren  (macro_bist_ren),
        .bist_addr (macro_bist_addr),
        .bist_din  (macro_bist_din)
    );

    ceq_sample_window u_window0 (
        .clk         (clk),
        .ring_data   (ring_data0),
        .capture     (ring_capture || ring_bist_capture),
        .load_upper  (stream_load_upper),
        .load_lower  (stream_load_lower),
        .shift       (stream_shift),
        .upper_start (stream_upper),
        .bus_valid   (bus_valid),
        .bus_stream  (bus_stream),
        .bus_high    (bus_high),
        .mask_even   (mask_even),
        .mask_odd    (mask_odd),
        .ring_word   (ring_read0),
        .lane_even   (lane_even0),
        .lane_odd    (lane_odd0)
    );

    ceq_sample_window u_window1 (
        .clk         (clk),
        .ring_data   (ring_data1),
        .capture     (ring_capture || ring_bist_capture),
        .load_upper  (stream_load_upper),
        .load_lower  (stream_load_lower),
        .shift       (stream_shift),
        .upper_start (stream_upper),
        .bus_valid   (bus_valid),
        .bus_stream  (bus_stream),
        .bus_high    (bus_high),
        .mask_even   (mask_even),
        .mask_odd    (mask_odd),
        .ring_word   (ring_read1),
        .lane_even   (lane_even1),
        .lane_odd    (lane_odd1)
    );

    // Tap macros and tap writer
    logic                   tap_men;
    logic                   tap_wen;
    logic                   tap_ren;
    logic [5:0]             tap_addr;
    logic                   tap_men1;
    logic                   tap_wen1;
    logic [5:0]             tap_addr1;
    logic [63:0]            tap_din0;
    logic [63:0]            tap_din1;
    logic [63:0]            tap_bm0;
    logic [63:0]            tap_bm1;
    logic [63:0]            tap_data0;
    logic [63:0]            tap_data1;
    logic                   zeroing;
    logic [LANES-1:0][31:0] tap_updated;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [LANES-1:0][31:0] tap_word;
    /* verilator lint_on UNUSEDSIGNAL */

    ceq_tap_writer #(
        .LANES (LANES)
    ) u_tap_writer (
        .clk             (clk),
        .train_clk       (train_clk),
        .rst_n           (reset_n),
        .zero_request    (zero_request),
        .request_men     (request_men),
        .request_wen     (request_wen),
        .request_ren     (request_ren),
        .request_addr    (request_addr),
        .tap_updated     (tap_updated),
        .load_from_lanes (din_from_lanes),
        .load_from_hold  (din_from_hold),
        .load_from_last  (din_from_last),
        .hold_load       (hold_load),
        .last_load       (last_load),
        .write_capture   (write_capture),
        .write_residue   (write_residue),
        .write_address   (write_address),
        .write_last      (write_last),
        .zeroing         (zeroing),
        .tap_men         (tap_men),
        .tap_wen         (tap_wen),
        .tap_ren         (tap_ren),
        .tap_addr        (tap_addr),
        .tap_men1        (tap_men1),
        .tap_wen1        (tap_wen1),
        .tap_addr1       (tap_addr1),
        .tap_din0        (tap_din0),
        .tap_din1        (tap_din1),
        .tap_bm0         (tap_bm0),
        .tap_bm1         (tap_bm1)
    );

    ceq_sram_64x64 u_tap0 (
        .clk       (clk),
        .men       (tap_men),
        .wen       (tap_wen),
        .ren       (tap_ren),
        .addr      (tap_addr),
        .din       (tap_din0),
        .bm        (tap_bm0),
        .dout      (tap_data0),
        .bist_en   (macro_bist_en),
        .bist_men  (tap_bist_men),
        .bist_wen  (macro_bist_wen),
        .bist_ren  (macro_bist_ren),
        .bist_addr (macro_bist_addr[5:0]),
        .bist_din  (macro_bist_din)
    );

    ceq_sram_64x64 u_tap1 (
        .clk       (clk),
        .men       (tap_men1),
        .wen       (tap_wen1),
        .ren       (tap_ren),
        .addr      (tap_addr1),
        .din       (tap_din1),
        .bm        (tap_bm1),
        .dout      (tap_data1),
        .bist_en   (macro_bist_en),
        .bist_men  (tap_bist_men),
        .bist_wen  (macro_bist_wen),
        .bist_ren  (macro_bist_ren),
        .bist_addr (macro_bist_addr[5:0]),
        .bist_din  (macro_bist_din)
    );

    // MAC lanes: lane i takes every LANES-th tap of the joint stream
    logic [LANES-1:0][31:0] lane_tap;
    logic [LANES-1:0][15:0] lane_sample;
    logic [LANES-1:0][29:0] lane_sum_i;
    logic [LANES-1:0][29:0] lane_sum_q;
    logic [31:0]            scaled_error;
    logic                   load_error;

    // At four lanes each lane keeps to one half of one tap macro word and its
    // sample. At three lanes a read cycle delivers joint taps 4p to 4p + 3 and a
    // lane cycle c takes joint taps 3c to 3c + 2, so lane i takes element
    // (i - c) mod 4 of the word pair. For c mod 4 = 1 or 2 the elements of
    // antenna 1 belong to the previous word pair, which the staging buffer holds
    // (one for the taps, one for each sample stream).
    if (LANES == 4) begin : g_four
        assign lane_tap = {tap_data1[63:32], tap_data1[31:0], tap_data0[63:32], tap_data0[31:0]};
        assign lane_sample = {lane_odd1, lane_even1, lane_odd0, lane_even0};
        assign tap_read0 = {tap_word[1], tap_word[0]};
        assign tap_read1 = {tap_word[3], tap_word[2]};
    end else begin : g_three
        logic [3:0][31:0] fresh_taps;
        logic [1:0][31:0] held_taps;
        logic [3:0][15:0] fresh_samples;
        logic [2:0][31:0] held_samples;
        logic [1:0]       bus_stream_seen;
        logic             bus_valid_seen;

        // A_DOUT register at the tap macros, also for the BIST compare
        always_ff @(posedge clk) begin
            if (tap_capture || macro_bist_en) begin
                fresh_taps <= {tap_data1, tap_data0};
                held_taps <= fresh_taps[3:2];
            end
        end

        // Antenna 1 samples of each stream's previous word pair
        always_ff @(posedge clk) begin
            bus_stream_seen <= bus_stream;
            bus_valid_seen <= bus_valid;
            if (bus_valid_seen) begin
                held_samples[bus_stream_seen] <= {lane_odd1, lane_even1};
            end
        end

        assign fresh_samples = {lane_odd1, lane_even1, lane_odd0, lane_even0};

        for (genvar lane = 0; lane < 3; lane++) begin : g_feed
            logic [1:0] tap_element;
            logic [1:0] sample_element;
            logic       tap_held;
            logic       sample_held;
            logic [15:0] sample;

            assign tap_element = 2'(lane) - tap_residue;
            assign sample_element = 2'(lane) - sample_residue;
            assign tap_held = tap_element[1] && (tap_residue == 2'd1 || tap_residue == 2'd2);
            assign sample_held = sample_element[1] && (sample_residue == 2'd1 || sample_residue == 2'd2);
            assign lane_tap[lane] = tap_held ? held_taps[tap_element[0]] : fresh_taps[tap_element];

            // Lane 2 of lane cycle 42 would take joint tap 128
            always_comb begin
                if (lane == 2 && sample_last) begin
                    sample = 16'd0;
                end else if (sample_held) begin
                    sample = held_samples[bus_stream_seen][16*sample_element[0] +: 16];
                end else begin
                    sample = fresh_samples[sample_element];
                end
            end

            assign lane_sample[lane] = sample;
        end

        assign tap_read0 = {fresh_taps[1], fresh_taps[0]};
        assign tap_read1 = {fresh_taps[3], fresh_taps[2]};
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        ceq_mac_lane u_lane (
            .clk              (clk),
            .tap_data         (lane_tap[lane]),
            .sample           (lane_sample[lane]),
            .scaled_error     (scaled_error),
            .load_error       (load_error),
            .select_error     (lane_select_error),
            .apply_update     (lane_apply_update),
            .accumulate       (lane_accumulate),
            .accumulate_first (lane_accumulate_first),
            .tap_word         (tap_word[lane]),
            .tap_updated      (tap_updated[lane]),
            .sum_i            (lane_sum_i[lane]),
            .sum_q            (lane_sum_q[lane])
        );
    end

    // Error and step
    logic [7:0]  training_mu;
    logic [7:0]  training_target;
    logic [15:0] pn_i;
    logic [15:0] pn_q;
    logic        pilot_i;
    logic        pilot_q;
    logic [31:0] step_factor;

    ceq_error_step #(
        .LANES (LANES)
    ) u_error_step (
        .clk            (clk),
        .train_clk      (train_clk),
        .rst_n          (reset_n),
        .lane_sum_i     (lane_sum_i),
        .lane_sum_q     (lane_sum_q),
        .capture_train  (capture_train),
        .capture_filter (capture_filter),
        .capture_partial (capture_partial),
        .use_partial    (use_partial),
        .pilot_i        (pilot_i),
        .pilot_q        (pilot_q),
        .target         (training_target),
        .step_factor    (step_factor),
        .scaled_error   (scaled_error),
        .load_error     (load_error),
        .chip_value     (chip_value)
    );

    // NLMS loop bound: the last product of a pilot chip is registered one edge
    // before product_last is seen, and every lane registers g on the edge that
    // ends the cycle of load_error. A stop or an anchor ends a training, and
    // with it the loop: its capture may be cancelled, or an error already in
    // flight may still load, so the checks rest from a stop or anchor until
    // the next product_last. The counter exists for the assertions only and
    // leaves synthesis with them.
    logic [2:0] loop_age;
    logic       loop_watched;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            loop_age     <= '0;
            loop_watched <= 1'b0;
        end else if (anchor || sample_stop) begin
            loop_age     <= '0;
            loop_watched <= 1'b0;
        end else if (product_last) begin
            loop_age     <= 3'd1;
            loop_watched <= 1'b1;
        end else if (load_error) begin
            loop_age <= '0;
        end else if (loop_age != 3'd0) begin
            loop_age <= loop_age + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (load_error && loop_watched) begin
            nlms_loop_closed: assert (loop_age != 3'd0 && loop_age <= 3'd5);
        end
        if (loop_age != 3'd0) begin
            nlms_loop_bound: assert (loop_age <= 3'd5);
        end
    end

    // Normalizer
    ceq_normalizer u_normalizer (
        .clk              (norm_clk),
        .ring_word0       (ring_read0),
        .ring_word1       (ring_read1),
        .word_load        (norm_load),
        .accumulate       (norm_accumulate),
        .accumulate_first (norm_first),
        .sample_skip      (norm_skip),
        .divide_start     (divide_start),
        .divide_step      (divide_step),
        .scale_start      (scale_start),
        .scale_step       (scale_step),
        .mu               (training_mu),
        .step_factor      (step_factor)
    );

    // Pilot reference
    ceq_pilot_reference u_pilot_reference (
        .clk        (clk),
        .rst_n      (reset_n),
        .load       (anchor),
        .pn_i_state (pn_i),
        .pn_q_state (pn_q),
        .advance    (pn_advance),
        .capture    (pilot_capture),
        .restart    (pilot_restart),
        .step       (pilot_step),
        .pilot_i    (pilot_i),
        .pilot_q    (pilot_q)
    );

    // Registers
    ceq_registers #(
        .LANES (LANES)
    ) u_registers (
        .clk             (clk),
        .rst_n           (reset_n),
        .cfg_valid       (access_valid),
        .cfg_write       (access_write),
        .cfg_addr        (access_addr),
        .cfg_wdata       (access_data),
        .running         (running),
        .training        (training),
        .zeroing         (zeroing),
        .tap_set         (tap_set),
        .late            (late),
        .extra           (extra),
        .missing         (missing),
        .anchor          (anchor),
        .chip_done       (chip_out),
        .burst_done      (burst_done),
        .training_start  (training_start),
        .training_mu     (training_mu),
        .training_target (training_target),
        .pn_i            (pn_i),
        .pn_q            (pn_q),
        .read_valid      (read_valid),
        .read_data       (read_data)
    );

endmodule
