// Sequencer: keeps the chip cadence from the anchor (phase, period, chip
// index), decides per period whether the output filter, a training step and
// the normalizer run, and drives every macro access and lane operation from a
// fixed 96-cycle schedule. A period's plan is made early in the period before
// it, because the regressor streams of a step start loading there.
//
// Schedule at four lanes, by phase of the cycle in which the control is valid
// (m = 0..15 counts word pairs, t = 0..31 tap words, s the training step):
//
//   tap macros  4m, 4m+1        read word 2m, 2m+1 (training set, in-use set at s = 0)
//               4m+3 (m<15)     write word 2m
//               4m+6 (m<14)     write word 2m+1
//               94, 95, 2       write word 30, 29, and 31 in the next period
//               62+t            read word t of the in-use set for the filter
//   lanes       4m, 4m+1        operand A = g, B = previous pilot sample (update)
//               4m+2, 4m+3      operand A = updated tap, B = current pilot sample
//               64+t            operand A = in-use tap, B = filter sample
//               64              last training product multiplied
//               66, 2           lane sums final (training, filter)
//               70              g loaded into every lane
//   ring        1               write the previous period's word
//               89, 91, 94      previous pilot stream: first two words, then 4m+2 (m<14)
//               92, 93          current pilot stream: first two words, then 4m (m<15)
//               58, 60          filter stream: first two words, then 62+2u (u<15)
//               95              normalizer: first word, then 3+4u (u<16)
//   normalizer  2..69           |x|^2 of one sample of each antenna a cycle, summed a cycle later
//               71..95          reciprocal, one bit a cycle
//               1..9            q = MU r for the step of this period
//   output      3               z of the chip filtered in the previous period
//               46              z to the chp_ port register

