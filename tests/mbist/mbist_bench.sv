// MBIST through the TAP on the lyrebird_ceq netlists
`timescale 1ns / 1ps

module mbist_bench;

    localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
    localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
    localparam int CYCLE_LIMIT = 20000;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        trst_n = 1'b0;
    wire         tdo;
    wire         out_valid;
    wire         out_config;
    wire  [31:0] out_data;
    wire  [15:0] scan_out;

    always #4.23855 clk = ~clk;

    int cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // TAP host: TMS and TDI change on the falling TCK edge, TDO is sampled on the rising one
    logic tck = 1'b0;
    logic tms = 1'b0;
    logic tdi = 1'b0;

    always #20 tck = ~tck;

    task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
        @(negedge tck);
        tms = tms_value;
        tdi = tdi_value;
        @(posedge tck);
        tdo_value = tdo;
    endtask

    task automatic scan(input bit instruction, input int length, input logic [63:0] data_in,
                        output logic [63:0] data_out, output int capture_cycle, output int update_cycle);
        logic unused;
        logic bit_out;
        data_out = 64'd0;
        step(1'b1, 1'b0, unused);
        if (instruction)
            step(1'b1, 1'b0, unused);
        step(1'b0, 1'b0, unused);
        capture_cycle = cycle;
        step(1'b0, 1'b0, unused);
        // Icarus crashes on a bit of an output argument passed on as an output, hence the copy
        for (int i = 0; i < length; i++) begin
            step(i == length - 1, data_in[i], bit_out);
            data_out[i] = bit_out;
        end
        step(1'b1, 1'b0, unused);
        update_cycle = cycle;
        step(1'b0, 1'b0, unused);
    endtask

    lyrebird_ceq dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_valid   (1'b0),
        .in_carrier (2'd0),
        .in_config  (1'b0),
        .in_data    (32'd0),
        .out_valid  (out_valid),
        .out_config (out_config),
        .out_data   (out_data),
        .tck        (tck),
        .trst_n     (trst_n),
        .tms        (tms),
        .tdi        (tdi),
        .tdo        (tdo),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (16'd0),
        .scan_out   (scan_out)
    );

    logic [63:0] shifted;
    int          start;
    int          capture;
    int          update;

    initial begin
        #100;
        trst_n = 1'b1;
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
        repeat (200) @(posedge clk);

        // Run bit up
        scan(1'b1, 4, 64'(IR_MBIST_CTRL), shifted, capture, start);
        scan(1'b0, 1, 64'd1, shifted, capture, start);

        // Poll the status until done, or the limit
        scan(1'b1, 4, 64'(IR_MBIST_STATUS), shifted, capture, update);
        shifted = 64'd0;
        while (shifted[1] !== 1'b1 && cycle - start <= CYCLE_LIMIT)
            scan(1'b0, 26, 64'd0, shifted, capture, update);

        $display("MBIST STATUS busy %b done %b fail %b map %b first %0d cycles %0d",
                 shifted[0], shifted[1], shifted[2], shifted[20:3], shifted[25:21], capture - start);
        $finish(0);
    end

endmodule
