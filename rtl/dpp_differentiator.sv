// Sample differentiator

module dpp_differentiator (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               s_valid,
    input  logic [2:0]         s_channel,
    input  logic [13:0]        s_sample,
    input  logic               s_prime,
    input  logic               s_fresh,
    input  logic [26:0]        s_timestamp,
    input  logic               n_valid,
    input  logic [2:0]         n_channel,
    input  logic [13:0]        cfg_reset_thr,
    output logic               out_valid,
    output logic [2:0]         out_channel,
    output logic [13:0]        out_sample,
    output logic signed [14:0] out_difference,
    output logic               out_drop,
    output logic               out_prime,
    output logic               out_fresh,
    output logic [26:0]        out_timestamp
);

    logic        unit_enable;
    logic        unit_clk;
    logic        sample_ahead;
    logic        stage_clk;
    logic [7:0]  bank_enable;
    logic        ahead_enable;
    logic        ahead_clk;
    logic [7:0]  bank_clk;
    logic [13:0] previous [8];
    logic [13:0] previous_selected;
    logic signed [14:0] difference;
    logic signed [14:0] fall;
    logic        drop;

    // Clock the look-ahead enables only while a sample is ahead or one of them is set.
    // Otherwise every one of them stays low, so the gate is exact.
    assign ahead_enable = n_valid | s_valid | unit_enable | sample_ahead | (|bank_enable);

    dpp_clock_gate u_ahead_gate (
        .clk        (clk),
        .enable     (ahead_enable),
        .test_enable(scan_en),
        .gated_clk  (ahead_clk)
    );

    // Register the look-ahead enables
    always_ff @(posedge ahead_clk or negedge rst_n) begin
        if (!rst_n) begin
            unit_enable  <= 1'b0;
            sample_ahead <= 1'b0;
            bank_enable  <= '0;
        end else begin
            unit_enable  <= n_valid | s_valid;
            sample_ahead <= n_valid;
            for (int c = 0; c < 8; c++) begin
                bank_enable[c] <= n_valid && (n_channel == 3'(c));
            end
        end
    end

    dpp_clock_gate u_unit_gate (
        .clk        (clk),
        .enable     (unit_enable),
        .test_enable(scan_en),
        .gated_clk  (unit_clk)
    );

    dpp_clock_gate u_stage_gate (
        .clk        (unit_clk),
        .enable     (sample_ahead),
        .test_enable(scan_en),
        .gated_clk  (stage_clk)
    );

    // Keep the previous sample per channel
    for (genvar c = 0; c < 8; c++) begin : gen_bank
        dpp_clock_gate u_bank_gate (
            .clk        (unit_clk),
            .enable     (bank_enable[c]),
            .test_enable(scan_en),
            .gated_clk  (bank_clk[c])
        );

        logic [13:0] entry;

        always_ff @(posedge bank_clk[c] or negedge rst_n) begin
            if (!rst_n) begin
                entry <= '0;
            end else begin
                entry <= s_sample;
            end
        end

        assign previous[c] = entry;
    end

    // Take the difference and compare the fall
    assign previous_selected = previous[s_channel];
    assign difference        = $signed({1'b0, s_sample}) - $signed({1'b0, previous_selected});
    assign fall              = $signed({1'b0, previous_selected}) - $signed({1'b0, s_sample});
    assign drop              = fall >= $signed({1'b0, cfg_reset_thr});

    // Pass the valid and channel on the unit clock
    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid   <= 1'b0;
            out_channel <= '0;
        end else begin
            out_valid   <= s_valid;
            out_channel <= s_channel;
        end
    end

    // Load the stage data
    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_sample     <= '0;
            out_difference <= '0;
            out_drop       <= 1'b0;
            out_prime      <= 1'b0;
            out_fresh      <= 1'b0;
            out_timestamp  <= '0;
        end else begin
            out_sample     <= s_sample;
            out_difference <= difference;
            out_drop       <= drop;
            out_prime      <= s_prime;
            out_fresh      <= s_fresh;
            out_timestamp  <= s_timestamp;
        end
    end

endmodule
