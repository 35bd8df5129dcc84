// Peak capture

module dpp_peak (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic [15:0]        cfg_trig,
    input  logic               prefetch_valid,
    input  logic [2:0]         prefetch_channel,
    input  logic               in_valid,
    input  logic [2:0]         in_channel,
    input  logic               in_prime,
    input  logic signed [31:0] in_data,
    input  logic               in_blanked,
    input  logic               in_step,
    input  logic [26:0]        in_timestamp,
    output logic               event_valid,
    output logic [2:0]         event_channel,
    output logic               event_pileup,
    output logic [15:0]        event_energy,
    output logic [26:0]        event_timestamp
);

    logic        unit_enable;
    logic        unit_clk;
    logic        stage_clk;
    logic [7:0]  bank_enable;
    logic [7:0]  bank_clk;
    logic        tracking  [8];
    logic        armed     [8];
    logic [15:0] peak      [8];
    logic        pileup    [8];
    logic [26:0] trigger   [8];
    logic        tracking_now;
    logic        armed_now;
    logic [15:0] peak_now;
    logic        pileup_now;
    logic [26:0] trigger_now;
    logic [15:0] height;
    logic        tracking_next;
    logic        armed_next;
    logic [15:0] peak_next;
    logic        pileup_next;
    logic [26:0] trigger_next;
    logic        pileup_seen;
    logic        finish;
    logic        ahead_enable;
    logic        ahead_clk;

    // Clock the look-ahead enables only while a sample is ahead or one of them is set.
    // Otherwise every one of them stays low, so the gate is exact.
    assign ahead_enable = prefetch_valid | in_valid | unit_enable | (|bank_enable);

    dpp_clock_gate u_ahead_gate (
        .clk        (clk),
        .enable     (ahead_enable),
        .test_enable(scan_en),
        .gated_clk  (ahead_clk)
    );

    // Register the look-ahead enables
    always_ff @(posedge ahead_clk or negedge rst_n) begin
        if (!rst_n) begin
            unit_enable <= 1'b0;
            bank_enable <= '0;
        end else begin
            unit_enable <= prefetch_valid | in_valid;
            for (int c = 0; c < 8; c++) begin
                bank_enable[c] <= prefetch_valid && (prefetch_channel == 3'(c));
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
        .enable     (in_valid),
        .test_enable(scan_en),
        .gated_clk  (stage_clk)
    );

    // Clamp the pulse height
    always_comb begin
        if (in_data[31]) begin
            height = '0;
        end else if (in_data[30]) begin
            height = '1;
        end else begin
            height = in_data[29:14];
        end
    end

    // Track the peak. After an event the channel waits on the pulse's tail, with peak holding
    // the last sample's height and pileup a step seen there, until the height falls to the
    // trigger level or a step makes it rise again.
    assign tracking_now = tracking[in_channel];
    assign armed_now    = armed[in_channel];
    assign peak_now     = peak[in_channel];
    assign pileup_now   = pileup[in_channel];
    assign trigger_now  = trigger[in_channel];
    assign pileup_seen  = pileup_now || in_step;

    always_comb begin
        tracking_next = tracking_now;
        armed_next    = armed_now;
        peak_next     = peak_now;
        pileup_next   = pileup_now;
        trigger_next  = trigger_now;
        finish        = 1'b0;
        if (in_prime) begin
            tracking_next = 1'b0;
            armed_next    = 1'b1;
        end else if (in_blanked) begin
            tracking_next = 1'b0;
            armed_next    = height <= cfg_trig;
            peak_next     = height;
            pileup_next   = 1'b0;
        end else if (!tracking_now && armed_now) begin
            if (height > cfg_trig) begin
                tracking_next = 1'b1;
                peak_next     = height;
                pileup_next   = 1'b0;
                trigger_next  = in_timestamp;
            end
        end else if (!tracking_now) begin
            peak_next = height;
            if (height <= cfg_trig) begin
                armed_next = 1'b1;
            end else if (pileup_seen && height > peak_now) begin
                tracking_next = 1'b1;
                pileup_next   = 1'b1;
                trigger_next  = in_timestamp;
            end else begin
                pileup_next = pileup_seen;
            end
        end else if (height >= peak_now) begin
            peak_next   = height;
            pileup_next = pileup_seen;
        end else begin
            tracking_next = 1'b0;
            armed_next    = height <= cfg_trig;
            peak_next     = height;
            pileup_next   = in_step;
            finish        = 1'b1;
        end
    end

    for (genvar c = 0; c < 8; c++) begin : gen_bank
        dpp_clock_gate u_bank_gate (
            .clk        (unit_clk),
            .enable     (bank_enable[c]),
            .test_enable(scan_en),
            .gated_clk  (bank_clk[c])
        );

        logic        entry_tracking;
        logic        entry_armed;
        logic [15:0] entry_peak;
        logic        entry_pileup;
        logic [26:0] entry_trigger;

        always_ff @(posedge bank_clk[c] or negedge rst_n) begin
            if (!rst_n) begin
                entry_tracking <= 1'b0;
                entry_armed    <= 1'b1;
                entry_peak     <= '0;
                entry_pileup   <= 1'b0;
                entry_trigger  <= '0;
            end else begin
                entry_tracking <= tracking_next;
                entry_armed    <= armed_next;
                entry_peak     <= peak_next;
                entry_pileup   <= pileup_next;
                entry_trigger  <= trigger_next;
            end
        end

        assign tracking[c] = entry_tracking;
        assign armed[c]    = entry_armed;
        assign peak[c]     = entry_peak;
        assign pileup[c]   = entry_pileup;
        assign trigger[c]  = entry_trigger;
    end

    // Register the event
    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            event_valid <= 1'b0;
        end else begin
            event_valid <= in_valid && finish;
        end
    end

    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            event_channel   <= '0;
            event_pileup    <= 1'b0;
            event_energy    <= '0;
            event_timestamp <= '0;
        end else begin
            event_channel   <= in_channel;
            event_pileup    <= pileup_seen;
            event_energy    <= peak_now;
            event_timestamp <= trigger_now;
        end
    end

endmodule
