// Registers at the partition edge for every sample, register, chip and BIST port

module ceq_port_registers (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        smp_valid,
    input  logic        smp_start,
    input  logic        smp_stop,
    input  logic [9:0]  smp_chip,
    input  logic [31:0] smp_data,
    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic [6:0]  cfg_addr,
    input  logic [15:0] cfg_wdata,
    input  logic        bist_en,
    input  logic        bist_clear,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [8:0]  bist_addr,
    input  logic        bist_data,
    output logic        sample_valid,
    output logic        sample_start,
    output logic        sample_stop,
    output logic [9:0]  sample_chip,
    output logic [31:0] sample_data,
    output logic        access_valid,
    output logic        access_write,
    output logic [6:0]  access_addr,
    output logic [15:0] access_data,
    output logic        test_enable,
    output logic        test_clear,
    output logic        test_write,
    output logic        test_read,
    output logic [8:0]  test_addr,
    output logic        test_data,
    input  logic        chip_valid,
    input  logic [31:0] chip_data,
    input  logic        read_valid,
    input  logic [19:0] read_data,
    input  logic [3:0]  fail,
    output logic        chp_valid,
    output logic [31:0] chp_data,
    output logic        chp_rvalid,
    output logic [19:0] chp_rdata,
    output logic [3:0]  bist_fail
);

    // Inputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            sample_start <= 1'b0;
            sample_stop <= 1'b0;
            access_valid <= 1'b0;
            access_write <= 1'b0;
            test_enable <= 1'b0;
            test_clear <= 1'b0;
            test_write <= 1'b0;
            test_read <= 1'b0;
        end else begin
            sample_valid <= smp_valid;
            sample_start <= smp_start;
            sample_stop <= smp_stop;
            access_valid <= cfg_valid;
            access_write <= cfg_write;
            test_enable <= bist_en;
            test_clear <= bist_clear;
            test_write <= bist_write;
            test_read <= bist_read;
        end
    end

    always_ff @(posedge clk) begin
        sample_chip <= smp_chip;
        sample_data <= smp_data;
        access_addr <= cfg_addr;
        access_data <= cfg_wdata;
        test_addr <= bist_addr;
        test_data <= bist_data;
    end

    // Outputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chp_valid <= 1'b0;
            chp_data <= '0;
            chp_rvalid <= 1'b0;
            chp_rdata <= '0;
            bist_fail <= '0;
        end else begin
            chp_valid <= chip_valid;
            chp_data <= chip_valid ? chip_data : 32'd0;
            chp_rvalid <= read_valid;
            chp_rdata <= read_data;
            bist_fail <= fail;
        end
    end

endmodule
