// Ring writer: sorts the samples of each 96-cycle window into the on-time and
// half-late sample, counts late, missing and extra samples, and packs the two
// samples of each antenna into the ring word of the period, which the
// sequencer writes early in the next period.

module ceq_ring_writer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        anchor,
    input  logic        stop,
    input  logic        running,
    input  logic        sample_valid,
    input  logic [31:0] sample_data,
    input  logic [6:0]  phase,
    input  logic        period_odd,
    output logic [63:0] ring_word0,
    output logic [63:0] ring_word1,
    output logic        late,
    output logic        extra,
    output logic [1:0]  missing
);

    logic [1:0]  count;
    logic [1:0]  count_next;
    logic        take;
    logic        window_end;
    logic [31:0] on_time;
    logic [31:0] half_late;
    logic [31:0] on_time_next;
    logic [31:0] half_late_next;

    assign take = running && !stop && sample_valid;
    assign window_end = running && !stop && (phase == 7'd95);
    assign count_next = (take && count != 2'd3) ? count + 2'd1 : count;
    assign on_time_next = (take && count == 2'd0) ? sample_data : on_time;
    assign half_late_next = (take && count == 2'd1) ? sample_data : half_late;

    // Window sorting
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
            on_time <= '0;
            half_late <= '0;
        end else if (anchor) begin
            count <= 2'd1;
            on_time <= sample_data;
            half_late <= '0;
        end else if (window_end) begin
            count <= '0;
            on_time <= '0;
            half_late <= '0;
        end else begin
            count <= count_next;
            on_time <= on_time_next;
            half_late <= half_late_next;
        end
    end

    // Counter events
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            late <= 1'b0;
            extra <= 1'b0;
            missing <= '0;
        end else begin
            late <= !anchor && take && count == 2'd0 && phase != 7'd0;
            extra <= !anchor && take && count[1];
            missing <= '0;
            if (!anchor && window_end) begin
                missing <= count_next[1] ? 2'd0 : 2'd2 - count_next;
            end
        end
    end

    // Ring words, sample h in bits [16 (h % 4) +: 16]
    always_ff @(posedge clk) begin
        if (!anchor && window_end) begin
            if (period_odd) begin
                ring_word0[63:32] <= {half_late_next[15:0], on_time_next[15:0]};
                ring_word1[63:32] <= {half_late_next[31:16], on_time_next[31:16]};
            end else begin
                ring_word0 <= {32'd0, half_late_next[15:0], on_time_next[15:0]};
                ring_word1 <= {32'd0, half_late_next[31:16], on_time_next[31:16]};
            end
        end
    end

endmodule
