// Normalizer: takes the 17 ring words of the next pilot chip's regressor and
// sums |x|^2 over its 64 samples, one sample of each antenna a cycle. It then
// divides 2^32 - 1 by the energy one quotient bit a cycle and multiplies the
// reciprocal by MU bit-serially, so q = MU * r is ready a period before the
// error that needs it.

module ceq_normalizer (
    input  logic        clk,
    input  logic [63:0] ring_word0,
    input  logic [63:0] ring_word1,
    input  logic        word_load,
    input  logic        accumulate,
    input  logic        accumulate_first,
    input  logic        sample_skip,
    input  logic        divide_start,
    input  logic        divide_step,
    input  logic        scale_start,
    input  logic        scale_step,
    input  logic [7:0]  mu,
    output logic [31:0] step_factor
);

    logic [63:0] word0;
    logic [63:0] word1;
    logic [15:0] sample0;
    logic [15:0] sample1;
    logic [16:0] power;
    logic [16:0] sample_power;
    logic [22:0] energy;
    logic [22:0] divisor;
    logic [22:0] remainder;
    logic [23:0] extended;
    logic        fits;
    logic [23:0] reciprocal;
    logic [7:0]  mu_shift;

    function automatic logic [14:0] square(input logic signed [7:0] value);
        return 15'(value * value);
    endfunction

    // Words shift down one sample a cycle after they are loaded
    always_ff @(posedge clk) begin
        if (word_load) begin
            word0 <= ring_word0;
            word1 <= ring_word1;
        end else begin
            word0 <= {16'd0, word0[63:16]};
            word1 <= {16'd0, word1[63:16]};
        end
    end

    // Energy of one sample per antenna, end words only partly inside the regressor
    assign sample0 = word0[15:0];
    assign sample1 = word1[15:0];
    assign sample_power = 17'(square(sample0[7:0])) + 17'(square(sample0[15:8]))
                        + 17'(square(sample1[7:0])) + 17'(square(sample1[15:8]));

    always_ff @(posedge clk) begin
        power <= sample_skip ? 17'd0 : sample_power;
    end

    always_ff @(posedge clk) begin
        if (accumulate) begin
            energy <= accumulate_first ? 23'(power) : energy + 23'(power);
        end
    end

    // Restoring division of {8'hff, 24'hffffff}, dividend bits all ones
    assign extended = {remainder, 1'b1};
    assign fits = extended >= 24'(divisor);

    always_ff @(posedge clk) begin
        if (divide_start) begin
            divisor <= (energy < 23'd256) ? 23'd256 : energy;
            remainder <= 23'd255;
            reciprocal <= '0;
        end else if (divide_step) begin
            if (fits) begin
                remainder <= 23'(extended - 24'(divisor));
            end else begin
                remainder <= extended[22:0];
            end
            reciprocal <= {reciprocal[22:0], fits};
        end
    end

    // q = MU * r, most significant bit of MU first
    always_ff @(posedge clk) begin
        if (scale_start) begin
            mu_shift <= mu;
            step_factor <= '0;
        end else if (scale_step) begin
            mu_shift <= {mu_shift[6:0], 1'b0};
            step_factor <= {step_factor[30:0], 1'b0} + (mu_shift[7] ? {8'd0, reciprocal} : 32'd0);
        end
    end

endmodule
