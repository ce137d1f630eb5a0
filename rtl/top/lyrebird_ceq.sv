// Lyrebird-CEQ top level

module lyrebird_ceq (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        in_valid,
    input  logic [1:0]  in_carrier,
    input  logic        in_config,
    input  logic [31:0] in_data,

    output logic        out_valid,
    output logic        out_config,
    output logic [31:0] out_data,

    input  logic        tck,
    input  logic        trst_n,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    // Release delay, counted from the cycle a chip reaches the top to the cycle
    // in which the retimer pops its symbol. A sample reaches the partition port
    // register 3 cycles after acceptance (in_, band and smp_ registers), the
    // partition returns chip n 96 (n + 440) + 48 cycles later, and the pop leads
    // out_ by 2 cycles (release and out_ registers).
    localparam int SYMBOL_LATENCY = 49152;
    localparam int INPUT_LATENCY = 3;
    localparam int EQUALIZER_LATENCY = 96 * 440 + 48;
    localparam int OUTPUT_LATENCY = 2;
    localparam logic [15:0] RELEASE_DELAY = 16'(SYMBOL_LATENCY - INPUT_LATENCY - EQUALIZER_LATENCY - OUTPUT_LATENCY);

    logic core_rst_n;

    ceq_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_rst_n)
    );

    // Scan chains are stitched after synthesis
    logic [3:0][15:0] carrier_scan_out;
    logic             unused_scan;

    assign scan_out = 16'd0;
    assign unused_scan = ^{scan_in, carrier_scan_out};

    // Input stage
    logic        packet_valid;
    logic [31:0] packet_data;
    logic [3:0]  smp_valid;
    logic [3:0]  smp_start;
    logic [3:0]  smp_stop;
    logic [9:0]  smp_chip;
    logic [31:0] smp_data;
    logic [3:0]  running;
    logic [2:0]  refused_count;
    logic [3:0]  clash_found;
    logic        mbist_start;
    logic        mbist_busy;

    ceq_input_stage u_input_stage (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .in_valid      (in_valid),
        .in_carrier    (in_carrier),
        .in_config     (in_config),
        .in_data       (in_data),
        .mbist_start   (mbist_start),
        .mbist_busy    (mbist_busy),
        .packet_valid  (packet_valid),
        .packet_data   (packet_data),
        .smp_valid     (smp_valid),
        .smp_start     (smp_start),
        .smp_stop      (smp_stop),
        .smp_chip      (smp_chip),
        .smp_data      (smp_data),
        .running       (running),
        .refused_count (refused_count),
        .clash_found   (clash_found)
    );

    // Packet handler
    logic [3:0]            cfg_valid;
    logic                  cfg_write;
    logic [6:0]            cfg_addr;
    logic [19:0]           cfg_wdata;
    logic [3:0]            chp_rvalid;
    logic [3:0][19:0]      chp_rdata;
    logic [3:0][15:0]      pn_i;
    logic [3:0][15:0]      pn_q;
    logic [3:0][4:0]       mac_count;
    logic [3:0][15:0][6:0] mac_index;
    logic                  readback_pop;
    logic                  readback_ready;
    logic [31:0]           readback_word;

    ceq_packet_handler u_packet_handler (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .packet_valid   (packet_valid),
        .packet_data    (packet_data),
        .running        (running),
        .refused_count  (refused_count),
        .clash_found    (clash_found),
        .cfg_valid      (cfg_valid),
        .cfg_write      (cfg_write),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .chp_rvalid     (chp_rvalid),
        .chp_rdata      (chp_rdata),
        .pn_i           (pn_i),
        .pn_q           (pn_q),
        .mac_count      (mac_count),
        .mac_index      (mac_index),
        .readback_pop   (readback_pop),
        .readback_ready (readback_ready),
        .readback_word  (readback_word)
    );

    // Carrier partitions
    logic [3:0]       chp_valid;
    logic [3:0][31:0] chp_data;
    logic [3:0]       bist_en;
    logic             bist_clear;
    logic             bist_write;
    logic             bist_read;
    logic [8:0]       bist_addr;
    logic             bist_data;
    logic [3:0][3:0]  bist_fail;

    ceq_carrier u_carrier0 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (16'd0),
        .scan_out   (carrier_scan_out[0]),
        .smp_valid  (smp_valid[0]),
        .smp_start  (smp_start[0]),
        .smp_stop   (smp_stop[0]),
        .smp_chip   (smp_chip),
        .smp_data   (smp_data),
        .cfg_valid  (cfg_valid[0]),
        .cfg_write  (cfg_write),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .chp_valid  (chp_valid[0]),
        .chp_data   (chp_data[0]),
        .chp_rvalid (chp_rvalid[0]),
        .chp_rdata  (chp_rdata[0]),
        .bist_en    (bist_en[0]),
        .bist_clear (bist_clear),
        .bist_write (bist_write),
        .bist_read  (bist_read),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_fail  (bist_fail[0])
    );

    ceq_carrier u_carrier1 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (16'd0),
        .scan_out   (carrier_scan_out[1]),
        .smp_valid  (smp_valid[1]),
        .smp_start  (smp_start[1]),
        .smp_stop   (smp_stop[1]),
        .smp_chip   (smp_chip),
        .smp_data   (smp_data),
        .cfg_valid  (cfg_valid[1]),
        .cfg_write  (cfg_write),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .chp_valid  (chp_valid[1]),
        .chp_data   (chp_data[1]),
        .chp_rvalid (chp_rvalid[1]),
        .chp_rdata  (chp_rdata[1]),
        .bist_en    (bist_en[1]),
        .bist_clear (bist_clear),
        .bist_write (bist_write),
        .bist_read  (bist_read),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_fail  (bist_fail[1])
    );

    ceq_carrier u_carrier2 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (16'd0),
        .scan_out   (carrier_scan_out[2]),
        .smp_valid  (smp_valid[2]),
        .smp_start  (smp_start[2]),
        .smp_stop   (smp_stop[2]),
        .smp_chip   (smp_chip),
        .smp_data   (smp_data),
        .cfg_valid  (cfg_valid[2]),
        .cfg_write  (cfg_write),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .chp_valid  (chp_valid[2]),
        .chp_data   (chp_data[2]),
        .chp_rvalid (chp_rvalid[2]),
        .chp_rdata  (chp_rdata[2]),
        .bist_en    (bist_en[2]),
        .bist_clear (bist_clear),
        .bist_write (bist_write),
        .bist_read  (bist_read),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_fail  (bist_fail[2])
    );

    ceq_carrier u_carrier3 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (16'd0),
        .scan_out   (carrier_scan_out[3]),
        .smp_valid  (smp_valid[3]),
        .smp_start  (smp_start[3]),
        .smp_stop   (smp_stop[3]),
        .smp_chip   (smp_chip),
        .smp_data   (smp_data),
        .cfg_valid  (cfg_valid[3]),
        .cfg_write  (cfg_write),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .chp_valid  (chp_valid[3]),
        .chp_data   (chp_data[3]),
        .chp_rvalid (chp_rvalid[3]),
        .chp_rdata  (chp_rdata[3]),
        .bist_en    (bist_en[3]),
        .bist_clear (bist_clear),
        .bist_write (bist_write),
        .bist_read  (bist_read),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_fail  (bist_fail[3])
    );

    // Descrambler
    logic [3:0]       chip_valid;
    logic [3:0][17:0] chip_real;
    logic [3:0][17:0] chip_imag;
    logic [3:0]       chip_mac;
    logic [3:0][6:0]  chip_position;
    logic [3:0]       chip_first;
    logic [3:0]       chip_last;
    logic [3:0][15:0] symbol_release;
    logic [15:0]      now;

    ceq_descrambler #(
        .RELEASE_DELAY (RELEASE_DELAY)
    ) u_descrambler (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .anchor         (smp_valid & smp_start),
        .anchor_chip    (smp_chip),
        .carrier_stop   (smp_stop),
        .pn_i           (pn_i),
        .pn_q           (pn_q),
        .now            (now),
        .chp_valid      (chp_valid),
        .chp_data       (chp_data),
        .chip_valid     (chip_valid),
        .chip_real      (chip_real),
        .chip_imag      (chip_imag),
        .chip_mac       (chip_mac),
        .chip_position  (chip_position),
        .chip_first     (chip_first),
        .chip_last      (chip_last),
        .symbol_release (symbol_release)
    );

    // Despreader
    logic        write_valid;
    logic [1:0]  write_carrier;
    logic [15:0] write_release;
    logic [31:0] write_word;

    ceq_despreader u_despreader (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .carrier_stop   (smp_stop),
        .chip_valid     (chip_valid),
        .chip_real      (chip_real),
        .chip_imag      (chip_imag),
        .chip_mac       (chip_mac),
        .chip_position  (chip_position),
        .chip_first     (chip_first),
        .chip_last      (chip_last),
        .symbol_release (symbol_release),
        .mac_count      (mac_count),
        .mac_index      (mac_index),
        .write_valid    (write_valid),
        .write_carrier  (write_carrier),
        .write_release  (write_release),
        .write_word     (write_word)
    );

    // Retimer and its MBIST collar
    logic             release_valid;
    logic [31:0]      release_word;
    logic             collar_en;
    logic [1:0]       collar_fail;
    logic             sram_bist_en;
    logic             sram_bist_men;
    logic             sram_bist_wen;
    logic             sram_bist_ren;
    logic [7:0]       sram_bist_addr;
    logic [63:0]      sram_bist_din;
    logic [1:0][63:0] retimer_read_data;

    ceq_retimer u_retimer (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .carrier_stop  (smp_stop),
        .write_valid   (write_valid),
        .write_carrier (write_carrier),
        .write_release (write_release),
        .write_word    (write_word),
        .now           (now),
        .release_valid (release_valid),
        .release_word  (release_word),
        .bist_en       (sram_bist_en),
        .bist_men      (sram_bist_men),
        .bist_wen      (sram_bist_wen),
        .bist_ren      (sram_bist_ren),
        .bist_addr     (sram_bist_addr),
        .bist_din      (sram_bist_din),
        .read_data     (retimer_read_data)
    );

    ceq_retimer_collar u_retimer_collar (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .enable         (collar_en),
        .clear          (bist_clear),
        .write          (bist_write),
        .read           (bist_read),
        .address        (bist_addr),
        .data           (bist_data),
        .read_data      (retimer_read_data),
        .sram_bist_en   (sram_bist_en),
        .sram_bist_men  (sram_bist_men),
        .sram_bist_wen  (sram_bist_wen),
        .sram_bist_ren  (sram_bist_ren),
        .sram_bist_addr (sram_bist_addr),
        .sram_bist_din  (sram_bist_din),
        .fail           (collar_fail)
    );

    // Output stage
    ceq_output_stage u_output_stage (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .release_valid  (release_valid),
        .release_word   (release_word),
        .readback_ready (readback_ready),
        .readback_word  (readback_word),
        .readback_pop   (readback_pop),
        .out_valid      (out_valid),
        .out_config     (out_config),
        .out_data       (out_data)
    );

    // MBIST controller and TAP
    logic        run_bit;
    logic        status_request;
    logic        status_ack;
    logic [25:0] status_hold;

    ceq_mbist_controller u_mbist_controller (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .run_bit        (run_bit),
        .mbist_start    (mbist_start),
        .mbist_busy     (mbist_busy),
        .bist_en        (bist_en),
        .collar_en      (collar_en),
        .bist_clear     (bist_clear),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data),
        .bist_fail      (bist_fail),
        .collar_fail    (collar_fail),
        .status_request (status_request),
        .status_ack     (status_ack),
        .status_hold    (status_hold)
    );

    ceq_tap u_tap (
        .tck            (tck),
        .trst_n         (trst_n),
        .tms            (tms),
        .tdi            (tdi),
        .tdo            (tdo),
        .run_bit        (run_bit),
        .status_request (status_request),
        .status_ack     (status_ack),
        .status_hold    (status_hold)
    );

endmodule
