// Retimer
//
// Four FIFOs of 128 entries, carriers 0 and 1 in macro 0 and carriers 2 and 3 in
// macro 1, hold each soft symbol with its release cycle, which is the value of
// the cycle counter two cycles before the word is seen at out_. Each carrier's
// head is fetched into a register ahead of time and leaves when the counter
// reaches it. Despreader writes take the macro port first, and head fetches use
// the free cycles.

module ceq_retimer (
    input  logic            clk,
    input  logic            rst_n,

    input  logic [3:0]      carrier_stop,
    input  logic            write_valid,
    input  logic [1:0]      write_carrier,
    input  logic [15:0]     write_release,
    input  logic [31:0]     write_word,

    output logic [15:0]     now,
    output logic            release_valid,
    output logic [31:0]     release_word,

    input  logic            bist_en,
    input  logic            bist_men,
    input  logic            bist_wen,
    input  logic            bist_ren,
    input  logic [7:0]      bist_addr,
    input  logic [63:0]     bist_din,
    output logic [1:0][63:0] read_data
);

    logic [3:0][6:0]  write_pointer;
    logic [3:0][6:0]  read_pointer;
    logic [3:0][7:0]  stored;
    logic [3:0]       fetching;
    logic [3:0]       head_valid;
    logic [3:0][15:0] head_release;
    logic [3:0][31:0] head_word;

    // Cycle counter shared with the descrambler's release stamps
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            now <= 16'd0;
        end else begin
            now <= now + 16'd1;
        end
    end

    // Port use of each macro
    logic [3:0]       writing;
    logic [3:0]       need;
    logic [3:0]       fetch;
    logic [1:0]       macro_write;
    logic [1:0]       macro_fetch;
    logic [1:0][7:0]  macro_addr;
    logic [1:0][63:0] macro_dout;

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            writing[c] = write_valid && write_carrier == 2'(c) && !carrier_stop[c];
            need[c] = !head_valid[c] && !fetching[c] && stored[c] != 8'd0 && !carrier_stop[c];
        end
        for (int m = 0; m < 2; m++) begin
            macro_write[m] = writing[2 * m] || writing[2 * m + 1];
            fetch[2 * m] = !macro_write[m] && need[2 * m];
            fetch[2 * m + 1] = !macro_write[m] && !need[2 * m] && need[2 * m + 1];
            macro_fetch[m] = fetch[2 * m] || fetch[2 * m + 1];
            if (macro_write[m]) begin
                macro_addr[m] = {write_carrier[0], write_pointer[write_carrier]};
            end else if (fetch[2 * m + 1]) begin
                macro_addr[m] = {1'b1, read_pointer[2 * m + 1]};
            end else begin
                macro_addr[m] = {1'b0, read_pointer[2 * m]};
            end
        end
    end

    for (genvar m = 0; m < 2; m++) begin : gen_macro
        ceq_sram_256x64 u_sram (
            .clk       (clk),
            .men       (macro_write[m] || macro_fetch[m]),
            .wen       (macro_write[m]),
            .ren       (macro_fetch[m]),
            .addr      (macro_addr[m]),
            .din       ({16'd0, write_release, write_word}),
            .dout      (macro_dout[m]),
            .bist_en   (bist_en),
            .bist_men  (bist_men),
            .bist_wen  (bist_wen),
            .bist_ren  (bist_ren),
            .bist_addr (bist_addr),
            .bist_din  (bist_din)
        );
    end

    // Macro outputs are registered before any logic
    always_ff @(posedge clk) begin
        read_data <= macro_dout;
    end

    // Fetches in flight
    logic [3:0] issued;
    logic [3:0] landing;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued <= 4'd0;
            landing <= 4'd0;
        end else begin
            issued <= fetch;
            landing <= issued & ~carrier_stop;
        end
    end

    // Queue pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            stored <= '0;
            fetching <= 4'd0;
        end else begin
            for (int c = 0; c < 4; c++) begin
                if (carrier_stop[c]) begin
                    write_pointer[c] <= 7'd0;
                    read_pointer[c] <= 7'd0;
                    stored[c] <= 8'd0;
                    fetching[c] <= 1'b0;
                end else begin
                    if (writing[c]) begin
                        write_pointer[c] <= write_pointer[c] + 7'd1;
                    end
                    if (fetch[c]) begin
                        read_pointer[c] <= read_pointer[c] + 7'd1;
                        fetching[c] <= 1'b1;
                    end else if (landing[c]) begin
                        fetching[c] <= 1'b0;
                    end
                    stored[c] <= stored[c] + 8'(writing[c]) - 8'(fetch[c]);
                end
            end
        end
    end

    // Heads and release
    logic [3:0]       due;
    logic [3:0][15:0] fetched_release;
    logic [3:0][31:0] fetched_word;

    for (genvar c = 0; c < 4; c++) begin : gen_fetched
        assign fetched_release[c] = read_data[c / 2][47:32];
        assign fetched_word[c] = read_data[c / 2][31:0];
    end

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            due[c] = head_valid[c] && head_release[c] == now && !carrier_stop[c];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 4'd0;
            head_release <= '0;
            head_word <= '0;
            release_valid <= 1'b0;
            release_word <= 32'd0;
        end else begin
            for (int c = 0; c < 4; c++) begin
                if (carrier_stop[c] || due[c]) begin
                    head_valid[c] <= 1'b0;
                end else if (landing[c] && !carrier_stop[c]) begin
                    head_valid[c] <= 1'b1;
                    head_release[c] <= fetched_release[c];
                    head_word[c] <= fetched_word[c];
                end
            end

            // Running carriers never share a release cycle.
            release_valid <= due != 4'd0;
            release_word <= 32'd0;
            for (int c = 0; c < 4; c++) begin
                if (due[c]) begin
                    release_word <= head_word[c];
                end
            end
        end
    end

endmodule
