// Test access port
//
// An IEEE 1149.1 controller with a 4-bit instruction register and the IDCODE,
// BYPASS, MBIST_CTRL and MBIST_STATUS data registers. All of it takes trst_n
// directly, without a synchronizer, so the controller leaves Test-Logic-Reset on
// the first tck edge after release. Capture and shift use the rising edge of
// tck, updates and TDO the falling edge.

module ceq_tap (
    input  logic        tck,
    input  logic        trst_n,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,

    output logic        run_bit,
    input  logic        status_request,
    output logic        status_ack,
    input  logic [25:0] status_hold
);

    localparam logic [31:0] ID_CODE = 32'h1CE040D3;
    localparam logic [25:0] STATUS_RESET = {5'd31, 21'd0};

    // Controller states
    localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
    localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
    localparam logic [3:0] SELECT_DR        = 4'd2;
    localparam logic [3:0] CAPTURE_DR       = 4'd3;
    localparam logic [3:0] SHIFT_DR         = 4'd4;
    localparam logic [3:0] EXIT1_DR         = 4'd5;
    localparam logic [3:0] PAUSE_DR         = 4'd6;
    localparam logic [3:0] EXIT2_DR         = 4'd7;
    localparam logic [3:0] UPDATE_DR        = 4'd8;
    localparam logic [3:0] SELECT_IR        = 4'd9;
    localparam logic [3:0] CAPTURE_IR       = 4'd10;
    localparam logic [3:0] SHIFT_IR         = 4'd11;
    localparam logic [3:0] EXIT1_IR         = 4'd12;
    localparam logic [3:0] PAUSE_IR         = 4'd13;
    localparam logic [3:0] EXIT2_IR         = 4'd14;
    localparam logic [3:0] UPDATE_IR        = 4'd15;

    // Instructions, every other code selects BYPASS
    localparam logic [3:0] IDCODE       = 4'b0010;
    localparam logic [3:0] MBIST_CTRL   = 4'b1000;
    localparam logic [3:0] MBIST_STATUS = 4'b1001;

    logic [3:0]   state;
    logic [3:0]   state_next;
    logic [3:0]   instruction;
    logic [3:0]   instruction_shift;
    logic [31:0]  data_shift;
    logic [25:0]  status_copy;
    logic         request_seen;

    // Controller
    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
            default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // Instruction register
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction_shift <= 4'b0001;
        end else if (state == CAPTURE_IR) begin
            instruction_shift <= 4'b0001;
        end else if (state == SHIFT_IR) begin
            instruction_shift <= {tdi, instruction_shift[3:1]};
        end
    end

    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction <= IDCODE;
        end else if (state == TEST_LOGIC_RESET) begin
            instruction <= IDCODE;
        end else if (state == UPDATE_IR) begin
            instruction <= instruction_shift;
        end
    end

    // Data registers share one shift register, entered at the selected length.
    always_ff @(posedge tck) begin
        if (state == CAPTURE_DR) begin
            case (instruction)
                IDCODE:       data_shift <= ID_CODE;
                MBIST_CTRL:   data_shift <= 32'(run_bit);
                MBIST_STATUS: data_shift <= 32'(status_copy);
                default:      data_shift <= 32'd0;
            endcase
        end else if (state == SHIFT_DR) begin
            case (instruction)
                IDCODE:       data_shift <= {tdi, data_shift[31:1]};
                MBIST_STATUS: data_shift[25:0] <= {tdi, data_shift[25:1]};
                default:      data_shift[0] <= tdi;
            endcase
        end
    end

    // The run bit drops in Test-Logic-Reset, which also covers trst_n.
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            run_bit <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            run_bit <= 1'b0;
        end else if (state == UPDATE_DR && instruction == MBIST_CTRL) begin
            run_bit <= data_shift[0];
        end
    end

    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo <= 1'b0;
        end else if (state == SHIFT_IR) begin
            tdo <= instruction_shift[0];
        end else if (state == SHIFT_DR) begin
            tdo <= data_shift[0];
        end else begin
            tdo <= 1'b0;
        end
    end

    // MBIST status from clk, copied while the request is high
    ceq_sync u_request_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (status_request),
        .q     (request_seen)
    );

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            status_ack <= 1'b0;
            status_copy <= STATUS_RESET;
        end else if (request_seen && !status_ack) begin
            status_ack <= 1'b1;
            status_copy <= status_hold;
        end else if (!request_seen && status_ack) begin
            status_ack <= 1'b0;
        end
    end

endmodule
