// Reset detector and blanking

module dpp_reset_detector (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        s_valid,
    input  logic [2:0]  s_channel,
    input  logic        n_valid,
    input  logic        in_valid,
    input  logic        in_drop,
    input  logic        in_prime,
    input  logic [15:0] cfg_holdoff,
    output logic        reset_sample,
    output logic        blanked,
    output logic        last_blanked
);

    localparam logic [15:0] MIN_BLANK = 16'd64;

    logic        unit_enable;
    logic        unit_clk;
    logic        sample_ahead;
    logic        stage_clk;
    logic [7:0]  bank_enable;
    logic [7:0]  bank_clk;
    logic [15:0] blank [8];
    logic [15:0] blank_ahead;
    logic [15:0] blank_length;
    logic [15:0] blank_next;
    logic        idle;

    // Register the look-ahead enables
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unit_enable  <= 1'b0;
            sample_ahead <= 1'b0;
        end else begin
            unit_enable  <= n_valid | s_valid;
            sample_ahead <= n_valid;
        end
    end

    dpp_clock_gate u_unit_gate (
        .clk        (clk),
        .enable     (unit_enable),
        .test_enable(scan_en),
        .gated_clk  (unit_clk)
    );

    // The bank enables run on the unit clock. The unit gate already opens in the cycle
    // that sets one and in the cycle that clears it, so they stay exact.
    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_enable <= '0;
        end else begin
            for (int c = 0; c < 8; c++) begin
                bank_enable[c] <= s_valid && (s_channel == 3'(c));
            end
        end
    end

    dpp_clock_gate u_stage_gate (
        .clk        (unit_clk),
        .enable     (sample_ahead),
        .test_enable(scan_en),
        .gated_clk  (stage_clk)
    );

    // Prefetch the blanking count
    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            blank_ahead <= '0;
        end else begin
            blank_ahead <= blank[s_channel];
        end
    end

    // Classify the sample
    assign blank_length = (cfg_holdoff > MIN_BLANK) ? cfg_holdoff : MIN_BLANK;
    assign idle         = blank_ahead == '0;
    assign reset_sample = in_valid && !in_prime && idle && in_drop;
    assign blanked      = in_valid && !in_prime && (!idle || in_drop);
    assign last_blanked = in_valid && !in_prime && (blank_ahead == 16'd1);

    always_comb begin
        if (in_prime) begin
            blank_next = '0;
        end else if (idle) begin
            blank_next = in_drop ? blank_length : '0;
        end else begin
            blank_next = blank_ahead - 16'd1;
        end
    end

    // Store the blanking count per channel
    for (genvar c = 0; c < 8; c++) begin : gen_bank
        dpp_clock_gate u_bank_gate (
            .clk        (unit_clk),
            .enable     (bank_enable[c]),
            .test_enable(scan_en),
            .gated_clk  (bank_clk[c])
        );

        logic [15:0] entry;

        always_ff @(posedge bank_clk[c] or negedge rst_n) begin
            if (!rst_n) begin
                entry <= '0;
            end else begin
                entry <= blank_next;
            end
        end

        assign blank[c] = entry;
    end

endmodule
