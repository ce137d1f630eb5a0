// Tap writer: drives the functional port of both tap macros. It zeroes all 64
// words of both macros on request and otherwise passes the sequencer's reads
// and writes, with the updated taps packed two to a word.

module ceq_tap_writer #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   train_clk,
    input  logic                   rst_n,
    input  logic                   zero_request,
    input  logic                   request_men,
    input  logic                   request_wen,
    input  logic                   request_ren,
    input  logic [5:0]             request_addr,
    input  logic [LANES-1:0][31:0] tap_updated,
    input  logic                   load_from_lanes,
    input  logic                   load_from_hold,
    input  logic                   load_from_last,
    input  logic                   hold_load,
    input  logic                   last_load,
    output logic                   zeroing,
    output logic                   tap_men,
    output logic                   tap_wen,
    output logic                   tap_ren,
    output logic [5:0]             tap_addr,
    output logic [63:0]            tap_din0,
    output logic [63:0]            tap_din1,
    output logic [63:0]            tap_bm0,
    output logic [63:0]            tap_bm1
);

    logic [5:0]   zero_address;
    logic [127:0] packed_taps;
    logic [127:0] hold_word;
    logic [127:0] last_word;
    logic [127:0] write_word;

    // Zeroing both sets
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            zeroing <= 1'b1;
            zero_address <= '0;
        end else if (zero_request) begin
            zeroing <= 1'b1;
            zero_address <= '0;
        end else if (zeroing) begin
            zero_address <= zero_address + 6'd1;
            if (zero_address == 6'd63) begin
                zeroing <= 1'b0;
            end
        end
    end

    // Macro 0 takes antenna 0 (lanes 0 and 1), macro 1 antenna 1 (lanes 2 and 3).
    // Three lanes leave the upper half of macro 1 to its byte mask.
    if (LANES == 4) begin : g_four
        assign packed_taps = {tap_updated[3], tap_updated[2], tap_updated[1], tap_updated[0]};
        assign tap_bm0 = {64{1'b1}};
        assign tap_bm1 = {64{1'b1}};
    end else begin : g_three
        assign packed_taps = {32'd0, tap_updated[2], tap_updated[1], tap_updated[0]};
        assign tap_bm0 = {64{1'b1}};
        assign tap_bm1 = {{32{zeroing}}, {32{1'b1}}};
    end

    always_ff @(posedge train_clk) begin
        if (hold_load) begin
            hold_word <= packed_taps;
        end
        if (last_load) begin
            last_word <= packed_taps;
        end
        if (load_from_lanes) begin
            write_word <= packed_taps;
        end else if (load_from_hold) begin
            write_word <= hold_word;
        end else if (load_from_last) begin
            write_word <= last_word;
        end
    end

    assign tap_men = zeroing || request_men;
    assign tap_wen = zeroing || request_wen;
    assign tap_ren = !zeroing && request_ren;
    assign tap_addr = zeroing ? zero_address : request_addr;
    assign tap_din0 = zeroing ? 64'd0 : write_word[63:0];
    assign tap_din1 = zeroing ? 64'd0 : write_word[127:64];

endmodule
