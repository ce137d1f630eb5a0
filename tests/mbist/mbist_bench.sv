// MBIST through the TAP on the lyrebird_ceq netlists
`timescale 1ns / 1ps

module mbist_bench;

    // Instruction codes, lengths and field positions, written by scripts/own_mbist.py
    // from the TAP tables of the interface document
    `include "tap_map.svh"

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

    task automatic show_status(input string label, input logic [63:0] word);
        $display("MBIST %s busy %b done %b fail %b map %b first %b", label,
                 word[MBIST_STATUS_BUSY_LSB], word[MBIST_STATUS_DONE_LSB], word[MBIST_STATUS_FAIL_LSB],
                 word[MBIST_STATUS_FAIL_MAP_MSB:MBIST_STATUS_FAIL_MAP_LSB],
                 word[MBIST_STATUS_FIRST_FAIL_MSB:MBIST_STATUS_FIRST_FAIL_LSB]);
    endtask

    initial begin
        #100;
        trst_n = 1'b1;
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
        repeat (200) @(posedge clk);

        // IDCODE is selected after reset, and TMS low has moved the TAP to Run-Test/Idle
        scan(1'b0, LENGTH_IDCODE, 64'd0, shifted, capture, update);
        $display("MBIST IDCODE %b", shifted[LENGTH_IDCODE - 1:0]);

        scan(1'b1, IR_LENGTH, IR_MBIST_STATUS, shifted, capture, update);
        scan(1'b0, LENGTH_MBIST_STATUS, 64'd0, shifted, capture, update);
        show_status("RESET", shifted);

        // Run bit up
        scan(1'b1, IR_LENGTH, IR_MBIST_CTRL, shifted, capture, start);
        scan(1'b0, LENGTH_MBIST_CTRL, 64'd1 << MBIST_CTRL_RUN_LSB, shifted, capture, start);

        // Poll the status until done, or the limit
        scan(1'b1, IR_LENGTH, IR_MBIST_STATUS, shifted, capture, update);
        shifted = 64'd0;
        while (shifted[MBIST_STATUS_DONE_LSB] !== 1'b1 && cycle - start <= CYCLE_LIMIT)
            scan(1'b0, LENGTH_MBIST_STATUS, 64'd0, shifted, capture, update);
        show_status("STATUS", shifted);
        $display("MBIST CYCLES %0d", capture - start);

        // Run bit down, which leaves a finished run's status as it is
        scan(1'b1, IR_LENGTH, IR_MBIST_CTRL, shifted, capture, update);
        scan(1'b0, LENGTH_MBIST_CTRL, 64'd0, shifted, capture, update);
        $display("MBIST RUN BIT %b", shifted[MBIST_CTRL_RUN_LSB]);
        repeat (200) @(posedge clk);
        scan(1'b1, IR_LENGTH, IR_MBIST_STATUS, shifted, capture, update);
        scan(1'b0, LENGTH_MBIST_STATUS, 64'd0, shifted, capture, update);
        show_status("CLEARED", shifted);
        $finish(0);
    end

endmodule
