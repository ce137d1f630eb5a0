// Error and step: adds the lane sums into y and keeps rnd_12(y). After a
// filter pass this saturates into the equalized chip, which the chp_ port
// register takes later in the period. After the products of a training step it
// forms the error against the pilot reference, then e * q in three parts and
// the scaled error g, which leaves for the lanes three cycles after y. With the
// lane accumulator and the broadcast register the NLMS loop closes in six
// cycles.

module ceq_error_step #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   train_clk,
    input  logic                   rst_n,
    input  logic [LANES-1:0][29:0] lane_sum_i,
    input  logic [LANES-1:0][29:0] lane_sum_q,
    input  logic                   capture_train,
    input  logic                   capture_filter,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic                   capture_partial,
    input  logic                   use_partial,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic                   pilot_i,
    input  logic                   pilot_q,
    input  logic [7:0]             target,
    input  logic [31:0]            step_factor,
    output logic [31:0]            scaled_error,
    output logic                   load_error,
    output logic [31:0]            chip_value
);

    logic signed [31:0] lane_total_i;
    logic signed [31:0] lane_total_q;
    logic signed [31:0] sum_i;
    logic signed [31:0] sum_q;
    logic signed [19:0] total_i;
    logic signed [19:0] total_q;
    logic               total_train;
    logic               error_valid;
    logic               product_valid;
    logic [17:0]        digits_i;
    logic [17:0]        digits_q;
    logic signed [32:0] factor_negated;
    logic signed [2:0][35:0] part_i;
    logic signed [2:0][35:0] part_q;

    function automatic logic [15:0] saturate_16(input logic signed [23:0] value);
        return (value > 24'sd32767) ? 16'h7fff : (value < -24'sd32768) ? 16'h8000 : value[15:0];
    endfunction

    // e = sat12(d - rnd12(y)) with d = +-TARGET
    function automatic logic signed [11:0] error_part(input logic bit_value, input logic [7:0] amplitude,
                                                       input logic signed [19:0] rounded);
        logic signed [20:0] reference;
        logic signed [20:0] difference;
        reference = bit_value ? -$signed({13'd0, amplitude}) : $signed({13'd0, amplitude});
        difference = reference - 21'(rounded);
        return (difference > 21'sd2047) ? 12'sh7ff : (difference < -21'sd2048) ? 12'sh800 : difference[11:0];
    endfunction

    // Radix-4 Booth digits of the error, each as {negative, double, single}
    function automatic logic [17:0] booth_digits(input logic signed [11:0] error);
        logic [12:0] windows;
        logic [2:0]  window;
        logic [17:0] digits;
        windows = {error, 1'b0};
        for (int digit = 0; digit < 6; digit++) begin
            window = windows[2*digit +: 3];
            digits[3*digit +: 3] = {window[2] && !(&window),
                                    window == 3'b011 || window == 3'b100,
                                    window[1] ^ window[0]};
        end
        return digits;
    endfunction

    // A part of e * q: two Booth rows, selecting multiples of q and -q, which
    // stay still for a period
    function automatic logic signed [35:0] booth_row(input logic [31:0] factor, input logic signed [32:0] negated,
                                                     input logic [2:0] digit);
        logic signed [35:0] multiple;
        multiple = digit[2] ? 36'(negated) : 36'(factor);
        return digit[1] ? (multiple <<< 1) : (digit[0] ? multiple : 36'sd0);
    endfunction

    function automatic logic signed [2:0][35:0] error_parts(input logic [17:0] digits, input logic [31:0] factor,
                                                            input logic signed [32:0] negated);
        logic signed [2:0][35:0] parts;
        for (int part = 0; part < 3; part++) begin
            parts[part] = booth_row(factor, negated, digits[6*part +: 3])
                        + (booth_row(factor, negated, digits[6*part+3 +: 3]) <<< 2);
        end
        return parts;
    endfunction

    // g = sat16(rnd_20(e * q)), e * q being the parts weighted by 1, 16 and 256
    function automatic logic [15:0] step_part(input logic signed [2:0][35:0] parts);
        logic signed [44:0] product;
        product = 45'(signed'(parts[0])) + (45'(signed'(parts[1])) <<< 4) + (45'(signed'(parts[2])) <<< 8)
                + 45'sd524288;
        return saturate_16(24'(product >>> 20));
    endfunction

    // Lane sums
    always_comb begin
        lane_total_i = '0;
        lane_total_q = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            lane_total_i = lane_total_i + 32'(signed'(lane_sum_i[lane]));
            lane_total_q = lane_total_q + 32'(signed'(lane_sum_q[lane]));
        end
    end

    // At three lanes the products of a step span two periods with the filter
    // between them, so the first period's lane sums wait here
    if (LANES == 4) begin : g_four
        assign sum_i = lane_total_i;
        assign sum_q = lane_total_q;
    end else begin : g_three
        logic signed [31:0] partial_i;
        logic signed [31:0] partial_q;

        always_ff @(posedge train_clk) begin
            if (capture_partial) begin
                partial_i <= lane_total_i;
                partial_q <= lane_total_q;
            end
        end

        assign sum_i = lane_total_i + (use_partial ? partial_i : 32'sd0);
        assign sum_q = lane_total_q + (use_partial ? partial_q : 32'sd0);
    end

    always_ff @(posedge clk) begin
        if (capture_train || capture_filter) begin
            total_i <= 20'((sum_i + 32'sd2048) >>> 12);
            total_q <= 20'((sum_q + 32'sd2048) >>> 12);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            total_train <= 1'b0;
            error_valid <= 1'b0;
            product_valid <= 1'b0;
            load_error <= 1'b0;
        end else begin
            total_train <= capture_train;
            error_valid <= total_train;
            product_valid <= error_valid;
            load_error <= product_valid;
        end
    end

    // Equalized chip, held until the next capture
    assign chip_value = {saturate_16(24'(total_q)), saturate_16(24'(total_i))};

    // Error, e * q, scaled error. The factor settles early in the period, long
    // before the first error, so its negation is registered.
    always_ff @(posedge train_clk) begin
        factor_negated <= -$signed({1'b0, step_factor});
    end

    always_ff @(posedge train_clk) begin
        if (total_train) begin
            digits_i <= booth_digits(error_part(pilot_i, target, total_i));
            digits_q <= booth_digits(error_part(pilot_q, target, total_q));
        end
    end

    always_ff @(posedge train_clk) begin
        if (error_valid) begin
            part_i <= error_parts(digits_i, step_factor, factor_negated);
            part_q <= error_parts(digits_q, step_factor, factor_negated);
        end
    end

    always_ff @(posedge train_clk) begin
        if (product_valid) begin
            scaled_error <= {step_part(part_q), step_part(part_i)};
        end
    end

endmodule
