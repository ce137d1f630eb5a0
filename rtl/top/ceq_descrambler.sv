// PN descrambler
//
// Each carrier has its own pair of short PN generators, loaded at the anchor from
// the top's copy of PN_I and PN_Q and stepped once per equalized chip. Here we
// also keep the chip index, descramble every chip into v, hold it for the
// despreader until the carrier's next chip, and stamp the release cycle of the
// symbol that a chip opens.

module ceq_descrambler #(
    parameter logic [15:0] RELEASE_DELAY = 16'd6859
) (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [3:0]       anchor,
    input  logic [9:0]       anchor_chip,
    input  logic [3:0]       carrier_stop,
    input  logic [3:0][15:0] pn_i,
    input  logic [3:0][15:0] pn_q,
    input  logic [15:0]      now,

    input  logic [3:0]       chp_valid,
    input  logic [3:0][31:0] chp_data,

    output logic [3:0]       chip_valid,
    output logic [3:0][17:0] chip_real,
    output logic [3:0][17:0] chip_imag,
    output logic [3:0]       chip_mac,
    output logic [3:0][6:0]  chip_position,
    output logic [3:0]       chip_first,
    output logic [3:0]       chip_last,
    output logic [3:0][15:0] symbol_release
);

    // Chips still in flight from a stopped run may reach us a few cycles after
    // the new anchor, so a carrier takes chips only once this wait has passed.
    localparam logic [2:0] ARM_WAIT = 3'd7;

    function automatic logic pn_bit(input logic [15:0] state, input logic quadrature);
        logic [14:0] shift;
        shift = state[14:0];
        if (shift[13:0] == 14'd0 && !state[15]) begin
            return 1'b0;
        end
        if (quadrature) begin
            return shift[2] ^ shift[3] ^ shift[4] ^ shift[8] ^ shift[9] ^ shift[10] ^ shift[11] ^ shift[14];
        end
        return shift[1] ^ shift[5] ^ shift[6] ^ shift[7] ^ shift[9] ^ shift[14];
    endfunction

    // The inserted zero sets the hold bit and leaves the shift register alone
    function automatic logic [15:0] pn_next(input logic [15:0] state, input logic quadrature);
        if (state[13:0] == 14'd0 && !state[15]) begin
            return {1'b1, state[14:0]};
        end
        return {1'b0, state[13:0], pn_bit(state, quadrature)};
    endfunction

    function automatic logic signed [17:0] signed_term(input logic [15:0] part, input logic negate);
        logic signed [17:0] extended;
        extended = 18'(signed'(part));
        return negate ? -extended : extended;
    endfunction

    for (genvar c = 0; c < 4; c++) begin : gen_carrier
        logic [15:0] state_i;
        logic [15:0] state_q;
        logic [9:0]  chip_index;
        logic [2:0]  arm_count;
        logic        armed;
        logic        open;

        // Chip classification by index
        logic take;
        logic mac_front;
        logic pilot;
        logic data;
        logic first;
        logic bit_i;
        logic bit_q;

        assign take = chp_valid[c] && armed && arm_count == 3'd0 && !carrier_stop[c] && !anchor[c];
        assign mac_front = chip_index >= 10'd400 && chip_index < 10'd464;
        assign pilot = chip_index >= 10'd464 && chip_index < 10'd560;
        assign data = chip_index < 10'd400 || chip_index >= 10'd624;
        assign first = data ? chip_index[3:0] == 4'd0 : chip_index == 10'd400;
        assign bit_i = pn_bit(state_i, 1'b0);
        assign bit_q = pn_bit(state_q, 1'b1);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                state_i <= 16'd0;
                state_q <= 16'd0;
                chip_index <= 10'd0;
                arm_count <= 3'd0;
                armed <= 1'b0;
                open <= 1'b0;
            end else if (carrier_stop[c]) begin
                armed <= 1'b0;
            end else if (anchor[c]) begin
                armed <= 1'b1;
                arm_count <= ARM_WAIT;
                open <= 1'b0;
                chip_index <= anchor_chip;
                state_i <= pn_i[c];
                state_q <= pn_q[c];
            end else begin
                if (arm_count != 3'd0) begin
                    arm_count <= arm_count - 3'd1;
                end
                if (take) begin
                    chip_index <= chip_index + 10'd1;
                    state_i <= pn_next(state_i, 1'b0);
                    state_q <= pn_next(state_q, 1'b1);
                    if (!pilot && first) begin
                        open <= 1'b1;
                    end
                end
            end
        end

        // Chip for the despreader and release stamp
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                chip_valid[c] <= 1'b0;
                chip_real[c] <= 18'd0;
                chip_imag[c] <= 18'd0;
                chip_mac[c] <= 1'b0;
                chip_position[c] <= 7'd0;
                chip_first[c] <= 1'b0;
                chip_last[c] <= 1'b0;
                symbol_release[c] <= 16'd0;
            end else begin
                chip_valid[c] <= take && !pilot && (first || open);
                if (take && !pilot) begin
                    chip_real[c] <= signed_term(chp_data[c][15:0], bit_i) + signed_term(chp_data[c][31:16], bit_q);
                    chip_imag[c] <= signed_term(chp_data[c][31:16], bit_i) - signed_term(chp_data[c][15:0], bit_q);
                    chip_mac[c] <= !data;
                    if (data) begin
                        chip_position[c] <= {3'd0, chip_index[3:0]};
                    end else if (mac_front) begin
                        chip_position[c] <= 7'(chip_index - 10'd400);
                    end else begin
                        chip_position[c] <= 7'(chip_index - 10'd496);
                    end
                    chip_first[c] <= first;
                    chip_last[c] <= data ? chip_index[3:0] == 4'd15 : chip_index == 10'd623;
                end
                if (take && ((data && first) || chip_index == 10'd560)) begin
                    symbol_release[c] <= now + RELEASE_DELAY;
                end
            end
        end
    end

endmodule