module ceq_sequencer #(
    parameter int LANES = 4
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       anchor,
    input  logic       stop,
    input  logic [9:0] anchor_chip,
    output logic       running,
    output logic [6:0] phase,
    output logic       period_odd,
    output logic       training,
    output logic       tap_set,
    output logic       ring_men,
    output logic       ring_wen,
    output logic       ring_ren,
    output logic [8:0] ring_addr,
    output logic       ring_capture,
    output logic [2:0] stream_load_upper,
    output logic [2:0] stream_load_lower,
    output logic [2:0] stream_shift,
    output logic [2:0] stream_upper,
    output logic       bus_valid,
    output logic [1:0] bus_stream,
    output logic       bus_high,
    output logic       mask_even,
    output logic       mask_odd,
    output logic       tap_men,
    output logic       tap_wen,
    output logic       tap_ren,
    output logic [5:0] tap_addr,
    output logic       din_from_lanes,
    output logic       din_from_hold,
    output logic       din_from_last,
    output logic       hold_load,
    output logic       last_load,
    output logic       tap_capture,
    output logic       write_capture,
    output logic [1:0] write_residue,
    output logic [5:0] write_address,
    output logic       write_last,
    output logic [1:0] tap_residue,
    output logic [1:0] sample_residue,
    output logic       sample_last,
    output logic       lane_select_error,
    output logic       lane_apply_update,
    output logic       lane_accumulate,
    output logic       lane_accumulate_first,
    output logic       capture_train,
    output logic       capture_filter,
    output logic       capture_partial,
    output logic       use_partial,
    output logic       product_last,
    output logic       norm_enable,
    output logic       norm_load,
    output logic       norm_accumulate,
    output logic       norm_first,
    output logic       norm_skip,
    output logic       divide_start,
    output logic       divide_step,
    output logic       scale_start,
    output logic       scale_step,
    output logic       train_enable,
    output logic       pn_advance,
    output logic       pilot_capture,
    output logic       pilot_restart,
    output logic       pilot_step,
    output logic       chip_out,
    output logic       training_start,
    output logic       burst_done
);

    localparam int STREAM_PREVIOUS = 0;
    localparam int STREAM_CURRENT = 1;
    localparam int STREAM_FILTER = 2;
    localparam int STREAM_NORMALIZER = 3;

    // Equalizer lag D less one: the filter runs a period ahead of the output
    localparam logic [8:0] FILTER_START = 9'd439;
    localparam logic [8:0] FILTER_UNMASKED = 9'd455;
    localparam logic [9:0] CHIP_PILOT = 10'd464;
    localparam logic [9:0] CHIP_TRAIN = 10'd576;
    localparam logic [9:0] CHIP_SWITCH = 10'd400;
    localparam logic [7:0] TRAIN_LAST = (LANES == 4) ? 8'd194 : 8'd193;

    typedef struct packed {
        logic       filter;
        logic       filter_tail;
        logic       filter_set;
        logic [8:0] filter_word;
        logic       filter_upper;
        logic       filter_mask;
        logic [5:0] filter_limit;
        logic       training;
        logic [7:0] step;
        logic       tail;
        logic       write;
    } period_plan_t;

    period_plan_t current;
    period_plan_t plan;
    period_plan_t plan_made;
    /* verilator lint_off UNUSEDSIGNAL */
    period_plan_t cycle_plan;
    /* verilator lint_on UNUSEDSIGNAL */

    logic [8:0]  period_count;
    logic [9:0]  period_index;
    logic [9:0]  chip;
    logic        burst_ready;
    logic [9:0]  pilot_base;
    logic        train_set;
    logic        switch_pending;
    logic [6:0]  phase_next;
    logic [8:0]  period_count_next;
    logic [9:0]  chip_next;
    logic [9:0]  filter_chip_next;
    logic [9:0]  filter_sample_next;
    logic [8:0]  stream_address [4];
    logic        norm_upper;

    // Step flags of a period: training period t runs step t - 1
    function automatic logic is_step(input logic train, input logic [7:0] step);
        return train && step >= 8'd1 && step <= 8'd193;
    endfunction

    function automatic logic is_pending(input logic train, input logic [7:0] step);
        return train && step >= 8'd2 && step <= 8'd193;
    endfunction

    function automatic logic is_product(input logic train, input logic [7:0] step);
        return train && step >= 8'd1 && step <= 8'd192;
    endfunction

    function automatic logic is_norm(input logic train, input logic [7:0] step);
        return train && step <= 8'd191;
    endfunction

    function automatic logic [6:0] pilot_of(input logic [7:0] value);
        if (value >= 8'd192) begin
            return 7'(value - 8'd192);
        end
        if (value >= 8'd96) begin
            return 7'(value - 8'd96);
        end
        return value[6:0];
    endfunction

    function automatic logic [9:0] pilot_sample(input logic [9:0] base, input logic [6:0] pilot);
        return base + {3'd0, pilot};
    endfunction

    // Cadence counters
    assign period_count_next = (period_count == 9'd511) ? period_count : period_count + 9'd1;
    assign chip_next = chip + 10'd1;
    assign filter_chip_next = chip_next - 10'd439;
    assign filter_sample_next = period_index + 10'd1 - 10'd423;
    assign period_odd = period_index[0];
    assign tap_set = current.filter_set;
    assign training = current.training;

    // Plan of the next period
    always_comb begin
        plan_made = '0;
        plan_made.write = 1'b1;
        plan_made.filter = period_count_next >= FILTER_START;
        plan_made.filter_tail = current.filter;
        plan_made.filter_word = filter_sample_next[9:1];
        plan_made.filter_upper = filter_sample_next[0];
        plan_made.filter_mask = period_count_next < FILTER_UNMASKED;
        plan_made.filter_limit = 6'(period_count_next - 9'd423);
        plan_made.filter_set = current.filter_set;
        if (switch_pending && plan_made.filter && filter_chip_next >= CHIP_SWITCH) begin
            plan_made.filter_set = !current.filter_set;
        end
        plan_made.tail = is_step(current.training, current.step);
        if (current.training) begin
            plan_made.training = current.step != TRAIN_LAST;
            plan_made.step = current.step + 8'd1;
        end else if (chip_next == CHIP_TRAIN && burst_ready) begin
            plan_made.training = 1'b1;
            plan_made.step = 8'd0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            phase <= '0;
            phase_next <= 7'd1;
            period_count <= '0;
            period_index <= '0;
            chip <= '0;
            current <= '0;
            plan <= '0;
            burst_ready <= 1'b0;
            pilot_base <= '0;
            train_set <= 1'b0;
            switch_pending <= 1'b0;
        end else if (anchor) begin
            running <= 1'b1;
            phase <= 7'd1;
            phase_next <= 7'd2;
            period_count <= '0;
            period_index <= '0;
            chip <= anchor_chip;
            current <= '0;
            plan <= '0;
            burst_ready <= 1'b0;
            switch_pending <= 1'b0;
        end else if (stop || !running) begin
            running <= 1'b0;
            current <= '0;
            plan <= '0;
            switch_pending <= 1'b0;
        end else begin
            phase <= phase_next;
            phase_next <= (phase_next == 7'd95) ? 7'd0 : phase_next + 7'd1;
            if (phase == 7'd1) begin
                plan <= plan_made;
            end
            if (phase == 7'd2 && chip == CHIP_PILOT) begin
                burst_ready <= period_count >= 9'd16;
                pilot_base <= period_index + 10'd16;
            end
            if (phase == 7'd3 && current.training && current.step == TRAIN_LAST) begin
                switch_pending <= 1'b1;
            end
            if (phase == 7'd95) begin
                period_count <= period_count_next;
                period_index <= period_index + 10'd1;
                chip <= chip_next;
                current <= plan;
                if (plan.filter_set != current.filter_set) begin
                    switch_pending <= 1'b0;
                end
                if (plan.training && !current.training) begin
                    train_set <= !plan.filter_set;
                end
            end
        end
    end

    if (LANES == 4) begin : g_four
        // Controls for the next cycle: cycle_plan is the plan of its period
        logic        active;
        logic        cycle_step;
        logic        cycle_pending;
        logic        cycle_product;
        logic        cycle_norm;
        logic        plan_pending;
        logic        plan_product;
        logic        plan_norm;
        logic [1:0]  slot;
        logic [4:0]  pair_word;
        logic [5:0]  filter_tap;
        logic [4:0]  norm_word;
        logic [1:0]  norm_sample;
        logic [9:0]  sample_previous;
        logic [9:0]  sample_current;
        logic [9:0]  sample_norm;

        assign active = running && !anchor && !stop;
        assign cycle_plan = (phase_next == 7'd0) ? plan : current;
        assign cycle_step = is_step(cycle_plan.training, cycle_plan.step);
        assign cycle_pending = is_pending(cycle_plan.training, cycle_plan.step);
        assign cycle_product = is_product(cycle_plan.training, cycle_plan.step);
        assign cycle_norm = is_norm(cycle_plan.training, cycle_plan.step);
        assign plan_pending = is_pending(plan.training, plan.step);
        assign plan_product = is_product(plan.training, plan.step);
        assign plan_norm = is_norm(plan.training, plan.step);
        assign slot = phase_next[1:0];
        assign pair_word = {phase_next[5:2], 1'b0};
        assign filter_tap = 6'(phase_next - 7'd63);
        assign norm_word = 5'((phase_next - 7'd2) >> 2);
        assign norm_sample = 2'(phase_next - 7'd2);
        assign sample_previous = pilot_sample(pilot_base, pilot_of(plan.step - 8'd2));
        assign sample_current = pilot_sample(pilot_base, pilot_of(plan.step - 8'd1));
        assign sample_norm = pilot_sample(pilot_base, pilot_of(plan.step));

        logic       ring_read_next;
        logic       ring_write_next;
        logic [8:0] ring_addr_next;
        logic [3:0] stream_read;
        logic [3:0] stream_first;
        logic [2:0] load_upper_next;
        logic [2:0] load_lower_next;
        logic [2:0] shift_next;
        logic       bus_valid_next;
        logic [1:0] bus_stream_next;
        logic       bus_high_next;
        logic       mask_even_next;
        logic       mask_odd_next;
        logic       tap_read_next;
        logic       tap_write_next;
        logic [5:0] tap_addr_next;

        // Ring macros and regressor streams
        always_comb begin
            stream_read = '0;
            stream_first = '0;
            load_upper_next = '0;
            load_lower_next = '0;
            shift_next = '0;
            ring_write_next = 1'b0;

            if (active) begin
                if (phase_next == 7'd1 && cycle_plan.write) begin
                    ring_write_next = 1'b1;
                end

                if ((phase_next == 7'd89 || phase_next == 7'd91 || phase_next == 7'd94) && plan_pending) begin
                    stream_read[STREAM_PREVIOUS] = 1'b1;
                end
                if (slot == 2'd2 && phase_next <= 7'd54 && cycle_pending) begin
                    stream_read[STREAM_PREVIOUS] = 1'b1;
                end
                stream_first[STREAM_PREVIOUS] = phase_next == 7'd89;
                load_upper_next[STREAM_PREVIOUS] = phase_next == 7'd91 && plan_pending;
                load_lower_next[STREAM_PREVIOUS] = phase_next == 7'd93 && plan_pending;
                shift_next[STREAM_PREVIOUS] = slot == 2'd0 && phase_next <= 7'd56 && cycle_pending;

                if ((phase_next == 7'd92 || phase_next == 7'd93) && plan_product) begin
                    stream_read[STREAM_CURRENT] = 1'b1;
                end
                if (slot == 2'd0 && phase_next <= 7'd56 && cycle_product) begin
                    stream_read[STREAM_CURRENT] = 1'b1;
                end
                stream_first[STREAM_CURRENT] = phase_next == 7'd92;
                load_upper_next[STREAM_CURRENT] = phase_next == 7'd94 && plan_product;
                load_lower_next[STREAM_CURRENT] = phase_next == 7'd95 && plan_product;
                shift_next[STREAM_CURRENT] = slot == 2'd2 && phase_next <= 7'd58 && cycle_product;

                if (!phase_next[0] && phase_next >= 7'd58 && phase_next <= 7'd90 && cycle_plan.filter) begin
                    stream_read[STREAM_FILTER] = 1'b1;
                end
                stream_first[STREAM_FILTER] = phase_next == 7'd58;
                load_upper_next[STREAM_FILTER] = phase_next == 7'd60 && cycle_plan.filter;
                load_lower_next[STREAM_FILTER] = phase_next == 7'd62 && cycle_plan.filter;
                shift_next[STREAM_FILTER] = !phase_next[0] && phase_next >= 7'd64 && phase_next <= 7'd92
                                            && cycle_plan.filter;

                if (phase_next == 7'd95 && plan_norm) begin
                    stream_read[STREAM_NORMALIZER] = 1'b1;
                end
                if (slot == 2'd3 && phase_next <= 7'd63 && cycle_norm) begin
                    stream_read[STREAM_NORMALIZER] = 1'b1;
                end
                stream_first[STREAM_NORMALIZER] = phase_next == 7'd95;
            end

            stream_first = stream_first & stream_read;
            ring_read_next = |stream_read;
            ring_addr_next = 9'((period_index - 10'd1) >> 1);
            for (int stream = 0; stream < 4; stream++) begin
                if (stream_read[stream]) begin
                    ring_addr_next = stream_address[stream];
                end
            end
            if (stream_first[STREAM_PREVIOUS]) begin
                ring_addr_next = sample_previous[9:1];
            end
            if (stream_first[STREAM_CURRENT]) begin
                ring_addr_next = sample_current[9:1];
            end
            if (stream_first[STREAM_FILTER]) begin
                ring_addr_next = cycle_plan.filter_word;
            end
            if (stream_first[STREAM_NORMALIZER]) begin
                ring_addr_next = sample_norm[9:1];
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                for (int stream = 0; stream < 4; stream++) begin
                    stream_address[stream] <= '0;
                end
                stream_upper <= '0;
                norm_upper <= 1'b0;
            end else begin
                for (int stream = 0; stream < 4; stream++) begin
                    if (stream_read[stream] && !stream_first[stream]) begin
                        stream_address[stream] <= stream_address[stream] - 9'd1;
                    end
                end
                if (stream_first[STREAM_PREVIOUS]) begin
                    stream_address[STREAM_PREVIOUS] <= sample_previous[9:1] - 9'd1;
                end
                if (stream_first[STREAM_CURRENT]) begin
                    stream_address[STREAM_CURRENT] <= sample_current[9:1] - 9'd1;
                end
                if (stream_first[STREAM_FILTER]) begin
                    stream_address[STREAM_FILTER] <= cycle_plan.filter_word - 9'd1;
                end
                if (stream_first[STREAM_NORMALIZER]) begin
                    stream_address[STREAM_NORMALIZER] <= sample_norm[9:1] - 9'd1;
                end
                if (stream_first[STREAM_PREVIOUS]) begin
                    stream_upper[STREAM_PREVIOUS] <= sample_previous[0];
                end
                if (stream_first[STREAM_CURRENT]) begin
                    stream_upper[STREAM_CURRENT] <= sample_current[0];
                end
                if (stream_first[STREAM_FILTER]) begin
                    stream_upper[STREAM_FILTER] <= cycle_plan.filter_upper;
                end
                if (stream_first[STREAM_NORMALIZER]) begin
                    norm_upper <= sample_norm[0];
                end
            end
        end

        // Sample bus to the lanes and the normalizer
        always_comb begin
            bus_valid_next = 1'b0;
            bus_stream_next = 2'(STREAM_PREVIOUS);
            bus_high_next = 1'b0;
            mask_even_next = 1'b0;
            mask_odd_next = 1'b0;
            if (active) begin
                if (phase_next == 7'd95) begin
                    bus_valid_next = plan_pending;
                    bus_high_next = 1'b1;
                end else if (phase_next <= 7'd62) begin
                    if (slot == 2'd3 || slot == 2'd0) begin
                        bus_valid_next = cycle_pending;
                        bus_high_next = slot == 2'd3;
                    end else begin
                        bus_valid_next = cycle_product;
                        bus_stream_next = 2'(STREAM_CURRENT);
                        bus_high_next = slot == 2'd1;
                    end
                end else begin
                    bus_valid_next = cycle_plan.filter;
                    bus_stream_next = 2'(STREAM_FILTER);
                    bus_high_next = phase_next[0];
                    mask_even_next = cycle_plan.filter_mask && filter_tap > cycle_plan.filter_limit;
                    mask_odd_next = cycle_plan.filter_mask && filter_tap >= cycle_plan.filter_limit;
                end
            end
        end

        // Tap macros
        always_comb begin
            tap_read_next = 1'b0;
            tap_write_next = 1'b0;
            tap_addr_next = '0;
            if (active) begin
                if (cycle_step && phase_next <= 7'd61 && !slot[1]) begin
                    tap_read_next = 1'b1;
                    tap_addr_next = {cycle_plan.step == 8'd1 ? cycle_plan.filter_set : train_set, pair_word | {4'd0, slot[0]}};
                end
                if (cycle_step && phase_next <= 7'd59 && slot == 2'd3) begin
                    tap_write_next = 1'b1;
                    tap_addr_next = {train_set, pair_word};
                end
                if (cycle_step && phase_next >= 7'd6 && phase_next <= 7'd58 && slot == 2'd2) begin
                    tap_write_next = 1'b1;
                    tap_addr_next = {train_set, pair_word - 5'd1};
                end
                if (cycle_step && phase_next == 7'd94) begin
                    tap_write_next = 1'b1;
                    tap_addr_next = {train_set, 5'd30};
                end
                if (cycle_step && phase_next == 7'd95) begin
                    tap_write_next = 1'b1;
                    tap_addr_next = {train_set, 5'd29};
                end
                if (cycle_plan.tail && phase_next == 7'd2) begin
                    tap_write_next = 1'b1;
                    tap_addr_next = {train_set, 5'd31};
                end
                if (cycle_plan.filter && phase_next >= 7'd62 && phase_next <= 7'd93) begin
                    tap_read_next = 1'b1;
                    tap_addr_next = {cycle_plan.filter_set, 5'(phase_next - 7'd62)};
                end
            end
        end

        // Registered controls
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                ring_men <= 1'b0;
                ring_wen <= 1'b0;
                ring_ren <= 1'b0;
                ring_addr <= '0;
                ring_capture <= 1'b0;
                stream_load_upper <= '0;
                stream_load_lower <= '0;
                stream_shift <= '0;
                bus_valid <= 1'b0;
                bus_stream <= '0;
                bus_high <= 1'b0;
                mask_even <= 1'b0;
                mask_odd <= 1'b0;
                tap_men <= 1'b0;
                tap_wen <= 1'b0;
                tap_ren <= 1'b0;
                tap_addr <= '0;
                din_from_lanes <= 1'b0;
                din_from_hold <= 1'b0;
                din_from_last <= 1'b0;
                hold_load <= 1'b0;
                last_load <= 1'b0;
                lane_select_error <= 1'b0;
                lane_apply_update <= 1'b0;
                lane_accumulate <= 1'b0;
                lane_accumulate_first <= 1'b0;
                capture_train <= 1'b0;
                capture_filter <= 1'b0;
                product_last <= 1'b0;
                norm_enable <= 1'b0;
                norm_load <= 1'b0;
                norm_accumulate <= 1'b0;
                norm_first <= 1'b0;
                norm_skip <= 1'b0;
                divide_start <= 1'b0;
                divide_step <= 1'b0;
                scale_start <= 1'b0;
                scale_step <= 1'b0;
                train_enable <= 1'b0;
                pn_advance <= 1'b0;
                pilot_capture <= 1'b0;
                pilot_restart <= 1'b0;
                pilot_step <= 1'b0;
                chip_out <= 1'b0;
                training_start <= 1'b0;
                burst_done <= 1'b0;
            end else begin
                ring_men <= ring_read_next || ring_write_next;
                ring_wen <= ring_write_next;
                ring_ren <= ring_read_next;
                ring_addr <= ring_addr_next;
                ring_capture <= ring_ren;
                stream_load_upper <= load_upper_next;
                stream_load_lower <= load_lower_next;
                stream_shift <= shift_next;
                bus_valid <= bus_valid_next;
                bus_stream <= bus_stream_next;
                bus_high <= bus_high_next;
                mask_even <= mask_even_next;
                mask_odd <= mask_odd_next;
                tap_men <= tap_read_next || tap_write_next;
                tap_wen <= tap_write_next;
                tap_ren <= tap_read_next;
                tap_addr <= tap_addr_next;
                din_from_lanes <= active && cycle_step && slot == 2'd2 && phase_next <= 7'd62;
                din_from_hold <= active && cycle_step && ((slot == 2'd1 && phase_next >= 7'd5 && phase_next <= 7'd57)
                                                       || phase_next == 7'd94);
                din_from_last <= active && cycle_plan.tail && phase_next == 7'd1;
                hold_load <= active && cycle_step && slot == 2'd3 && phase_next <= 7'd59;
                last_load <= active && cycle_step && phase_next == 7'd63;
                lane_select_error <= active && phase_next <= 7'd63 && !slot[1];
                lane_apply_update <= active && cycle_pending && phase_next <= 7'd63 && slot[1];
                lane_accumulate <= active && (!slot[1] || phase_next >= 7'd66);
                lane_accumulate_first <= phase_next == 7'd4 || phase_next == 7'd66;
                capture_train <= active && cycle_product && phase_next == 7'd66;
                capture_filter <= active && cycle_plan.filter_tail && phase_next == 7'd2;
                product_last <= active && cycle_product && phase_next == 7'd65;
                norm_enable <= active && (cycle_norm || cycle_product);
                norm_load <= active && cycle_norm && slot == 2'd1 && phase_next <= 7'd65;
                norm_accumulate <= active && cycle_norm && phase_next >= 7'd3 && phase_next <= 7'd70;
                norm_first <= phase_next == 7'd3;
                norm_skip <= (norm_word == 5'd0 && norm_sample > {norm_upper, 1'b0})
                             || (norm_word == 5'd16 && norm_sample <= {norm_upper, 1'b0});
                divide_start <= active && cycle_norm && phase_next == 7'd71;
                divide_step <= active && cycle_norm && phase_next >= 7'd72 && phase_next <= 7'd95;
                scale_start <= active && cycle_product && phase_next == 7'd1;
                scale_step <= active && cycle_product && phase_next >= 7'd2 && phase_next <= 7'd9;
                train_enable <= active && cycle_plan.training;
                pn_advance <= active && phase_next == 7'd95;
                pilot_capture <= active && phase_next == 7'd10 && chip == CHIP_PILOT;
                pilot_restart <= active && cycle_plan.training && (cycle_plan.step == 8'd1 || cycle_plan.step == 8'd97)
                                 && phase_next == 7'd10;
                pilot_step <= active && cycle_product && phase_next == 7'd67;
                chip_out <= active && cycle_plan.filter_tail && phase_next == 7'd46;
                training_start <= active && cycle_plan.training && cycle_plan.step == 8'd1 && phase_next == 7'd0;
                burst_done <= active && cycle_plan.training && cycle_plan.step == TRAIN_LAST && phase_next == 7'd3;
            end
        end

        assign tap_capture = 1'b0;
        assign write_capture = 1'b0;
        assign write_residue = '0;
        assign write_address = '0;
        assign write_last = 1'b0;
        assign tap_residue = '0;
        assign sample_residue = '0;
        assign sample_last = 1'b0;
        assign capture_partial = 1'b0;
        assign use_partial = 1'b0;

    end else begin : g_three
        // Three lanes take three joint taps a lane cycle, so one filter pass is 43
        // lane cycles and one step 43 updates and 43 products. A step runs over two
        // periods, lane cycles 0 to 21 in the first and 22 to 42 in the second.
        //
        // Schedule by phase of the cycle in which the control is valid (q = 0..10
        // counts slots, b = 0 or 1 the lane cycle c = 2q + b, or 22 + 2q + b in the
        // second period, and w the tap word of its first joint tap):
        //
        //   tap macros  4q+b            read word w (training set, in-use set in step 0)
        //               4q+b+3 or later write the taps of c under A_BM, in free cycles
        //               95              second period: read word 16 again for the staging buffer
        //               47+c            read word w of the in-use set for the filter
        //   lanes       1+4q+b          operand A = g, B = previous pilot sample (update)
        //               3+4q+b          operand A = updated tap, B = current pilot sample
        //               50+c            operand A = in-use tap, B = filter sample
        //               47, 46          lane sums to the partial sum, to the error (second period)
        //               95              lane sums to the filter chip
        //               50              g loaded into every lane
        //   ring        2               write the previous period's word
        //               90 to 93        first two words of the previous and current pilot streams
        //               4q+b-2, 4q+b    previous and current pilot streams, before a shift
        //               44, 46, 47+c    filter stream
        //               free cycles     normalizer, one word at least four cycles apart
        //   normalizer  first period    |x|^2 and reciprocal, paused while it waits for a word
        //               10..18          q = MU r, second period
        //   output      95              z of the chip filtered in this period
        //               46              z to the chp_ port register
        localparam logic [5:0] LAST_CYCLE = 6'd42;
        localparam logic [5:0] FIRST_HALF_LAST = 6'd21;
        localparam logic [7:0] FIRST_TAIL = 8'd192;

        logic        active;
        logic        cycle_train;
        logic        cycle_second;
        logic        cycle_pending;
        logic        cycle_product;
        logic        cycle_first_step;
        logic        cycle_norm;
        logic        plan_first_half;
        logic        plan_second;
        logic        plan_pending;
        logic        plan_product;
        logic [9:0]  sample_previous;
        logic [9:0]  sample_current;
        logic [9:0]  sample_norm;
        logic [6:0]  phase_ahead;

        // Lane cycle of a slot position: {valid, c}
        function automatic logic [6:0] lane_cycle(input logic [6:0] value, input logic [6:0] offset,
                                                 input logic second);
            logic [6:0] position;
            logic [5:0] cycle;
            position = value - offset;
            cycle = (second ? 6'd22 : 6'd0) + {position[5:2], 1'b0} + {5'd0, position[0]};
            return {value >= offset && !position[1] && position[6:2] <= 5'd10
                    && cycle <= (second ? LAST_CYCLE : FIRST_HALF_LAST), cycle};
        endfunction

        // Tap word of the first joint tap of lane cycle c. Lane cycle 42 gives
        // word 32, which wraps to word 0 in a 5-bit address.
        function automatic logic [4:0] word_of(input logic [5:0] cycle);
            return 5'(3 * cycle[5:2]) + ((cycle[1:0] == 2'd3) ? 5'd2 : {3'd0, cycle[1:0]});
        endfunction

        function automatic logic word_odd(input logic [2:0] cycle);
            return (cycle[1:0] == 2'd1) ? !cycle[2] : cycle[2];
        endfunction

        // A stream shifts after the last lane cycle that uses an odd word (3k + 1,
        // or 3k and 3k + 2 for odd k). The word after lane cycle 41 is past the
        // regressor, so no shift there.
        function automatic logic shift_after(input logic [5:0] cycle);
            if (cycle >= 6'd41) begin
                return 1'b0;
            end
            case (cycle[1:0])
                2'd1: return !cycle[2];
                2'd2: return 1'b0;
                default: return cycle[2];
            endcase
        endfunction

        // Lane cycle 42 reads the unused word 0, so that word 31 moves into the
        // held half of the staging buffer
        function automatic logic tap_read_of(input logic [1:0] residue);
            return residue != 2'd3;
        endfunction

        assign active = running && !anchor && !stop;
        assign cycle_plan = (phase_next == 7'd0) ? plan : current;
        assign cycle_train = cycle_plan.training;
        assign cycle_second = cycle_plan.step[0];
        assign cycle_pending = cycle_train && cycle_plan.step >= 8'd2;
        assign cycle_product = cycle_train && cycle_plan.step < FIRST_TAIL;
        assign cycle_first_step = cycle_plan.step < 8'd2;
        assign cycle_norm = cycle_product && !cycle_second;
        assign plan_first_half = plan.training && !plan.step[0];
        assign plan_second = plan.training && plan.step[0];
        assign plan_pending = plan_first_half && plan.step >= 8'd2;
        assign plan_product = plan_first_half && plan.step < FIRST_TAIL;
        assign sample_previous = pilot_sample(pilot_base, 7'(plan.step[7:1] - 7'd1));
        assign sample_current = pilot_sample(pilot_base, plan.step[7:1]);
        assign sample_norm = pilot_sample(pilot_base, cycle_plan.step[7:1]);
        assign phase_ahead = (phase_next >= 7'd94) ? phase_next - 7'd94 : phase_next + 7'd2;

        // Slot decodes of this cycle
        logic [6:0] bus_update;
        logic [6:0] bus_product;
        logic [6:0] op_update;
        logic [6:0] op_product;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [6:0] product_sum;
        /* verilator lint_on UNUSEDSIGNAL */
        logic [6:0] shift_update;
        logic [6:0] shift_product;
        logic       filter_bus;
        logic       filter_op;
        logic       filter_read;
        logic [5:0] filter_cycle;
        logic [5:0] filter_op_cycle;
        logic [5:0] filter_read_cycle;

        assign bus_update = lane_cycle(phase_next, 7'd0, cycle_second);
        assign bus_product = lane_cycle(phase_next, 7'd2, cycle_second);
        assign op_update = lane_cycle(phase_next, 7'd1, cycle_second);
        assign op_product = lane_cycle(phase_next, 7'd3, cycle_second);
        assign product_sum = lane_cycle(phase_next, 7'd5, cycle_second);
        assign shift_update = (phase_next >= 7'd94) ? lane_cycle(phase_ahead, 7'd0, plan.step[0])
                                                    : lane_cycle(phase_ahead, 7'd0, cycle_second);
        assign shift_product = lane_cycle(phase_ahead, 7'd2, cycle_second);
        assign filter_cycle = 6'(phase_next - 7'd49);
        assign filter_op_cycle = 6'(phase_next - 7'd50);
        assign filter_read_cycle = 6'(phase_next - 7'd47);
        assign filter_bus = cycle_plan.filter && phase_next >= 7'd49 && phase_next <= 7'd91;
        assign filter_op = cycle_plan.filter && phase_next >= 7'd50 && phase_next <= 7'd92;
        assign filter_read = cycle_plan.filter && phase_next >= 7'd47 && phase_next <= 7'd89;

        // Normalizer state: tau is its own cycle count, which stops while it waits
        // at a word boundary for the ring word it asked for
        logic       norm_active;
        logic [6:0] norm_tau;
        logic [4:0] norm_reads;
        logic [2:0] norm_since;
        logic       norm_read_active;
        logic       norm_word_ready;
        logic       norm_start;
        logic       norm_boundary;
        logic       norm_run;
        logic       norm_read_next;
        logic       scale_cycle;
        logic [4:0] norm_word;
        logic [1:0] norm_sample;

        assign norm_start = active && phase_next == 7'd0 && cycle_norm;
        assign norm_boundary = norm_tau <= 7'd65 && norm_tau[1:0] == 2'd1;
        assign norm_run = active && norm_active && (!norm_boundary || norm_word_ready);
        assign scale_cycle = active && cycle_product && cycle_second && phase_next >= 7'd10 && phase_next <= 7'd18;
        assign norm_word = 5'((norm_tau - 7'd2) >> 2);
        assign norm_sample = 2'(norm_tau - 7'd2);

        logic       ring_read_next;
        logic       ring_write_next;
        logic [8:0] ring_addr_next;
        logic [3:0] stream_read;
        logic [3:0] stream_first;
        logic [2:0] load_upper_next;
        logic [2:0] load_lower_next;
        logic [2:0] shift_next;

        // Ring macros and regressor streams
        always_comb begin
            stream_read = '0;
            stream_first = '0;
            load_upper_next = '0;
            load_lower_next = '0;
            shift_next = '0;
            ring_write_next = 1'b0;

            if (active) begin
                ring_write_next = phase_next == 7'd2 && cycle_plan.write;

                // First words of the pilot streams for the next period
                stream_read[STREAM_PREVIOUS] = (phase_next == 7'd90 || phase_next == 7'd92) && plan_pending;
                stream_read[STREAM_CURRENT] = (phase_next == 7'd91 || phase_next == 7'd93) && plan_product;
                stream_first[STREAM_PREVIOUS] = phase_next == 7'd90;
                stream_first[STREAM_CURRENT] = phase_next == 7'd91;
                load_upper_next[STREAM_PREVIOUS] = phase_next == 7'd92 && plan_pending;
                load_lower_next[STREAM_PREVIOUS] = phase_next == 7'd94 && plan_pending;
                load_upper_next[STREAM_CURRENT] = phase_next == 7'd93 && plan_product;
                load_lower_next[STREAM_CURRENT] = phase_next == 7'd95 && plan_product;

                // Words ahead of a shift
                if (phase_next >= 7'd94) begin
                    if (shift_update[6] && shift_after(shift_update[5:0]) && plan.training && plan.step >= 8'd2) begin
                        stream_read[STREAM_PREVIOUS] = 1'b1;
                    end
                end else if (phase_next <= 7'd41) begin
                    if (shift_update[6] && shift_after(shift_update[5:0]) && cycle_pending) begin
                        stream_read[STREAM_PREVIOUS] = 1'b1;
                    end
                    if (shift_product[6] && shift_after(shift_product[5:0]) && cycle_product) begin
                        stream_read[STREAM_CURRENT] = 1'b1;
                    end
                end
                shift_next[STREAM_PREVIOUS] = bus_update[6] && shift_after(bus_update[5:0]) && cycle_pending;
                shift_next[STREAM_CURRENT] = bus_product[6] && shift_after(bus_product[5:0]) && cycle_product;

                // Filter stream
                if (cycle_plan.filter) begin
                    stream_read[STREAM_FILTER] = phase_next == 7'd44 || phase_next == 7'd46
                                                 || (filter_read && shift_after(filter_read_cycle));
                    stream_first[STREAM_FILTER] = phase_next == 7'd44;
                    load_upper_next[STREAM_FILTER] = phase_next == 7'd46;
                    load_lower_next[STREAM_FILTER] = phase_next == 7'd48;
                    shift_next[STREAM_FILTER] = filter_bus && shift_after(filter_cycle);
                end
            end

            // The normalizer takes whatever ring cycle is left
            norm_read_next = active && (norm_active || norm_start) && norm_reads != 5'd17
                             && (norm_reads == 5'd0 || norm_since >= 3'd4)
                             && stream_read[2:0] == 3'd0 && !ring_write_next && !(phase_next == 7'd0);
            stream_read[STREAM_NORMALIZER] = norm_read_next;
            stream_first[STREAM_NORMALIZER] = norm_reads == 5'd0;

            stream_first = stream_first & stream_read;
            ring_read_next = |stream_read;
            ring_addr_next = 9'((period_index - 10'd1) >> 1);
            for (int stream = 0; stream < 4; stream++) begin
                if (stream_read[stream]) begin
                    ring_addr_next = stream_address[stream];
                end
            end
            if (stream_first[STREAM_PREVIOUS]) begin
                ring_addr_next = sample_previous[9:1];
            end
            if (stream_first[STREAM_CURRENT]) begin
                ring_addr_next = sample_current[9:1];
            end
            if (stream_first[STREAM_FILTER]) begin
                ring_addr_next = cycle_plan.filter_word;
            end
            if (stream_first[STREAM_NORMALIZER]) begin
                ring_addr_next = sample_norm[9:1];
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                for (int stream = 0; stream < 4; stream++) begin
                    stream_address[stream] <= '0;
                end
                stream_upper <= '0;
                norm_upper <= 1'b0;
            end else begin
                for (int stream = 0; stream < 4; stream++) begin
                    if (stream_read[stream] && !stream_first[stream]) begin
                        stream_address[stream] <= stream_address[stream] - 9'd1;
                    end
                end
                if (stream_first[STREAM_PREVIOUS]) begin
                    stream_address[STREAM_PREVIOUS] <= sample_previous[9:1] - 9'd1;
                    stream_upper[STREAM_PREVIOUS] <= sample_previous[0];
                end
                if (stream_first[STREAM_CURRENT]) begin
                    stream_address[STREAM_CURRENT] <= sample_current[9:1] - 9'd1;
                    stream_upper[STREAM_CURRENT] <= sample_current[0];
                end
                if (stream_first[STREAM_FILTER]) begin
                    stream_address[STREAM_FILTER] <= cycle_plan.filter_word - 9'd1;
                    stream_upper[STREAM_FILTER] <= cycle_plan.filter_upper;
                end
                if (stream_first[STREAM_NORMALIZER]) begin
                    stream_address[STREAM_NORMALIZER] <= sample_norm[9:1] - 9'd1;
                    norm_upper <= sample_norm[0];
                end
            end
        end

        // Normalizer progress
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                norm_active <= 1'b0;
                norm_tau <= 7'd1;
                norm_reads <= '0;
                norm_since <= '0;
                norm_read_active <= 1'b0;
                norm_word_ready <= 1'b0;
            end else if (!active) begin
                norm_active <= 1'b0;
                norm_reads <= '0;
                norm_read_active <= 1'b0;
                norm_word_ready <= 1'b0;
            end else begin
                norm_read_active <= norm_read_next;
                norm_word_ready <= norm_read_active;
                if (norm_start) begin
                    norm_active <= 1'b1;
                    norm_tau <= 7'd1;
                    norm_reads <= '0;
                end else if (norm_run) begin
                    norm_tau <= norm_tau + 7'd1;
                    if (norm_tau == 7'd95) begin
                        norm_active <= 1'b0;
                    end
                end
                if (norm_read_next) begin
                    norm_reads <= norm_reads + 5'd1;
                    norm_since <= 3'd1;
                end else if (norm_since != 3'd4) begin
                    norm_since <= norm_since + 3'd1;
                end
            end
        end

        logic       bus_valid_next;
        logic [1:0] bus_stream_next;
        logic       bus_high_next;
        logic       mask_even_next;
        logic       mask_odd_next;
        logic [4:0] filter_word;
        logic [4:0] update_word;

        assign filter_word = word_of(filter_cycle);
        assign update_word = word_of(bus_update[5:0]);

        // Sample bus to the staging buffer
        always_comb begin
            bus_valid_next = 1'b0;
            bus_stream_next = 2'(STREAM_PREVIOUS);
            bus_high_next = 1'b0;
            mask_even_next = 1'b0;
            mask_odd_next = 1'b0;
            if (active) begin
                if (cycle_train && bus_update[6]) begin
                    bus_valid_next = cycle_pending;
                    bus_high_next = !word_odd(bus_update[2:0]);
                end else if (cycle_train && bus_product[6]) begin
                    bus_valid_next = cycle_product;
                    bus_stream_next = 2'(STREAM_CURRENT);
                    bus_high_next = !word_odd(bus_product[2:0]);
                end else if (filter_bus) begin
                    bus_valid_next = 1'b1;
                    bus_stream_next = 2'(STREAM_FILTER);
                    bus_high_next = !filter_word[0];
                    mask_even_next = cycle_plan.filter_mask && {1'b0, filter_word} > cycle_plan.filter_limit;
                    mask_odd_next = cycle_plan.filter_mask && {1'b0, filter_word} >= cycle_plan.filter_limit;
                end
            end
        end

        logic       tap_read_next;
        logic [5:0] tap_addr_next;
        logic [4:0] filter_read_word;

        assign filter_read_word = word_of(filter_read_cycle);

        // Tap reads. Writes go out from the tap writer in the cycles left free.
        always_comb begin
            tap_read_next = 1'b0;
            tap_addr_next = '0;
            if (active) begin
                if (cycle_train && bus_update[6] && tap_read_of(bus_update[1:0])) begin
                    tap_read_next = 1'b1;
                    tap_addr_next = {cycle_first_step ? cycle_plan.filter_set : train_set, update_word};
                end
                if (phase_next == 7'd95 && plan_second) begin
                    tap_read_next = 1'b1;
                    tap_addr_next = {plan.step == 8'd1 ? plan.filter_set : train_set, 5'd16};
                end
                if (filter_read && tap_read_of(filter_read_cycle[1:0])) begin
                    tap_read_next = 1'b1;
                    tap_addr_next = {cycle_plan.filter_set, filter_read_word};
                end
            end
        end

        // Registered controls
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                ring_men <= 1'b0;
                ring_wen <= 1'b0;
                ring_ren <= 1'b0;
                ring_addr <= '0;
                ring_capture <= 1'b0;
                stream_load_upper <= '0;
                stream_load_lower <= '0;
                stream_shift <= '0;
                bus_valid <= 1'b0;
                bus_stream <= '0;
                bus_high <= 1'b0;
                mask_even <= 1'b0;
                mask_odd <= 1'b0;
                tap_men <= 1'b0;
                tap_wen <= 1'b0;
                tap_ren <= 1'b0;
                tap_addr <= '0;
                tap_capture <= 1'b0;
                write_capture <= 1'b0;
                write_residue <= '0;
                write_address <= '0;
                write_last <= 1'b0;
                tap_residue <= '0;
                sample_residue <= '0;
                sample_last <= 1'b0;
                lane_select_error <= 1'b0;
                lane_apply_update <= 1'b0;
                lane_accumulate <= 1'b0;
                lane_accumulate_first <= 1'b0;
                capture_train <= 1'b0;
                capture_filter <= 1'b0;
                capture_partial <= 1'b0;
                use_partial <= 1'b0;
                product_last <= 1'b0;
                norm_enable <= 1'b0;
                norm_load <= 1'b0;
                norm_accumulate <= 1'b0;
                norm_first <= 1'b0;
                norm_skip <= 1'b0;
                divide_start <= 1'b0;
                divide_step <= 1'b0;
                scale_start <= 1'b0;
                scale_step <= 1'b0;
                train_enable <= 1'b0;
                pn_advance <= 1'b0;
                pilot_capture <= 1'b0;
                pilot_restart <= 1'b0;
                pilot_step <= 1'b0;
                chip_out <= 1'b0;
                training_start <= 1'b0;
                burst_done <= 1'b0;
            end else begin
                ring_men <= ring_read_next || ring_write_next;
                ring_wen <= ring_write_next;
                ring_ren <= ring_read_next;
                ring_addr <= ring_addr_next;
                ring_capture <= ring_ren;
                stream_load_upper <= load_upper_next;
                stream_load_lower <= load_lower_next;
                stream_shift <= shift_next;
                bus_valid <= bus_valid_next;
                bus_stream <= bus_stream_next;
                bus_high <= bus_high_next;
                mask_even <= mask_even_next;
                mask_odd <= mask_odd_next;
                tap_men <= tap_read_next;
                tap_wen <= 1'b0;
                tap_ren <= tap_read_next;
                tap_addr <= tap_addr_next;
                tap_capture <= tap_ren;

                // Updated taps, in the cycle of the product that uses them
                write_capture <= active && cycle_train && op_product[6];
                write_residue <= op_product[1:0];
                write_address <= {train_set, word_of(op_product[5:0])};
                write_last <= op_product[5:0] == LAST_CYCLE;

                // Staging buffer selects
                tap_residue <= filter_bus ? filter_cycle[1:0] : bus_product[1:0];
                if (filter_op) begin
                    sample_residue <= filter_op_cycle[1:0];
                    sample_last <= filter_op_cycle == LAST_CYCLE;
                end else if (op_update[6]) begin
                    sample_residue <= op_update[1:0];
                    sample_last <= op_update[5:0] == LAST_CYCLE;
                end else begin
                    sample_residue <= op_product[1:0];
                    sample_last <= op_product[5:0] == LAST_CYCLE;
                end

                lane_select_error <= active && cycle_train && op_update[6];
                lane_apply_update <= active && cycle_pending && op_product[6];
                lane_accumulate <= active && ((cycle_product && product_sum[6])
                                              || (cycle_plan.filter && phase_next >= 7'd52 && phase_next <= 7'd94));
                lane_accumulate_first <= phase_next == 7'd5 || phase_next == 7'd52;
                capture_partial <= active && cycle_product && !cycle_second && phase_next == 7'd47;
                capture_train <= active && cycle_product && cycle_second && phase_next == 7'd46;
                use_partial <= active && cycle_product && cycle_second && phase_next == 7'd46;
                product_last <= active && cycle_product && cycle_second && phase_next == 7'd45;
                capture_filter <= active && cycle_plan.filter && phase_next == 7'd95;

                // Normalizer, in its own cycles
                norm_enable <= norm_run || scale_cycle;
                norm_load <= norm_run && norm_boundary;
                norm_accumulate <= norm_run && norm_tau >= 7'd3 && norm_tau <= 7'd70;
                norm_first <= norm_tau == 7'd3;
                norm_skip <= (norm_word == 5'd0 && norm_sample > {norm_upper, 1'b0})
                             || (norm_word == 5'd16 && norm_sample <= {norm_upper, 1'b0});
                divide_start <= norm_run && norm_tau == 7'd71;
                divide_step <= norm_run && norm_tau >= 7'd72 && norm_tau <= 7'd95;
                scale_start <= scale_cycle && phase_next == 7'd10;
                scale_step <= scale_cycle && phase_next >= 7'd11;

                train_enable <= active && cycle_train;
                pn_advance <= active && phase_next == 7'd95;
                pilot_capture <= active && phase_next == 7'd10 && chip == CHIP_PILOT;
                pilot_restart <= active && cycle_train && cycle_plan.step == 8'd0 && phase_next == 7'd10;
                pilot_step <= active && cycle_product && cycle_second && phase_next == 7'd47;
                chip_out <= active && cycle_plan.filter_tail && phase_next == 7'd46;
                training_start <= active && cycle_train && cycle_plan.step == 8'd0 && phase_next == 7'd0;
                burst_done <= active && cycle_train && cycle_plan.step == TRAIN_LAST && phase_next == 7'd3;
            end
        end

        assign din_from_lanes = 1'b0;
        assign din_from_hold = 1'b0;
        assign din_from_last = 1'b0;
        assign hold_load = 1'b0;
        assign last_load = 1'b0;
    end

endmodule
