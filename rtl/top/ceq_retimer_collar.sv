// MBIST collar of the two retimer macros

module ceq_retimer_collar (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             enable,
    input  logic             clear,
    input  logic             write,
    input  logic             read,
    input  logic [8:0]       address,
    input  logic             data,
    input  logic [1:0][63:0] read_data,

    output logic             sram_bist_en,
    output logic             sram_bist_men,
    output logic             sram_bist_wen,
    output logic             sram_bist_ren,
    output logic [7:0]       sram_bist_addr,
    output logic [63:0]      sram_bist_din,
    output logic [1:0]       fail
);

    logic gated_clk;
    logic in_range;
    logic background;
    logic [3:1] check;
    logic [3:1] expected;

    // The clock runs on until the last compare has landed and the enables are low.
    ceq_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable || sram_bist_en || check != 3'd0),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Addresses beyond the 256 words are skipped
    assign in_range = enable && !address[8];
    assign sram_bist_din = {64{background}};

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_bist_en <= 1'b0;
            sram_bist_men <= 1'b0;
            sram_bist_wen <= 1'b0;
            sram_bist_ren <= 1'b0;
            sram_bist_addr <= 8'd0;
            background <= 1'b0;
            check <= 3'd0;
            expected <= 3'd0;
            fail <= 2'd0;
        end else begin
            sram_bist_en <= enable;
            sram_bist_men <= in_range && (write || read);
            sram_bist_wen <= in_range && write;
            sram_bist_ren <= in_range && read;
            sram_bist_addr <= address[7:0];
            background <= data;

            // Compare pipeline
            check <= {check[2:1], in_range && read};
            expected <= {expected[2:1], data};
            for (int m = 0; m < 2; m++) begin
                if (clear) begin
                    fail[m] <= 1'b0;
                end else if (check[3] && read_data[m] != {64{expected[3]}}) begin
                    fail[m] <= 1'b1;
                end
            end
        end
    end

endmodule
