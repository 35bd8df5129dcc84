// Pulse processing datapath

module dpp_datapath #(
    parameter int POLES = 5
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        s_valid,
    input  logic [2:0]  s_channel,
    input  logic [13:0] s_sample,
    input  logic        s_prime,
    input  logic        s_fresh,
    input  logic [26:0] s_timestamp,
    input  logic        n_valid,
    input  logic [2:0]  n_channel,
    input  logic [13:0] cfg_reset_thr,
    input  logic [15:0] cfg_holdoff,
    input  logic [15:0] cfg_trig,
    input  logic [9:0]  cfg_step_thr,
    input  logic [14:0] cfg_shape,
    input  logic [3:0]  cfg_slope_shift,
    input  logic [7:0]  cfg_refit_min,
    input  logic [2:0]  slope_rd_channel,
    input  logic        slope_rd_enable,
    output logic [15:0] slope_rd_data,
    output logic        evt_valid,
    output logic [47:0] evt_data
);

    localparam int SIDE_WIDTH = 29;

    // Difference stage
    logic               front_valid;
    logic [2:0]         front_channel;
    logic [13:0]        front_sample;
    logic signed [14:0] front_difference;
    logic               front_drop;
    logic               front_prime;
    logic               front_fresh;
    logic [26:0]        front_timestamp;

    // Blanking and slope stage
    logic               reset_sample;
    logic               blanked;
    logic               last_blanked;
    logic               slope_valid;
    logic [2:0]         slope_channel;
    logic signed [31:0] slope_residual;
    logic               slope_prime;
    logic               slope_blanked;
    logic               slope_step;
    logic [26:0]        slope_timestamp;

    // Refit handshake
    logic [7:0]         reader_busy;
    logic [7:0]         job_ready;
    logic [7:0][18:0]   job_sum;
    logic [7:0][7:0]    job_count;
    logic [7:0]         job_take;
    logic [7:0]         refit_cancel;

    // Shaper output
    logic                  last_valid;
    logic [2:0]            last_channel;
    logic                  shaped_valid;
    logic [2:0]            shaped_channel;
    logic                  shaped_prime;
    logic signed [31:0]    shaped_data;
    logic [SIDE_WIDTH-1:0] shaped_side;

    // Peak output
    logic               event_valid;
    logic [2:0]         event_channel;
    logic               event_pileup;
    logic [15:0]        event_energy;
    logic [26:0]        event_timestamp;

    dpp_differentiator u_differentiator (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .s_valid       (s_valid),
        .s_channel     (s_channel),
        .s_sample      (s_sample),
        .s_prime       (s_prime),
        .s_fresh       (s_fresh),
        .s_timestamp   (s_timestamp),
        .n_valid       (n_valid),
        .n_channel     (n_channel),
        .cfg_reset_thr (cfg_reset_thr),
        .out_valid     (front_valid),
        .out_channel   (front_channel),
        .out_sample    (front_sample),
        .out_difference(front_difference),
        .out_drop      (front_drop),
        .out_prime     (front_prime),
        .out_fresh     (front_fresh),
        .out_timestamp (front_timestamp)
    );

    dpp_reset_detector u_reset_detector (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .s_valid     (s_valid),
        .s_channel   (s_channel),
        .n_valid     (n_valid),
        .in_valid    (front_valid),
        .in_drop     (front_drop),
        .in_prime    (front_prime),
        .cfg_holdoff (cfg_holdoff),
        .reset_sample(reset_sample),
        .blanked     (blanked),
        .last_blanked(last_blanked)
    );

    dpp_baseline u_baseline (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .s_valid         (s_valid),
        .s_channel       (s_channel),
        .n_valid         (n_valid),
        .in_valid        (front_valid),
        .in_channel      (front_channel),
        .in_difference   (front_difference),
        .in_prime        (front_prime),
        .in_fresh        (front_fresh),
        .in_blanked      (blanked),
        .in_last         (last_blanked),
        .in_timestamp    (front_timestamp),
        .cfg_step_thr    (cfg_step_thr),
        .cfg_slope_shift (cfg_slope_shift),
        .reader_busy     (reader_busy),
        .job_ready       (job_ready),
        .job_sum         (job_sum),
        .job_count       (job_count),
        .slope_rd_channel(slope_rd_channel),
        .slope_rd_enable (slope_rd_enable),
        .out_valid       (slope_valid),
        .out_channel     (slope_channel),
        .out_residual    (slope_residual),
        .out_prime       (slope_prime),
        .out_blanked     (slope_blanked),
        .out_step        (slope_step),
        .out_timestamp   (slope_timestamp),
        .job_take        (job_take),
        .refit_cancel    (refit_cancel),
        .slope_rd_data   (slope_rd_data)
    );

    dpp_history u_history (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .s_valid      (s_valid),
        .s_channel    (s_channel),
        .n_valid      (n_valid),
        .in_valid     (front_valid),
        .in_channel   (front_channel),
        .in_sample    (front_sample),
        .in_prime     (front_prime),
        .in_reset     (reset_sample),
        .cfg_step_thr (cfg_step_thr),
        .cfg_refit_min(cfg_refit_min),
        .refit_cancel (refit_cancel),
        .job_take     (job_take),
        .reader_busy  (reader_busy),
        .job_ready    (job_ready),
        .job_sum      (job_sum),
        .job_count    (job_count)
    );

    dpp_shaper #(
        .POLES     (POLES),
        .SIDE_WIDTH(SIDE_WIDTH)
    ) u_shaper (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .cfg_shape       (cfg_shape),
        .ahead_valid     (s_valid),
        .prefetch_valid  (front_valid),
        .prefetch_channel(front_channel),
        .in_valid        (slope_valid),
        .in_channel      (slope_channel),
        .in_prime        (slope_prime),
        .in_data         (slope_residual),
        .in_side         ({slope_blanked, slope_step, slope_timestamp}),
        .last_valid      (last_valid),
        .last_channel    (last_channel),
        .out_valid       (shaped_valid),
        .out_channel     (shaped_channel),
        .out_prime       (shaped_prime),
        .out_data        (shaped_data),
        .out_side        (shaped_side)
    );

    dpp_peak u_peak (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .cfg_trig        (cfg_trig),
        .prefetch_valid  (last_valid),
        .prefetch_channel(last_channel),
        .in_valid        (shaped_valid),
        .in_channel      (shaped_channel),
        .in_prime        (shaped_prime),
        .in_data         (shaped_data),
        .in_blanked      (shaped_side[28]),
        .in_step         (shaped_side[27]),
        .in_timestamp    (shaped_side[26:0]),
        .event_valid     (event_valid),
        .event_channel   (event_channel),
        .event_pileup    (event_pileup),
        .event_energy    (event_energy),
        .event_timestamp (event_timestamp)
    );

    dpp_event_builder u_event_builder (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .event_valid    (event_valid),
        .event_channel  (event_channel),
        .event_pileup   (event_pileup),
        .event_energy   (event_energy),
        .event_timestamp(event_timestamp),
        .evt_valid      (evt_valid),
        .evt_data       (evt_data)
    );

endmodule
