// Henfield-DPP chip

module dpp_chip (
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic        sync,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        clk_adc,
    input  logic [13:0] adc_a_data,
    input  logic        adc_a_frame,
    input  logic [13:0] adc_b_data,
    input  logic        adc_b_frame,
    input  logic        clk_host,
    input  logic [4:0]  host_cmd,
    input  logic        host_evt_ready,
    output logic [7:0]  host_evt_data,
    output logic        host_evt_valid
);

    logic        core_clk_core;
    logic        core_rst_n;
    logic        core_sync;
    logic        core_test_mode;
    logic        core_scan_en;
    logic        core_clk_adc;
    logic [13:0] core_adc_a_data;
    logic        core_adc_a_frame;
    logic [13:0] core_adc_b_data;
    logic        core_adc_b_frame;
    logic        core_clk_host;
    logic [4:0]  core_host_cmd;
    logic        core_host_evt_ready;
    logic [7:0]  core_host_evt_data;
    logic        core_host_evt_valid;

    // North input pads
    sg13g2_IOPadIn u_pad_clk_core  (.pad(clk_core),  .p2c(core_clk_core));
    sg13g2_IOPadIn u_pad_rst_n     (.pad(rst_n),     .p2c(core_rst_n));
    sg13g2_IOPadIn u_pad_sync      (.pad(sync),      .p2c(core_sync));
    sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
    sg13g2_IOPadIn u_pad_scan_en   (.pad(scan_en),   .p2c(core_scan_en));

    // West input pads, bus A
    sg13g2_IOPadIn u_pad_clk_adc     (.pad(clk_adc),     .p2c(core_clk_adc));
    sg13g2_IOPadIn u_pad_adc_a_frame (.pad(adc_a_frame), .p2c(core_adc_a_frame));

    for (genvar i = 0; i < 14; i++) begin : gen_adc_a
        sg13g2_IOPadIn u_pad (.pad(adc_a_data[i]), .p2c(core_adc_a_data[i]));
    end

    // South input pads, bus B
    sg13g2_IOPadIn u_pad_adc_b_frame (.pad(adc_b_frame), .p2c(core_adc_b_frame));

    for (genvar i = 0; i < 14; i++) begin : gen_adc_b
        sg13g2_IOPadIn u_pad (.pad(adc_b_data[i]), .p2c(core_adc_b_data[i]));
    end

    // East pads, host link
    sg13g2_IOPadIn u_pad_clk_host       (.pad(clk_host),       .p2c(core_clk_host));
    sg13g2_IOPadIn u_pad_host_evt_ready (.pad(host_evt_ready), .p2c(core_host_evt_ready));

    for (genvar i = 0; i < 5; i++) begin : gen_host_cmd
        sg13g2_IOPadIn u_pad (.pad(host_cmd[i]), .p2c(core_host_cmd[i]));
    end

    for (genvar i = 0; i < 8; i++) begin : gen_host_evt_data
        sg13g2_IOPadOut30mA u_pad (.pad(host_evt_data[i]), .c2p(core_host_evt_data[i]));
    end

    sg13g2_IOPadOut30mA u_pad_host_evt_valid (.pad(host_evt_valid), .c2p(core_host_evt_valid));

    // Core supply pads, five of each
    for (genvar i = 0; i < 5; i++) begin : gen_core_supply
        (* keep *) sg13g2_IOPadVdd u_vdd ();
        (* keep *) sg13g2_IOPadVss u_vss ();
    end

    // I/O supply pads, nine of each
    for (genvar i = 0; i < 9; i++) begin : gen_io_supply
        (* keep *) sg13g2_IOPadIOVdd u_iovdd ();
        (* keep *) sg13g2_IOPadIOVss u_iovss ();
    end

    dpp_core u_core (
        .clk_core      (core_clk_core),
        .rst_n         (core_rst_n),
        .sync          (core_sync),
        .test_mode     (core_test_mode),
        .scan_en       (core_scan_en),
        .clk_adc       (core_clk_adc),
        .adc_a_data    (core_adc_a_data),
        .adc_a_frame   (core_adc_a_frame),
        .adc_b_data    (core_adc_b_data),
        .adc_b_frame   (core_adc_b_frame),
        .clk_host      (core_clk_host),
        .host_cmd      (core_host_cmd),
        .host_evt_ready(core_host_evt_ready),
        .host_evt_data (core_host_evt_data),
        .host_evt_valid(core_host_evt_valid)
    );

endmodule
