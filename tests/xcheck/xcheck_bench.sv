// Reset X-check: no control output of lyrebird_ceq is X or Z once reset has acted
`timescale 1ns / 1ps

module xcheck_bench;

    localparam int RESET_CYCLES = 16;
    localparam int CHECK_FROM = 6;
    localparam int RUN_CYCLES = 3000;
    localparam int REPORT_LIMIT = 20;

    logic        clk = 1'b0;
    logic        tck = 1'b0;
    logic        rst_n = 1'b0;
    logic        trst_n = 1'b0;
    logic        in_valid = 1'b0;
    logic [1:0]  in_carrier = 2'd0;
    logic        in_config = 1'b0;
    logic [31:0] in_data = 32'd0;
    logic        tms = 1'b1;
    logic        tdi = 1'b0;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [15:0] scan_in = 16'd0;

    wire         out_valid;
    wire         out_config;
    wire  [31:0] out_data;
    wire         tdo;
    wire  [15:0] scan_out;

    always #4.23855 clk = ~clk;
    always #20 tck = ~tck;

    lyrebird_ceq dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_valid   (in_valid),
        .in_carrier (in_carrier),
        .in_config  (in_config),
        .in_data    (in_data),
        .out_valid  (out_valid),
        .out_config (out_config),
        .out_data   (out_data),
        .tck        (tck),
        .trst_n     (trst_n),
        .tms        (tms),
        .tdi        (tdi),
        .tdo        (tdo),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Checks at the falling clk edge, away from every register update
    bit checking = 1'b0;
    int cycle = 0;
    int errors = 0;

    task automatic flag(string name, logic [31:0] value);
        errors++;
        if (errors <= REPORT_LIMIT)
            $display("XCHECK UNKNOWN cycle %0d %s %b", cycle, name, value);
    endtask

    always @(negedge clk) begin
        if (checking) begin
            if ($isunknown(out_valid))
                flag("out_valid", 32'(out_valid));
            if ($isunknown(out_config))
                flag("out_config", 32'(out_config));
            if ($isunknown(tdo))
                flag("tdo", 32'(tdo));
            if (out_valid !== 1'b1 && $isunknown(out_data))
                flag("out_data", out_data);
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // Both resets from time 0, released apart
    initial begin
        repeat (CHECK_FROM) @(posedge clk);
        checking = 1'b1;
        repeat (RESET_CYCLES - CHECK_FROM) @(posedge clk);
        @(negedge tck);
        trst_n = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge tck);
        tms = 1'b0;
        repeat (RUN_CYCLES) @(posedge clk);
        if (errors == 0)
            $display("XCHECK PASS cycles %0d", cycle);
        else
            $display("XCHECK FAIL unknown %0d cycles %0d", errors, cycle);
        $finish(0);
    end

endmodule
