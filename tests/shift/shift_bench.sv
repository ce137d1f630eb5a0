// Scan shift through the 16 chains of a placed or routed netlist, with every element probed
`timescale 1ns / 1ps

module shift_bench;

    // DUT is ceq_carrier or lyrebird_ceq, given by the run script
    parameter int CYCLES = 1600;
    parameter int PROBE_CYCLES = 32;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [15:0] scan_in = 16'd0;
    wire  [15:0] scan_out;

    always #20 clk = ~clk;

    // At the top, tck runs in phase with clk as in shift mode, and the TAP
    // stays in Test-Logic-Reset, so chain 15's TCK registers shift too
`ifdef TOP_LEVEL
    lyrebird_ceq dut (
        .tck       (clk),
        .trst_n    (1'b1),
        .tms       (1'b1),
        .tdi       (1'b0),
`else
    `DUT dut (
`endif
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // Pattern source
    // A plain LCG's low bits repeat after a few hundred cycles, which made a
    // chain's lag ambiguous, so every chain takes the top bit of its own xorshift step.
    logic [31:0] state = 32'h1234_5678;

    function automatic logic [31:0] step(logic [31:0] value);
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        return value ^ (value << 5);
    endfunction

    int cycle = 0;

    always @(negedge clk) begin
        for (int chain = 0; chain < 16; chain++) begin
            state = step(state);
            scan_in[chain] = state[31];
        end
    end

    // Bits in and out at every rising edge, for the run script to align
    always @(posedge clk) begin
        $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
        cycle = cycle + 1;
        if (cycle == CYCLES) begin
            $display("SHIFT DONE");
            $finish(0);
        end
    end

`ifdef PROBES
    // Element outputs in the order of the scan definitions, sampled in the
    // middle of the low phase, when every lockup and stepping latch is open
    `include "probes.svh"

    always @(negedge clk) begin
        #10;
        if (cycle >= CYCLES - PROBE_CYCLES)
            $display("PROBE %0d %b", cycle - 1, probe);
    end
`endif

endmodule
