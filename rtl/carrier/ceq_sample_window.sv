// Sample window of one antenna: registers the ring macro output and keeps the
// three regressor streams (previous pilot, current pilot, filter). Each cycle
// it registers the pair of samples that this antenna's lanes load next.

module ceq_sample_window (
    input  logic        clk,
    input  logic [63:0] ring_data,
    input  logic        capture,
    input  logic [2:0]  load_upper,
    input  logic [2:0]  load_lower,
    input  logic [2:0]  shift,
    input  logic [2:0]  upper_start,
    input  logic        bus_valid,
    input  logic [1:0]  bus_stream,
    input  logic        bus_high,
    input  logic        mask_even,
    input  logic        mask_odd,
    output logic [63:0] ring_word,
    output logic [15:0] lane_even,
    output logic [15:0] lane_odd
);

    localparam int STREAMS = 3;

    logic [63:0]              ring_register;
    logic [STREAMS-1:0][15:0] even_sample;
    logic [STREAMS-1:0][15:0] odd_sample;

    // A_DOUT register at the macro
    always_ff @(posedge clk) begin
        if (capture) begin
            ring_register <= ring_data;
        end
    end

    assign ring_word = ring_register;

    for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream
        ceq_sample_stream u_stream (
            .clk         (clk),
            .ring_word   (ring_register),
            .load_upper  (load_upper[stream]),
            .load_lower  (load_lower[stream]),
            .shift       (shift[stream]),
            .high        (bus_high),
            .upper_start (upper_start[stream]),
            .even_sample (even_sample[stream]),
            .odd_sample  (odd_sample[stream])
        );
    end

    // Lane sample bus
    always_ff @(posedge clk) begin
        lane_even <= (bus_valid && !mask_even) ? even_sample[bus_stream] : 16'd0;
        lane_odd <= (bus_valid && !mask_odd) ? odd_sample[bus_stream] : 16'd0;
    end

endmodule
