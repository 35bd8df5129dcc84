// Shared refit divider

module dpp_divider (
    input  logic                    clk,
    input  logic                    unit_clk,
    input  logic                    rst_n,
    input  logic                    scan_en,
    input  logic                    wake,
    input  logic [7:0]              job_ready,
    input  logic [7:0][18:0]        job_sum,
    input  logic [7:0][7:0]         job_count,
    input  logic [7:0]              cancel,
    output logic                    running,
    output logic [7:0]              job_take,
    output logic [7:0]              result_onehot,
    output logic signed [31:0]      result
);

    localparam logic [4:0] LAST_STEP = 5'd16;

    logic        active;
    logic        divider_clk;
    logic        busy;
    logic [2:0]  channel;
    logic        negative;
    logic [4:0]  step;
    logic [7:0]  divisor;
    logic [7:0]  remainder;
    logic [33:0] work;
    logic        cancelled;
    logic [7:0]  grant;
    logic [2:0]  grant_channel;
    logic [17:0] magnitude;
    logic [8:0]  partial_high;
    logic        fit_high;
    logic [7:0]  remainder_high;
    logic [8:0]  partial_low;
    logic        fit_low;
    logic [7:0]  remainder_low;
    logic        dropped;

    // Run while any reader is busy.
    // A reader is busy in the cycle before it is ready, so the gate is open when a job is taken.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else begin
            active <= wake | busy;
        end
    end

    assign running = active;

    dpp_clock_gate u_gate (
        .clk        (unit_clk),
        .enable     (active),
        .test_enable(scan_en),
        .gated_clk  (divider_clk)
    );

    // Pick the lowest waiting channel
    always_comb begin
        grant         = '0;
        grant_channel = '0;
        for (int c = 7; c >= 0; c--) begin
            if (job_ready[c] && !cancel[c]) begin
                grant         = '0;
                grant[c]      = 1'b1;
                grant_channel = 3'(c);
            end
        end
    end

    assign job_take  = (active && !busy) ? grant : '0;
    assign magnitude = 18'(job_sum[grant_channel][18] ? -job_sum[grant_channel] : job_sum[grant_channel]);

    // Divide, two quotient bits per cycle
    assign partial_high   = {remainder, work[33]};
    assign fit_high       = partial_high >= {1'b0, divisor};
    assign remainder_high = fit_high ? 8'(partial_high - {1'b0, divisor}) : partial_high[7:0];
    assign partial_low    = {remainder_high, work[32]};
    assign fit_low        = partial_low >= {1'b0, divisor};
    assign remainder_low  = fit_low ? 8'(partial_low - {1'b0, divisor}) : partial_low[7:0];
    assign dropped        = cancelled || cancel[channel];

    always_ff @(posedge divider_clk or negedge rst_n) begin
        if (!rst_n) begin
            busy          <= 1'b0;
            channel       <= '0;
            negative      <= 1'b0;
            step          <= '0;
            divisor       <= '0;
            remainder     <= '0;
            work          <= '0;
            cancelled     <= 1'b0;
            result_onehot <= '0;
        end else begin
            result_onehot <= '0;
            if (busy) begin
                remainder <= remainder_low;
                work      <= {work[31:0], fit_high, fit_low};
                step      <= step + 5'd1;
                cancelled <= dropped;
                if (step == LAST_STEP) begin
                    busy <= 1'b0;
                    if (!dropped) begin
                        result_onehot[channel] <= 1'b1;
                    end
                end
            end else if (job_take != '0) begin
                busy      <= 1'b1;
                channel   <= grant_channel;
                negative  <= job_sum[grant_channel][18];
                step      <= '0;
                divisor   <= job_count[grant_channel];
                remainder <= '0;
                work      <= {magnitude, 16'd0};
                cancelled <= 1'b0;
            end
        end
    end

    assign result = negative ? -$signed(work[31:0]) : $signed(work[31:0]);

endmodule
