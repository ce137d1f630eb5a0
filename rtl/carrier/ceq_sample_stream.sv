// Two ring words of one regressor stream and the pair of samples for the
// current tap word

module ceq_sample_stream (
    input  logic        clk,
    input  logic [63:0] ring_word,
    input  logic        load_upper,
    input  logic        load_lower,
    input  logic        shift,
    input  logic        high,
    input  logic        upper_start,
    output logic [15:0] even_sample,
    output logic [15:0] odd_sample
);

    logic [63:0]  upper;
    logic [63:0]  lower;
    logic [127:0] window;
    logic [2:0]   even_position;
    logic [2:0]   odd_position;

    always_ff @(posedge clk) begin
        if (load_upper || shift) begin
            upper <= shift ? lower : ring_word;
        end
        if (load_lower || shift) begin
            lower <= ring_word;
        end
    end

    // A regressor starting in the upper half of its first word sits two
    // samples higher in the window. Even tap words take the high pair.
    assign window = {upper, lower};
    assign even_position = 3'd2 + {1'b0, high, 1'b0} + {1'b0, upper_start, 1'b0};
    assign odd_position = even_position - 3'd1;
    assign even_sample = window[16*even_position +: 16];
    assign odd_sample = window[16*odd_position +: 16];

endmodule
