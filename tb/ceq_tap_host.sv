`timescale 1ns / 1ps

// IEEE 1149.1 host for the Lyrebird-CEQ testbench
module ceq_tap_host #(
  parameter real PERIOD_NS = 40.0,
  parameter real PHASE_NS = 13.13
) (
  input  int   cycle,
  output logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  // clk edge numbers of the last Capture-DR and Update-DR edges
  int   capture_cycle;
  int   update_cycle;
  event update_dr;

  // TMS rests at 0, so an idle TAP waits in Run-Test/Idle.
  initial begin
    tck = 1'b0;
    tms = 1'b0;
    tdi = 1'b0;
    capture_cycle = 0;
    update_cycle = 0;
    #(PHASE_NS);
    forever begin
      #(PERIOD_NS / 2.0);
      tck = ~tck;
    end
  end

  // One TCK period: TMS and TDI change on the falling edge, TDO is sampled on the rising edge
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic reset_by_tms();
    logic unused;
    repeat (5) step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // A scan starts with one TMS=0 clock, which leaves Test-Logic-Reset after a trst_n pulse.
  task automatic scan_ir(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i], captured[i]);
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // Shift length bits (at most 64) from Run-Test/Idle back to Run-Test/Idle
  task automatic scan_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic unused;
    data_out = '0;
    step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    capture_cycle = cycle;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], data_out[i]);
    end
    step(1'b1, 1'b0, unused);

    // update edge: the falling edge of TCK in Update-DR
    @(negedge tck);
    update_cycle = cycle;
    -> update_dr;
    tms = 1'b0;
    tdi = 1'b0;
    @(posedge tck);
  endtask

  task automatic random_steps(input int count);
    logic unused;
    repeat (count) step($urandom_range(0, 1), $urandom_range(0, 1), unused);
    tms = 1'b0;
  endtask

endmodule
