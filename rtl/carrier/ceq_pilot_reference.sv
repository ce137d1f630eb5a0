// Short PN generators of the carrier and the pilot reference for training.
// The generator state at chip 464 is kept, and a second pair of generators
// replays the 96 pilot chips' bits from it, once per pass.

module ceq_pilot_reference (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        load,
    input  logic [15:0] pn_i_state,
    input  logic [15:0] pn_q_state,
    input  logic        advance,
    input  logic        capture,
    input  logic        restart,
    input  logic        step,
    output logic        pilot_i,
    output logic        pilot_q
);

    localparam logic [14:0] TAPS_I = 15'b100_0010_1110_0010;
    localparam logic [14:0] TAPS_Q = 15'b100_1111_0001_1100;

    logic [15:0] chip_i;
    logic [15:0] chip_q;
    logic [15:0] pilot_start_i;
    logic [15:0] pilot_start_q;
    logic [15:0] replay_i;
    logic [15:0] replay_q;

    // One step of a generator, {H, S}: the inserted zero after fourteen zeros
    function automatic logic [15:0] next_state(input logic [15:0] state, input logic [14:0] taps);
        logic feedback;
        if (state[13:0] == 14'd0 && !state[15]) begin
            return {1'b1, state[14:0]};
        end
        feedback = ^(state[14:0] & taps);
        return {1'b0, state[13:0], feedback};
    endfunction

    function automatic logic output_bit(input logic [15:0] state, input logic [14:0] taps);
        if (state[13:0] == 14'd0 && !state[15]) begin
            return 1'b0;
        end
        return ^(state[14:0] & taps);
    endfunction

    // Chip-rate generators from the anchor
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_i <= 16'h0001;
            chip_q <= 16'h0001;
        end else if (load) begin
            chip_i <= pn_i_state;
            chip_q <= pn_q_state;
        end else if (advance) begin
            chip_i <= next_state(chip_i, TAPS_I);
            chip_q <= next_state(chip_q, TAPS_Q);
        end
    end

    // State at the first pilot chip, and its replay during training
    always_ff @(posedge clk) begin
        if (capture) begin
            pilot_start_i <= chip_i;
            pilot_start_q <= chip_q;
        end
        if (restart) begin
            replay_i <= pilot_start_i;
            replay_q <= pilot_start_q;
        end else if (step) begin
            replay_i <= next_state(replay_i, TAPS_I);
            replay_q <= next_state(replay_q, TAPS_Q);
        end
    end

    assign pilot_i = output_bit(replay_i, TAPS_I);
    assign pilot_q = output_bit(replay_q, TAPS_Q);

endmodule
