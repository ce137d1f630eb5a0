// MBIST collar: turns the registered March command into BIST port signals for
// the two ring and the two tap macros, compares the registered read data with
// the data background and keeps one sticky fail bit per macro. The tap macros
// take no access above their 64 words.

module ceq_mbist_collar (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        bist_en,
    input  logic        bist_clear,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [8:0]  bist_addr,
    input  logic        bist_data,
    input  logic [63:0] ring0_word,
    input  logic [63:0] ring1_word,
    input  logic [63:0] tap0_word,
    input  logic [63:0] tap1_word,
    output logic        macro_bist_en,
    output logic        ring_bist_men,
    output logic        tap_bist_men,
    output logic        macro_bist_wen,
    output logic        macro_bist_ren,
    output logic [8:0]  macro_bist_addr,
    output logic [63:0] macro_bist_din,
    output logic        ring_capture,
    output logic [3:0]  fail,
    output logic        active
);

    logic       tap_in_range;
    logic [1:0] read_issued;
    logic [1:0] read_captured;
    logic [1:0] background;
    logic       ring_mismatch0;
    logic       ring_mismatch1;
    logic       tap_mismatch0;
    logic       tap_mismatch1;

    assign tap_in_range = (bist_addr[8:6] == 3'd0);

    // Command to the BIST ports
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_bist_en <= 1'b0;
            ring_bist_men <= 1'b0;
            tap_bist_men <= 1'b0;
            macro_bist_wen <= 1'b0;
            macro_bist_ren <= 1'b0;
            macro_bist_addr <= '0;
            macro_bist_din <= '0;
        end else begin
            macro_bist_en <= bist_en;
            ring_bist_men <= bist_en && (bist_write || bist_read);
            tap_bist_men <= bist_en && (bist_write || bist_read) && tap_in_range;
            macro_bist_wen <= bist_en && bist_write;
            macro_bist_ren <= bist_en && bist_read;
            macro_bist_addr <= bist_addr;
            macro_bist_din <= {64{bist_data}};
        end
    end

    // Read pipeline: issue, A_DOUT registered, compare
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued <= '0;
            read_captured <= '0;
            background <= '0;
        end else begin
            read_issued <= {tap_bist_men && macro_bist_ren, ring_bist_men && macro_bist_ren};
            read_captured <= read_issued;
            background <= {background[0], macro_bist_din[0]};
        end
    end

    assign ring_capture = read_issued[0];

    assign ring_mismatch0 = ring0_word != {64{background[1]}};
    assign ring_mismatch1 = ring1_word != {64{background[1]}};
    assign tap_mismatch0 = tap0_word != {64{background[1]}};
    assign tap_mismatch1 = tap1_word != {64{background[1]}};

    // Sticky fail bits: ring 0, ring 1, tap 0, tap 1
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= '0;
        end else if (bist_clear) begin
            fail <= '0;
        end else begin
            if (read_captured[0]) begin
                fail[0] <= fail[0] || ring_mismatch0;
                fail[1] <= fail[1] || ring_mismatch1;
            end
            if (read_captured[1]) begin
                fail[2] <= fail[2] || tap_mismatch0;
                fail[3] <= fail[3] || tap_mismatch1;
            end
        end
    end

    assign active = bist_en || bist_clear || macro_bist_en || (|read_issued) || (|read_captured);

endmodule
