// Walsh despreader
//
// One engine serves the four carriers. Each carrier has a ring of 16 accumulators,
// one per Walsh code of the data symbol in progress or one per MAC slot of the
// half-slot, and for every chip the engine walks once round that ring, adding +v
// or -v to each accumulator. So the Walsh transform of a symbol builds up over
// its 16 chips, and no chips are buffered. On the last chip the sums are rounded
// and written to the retimer, one per cycle and in release order.

module ceq_despreader (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    input  logic [3:0]            carrier_stop,
    input  logic [3:0]            chip_valid,
    input  logic [3:0][17:0]      chip_real,
    input  logic [3:0][17:0]      chip_imag,
    input  logic [3:0]            chip_mac,
    input  logic [3:0][6:0]       chip_position,
    input  logic [3:0]            chip_first,
    input  logic [3:0]            chip_last,
    input  logic [3:0][15:0]      symbol_release,
    input  logic [3:0][4:0]       mac_count,
    input  logic [3:0][15:0][6:0] mac_index,

    output logic                  write_valid,
    output logic [1:0]            write_carrier,
    output logic [15:0]           write_release,
    output logic [31:0]           write_word
);

    localparam logic [15:0] CHIP_CYCLES = 16'd96;

    // A ring entry holds I in [21:0] and Q in [43:22] for a data symbol. For a
    // MAC slot [24:0] is the sum, [32] the slot enable and [31:25] its MAC index.
    localparam int ENTRY_BITS = 44;

    function automatic logic [11:0] round_saturate(input logic signed [24:0] sum, input logic mac);
        logic signed [25:0] rounded;
        rounded = mac ? (26'(sum) + 26'sd16) >>> 5 : (26'(sum) + 26'sd8) >>> 4;
        if (rounded > 26'sd2047) begin
            return 12'h7FF;
        end
        if (rounded < -26'sd2048) begin
            return 12'h800;
        end
        return rounded[11:0];
    endfunction

    logic [3:0]                  pending;
    logic                        busy;
    logic [1:0]                  carrier;
    logic [3:0]                  slot;
    logic signed [17:0]          value_real;
    logic signed [17:0]          value_imag;
    logic                        mac;
    logic                        first;
    logic                        last;
    logic [6:0]                  position;
    logic [15:0]                 release_cycle;
    logic [6:0]                  look_index;
    logic                        look_enable;
    logic                        look_sign;

    logic [3:0]                  ring_shift;
    logic [3:0][ENTRY_BITS-1:0]  ring_tail;
    logic [3:0][7:0]             ring_fields;
    logic [3:0][7:0]             ring_next;
    logic [ENTRY_BITS-1:0]       ring_input;

    // Carrier selection
    logic [3:0] ready;
    logic       selecting;
    logic [1:0] chosen;
    logic       aborting;
    logic       stepping;

    assign ready = pending & ~carrier_stop;
    assign aborting = busy && carrier_stop[carrier];
    assign stepping = busy && !aborting;
    assign selecting = ready != 4'd0 && (!busy || aborting || slot == 4'd15);

    always_comb begin
        chosen = 2'd0;
        for (int c = 3; c >= 0; c--) begin
            if (ready[c]) begin
                chosen = 2'(c);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 4'd0;
        end else begin
            for (int c = 0; c < 4; c++) begin
                if (carrier_stop[c] || (selecting && chosen == 2'(c))) begin
                    pending[c] <= 1'b0;
                end else if (chip_valid[c]) begin
                    pending[c] <= 1'b1;
                end
            end
        end
    end

    // Look-ahead for the next ring entry
    logic [1:0]            look_carrier;
    logic [3:0]            look_slot;
    logic [7:0]            look_fields;
    logic                  look_mac;
    logic                  look_first;
    logic [6:0]            look_position;
    logic [15:0][6:0]      look_table;
    logic [6:0]            table_index;
    logic [6:0]            next_index;
    logic                  next_enable;
    logic                  next_sign;
    logic [4:0]            held_count;
    logic [4:0]            look_count;

    assign look_carrier = selecting ? chosen : carrier;
    assign look_slot = selecting ? 4'd0 : slot + 4'd1;
    assign look_fields = selecting ? ring_fields[chosen] : ring_next[carrier];
    assign look_mac = selecting ? chip_mac[chosen] : mac;
    assign look_first = selecting ? chip_first[chosen] : first;
    assign look_position = selecting ? chip_position[chosen] : position;
    assign look_table = mac_index[look_carrier];
    assign table_index = look_table[look_slot];

    // A half-slot's slot enables follow one MAC_COUNT value: the one read
    // with slot 0 of its first MAC chip, held for the other 15 slots
    assign look_count = selecting ? mac_count[chosen] : held_count;

    always_comb begin
        if (look_mac && look_first) begin
            next_index = table_index;
            next_enable = 5'(look_slot) < look_count;
        end else begin
            next_index = look_fields[6:0];
            next_enable = look_fields[7];
        end

        if (!look_mac) begin
            next_sign = ^(look_slot & look_position[3:0]);
        end else begin
            // MAC index i is covered by W128 of floor(i / 2) (IS-856, forward
            // MAC channel): on I for even i and on Q for odd i
            next_sign = !look_first && ^(next_index[6:1] & look_position[5:0]);
        end
    end

    // Engine
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            carrier <= 2'd0;
            slot <= 4'd0;
            value_real <= '0;
            value_imag <= '0;
            mac <= 1'b0;
            first <= 1'b0;
            last <= 1'b0;
            position <= 7'd0;
            release_cycle <= 16'd0;
            look_index <= 7'd0;
            look_enable <= 1'b0;
            look_sign <= 1'b0;
            held_count <= 5'd0;
        end else begin
            if (selecting) begin
                held_count <= mac_count[chosen];
                busy <= 1'b1;
                carrier <= chosen;
                slot <= 4'd0;
                value_real <= signed'(chip_real[chosen]);
                value_imag <= signed'(chip_imag[chosen]);
                mac <= chip_mac[chosen];
                first <= chip_first[chosen];
                last <= chip_last[chosen];
                position <= chip_position[chosen];
                release_cycle <= symbol_release[chosen];
            end else if (aborting || (busy && slot == 4'd15)) begin
                busy <= 1'b0;
            end else if (busy) begin
                slot <= slot + 4'd1;
                release_cycle <= release_cycle + CHIP_CYCLES;
            end
            if (selecting || busy) begin
                look_index <= next_index;
                look_enable <= next_enable;
                look_sign <= next_sign;
            end
        end
    end

    // New value of the entry leaving the ring tail
    logic [ENTRY_BITS-1:0] tail;
    logic signed [24:0]    base_real;
    logic signed [21:0]    base_imag;
    logic signed [17:0]    part;
    logic signed [24:0]    sum_real;
    logic signed [21:0]    sum_imag;

    assign tail = ring_tail[carrier];
    assign base_real = first ? 25'sd0 : mac ? signed'(tail[24:0]) : 25'(signed'(tail[21:0]));
    assign base_imag = first ? 22'sd0 : signed'(tail[43:22]);
    assign part = (mac && look_index[0]) ? value_imag : value_real;
    assign sum_real = look_sign ? base_real - 25'(part) : base_real + 25'(part);
    assign sum_imag = look_sign ? base_imag - 22'(value_imag) : base_imag + 22'(value_imag);
    assign ring_input = mac ? {11'd0, look_enable, look_index, sum_real} : {sum_imag, sum_real[21:0]};

    // Accumulator rings, each on its own gated clock
    for (genvar c = 0; c < 4; c++) begin : gen_ring
        logic                  gated_clk;
        logic [ENTRY_BITS-1:0] entry [16];

        assign ring_shift[c] = busy && carrier == 2'(c);

        ceq_clock_gate u_gate (
            .clk         (clk),
            .enable      (ring_shift[c]),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            entry[0] <= ring_input;
            for (int i = 1; i < 16; i++) begin
                entry[i] <= entry[i - 1];
            end
        end

        assign ring_tail[c] = entry[15];
        assign ring_fields[c] = entry[15][32:25];
        assign ring_next[c] = entry[14][32:25];
    end

    // Sums of the last chip, then rounded words
    logic               result_valid;
    logic [1:0]         result_carrier;
    logic               result_mac;
    logic [3:0]         result_slot;
    logic [15:0]        result_release;
    logic signed [24:0] result_real;
    logic signed [24:0] result_imag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            result_carrier <= 2'd0;
            result_mac <= 1'b0;
            result_slot <= 4'd0;
            result_release <= 16'd0;
            result_real <= '0;
            result_imag <= '0;
            write_valid <= 1'b0;
            write_carrier <= 2'd0;
            write_release <= 16'd0;
            write_word <= 32'd0;
        end else begin
            result_valid <= stepping && last && (!mac || look_enable);
            if (stepping && last) begin
                result_carrier <= carrier;
                result_mac <= mac;
                result_slot <= slot;
                result_release <= release_cycle;
                result_real <= sum_real;
                result_imag <= 25'(sum_imag);
            end

            write_valid <= result_valid && !carrier_stop[result_carrier];
            if (result_valid) begin
                write_carrier <= result_carrier;
                write_release <= result_release;
                write_word <= {result_carrier, result_mac, 1'b0, result_slot,
                               result_mac ? 12'd0 : round_saturate(result_imag, 1'b0),
                               round_saturate(result_real, result_mac)};
            end
        end
    end

endmodule
