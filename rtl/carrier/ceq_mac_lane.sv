// One MAC lane: a complex 16x8 multiplier shared by tap updates and filter
// products, the tap update adder and an accumulator. The sequencer selects each
// cycle whether operand A is the scaled error (update, conjugated sample) or
// the tap just read from the macro, updated by the previous product when a
// step applies its pending error.

module ceq_mac_lane (
    input  logic        clk,
    input  logic [31:0] tap_data,
    input  logic [15:0] sample,
    input  logic [31:0] scaled_error,
    input  logic        load_error,
    input  logic        select_error,
    input  logic        apply_update,
    input  logic        accumulate,
    input  logic        accumulate_first,
    output logic [31:0] tap_word,
    output logic [31:0] tap_updated,
    output logic [29:0] sum_i,
    output logic [29:0] sum_q
);

    logic        [31:0] tap_register;
    logic        [31:0] error_register;
    logic        [31:0] operand_a;
    logic        [15:0] operand_b;
    logic               conjugate;
    logic signed [24:0] product_i;
    logic signed [24:0] product_q;

    // Tap update: w + rnd_8(u), saturated to 16 bits
    function automatic logic [15:0] update_part(input logic [15:0] tap, input logic signed [24:0] update);
        logic signed [16:0] rounded;
        logic signed [17:0] total;
        rounded = 17'((update + 25'sd128) >>> 8);
        total = $signed({{2{tap[15]}}, tap}) + $signed({rounded[16], rounded});
        return (total > 18'sd32767) ? 16'h7fff : (total < -18'sd32768) ? 16'h8000 : total[15:0];
    endfunction

    always_ff @(posedge clk) begin
        tap_register <= tap_data;
    end

    always_ff @(posedge clk) begin
        if (load_error) begin
            error_register <= scaled_error;
        end
    end

    always_comb begin
        if (apply_update) begin
            tap_updated[15:0] = update_part(tap_register[15:0], product_i);
            tap_updated[31:16] = update_part(tap_register[31:16], product_q);
        end else begin
            tap_updated = tap_register;
        end
    end

    // Operand registers
    always_ff @(posedge clk) begin
        operand_a <= select_error ? error_register : tap_updated;
        operand_b <= sample;
        conjugate <= select_error;
    end

    // Complex multiply. Each real product is written as four radix-4 Booth
    // rows of the sample, so both products of an output share one adder tree.
    // Inverting a Booth window negates its digit, which gives the conjugate.
    function automatic logic signed [24:0] booth_row(input logic signed [15:0] value, input logic [2:0] window);
        case (window)
            3'b001, 3'b010: return 25'(value);
            3'b011: return 25'(value) <<< 1;
            3'b100: return -(25'(value) <<< 1);
            3'b101, 3'b110: return -25'(value);
            default: return '0;
        endcase
    endfunction

    function automatic logic signed [24:0] booth_product(input logic signed [15:0] value, input logic [7:0] factor,
                                                         input logic negate);
        logic [8:0] windows;
        windows = {factor, 1'b0} ^ {9{negate}};
        return booth_row(value, windows[2:0]) + (booth_row(value, windows[4:2]) <<< 2)
             + (booth_row(value, windows[6:4]) <<< 4) + (booth_row(value, windows[8:6]) <<< 6);
    endfunction

    always_ff @(posedge clk) begin
        product_i <= booth_product(operand_a[15:0], operand_b[7:0], 1'b0)
                   + booth_product(operand_a[31:16], operand_b[15:8], !conjugate);
        product_q <= booth_product(operand_a[31:16], operand_b[7:0], 1'b0)
                   + booth_product(operand_a[15:0], operand_b[15:8], conjugate);
    end

    // Accumulator
    always_ff @(posedge clk) begin
        if (accumulate) begin
            if (accumulate_first) begin
                sum_i <= 30'(product_i);
                sum_q <= 30'(product_q);
            end else begin
                sum_i <= sum_i + 30'(product_i);
                sum_q <= sum_q + 30'(product_q);
            end
        end
    end

    assign tap_word = tap_register;

endmodule
