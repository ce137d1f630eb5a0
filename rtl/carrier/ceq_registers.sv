// Carrier register unit: configuration, status and counters behind cfg_, with
// read data one cycle after the access

module ceq_registers #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic [6:0]  cfg_addr,
    input  logic [15:0] cfg_wdata,
    input  logic        running,
    input  logic        training,
    input  logic        zeroing,
    input  logic        tap_set,
    input  logic        late,
    input  logic        extra,
    input  logic [1:0]  missing,
    input  logic        anchor,
    input  logic        chip_done,
    input  logic        burst_done,
    input  logic        training_start,
    output logic [7:0]  training_mu,
    output logic [7:0]  training_target,
    output logic [15:0] pn_i,
    output logic [15:0] pn_q,
    output logic        read_valid,
    output logic [19:0] read_data
);

    localparam logic [6:0] ADDRESS_MU = 7'h00;
    localparam logic [6:0] ADDRESS_TARGET = 7'h01;
    localparam logic [6:0] ADDRESS_PN_I = 7'h02;
    localparam logic [6:0] ADDRESS_PN_Q = 7'h03;
    localparam logic [6:0] ADDRESS_STATUS = 7'h08;
    localparam logic [6:0] ADDRESS_LATE = 7'h09;
    localparam logic [6:0] ADDRESS_MISSING = 7'h0a;
    localparam logic [6:0] ADDRESS_EXTRA = 7'h0b;
    localparam logic [6:0] ADDRESS_OUTPUT_CYCLES = 7'h0c;
    localparam logic [6:0] ADDRESS_NLMS_PASSES = 7'h0d;
    localparam logic [6:0] ADDRESS_BURSTS = 7'h0e;

    localparam logic [7:0] CHIP_CYCLES = (LANES == 4) ? 8'd32 : 8'd43;
    localparam logic [1:0] PASSES = (LANES == 4) ? 2'd2 : 2'd1;

    logic [7:0]  mu;
    logic [7:0]  target;
    logic [15:0] late_count;
    logic [15:0] missing_count;
    logic [15:0] extra_count;
    logic [15:0] burst_count;
    logic [7:0]  output_cycles;
    logic [1:0]  nlms_passes;
    logic        write;
    logic [16:0] missing_sum;

    assign write = cfg_valid && cfg_write;
    assign missing_sum = {1'b0, missing_count} + {15'd0, missing};

    // Configuration
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mu <= 8'h40;
            target <= 8'h40;
            pn_i <= 16'h0001;
            pn_q <= 16'h0001;
        end else if (write) begin
            case (cfg_addr)
                ADDRESS_MU: mu <= cfg_wdata[7:0];
                ADDRESS_TARGET: target <= cfg_wdata[7:0];
                ADDRESS_PN_I: pn_i <= cfg_wdata[15:0];
                ADDRESS_PN_Q: pn_q <= cfg_wdata[15:0];
                default: ;
            endcase
        end
    end

    // Copies for the burst in training
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            training_mu <= 8'h40;
            training_target <= 8'h40;
        end else if (training_start) begin
            training_mu <= mu;
            training_target <= target;
        end
    end

    // Counters, cleared by any write
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            late_count <= '0;
            missing_count <= '0;
            extra_count <= '0;
            burst_count <= '0;
        end else begin
            if (write && cfg_addr == ADDRESS_LATE) begin
                late_count <= '0;
            end else if (late && late_count != 16'hffff) begin
                late_count <= late_count + 16'd1;
            end

            if (write && cfg_addr == ADDRESS_MISSING) begin
                missing_count <= '0;
            end else if (missing_sum[16]) begin
                missing_count <= 16'hffff;
            end else begin
                missing_count <= missing_sum[15:0];
            end

            if (write && cfg_addr == ADDRESS_EXTRA) begin
                extra_count <= '0;
            end else if (extra && extra_count != 16'hffff) begin
                extra_count <= extra_count + 16'd1;
            end

            if (anchor || (write && cfg_addr == ADDRESS_BURSTS)) begin
                burst_count <= '0;
            end else if (burst_done && burst_count != 16'hffff) begin
                burst_count <= burst_count + 16'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_cycles <= '0;
            nlms_passes <= '0;
        end else begin
            if (chip_done) begin
                output_cycles <= CHIP_CYCLES;
            end
            if (burst_done) begin
                nlms_passes <= PASSES;
            end
        end
    end

    // Read data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_data <= '0;
        end else begin
            read_valid <= cfg_valid && !cfg_write;
            read_data <= '0;
            if (cfg_valid && !cfg_write) begin
                case (cfg_addr)
                    ADDRESS_MU: read_data <= {12'd0, mu};
                    ADDRESS_TARGET: read_data <= {12'd0, target};
                    ADDRESS_PN_I: read_data <= {4'd0, pn_i};
                    ADDRESS_PN_Q: read_data <= {4'd0, pn_q};
                    ADDRESS_STATUS: read_data <= {12'd0, 4'(LANES), tap_set, zeroing, training, running};
                    ADDRESS_LATE: read_data <= {4'd0, late_count};
                    ADDRESS_MISSING: read_data <= {4'd0, missing_count};
                    ADDRESS_EXTRA: read_data <= {4'd0, extra_count};
                    ADDRESS_OUTPUT_CYCLES: read_data <= {12'd0, output_cycles};
                    ADDRESS_NLMS_PASSES: read_data <= {18'd0, nlms_passes};
                    ADDRESS_BURSTS: read_data <= {4'd0, burst_count};
                    default: read_data <= '0;
                endcase
            end
        end
    end

endmodule
