// Error and step: adds the lane sums into y. After a filter pass y rounds into
// the equalized chip, which the chp_ port register takes later in the period.
// After the products of a training step it forms the error against the pilot
// reference, e * q and the scaled error g, which leaves for the lanes three
// cycles after y, so with the lane accumulator and the broadcast register the
// NLMS loop closes in six cycles.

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
    input  logic                   pilot_i,
    input  logic                   pilot_q,
    input  logic [7:0]             target,
    input  logic [31:0]            step_factor,
    output logic [31:0]            scaled_error,
    output logic                   load_error,
    output logic [31:0]            chip_value
);

    logic signed [31:0] sum_i;
    logic signed [31:0] sum_q;
    logic signed [31:0] total_i;
    logic signed [31:0] total_q;
    logic               total_train;
    logic               error_valid;
    logic               product_valid;
    logic signed [11:0] error_i;
    logic signed [11:0] error_q;
    logic signed [43:0] product_i;
    logic signed [43:0] product_q;

    function automatic logic signed [19:0] round_12(input logic signed [31:0] value);
        return 20'((value + 32'sd2048) >>> 12);
    endfunction

    function automatic logic [15:0] saturate_16(input logic signed [23:0] value);
        return (value > 24'sd32767) ? 16'h7fff : (value < -24'sd32768) ? 16'h8000 : value[15:0];
    endfunction

    // e = sat12(d - rnd12(y)) with d = +-TARGET
    function automatic logic signed [11:0] error_part(input logic bit_value, input logic [7:0] amplitude,
                                                       input logic signed [31:0] value);
        logic signed [20:0] reference;
        logic signed [20:0] difference;
        reference = bit_value ? -$signed({13'd0, amplitude}) : $signed({13'd0, amplitude});
        difference = reference - 21'(round_12(value));
        return (difference > 21'sd2047) ? 12'sh7ff : (difference < -21'sd2048) ? 12'sh800 : difference[11:0];
    endfunction

    // e * q as six radix-4 Booth rows of the error
    function automatic logic signed [45:0] booth_row(input logic [31:0] factor, input logic [2:0] window);
        case (window)
            3'b001, 3'b010: return 46'(factor);
            3'b011: return 46'(factor) <<< 1;
            3'b100: return -(46'(factor) <<< 1);
            3'b101, 3'b110: return -46'(factor);
            default: return '0;
        endcase
    endfunction

    function automatic logic signed [43:0] error_product(input logic signed [11:0] error, input logic [31:0] factor);
        logic [12:0] windows;
        windows = {error, 1'b0};
        return 44'(booth_row(factor, windows[2:0]) + (booth_row(factor, windows[4:2]) <<< 2)
                 + (booth_row(factor, windows[6:4]) <<< 4) + (booth_row(factor, windows[8:6]) <<< 6)
                 + (booth_row(factor, windows[10:8]) <<< 8) + (booth_row(factor, windows[12:10]) <<< 10));
    endfunction

    // Lane sums
    always_comb begin
        sum_i = '0;
        sum_q = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            sum_i = sum_i + 32'(signed'(lane_sum_i[lane]));
            sum_q = sum_q + 32'(signed'(lane_sum_q[lane]));
        end
    end

    always_ff @(posedge clk) begin
        if (capture_train || capture_filter) begin
            total_i <= sum_i;
            total_q <= sum_q;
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

    // Equalized chip, held in y until the next capture
    assign chip_value = {saturate_16(24'(round_12(total_q))), saturate_16(24'(round_12(total_i)))};

    // Error, e * q, scaled error
    always_ff @(posedge train_clk) begin
        if (total_train) begin
            error_i <= error_part(pilot_i, target, total_i);
            error_q <= error_part(pilot_q, target, total_q);
        end
    end

    always_ff @(posedge train_clk) begin
        if (error_valid) begin
            product_i <= error_product(error_i, step_factor);
            product_q <= error_product(error_q, step_factor);
        end
    end

    always_ff @(posedge train_clk) begin
        if (product_valid) begin
            scaled_error <= {saturate_16(24'((product_q + 44'sd524288) >>> 20)),
                             saturate_16(24'((product_i + 44'sd524288) >>> 20))};
        end
    end

endmodule
