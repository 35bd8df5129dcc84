// Baseline slope tracking and refit

module dpp_baseline (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,
    input  logic                s_valid,
    input  logic [2:0]          s_channel,
    input  logic                n_valid,
    input  logic                in_valid,
    input  logic [2:0]          in_channel,
    input  logic signed [14:0]  in_difference,
    input  logic                in_prime,
    input  logic                in_fresh,
    input  logic                in_blanked,
    input  logic                in_last,
    input  logic [26:0]         in_timestamp,
    input  logic [9:0]          cfg_step_thr,
    input  logic [3:0]          cfg_slope_shift,
    input  logic [7:0]          reader_busy,
    input  logic [7:0]          job_ready,
    input  logic [7:0][18:0]    job_sum,
    input  logic [7:0][7:0]     job_count,
    input  logic [2:0]          slope_rd_channel,
    input  logic                slope_rd_enable,
    output logic                out_valid,
    output logic [2:0]          out_channel,
    output logic signed [31:0]  out_residual,
    output logic                out_prime,
    output logic                out_blanked,
    output logic                out_step,
    output logic [26:0]         out_timestamp,
    output logic [7:0]          job_take,
    output logic [7:0]          refit_cancel,
    output logic [15:0]         slope_rd_data
);

    logic               baseline_enable;
    logic               baseline_clk;
    logic               divider_running;
    logic               unit_enable;
    logic               unit_clk;
    logic               sample_ahead;
    logic               ahead_clk;
    logic               stage_clk;
    logic               read_clk;
    logic [7:0]         bank_enable;
    logic [7:0]         write_enable;
    logic [7:0]         bank_clk;
    logic               update_clk;
    logic signed [31:0] slope [8];
    logic signed [31:0] slope_ahead;
    logic signed [32:0] raw;
    logic signed [31:0] residual;
    logic signed [31:0] slope_used;
    logic               fresh;
    logic               last;
    logic signed [15:0] residual_high;
    logic signed [15:0] step_limit;
    logic               track;
    logic signed [31:0] slope_next;
    logic signed [31:0] slope_update;
    logic [7:0]         result_onehot;
    logic signed [31:0] result;
    logic [7:0]         pending_valid;
    logic signed [31:0] pending_value [8];

    // Register the look-ahead enables
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unit_enable  <= 1'b0;
            sample_ahead <= 1'b0;
        end else begin
            unit_enable  <= n_valid | s_valid | in_valid;
            sample_ahead <= n_valid;
        end
    end

    // Gate the whole unit ahead of its own gates. The enable is the OR of every gate
    // enable below it, so each of them still sees exactly the edges it asks for.
    assign baseline_enable = unit_enable | (|bank_enable) | (|write_enable) | (|result_onehot)
                           | divider_running | slope_rd_enable;

    dpp_clock_gate u_baseline_gate (
        .clk        (clk),
        .enable     (baseline_enable),
        .test_enable(scan_en),
        .gated_clk  (baseline_clk)
    );

    dpp_clock_gate u_unit_gate (
        .clk        (baseline_clk),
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
                bank_enable[c] <= in_valid && (in_channel == 3'(c));
            end
        end
    end

    dpp_clock_gate u_ahead_gate (
        .clk        (unit_clk),
        .enable     (sample_ahead),
        .test_enable(scan_en),
        .gated_clk  (ahead_clk)
    );

    dpp_clock_gate u_stage_gate (
        .clk        (unit_clk),
        .enable     (in_valid),
        .test_enable(scan_en),
        .gated_clk  (stage_clk)
    );

    // Prefetch the slope
    always_ff @(posedge ahead_clk or negedge rst_n) begin
        if (!rst_n) begin
            slope_ahead <= '0;
        end else begin
            slope_ahead <= slope[s_channel];
        end
    end

    // Subtract the slope
    assign raw = 33'($signed({in_difference, 16'd0})) - 33'(slope_ahead);

    // Saturate on a carry into the sign
    always_comb begin
        if (in_blanked) begin
            residual = '0;
        end else if (raw[32] != raw[31]) begin
            residual = raw[32] ? 32'sh8000_0000 : 32'sh7FFF_FFFF;
        end else begin
            residual = raw[31:0];
        end
    end

    // Pass the valid and channel on the unit clock
    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid   <= 1'b0;
            out_channel <= '0;
        end else begin
            out_valid   <= in_valid;
            out_channel <= in_channel;
        end
    end

    // Load the stage data
    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_residual  <= '0;
            slope_used    <= '0;
            out_prime     <= 1'b0;
            fresh         <= 1'b0;
            out_blanked   <= 1'b0;
            last          <= 1'b0;
            out_timestamp <= '0;
        end else begin
            out_residual  <= residual;
            slope_used    <= slope_ahead;
            out_prime     <= in_prime;
            fresh         <= in_fresh;
            out_blanked   <= in_blanked;
            last          <= in_last;
            out_timestamp <= in_timestamp;
        end
    end

    // Track the slope
    assign residual_high = out_residual[31:16];
    assign step_limit    = {6'd0, cfg_step_thr};
    assign track         = !out_prime && !out_blanked && (residual_high > -step_limit) && (residual_high < step_limit);
    assign out_step      = residual_high > step_limit;

    always_comb begin
        if (fresh) begin
            slope_next = '0;
        end else if (track) begin
            slope_next = slope_used + (out_residual >>> cfg_slope_shift);
        end else if (last && pending_valid[out_channel]) begin
            slope_next = pending_value[out_channel];
        end else begin
            slope_next = slope_used;
        end
    end

    // Write the slope back a cycle later, from a register, so the update drives one load.
    // The channel's next prefetch comes 5 cycles after the write.
    dpp_clock_gate u_update_gate (
        .clk        (unit_clk),
        .enable     (|bank_enable),
        .test_enable(scan_en),
        .gated_clk  (update_clk)
    );

    always_ff @(posedge update_clk or negedge rst_n) begin
        if (!rst_n) begin
            slope_update <= '0;
        end else begin
            slope_update <= slope_next;
        end
    end

    // Delay the bank enables on the unit's outer clock, whose enable holds both, so they stay exact
    always_ff @(posedge baseline_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= '0;
        end else begin
            write_enable <= bank_enable;
        end
    end

    for (genvar c = 0; c < 8; c++) begin : gen_bank
        dpp_clock_gate u_bank_gate (
            .clk        (baseline_clk),
            .enable     (write_enable[c]),
            .test_enable(scan_en),
            .gated_clk  (bank_clk[c])
        );

        logic signed [31:0] entry;

        always_ff @(posedge bank_clk[c] or negedge rst_n) begin
            if (!rst_n) begin
                entry <= '0;
            end else begin
                entry <= slope_update;
            end
        end

        assign slope[c] = entry;
    end

    // End the refit on a priming or last blanked sample
    assign refit_cancel = (out_prime || last) ? bank_enable : '0;

    dpp_divider u_divider (
        .clk          (clk),
        .unit_clk     (baseline_clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .wake         (|reader_busy),
        .job_ready    (job_ready),
        .job_sum      (job_sum),
        .job_count    (job_count),
        .cancel       (refit_cancel),
        .running      (divider_running),
        .job_take     (job_take),
        .result_onehot(result_onehot),
        .result       (result)
    );

    // Hold each refit result until the last blanked sample.
    // Blanking lasts at least 512 cycles, so every result is in well before it is applied.
    for (genvar c = 0; c < 8; c++) begin : gen_pending
        logic               value_clk;
        logic               flag_clk;
        logic signed [31:0] value;
        logic               flag;

        dpp_clock_gate u_value_gate (
            .clk        (baseline_clk),
            .enable     (result_onehot[c]),
            .test_enable(scan_en),
            .gated_clk  (value_clk)
        );

        dpp_clock_gate u_flag_gate (
            .clk        (baseline_clk),
            .enable     (result_onehot[c] | bank_enable[c]),
            .test_enable(scan_en),
            .gated_clk  (flag_clk)
        );

        always_ff @(posedge value_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= result;
            end
        end

        always_ff @(posedge flag_clk or negedge rst_n) begin
            if (!rst_n) begin
                flag <= 1'b0;
            end else begin
                flag <= !refit_cancel[c] && (result_onehot[c] || flag);
            end
        end

        assign pending_value[c] = value;
        assign pending_valid[c] = flag;

        // Check that the refit is over when the last blanked sample cancels it. A reader still
        // busy, a job still in the divider, or a result in this very cycle would be dropped
        // without a trace, and the slope would stay as tracked.
        refit_in_blanking: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
            (last && bank_enable[c]) |-> !reader_busy[c] && !result_onehot[c]
                && !(u_divider.busy && u_divider.channel == 3'(c) && !u_divider.cancelled));
    end

    // Serve the slope register read. The gate opens while the register block waits for
    // the value, which is longer than the one cycle that the read register needs.
    dpp_clock_gate u_read_gate (
        .clk        (baseline_clk),
        .enable     (slope_rd_enable),
        .test_enable(scan_en),
        .gated_clk  (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            slope_rd_data <= '0;
        end else begin
            slope_rd_data <= slope[slope_rd_channel][31:16];
        end
    end

endmodule
