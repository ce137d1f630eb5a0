// MBIST controller
//
// A run starts on a rising edge of the TAP's run bit, seen through a synchronizer
// whose stages reset to 1 like the edge detector, so a run bit still set when
// rst_n is released starts nothing. The run stops every carrier and runs March C-
// over 512 addresses, first on carriers 0 and 1 with the retimer macros and then
// on carriers 2 and 3. The status goes back to the TAP through a handshake.

module ceq_mbist_controller (
    input  logic            clk,
    input  logic            rst_n,

    input  logic            run_bit,
    output logic            mbist_start,
    output logic            mbist_busy,

    output logic [3:0]      bist_en,
    output logic            collar_en,
    output logic            bist_clear,
    output logic            bist_write,
    output logic            bist_read,
    output logic [8:0]      bist_addr,
    output logic            bist_data,
    input  logic [3:0][3:0] bist_fail,
    input  logic [1:0]      collar_fail,

    output logic            status_request,
    input  logic            status_ack,
    output logic [25:0]     status_hold
);

    localparam logic [3:0] SETUP_LAST = 4'd7;

    // The drain covers the partition's port registers and compare pipeline,
    // 7 cycles from our command register to its fail bits.
    localparam logic [3:0] DRAIN_LAST = 4'd11;
    localparam logic [2:0] LAST_ELEMENT = 3'd5;
    localparam logic [8:0] LAST_ADDRESS = 9'd511;

    // After rst_n we wait two TCK periods before loading the status word,
    // because a request cut short by the reset may still reach the TAP.
    localparam logic [3:0] HOLDOFF_CYCLES = 4'd10;

    typedef enum logic [1:0] {
        SETUP,
        MARCH,
        DRAIN
    } phase_t;

    logic   run_sync;
    logic   run_previous;
    logic   start;
    logic   abort;
    logic   active;

    logic   group;
    phase_t phase;
    logic [3:0] count;
    logic [2:0] element;
    logic [8:0] step;
    logic   second;
    logic   done;
    logic [17:0] fail_map;

    ceq_sync #(
        .RESET_VALUE (1'b1)
    ) u_run_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (run_bit),
        .q     (run_sync)
    );

    assign start = run_sync && !run_previous && !mbist_busy;
    assign abort = mbist_busy && !run_sync;
    assign active = mbist_busy && !abort;

    // March C-: w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0
    logic       two_operations;
    logic       reading;
    logic       data;
    logic       descending;
    logic       march_end;

    assign two_operations = element != 3'd0 && element != LAST_ELEMENT;
    assign reading = element == LAST_ELEMENT || (two_operations && !second);
    assign data = reading ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
    assign descending = element == 3'd3 || element == 3'd4;
    assign march_end = element == LAST_ELEMENT && step == LAST_ADDRESS;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_previous <= 1'b1;
            mbist_start <= 1'b0;
            mbist_busy <= 1'b0;
            group <= 1'b0;
            phase <= SETUP;
            count <= 4'd0;
            element <= 3'd0;
            step <= 9'd0;
            second <= 1'b0;
            done <= 1'b0;
            fail_map <= 18'd0;
        end else begin
            run_previous <= run_sync;
            mbist_start <= start;

            if (start) begin
                mbist_busy <= 1'b1;
                group <= 1'b0;
                phase <= SETUP;
                count <= 4'd0;
                element <= 3'd0;
                step <= 9'd0;
                second <= 1'b0;
                done <= 1'b0;
                fail_map <= 18'd0;
            end else if (abort) begin
                mbist_busy <= 1'b0;
            end else if (mbist_busy) begin
                case (phase)
                    SETUP: begin
                        if (count == SETUP_LAST) begin
                            phase <= MARCH;
                            count <= 4'd0;
                        end else begin
                            count <= count + 4'd1;
                        end
                    end
                    MARCH: begin
                        if (two_operations && !second) begin
                            second <= 1'b1;
                        end else begin
                            second <= 1'b0;
                            step <= step + 9'd1;
                            if (step == LAST_ADDRESS) begin
                                element <= element + 3'd1;
                            end
                            if (march_end) begin
                                phase <= DRAIN;
                                element <= 3'd0;
                            end
                        end
                    end
                    default: begin
                        if (count != DRAIN_LAST) begin
                            count <= count + 4'd1;
                        end else if (!group) begin
                            group <= 1'b1;
                            phase <= SETUP;
                            count <= 4'd0;
                        end else begin
                            mbist_busy <= 1'b0;
                            done <= 1'b1;
                        end
                    end
                endcase

                // Fail bits count only after the clear sent in setup has landed.
                if (phase != SETUP) begin
                    if (!group) begin
                        fail_map[7:0] <= fail_map[7:0] | {bist_fail[1], bist_fail[0]};
                        fail_map[17:16] <= fail_map[17:16] | collar_fail;
                    end else begin
                        fail_map[15:8] <= fail_map[15:8] | {bist_fail[3], bist_fail[2]};
                    end
                end
            end
        end
    end

    // Registered command broadcast to the partitions and the collar
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en <= 4'd0;
            collar_en <= 1'b0;
            bist_clear <= 1'b0;
            bist_write <= 1'b0;
            bist_read <= 1'b0;
            bist_addr <= 9'd0;
            bist_data <= 1'b0;
        end else begin
            bist_en <= {{2{active && group}}, {2{active && !group}}};
            collar_en <= active && !group;
            bist_clear <= active && phase == SETUP && count == 4'd0;
            bist_write <= active && phase == MARCH && !reading;
            bist_read <= active && phase == MARCH && reading;
            bist_addr <= descending ? ~step : step;
            bist_data <= data;
        end
    end

    // Status word for MBIST_STATUS
    logic [4:0]  first_fail;
    logic [25:0] status;

    always_comb begin
        first_fail = 5'd31;
        for (int i = 17; i >= 0; i--) begin
            if (fail_map[i]) begin
                first_fail = 5'(i);
            end
        end
    end

    assign status = {first_fail, fail_map, fail_map != 18'd0, done, mbist_busy};

    // Handshake towards TCK
    logic       ack_seen;
    logic [3:0] holdoff;
    logic       load_status;

    ceq_sync u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (status_ack),
        .q     (ack_seen)
    );

    assign load_status = holdoff == 4'd0 && !status_request && !ack_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            holdoff <= HOLDOFF_CYCLES;
            status_request <= 1'b0;
        end else if (holdoff != 4'd0) begin
            holdoff <= holdoff - 4'd1;
        end else if (load_status) begin
            status_request <= 1'b1;
        end else if (status_request && ack_seen) begin
            status_request <= 1'b0;
        end
    end

    // The held word has no reset, so rst_n cannot change it under the TAP.
    always_ff @(posedge clk) begin
        if (load_status) begin
            status_hold <= status;
        end
    end

endmodule
