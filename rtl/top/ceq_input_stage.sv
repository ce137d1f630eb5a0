// Input stage
//
// The in_ ports are registered at the west edge, and a second stage of the same
// 36 bits is spread along the band. From that band stage we split samples by
// carrier, hand packet words to the packet handler and run the start commands:
// a start waits for the carrier's next sample, which becomes its anchor unless
// it lands on the chip phase (mod 96) of another running carrier.

module ceq_input_stage (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        in_valid,
    input  logic [1:0]  in_carrier,
    input  logic        in_config,
    input  logic [31:0] in_data,

    input  logic        mbist_start,
    input  logic        mbist_busy,

    output logic        packet_valid,
    output logic [31:0] packet_data,

    output logic [3:0]  smp_valid,
    output logic [3:0]  smp_start,
    output logic [3:0]  smp_stop,
    output logic [9:0]  smp_chip,
    output logic [31:0] smp_data,

    output logic [3:0]  running,
    output logic [2:0]  refused_count,
    output logic [3:0]  clash_found
);

    localparam logic [6:0] QUIET_CYCLES = 7'd100;
    localparam logic [6:0] LAST_PHASE = 7'd95;

    logic        port_valid;
    logic [1:0]  port_carrier;
    logic        port_config;
    logic [31:0] port_data;
    logic        port_blocked;

    logic        band_valid;
    logic [1:0]  band_carrier;
    logic        band_config;
    logic [31:0] band_data;
    logic        band_blocked;

    logic [6:0]  quiet_count;
    logic [6:0]  phase;
    logic [3:0]  pending;
    logic [9:0]  pending_chip [4];
    logic [6:0]  anchor_phase [4];

    // West-edge port registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_carrier <= 2'd0;
            port_config <= 1'b0;
            port_data <= 32'd0;
            port_blocked <= 1'b1;
        end else begin
            port_valid <= in_valid;
            port_carrier <= in_carrier;
            port_config <= in_config;
            port_data <= in_data;
            port_blocked <= mbist_busy || quiet_count != 7'd0;
        end
    end

    // Band stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            band_valid <= 1'b0;
            band_carrier <= 2'd0;
            band_config <= 1'b0;
            band_data <= 32'd0;
            band_blocked <= 1'b1;
        end else begin
            band_valid <= port_valid;
            band_carrier <= port_carrier;
            band_config <= port_config;
            band_data <= port_data;
            band_blocked <= port_blocked;
        end
    end

    assign packet_valid = band_valid && band_config;
    assign packet_data = band_data;

    // Refusal window after reset and after every MBIST run
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quiet_count <= QUIET_CYCLES;
        end else if (mbist_busy) begin
            quiet_count <= QUIET_CYCLES;
        end else if (quiet_count != 7'd0) begin
            quiet_count <= quiet_count - 7'd1;
        end
    end

    // Chip phase of the band stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 7'd0;
        end else if (phase == LAST_PHASE) begin
            phase <= 7'd0;
        end else begin
            phase <= phase + 7'd1;
        end
    end

    // Command and sample decode
    logic       sample_word;
    logic       command_word;
    logic       start_command;
    logic       stop_command;
    logic       start_refused;
    logic [3:0] command_here;
    logic [3:0] start_here;
    logic [3:0] sample_here;
    logic [3:0] anchor_here;
    logic [3:0] phase_taken;
    logic [3:0] clash_here;
    logic [2:0] cancelled;

    assign sample_word = band_valid && !band_config;
    assign command_word = band_valid && band_config && band_data[31:30] == 2'd3 && !band_data[29];
    assign start_command = command_word && band_data[11:10] == 2'd1;
    assign stop_command = command_word && band_data[11:10] == 2'd2;
    assign start_refused = start_command && (band_blocked || mbist_busy);
    assign cancelled = 3'(pending[0]) + 3'(pending[1]) + 3'(pending[2]) + 3'(pending[3]);

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            phase_taken[c] = running[c] && anchor_phase[c] == phase;
        end
        for (int c = 0; c < 4; c++) begin
            command_here[c] = (start_command || stop_command) && band_data[28:27] == 2'(c);
            start_here[c] = command_here[c] && start_command && !start_refused;
            sample_here[c] = sample_word && band_carrier == 2'(c) && !mbist_busy;
            anchor_here[c] = sample_here[c] && pending[c];
            clash_here[c] = anchor_here[c] && (phase_taken & ~(4'b0001 << c)) != 4'd0;
        end
    end

    // Carrier state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 4'd0;
            running <= 4'd0;
            for (int c = 0; c < 4; c++) begin
                pending_chip[c] <= 10'd0;
                anchor_phase[c] <= 7'd0;
            end
        end else begin
            for (int c = 0; c < 4; c++) begin
                if (mbist_start) begin
                    pending[c] <= 1'b0;
                    running[c] <= 1'b0;
                end else if (command_here[c]) begin
                    pending[c] <= start_here[c];
                    running[c] <= 1'b0;
                end else if (anchor_here[c]) begin
                    pending[c] <= 1'b0;
                    running[c] <= !clash_here[c];
                end
                if (start_here[c]) begin
                    pending_chip[c] <= band_data[9:0];
                end
                if (anchor_here[c]) begin
                    anchor_phase[c] <= phase;
                end
            end
        end
    end

    // Partition sample ports and events for the top registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_valid <= 4'd0;
            smp_start <= 4'd0;
            smp_stop <= 4'd0;
            smp_chip <= 10'd0;
            smp_data <= 32'd0;
            refused_count <= 3'd0;
            clash_found <= 4'd0;
        end else begin
            smp_valid <= sample_here & (running | (anchor_here & ~clash_here));
            smp_start <= anchor_here & ~clash_here;
            smp_stop <= mbist_start ? 4'b1111 : command_here & running;
            if (sample_word) begin
                smp_chip <= pending_chip[band_carrier];
                smp_data <= band_data;
            end

            // A run cancels pending starts, and each one counts as refused.
            refused_count <= 3'(start_refused) + 3'(clash_here != 4'd0)
                           + (mbist_start ? cancelled : 3'd0);
            clash_found <= clash_here;
        end
    end

endmodule
