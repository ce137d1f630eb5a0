// Output stage: soft symbols first, read-backs in free cycles, out_ registers at the east edge

module ceq_output_stage (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        release_valid,
    input  logic [31:0] release_word,
    input  logic        readback_ready,
    input  logic [31:0] readback_word,
    output logic        readback_pop,

    output logic        out_valid,
    output logic        out_config,
    output logic [31:0] out_data
);

    assign readback_pop = readback_ready && !release_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_config <= 1'b0;
            out_data <= 32'd0;
        end else if (release_valid) begin
            out_valid <= 1'b1;
            out_config <= 1'b0;
            out_data <= release_word;
        end else if (readback_ready) begin
            out_valid <= 1'b1;
            out_config <= 1'b1;
            out_data <= readback_word;
        end else begin
            out_valid <= 1'b0;
            out_config <= 1'b0;
            out_data <= 32'd0;
        end
    end

endmodule
