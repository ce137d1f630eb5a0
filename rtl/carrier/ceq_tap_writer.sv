// Tap writer: drives the functional port of both tap macros. It zeroes all 64
// words of both macros on request and otherwise passes the sequencer's reads
// and writes, with the updated taps packed two to a word. At three lanes the
// taps of one lane cycle fall on two words, so it writes them as 32-bit halves
// under A_BM, each macro at its own address, in the cycles that no read takes.

module ceq_tap_writer #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   train_clk,
    input  logic                   rst_n,
    input  logic                   zero_request,
    input  logic                   request_men,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic                   request_wen,
    input  logic                   request_ren,
    input  logic [5:0]             request_addr,
    input  logic [LANES-1:0][31:0] tap_updated,
    input  logic                   load_from_lanes,
    input  logic                   load_from_hold,
    input  logic                   load_from_last,
    input  logic                   hold_load,
    input  logic                   last_load,
    input  logic                   write_capture,
    input  logic [1:0]             write_residue,
    input  logic [5:0]             write_address,
    input  logic                   write_last,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic                   zeroing,
    output logic                   tap_men,
    output logic                   tap_wen,
    output logic                   tap_ren,
    output logic [5:0]             tap_addr,
    output logic                   tap_men1,
    output logic                   tap_wen1,
    output logic [5:0]             tap_addr1,
    output logic [63:0]            tap_din0,
    output logic [63:0]            tap_din1,
    output logic [63:0]            tap_bm0,
    output logic [63:0]            tap_bm1
);

    logic [5:0]   zero_address;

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

    if (LANES == 4) begin : g_four
        logic [127:0] packed_taps;
        logic [127:0] hold_word;
        logic [127:0] last_word;
        logic [127:0] write_word;

        // Macro 0 takes antenna 0 (lanes 0 and 1), macro 1 antenna 1 (lanes 2 and 3)
        assign packed_taps = {tap_updated[3], tap_updated[2], tap_updated[1], tap_updated[0]};
        assign tap_bm0 = {64{1'b1}};
        assign tap_bm1 = {64{1'b1}};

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

        assign tap_men1 = tap_men;
        assign tap_wen1 = tap_wen;
        assign tap_addr1 = tap_addr;

    end else begin : g_three
        logic [1:0]       entry_valid;
        logic             newest;
        logic [1:0][95:0] entry_taps;
        logic [1:0][1:0]  entry_residue;
        logic [1:0][5:0]  entry_address;
        logic [1:0]       entry_last;
        logic             writing;
        logic             oldest;
        logic [3:0][31:0] lane_taps;
        logic [3:0]       lane_used;
        logic [1:0]       residue;
        logic [1:0]       half0;
        logic [1:0]       half1;
        logic [5:0]       address1;

        // Two entries, even and odd lane cycles
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                entry_valid <= '0;
                newest <= 1'b0;
            end else if (zero_request || zeroing) begin
                entry_valid <= '0;
            end else begin
                if (writing) begin
                    entry_valid[oldest] <= 1'b0;
                end
                if (write_capture) begin
                    entry_valid[write_residue[0]] <= 1'b1;
                    newest <= write_residue[0];
                end
            end
        end

        always_ff @(posedge train_clk) begin
            if (write_capture) begin
                entry_taps[write_residue[0]] <= {tap_updated[2], tap_updated[1], tap_updated[0]};
                entry_residue[write_residue[0]] <= write_residue;
                entry_address[write_residue[0]] <= write_address;
                entry_last[write_residue[0]] <= write_last;
            end
        end

        // An entry is written before the next lane cycle of its parity arrives
        always_ff @(posedge clk) begin
            if (write_capture && !zeroing) begin
                tap_entry_free: assert (!entry_valid[write_residue[0]] || (writing && oldest == write_residue[0]));
            end
        end

        assign oldest = (&entry_valid) ? !newest : entry_valid[1];
        assign writing = !zeroing && !request_ren && (|entry_valid);

        // Element e of the word pair goes to lane (e + residue) mod 4, and lane 3
        // does not exist. Word 32, after lane cycle 42, does not exist either.
        assign residue = entry_residue[oldest];
        assign lane_taps = {32'd0, entry_taps[oldest]};
        assign lane_used = {1'b0, !entry_last[oldest], 2'b11};
        assign half0 = {lane_used[2'(residue + 2'd1)], lane_used[residue]};
        assign half1 = {lane_used[2'(residue + 2'd3)], lane_used[2'(residue + 2'd2)]};
        // Word 32 of lane cycle 42 wraps to 0 here, so its macro 1 half lands on word 31
        assign address1 = (residue == 2'd1 || residue == 2'd2)
                          ? {entry_address[oldest][5], entry_address[oldest][4:0] - 5'd1} : entry_address[oldest];

        assign tap_men = zeroing || request_men || (writing && |half0);
        assign tap_wen = zeroing || (writing && |half0);
        assign tap_men1 = zeroing || request_men || (writing && |half1);
        assign tap_wen1 = zeroing || (writing && |half1);
        assign tap_ren = !zeroing && request_ren;
        assign tap_addr = zeroing ? zero_address : request_ren ? request_addr : entry_address[oldest];
        assign tap_addr1 = zeroing ? zero_address : request_ren ? request_addr : address1;
        assign tap_din0 = zeroing ? 64'd0 : {lane_taps[2'(residue + 2'd1)], lane_taps[residue]};
        assign tap_din1 = zeroing ? 64'd0 : {lane_taps[2'(residue + 2'd3)], lane_taps[2'(residue + 2'd2)]};
        assign tap_bm0 = zeroing ? {64{1'b1}} : {{32{half0[1]}}, {32{half0[0]}}};
        assign tap_bm1 = zeroing ? {64{1'b1}} : {{32{half1[1]}}, {32{half1[0]}}};
    end

endmodule
