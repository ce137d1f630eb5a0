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

module ceq_sequencer (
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
    output logic       lane_select_error,
    output logic       lane_apply_update,
    output logic       lane_accumulate,
    output logic       lane_accumulate_first,
    output logic       capture_train,
    output logic       capture_filter,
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
    localparam logic [7:0] TRAIN_LAST = 8'd194;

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
    period_plan_t cycle_plan;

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

endmodule
