// Packet handler
//
// Packets are decoded in the band stage, and carrier register accesses leave on
// the cfg_ ports in the same cycle as that stage's samples, so a partition sees
// packets and samples in acceptance order. The top registers live here. A read
// takes a slot in an 8-entry read-back queue, and the slot may leave 16 cycles
// after its packet was accepted.

module ceq_packet_handler (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic                  packet_valid,
    input  logic [31:0]           packet_data,

    input  logic [3:0]            running,
    input  logic [2:0]            refused_count,
    input  logic [3:0]            clash_found,

    output logic [3:0]            cfg_valid,
    output logic                  cfg_write,
    output logic [6:0]            cfg_addr,
    output logic [19:0]           cfg_wdata,
    input  logic [3:0]            chp_rvalid,
    input  logic [3:0][19:0]      chp_rdata,

    output logic [3:0][15:0]      pn_i,
    output logic [3:0][15:0]      pn_q,
    output logic [3:0][4:0]       mac_count,
    output logic [3:0][15:0][6:0] mac_index,

    input  logic                  readback_pop,
    output logic                  readback_ready,
    output logic [31:0]           readback_word
);

    localparam logic [19:0] DESIGN_ID = 20'hCE042;
    localparam logic [4:0]  MAC_SLOTS = 5'd16;

    // A queued read-back is pushed 2 cycles after its packet was accepted and
    // may be loaded into the output register 15 cycles after acceptance.
    localparam logic [4:0]  READBACK_AGE = 5'd13;

    // Partition read data arrives 4 cycles after the push
    localparam int FILL_STAGES = 4;

    // Packet fields
    logic [1:0]  op;
    logic [2:0]  unit;
    logic [6:0]  address;
    logic [19:0] value;
    logic        to_carrier;
    logic        to_top;
    logic        bad_packet;
    logic        write_request;
    logic        read_request;
    logic        queue_full;
    logic        read_accepted;
    logic        read_dropped;
    logic        top_write;

    assign op = packet_data[31:30];
    assign unit = packet_data[29:27];
    assign address = packet_data[26:20];
    assign value = packet_data[19:0];
    assign to_carrier = !unit[2];
    assign to_top = unit == 3'd4;

    assign bad_packet = packet_valid
                     && (unit > 3'd4
                     || (op == 2'd3 && to_top)
                     || (op == 2'd3 && to_carrier && (value[11:10] == 2'd0 || value[11:10] == 2'd3)));
    assign write_request = packet_valid && op == 2'd1 && (to_carrier || to_top);
    assign read_request = packet_valid && op == 2'd2 && (to_carrier || to_top);
    assign read_accepted = read_request && !queue_full;
    assign read_dropped = read_request && queue_full;
    assign top_write = write_request && to_top;

    // Top registers
    logic [4:0]  count_table [4];
    logic [6:0]  index_table [64];
    logic [15:0] pn_i_table [4];
    logic [15:0] pn_q_table [4];
    logic [3:0]  clash;
    logic [15:0] refused;
    logic [15:0] bad_packets;
    logic [15:0] readbacks_dropped;
    logic [3:0]  mac_clamp;
    logic [3:0]  clamp_found;
    logic [19:0] top_read_value;

    function automatic logic [15:0] count_up(input logic [15:0] count, input logic clear, input logic [2:0] step);
        logic [16:0] sum;
        sum = (clear ? 17'd0 : {1'b0, count}) + 17'(step);
        return sum[16] ? 16'hFFFF : sum[15:0];
    endfunction

    always_comb begin
        top_read_value = 20'd0;
        case (address)
            7'h00: top_read_value = DESIGN_ID;
            7'h01: top_read_value = 20'(running);
            7'h02: top_read_value = 20'(clash);
            7'h03: top_read_value = 20'(refused);
            7'h04: top_read_value = 20'(bad_packets);
            7'h05: top_read_value = 20'(readbacks_dropped);
            7'h06: top_read_value = 20'(mac_clamp);
            7'h10, 7'h11, 7'h12, 7'h13: top_read_value = 20'(count_table[address[1:0]]);
            default: begin
                if (address[6]) begin
                    top_read_value = 20'(index_table[address[5:0]]);
                end
            end
        endcase
    end

    always_comb begin
        clamp_found = 4'd0;
        if (top_write && address[6:2] == 5'b00100 && value > 20'(MAC_SLOTS)) begin
            clamp_found[address[1:0]] = 1'b1;
        end
    end

    // A write clears a status counter, and an event in the same cycle still counts.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clash <= 4'd0;
            refused <= 16'd0;
            bad_packets <= 16'd0;
            readbacks_dropped <= 16'd0;
            mac_clamp <= 4'd0;
        end else begin
            clash <= (top_write && address == 7'h02 ? 4'd0 : clash) | clash_found;
            refused <= count_up(refused, top_write && address == 7'h03, refused_count);
            bad_packets <= count_up(bad_packets, top_write && address == 7'h04, 3'(bad_packet));
            readbacks_dropped <= count_up(readbacks_dropped, top_write && address == 7'h05, 3'(read_dropped));
            mac_clamp <= (top_write && address == 7'h06 ? 4'd0 : mac_clamp) | clamp_found;
        end
    end

    // MAC slot tables and the descrambler's copy of the PN states
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < 4; c++) begin
                count_table[c] <= 5'd0;
                pn_i_table[c] <= 16'h0001;
                pn_q_table[c] <= 16'h0001;
            end
            for (int i = 0; i < 64; i++) begin
                index_table[i] <= 7'd0;
            end
        end else begin
            if (top_write && address[6:2] == 5'b00100) begin
                count_table[address[1:0]] <= value > 20'(MAC_SLOTS) ? MAC_SLOTS : value[4:0];
            end
            if (top_write && address[6]) begin
                index_table[address[5:0]] <= value[6:0];
            end
            if (write_request && to_carrier && address == 7'h02) begin
                pn_i_table[unit[1:0]] <= value[15:0];
            end
            if (write_request && to_carrier && address == 7'h03) begin
                pn_q_table[unit[1:0]] <= value[15:0];
            end
        end
    end

    for (genvar c = 0; c < 4; c++) begin : gen_tables
        assign mac_count[c] = count_table[c];
        assign pn_i[c] = pn_i_table[c];
        assign pn_q[c] = pn_q_table[c];
        for (genvar j = 0; j < 16; j++) begin : gen_slot
            assign mac_index[c][j] = index_table[16 * c + j];
        end
    end

    // Partition register ports
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_valid <= 4'd0;
            cfg_write <= 1'b0;
            cfg_addr <= 7'd0;
            cfg_wdata <= 20'd0;
        end else begin
            for (int c = 0; c < 4; c++) begin
                cfg_valid[c] <= (write_request || read_accepted) && unit == 3'(c);
            end
            if (packet_valid) begin
                cfg_write <= op == 2'd1;
                cfg_addr <= address;
                cfg_wdata <= value;
            end
        end
    end

    // Read-back queue
    logic [2:0]  queue_unit [8];
    logic [6:0]  queue_address [8];
    logic [19:0] queue_value [8];
    logic [4:0]  queue_stamp [8];
    logic [2:0]  queue_head;
    logic [2:0]  queue_tail;
    logic [3:0]  queue_count;
    logic [1:0]  recent_pops;
    logic [4:0]  tick;
    logic [3:0]  waiting;

    logic        fill_valid [FILL_STAGES];
    logic [2:0]  fill_slot [FILL_STAGES];
    logic [1:0]  fill_carrier [FILL_STAGES];

    // A read-back popped in the last two cycles was still waiting when the
    // packet now being decoded was accepted, so it counts against the limit.
    assign waiting = queue_count + 4'(recent_pops[0]) + 4'(recent_pops[1]);
    assign queue_full = waiting >= 4'd8;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head <= 3'd0;
            queue_tail <= 3'd0;
            queue_count <= 4'd0;
            recent_pops <= 2'd0;
            tick <= 5'd0;
        end else begin
            tick <= tick + 5'd1;
            recent_pops <= {recent_pops[0], readback_pop};
            if (read_accepted) begin
                queue_tail <= queue_tail + 3'd1;
            end
            if (readback_pop) begin
                queue_head <= queue_head + 3'd1;
            end
            queue_count <= queue_count + 4'(read_accepted) - 4'(readback_pop);
        end
    end

    always_ff @(posedge clk) begin
        if (read_accepted) begin
            queue_unit[queue_tail] <= unit;
            queue_address[queue_tail] <= address;
            queue_value[queue_tail] <= to_top ? top_read_value : 20'd0;
            queue_stamp[queue_tail] <= tick;
        end
        if (fill_valid[FILL_STAGES - 1]) begin
            queue_value[fill_slot[FILL_STAGES - 1]] <= chp_rdata[fill_carrier[FILL_STAGES - 1]];
        end
    end

    // Partition reads fill their slot later
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < FILL_STAGES; s++) begin
                fill_valid[s] <= 1'b0;
                fill_slot[s] <= 3'd0;
                fill_carrier[s] <= 2'd0;
            end
        end else begin
            fill_valid[0] <= read_accepted && to_carrier;
            fill_slot[0] <= queue_tail;
            fill_carrier[0] <= unit[1:0];
            for (int s = 1; s < FILL_STAGES; s++) begin
                fill_valid[s] <= fill_valid[s - 1];
                fill_slot[s] <= fill_slot[s - 1];
                fill_carrier[s] <= fill_carrier[s - 1];
            end
        end
    end

    assign readback_ready = queue_count != 4'd0 && tick - queue_stamp[queue_head] >= READBACK_AGE;
    assign readback_word = {1'b0, queue_unit[queue_head], queue_address[queue_head], 1'b0, queue_value[queue_head]};

    // Partition read timing
    always @(posedge clk) begin
        if (fill_valid[FILL_STAGES - 1]) begin
            assert (chp_rvalid[fill_carrier[FILL_STAGES - 1]]);
        end
    end

endmodule
