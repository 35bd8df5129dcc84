// Henfield-DPP core

module dpp_core #(
    parameter int POLES = 5
) (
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

    logic        adc_clock;
    logic        host_clock;

    logic        core_rst_n;
    logic        adc_rst_n;
    logic        host_rst_n;
    logic        datapath_rst_n;
    logic        frontend_rst_n;
    logic        link_rst_n;

    logic        frontend_reset;
    logic        datapath_reset;
    logic        link_reset;
    logic        reset_busy;

    logic        entry_write;
    logic [37:0] entry_write_data;
    logic [37:0] entry_data;
    logic        entry_empty;
    logic [3:0]  entry_level;
    logic        entry_read;

    logic        command_write;
    logic [29:0] command_write_data;
    logic        command_full;
    logic [29:0] command_data;
    logic        command_empty;
    logic        command_read;

    logic [7:0]  chan_en;
    logic        capture_enable;
    logic [13:0] cfg_reset_thr;
    logic [15:0] cfg_holdoff;
    logic [15:0] cfg_trig;
    logic [9:0]  cfg_step_thr;
    logic [14:0] cfg_shape;
    logic [3:0]  cfg_slope_shift;
    logic [7:0]  cfg_refit_min;
    logic        preset_write;
    logic [26:0] preset_value;
    logic [2:0]  slope_rd_channel;
    logic        slope_rd_enable;
    logic [15:0] slope_rd_data;

    logic        n_valid;
    logic [2:0]  n_channel;
    logic        s_valid;
    logic [2:0]  s_channel;
    logic [13:0] s_sample;
    logic        s_prime;
    logic        s_fresh;
    logic [26:0] timestamp;
    logic        evt_valid;
    logic [47:0] evt_data;

    logic        frame_error_a;
    logic        frame_error_b;
    logic        missing_pair;
    logic        evt_write;
    logic        frame_count_a;
    logic        frame_count_b;
    logic        missing_count;
    logic        drop_event;
    logic        record_valid;
    logic [47:0] record_data;
    logic        record_ready;

    logic        read_available;
    logic        read_request;
    logic        read_valid;
    logic [47:0] read_data;
    logic [7:0]  link_data;

    // Test clock muxes
    dpp_clock_mux u_adc_clock_mux (
        .func_clk (clk_adc),
        .test_clk (clk_core),
        .test_mode(test_mode),
        .clk_out  (adc_clock)
    );

    dpp_clock_mux u_host_clock_mux (
        .func_clk (clk_host),
        .test_clk (clk_core),
        .test_mode(test_mode),
        .clk_out  (host_clock)
    );

    // Chip reset per domain
    dpp_reset_sync u_core_reset_sync (
        .clk      (clk_core),
        .rst_n    (rst_n),
        .request  (1'b0),
        .test_mode(test_mode),
        .rst_n_out(core_rst_n)
    );

    dpp_reset_sync u_adc_reset_sync (
        .clk      (adc_clock),
        .rst_n    (rst_n),
        .request  (1'b0),
        .test_mode(test_mode),
        .rst_n_out(adc_rst_n)
    );

    dpp_reset_sync u_host_reset_sync (
        .clk      (host_clock),
        .rst_n    (rst_n),
        .request  (1'b0),
        .test_mode(test_mode),
        .rst_n_out(host_rst_n)
    );

    // Domain resets. Each pulse of dpp_regs enters its synchronizer as data, so the domain
    // reset asserts and releases on its own clock's edges; only rst_n clears at once. In test
    // mode the synchronizers pass rst_n, so the pulses' scan flops can shift freely.
    dpp_reset_sync u_datapath_reset_sync (
        .clk      (clk_core),
        .rst_n    (rst_n),
        .request  (datapath_reset),
        .test_mode(test_mode),
        .rst_n_out(datapath_rst_n)
    );

    dpp_reset_sync u_frontend_reset_sync (
        .clk      (adc_clock),
        .rst_n    (rst_n),
        .request  (frontend_reset),
        .test_mode(test_mode),
        .rst_n_out(frontend_rst_n)
    );

    dpp_reset_sync u_link_reset_sync (
        .clk      (host_clock),
        .rst_n    (rst_n),
        .request  (link_reset),
        .test_mode(test_mode),
        .rst_n_out(link_rst_n)
    );

    // ADC capture and input FIFO
    dpp_adc_rx u_adc_rx (
        .clk            (adc_clock),
        .rst_n          (adc_rst_n),
        .frontend_rst_n (frontend_rst_n),
        .test_enable    (scan_en),
        .capture_request(capture_enable),
        .channel_request(chan_en),
        .adc_a_data     (adc_a_data),
        .adc_a_frame    (adc_a_frame),
        .adc_b_data     (adc_b_data),
        .adc_b_frame    (adc_b_frame),
        .entry_write    (entry_write),
        .entry_data     (entry_write_data)
    );

    dpp_cdc_fifo #(
        .WIDTH(38),
        .DEPTH(8),
        .LANES(2),
        .LANE_DATA(14)
    ) u_input_fifo (
        .write_clk   (adc_clock),
        .write_rst_n (adc_rst_n),
        .write_enable(entry_write),
        .write_data  (entry_write_data),
        .write_full  (),
        .read_clk    (clk_core),
        .read_rst_n  (core_rst_n),
        .read_enable (entry_read),
        .read_drain  (!datapath_rst_n),
        .read_data   (entry_data),
        .read_empty  (entry_empty),
        .read_level  (entry_level),
        .test_enable (scan_en)
    );

    // Sample issue and processing
    dpp_sequencer u_sequencer (
        .clk           (clk_core),
        .rst_n         (datapath_rst_n),
        .chan_en       (chan_en),
        .capture_enable(capture_enable),
        .test_enable   (scan_en),
        .entry_data    (entry_data),
        .entry_empty   (entry_empty),
        .entry_level   (entry_level),
        .entry_read    (entry_read),
        .n_valid       (n_valid),
        .n_channel     (n_channel),
        .s_valid       (s_valid),
        .s_channel     (s_channel),
        .s_sample      (s_sample),
        .s_prime       (s_prime),
        .s_fresh       (s_fresh),
        .frame_error_a (frame_error_a),
        .frame_error_b (frame_error_b),
        .missing_pair  (missing_pair)
    );

    dpp_timestamp u_timestamp (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .test_enable (scan_en),
        .sync_in     (sync),
        .preset_write(preset_write),
        .preset_value(preset_value),
        .count       (timestamp)
    );

    dpp_datapath #(
        .POLES(POLES)
    ) u_datapath (
        .clk             (clk_core),
        .rst_n           (datapath_rst_n),
        .scan_en         (scan_en),
        .s_valid         (s_valid),
        .s_channel       (s_channel),
        .s_sample        (s_sample),
        .s_prime         (s_prime),
        .s_fresh         (s_fresh),
        .s_timestamp     (timestamp),
        .n_valid         (n_valid),
        .n_channel       (n_channel),
        .cfg_reset_thr   (cfg_reset_thr),
        .cfg_holdoff     (cfg_holdoff),
        .cfg_trig        (cfg_trig),
        .cfg_step_thr    (cfg_step_thr),
        .cfg_shape       (cfg_shape),
        .cfg_slope_shift (cfg_slope_shift),
        .cfg_refit_min   (cfg_refit_min),
        .slope_rd_channel(slope_rd_channel),
        .slope_rd_enable (slope_rd_enable),
        .slope_rd_data   (slope_rd_data),
        .evt_valid       (evt_valid),
        .evt_data        (evt_data)
    );

    // The datapath reset clears the datapath's outputs through its reset tree, more than a
    // cycle after the synchronizer's edge at the slow corner. The pulse, a short path that
    // rises two edges ahead of that edge and stays high for 30 edges after it, keeps the event
    // FIFO's writer and the status counters from taking them (the reset path exceptions).
    assign evt_write     = evt_valid && !datapath_reset;
    assign frame_count_a = frame_error_a && !datapath_reset;
    assign frame_count_b = frame_error_b && !datapath_reset;
    assign missing_count = missing_pair && !datapath_reset;

    // The reset path check gives the clear two cycles into the event FIFO's writer on the
    // strength of these: the masks hold while the pulse lasts, and the pulse is high at the 30
    // edges after the synchronizer asserts the datapath reset.
    datapath_reset_mask: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1)
        datapath_reset |-> !evt_write && !frame_count_a && !frame_count_b && !missing_count);
    datapath_reset_hold: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1)
        $fell(datapath_rst_n) |-> datapath_reset [*30]);

    // Commands and registers
    dpp_cmd_rx u_cmd_rx (
        .clk          (host_clock),
        .rst_n        (host_rst_n),
        .test_enable  (scan_en),
        .host_cmd     (host_cmd),
        .reset_busy   (reset_busy),
        .command_write(command_write),
        .command_data (command_write_data),
        .command_full (command_full)
    );

    dpp_cdc_fifo #(
        .WIDTH(30),
        .DEPTH(4)
    ) u_command_fifo (
        .write_clk   (host_clock),
        .write_rst_n (host_rst_n),
        .write_enable(command_write),
        .write_data  (command_write_data),
        .write_full  (command_full),
        .read_clk    (clk_core),
        .read_rst_n  (core_rst_n),
        .read_enable (command_read),
        .read_drain  (1'b0),
        .read_data   (command_data),
        .read_empty  (command_empty),
        .read_level  (),
        .test_enable (scan_en)
    );

    dpp_regs #(
        .POLES(POLES)
    ) u_regs (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .test_enable     (scan_en),
        .command_data    (command_data),
        .command_empty   (command_empty),
        .command_read    (command_read),
        .chan_en         (chan_en),
        .capture_enable  (capture_enable),
        .cfg_reset_thr   (cfg_reset_thr),
        .cfg_holdoff     (cfg_holdoff),
        .cfg_trig        (cfg_trig),
        .cfg_step_thr    (cfg_step_thr),
        .cfg_shape       (cfg_shape),
        .cfg_slope_shift (cfg_slope_shift),
        .cfg_refit_min   (cfg_refit_min),
        .preset_write    (preset_write),
        .preset_value    (preset_value),
        .drop_event      (drop_event),
        .frame_error_a   (frame_count_a),
        .frame_error_b   (frame_count_b),
        .missing_pair    (missing_count),
        .slope_rd_channel(slope_rd_channel),
        .slope_rd_enable (slope_rd_enable),
        .slope_rd_data   (slope_rd_data),
        .frontend_reset  (frontend_reset),
        .datapath_reset  (datapath_reset),
        .link_reset      (link_reset),
        .reset_busy      (reset_busy),
        .record_valid    (record_valid),
        .record_data     (record_data),
        .record_ready    (record_ready)
    );

    // Event FIFO and host link
    dpp_event_fifo u_event_fifo (
        .write_clk     (clk_core),
        .write_rst_n   (core_rst_n),
        .event_valid   (evt_write),
        .event_data    (evt_data),
        .record_valid  (record_valid),
        .record_data   (record_data),
        .record_ready  (record_ready),
        .drop_event    (drop_event),
        .read_clk      (host_clock),
        .read_rst_n    (host_rst_n),
        .link_rst_n    (link_rst_n),
        .read_request  (read_request),
        .read_available(read_available),
        .read_valid    (read_valid),
        .read_data     (read_data),
        .test_enable   (scan_en)
    );

    dpp_host_tx u_host_tx (
        .clk           (host_clock),
        .rst_n         (link_rst_n),
        .test_enable   (scan_en),
        .read_available(read_available),
        .read_request  (read_request),
        .read_valid    (read_valid),
        .read_data     (read_data),
        .evt_ready     (host_evt_ready),
        .evt_data      (link_data),
        .evt_valid     (host_evt_valid)
    );

    // Scan outputs share the event data pins; the scan inputs are tied off here and
    // connected to the chain ends when the chains are stitched.
    for (genvar i = 0; i < 8; i++) begin : gen_scan_out
        dpp_scan_out u_scan_out (
            .data     (link_data[i]),
            .scan_data(1'b0),
            .test_mode(test_mode),
            .pad_data (host_evt_data[i])
        );
    end

endmodule
