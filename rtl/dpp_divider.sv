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

    localparam logic [3:0] LAST_STEP = 4'd14;

    logic        active;
    logic        divider_clk;
    logic        busy;
    logic        starting;
    logic        finishing;
    logic [2:0]  channel;
    logic        negative;
    logic [3:0]  step;
    logic [7:0]  divisor;
    logic [7:0]  remainder;
    logic [31:0] work;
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

    // Pick the lowest waiting channel.
    // A job that is cancelled in the cycle it is taken is dropped like one cancelled later,
    // which keeps the late cancel off the grant.
    always_comb begin
        grant         = '0;
        grant_channel = '0;
        for (int c = 7; c >= 0; c--) begin
            if (job_ready[c]) begin
                grant         = '0;
                grant[c]      = 1'b1;
                grant_channel = 3'(c);
            end
        end
    end

    assign job_take = (active && !busy) ? grant : '0;

    // Take the magnitude of the sum held in work
    assign magnitude = negative ? 18'(-work[18:0]) : work[17:0];

    // Divide, two quotient bits per cycle
    assign partial_high   = {remainder, work[31]};
    assign fit_high       = partial_high >= {1'b0, divisor};
    assign remainder_high = fit_high ? 8'(partial_high - {1'b0, divisor}) : partial_high[7:0];
    assign partial_low    = {remainder_high, work[30]};
    assign fit_low        = partial_low >= {1'b0, divisor};
    assign remainder_low  = fit_low ? 8'(partial_low - {1'b0, divisor}) : partial_low[7:0];
    assign dropped        = cancelled || cancel[channel];

    // A job takes 18 cycles: the take, the magnitude, 15 steps and the sign.
    // The division starts at quotient bit 29, with the sum's bits 17:14 as the remainder.
    // Every kept difference is one between two 14-bit samples, so |sum| < 16384 * count and the
    // quotient bits above 29 are zero. The two zero bits below the dividend end up in
    // work[31:30].
    always_ff @(posedge divider_clk or negedge rst_n) begin
        if (!rst_n) begin
            busy          <= 1'b0;
            starting      <= 1'b0;
            finishing     <= 1'b0;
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
            if (starting) begin
                starting  <= 1'b0;
                step      <= '0;
                remainder <= {4'd0, magnitude[17:14]};
                work      <= {magnitude[13:0], 18'd0};
                cancelled <= dropped;
            end else if (finishing) begin
                finishing <= 1'b0;
                busy      <= 1'b0;
                work      <= negative ? -work : work;
                if (!dropped) begin
                    result_onehot[channel] <= 1'b1;
                end
            end else if (busy) begin
                remainder <= remainder_low;
                work      <= {work[29:0], fit_high, fit_low};
                step      <= step + 4'd1;
                cancelled <= dropped;
                if (step == LAST_STEP) begin
                    finishing <= 1'b1;
                end
            end else if (job_take != '0) begin
                busy      <= 1'b1;
                starting  <= 1'b1;
                channel   <= grant_channel;
                negative  <= job_sum[grant_channel][18];
                divisor   <= job_count[grant_channel];
                work      <= 32'(job_sum[grant_channel]);
                cancelled <= cancel[grant_channel];
            end
        end
    end

    assign result = $signed(work);

endmodule
