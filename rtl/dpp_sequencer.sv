// Sample sequencer

module dpp_sequencer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [7:0]  chan_en,
    input  logic        capture_enable,
    input  logic        test_enable,

    input  logic [37:0] entry_data,
    input  logic        entry_empty,
    input  logic [3:0]  entry_level,
    output logic        entry_read,

    output logic        n_valid,
    output logic [2:0]  n_channel,
    output logic        s_valid,
    output logic [2:0]  s_channel,
    output logic [13:0] s_sample,
    output logic        s_prime,
    output logic        s_fresh,

    output logic        frame_error_a,
    output logic        frame_error_b,
    output logic        missing_pair
);

    logic        waiting;
    logic        second;
    logic [3:0]  held_flags;
    logic [13:0] held_sample;
    logic [7:0]  primed;
    logic [7:0]  fresh;
    logic [7:0]  chan_en_previous;
    logic [13:0] n_sample;
    logic        n_prime;
    logic        n_fresh;

    logic        read_cycle;
    logic        missing;
    logic [17:0] lane;
    logic [2:0]  channel;
    logic        issue;
    logic [7:0]  rising;
    logic [7:0]  primed_next;
    logic [7:0]  fresh_next;
    logic        prime;
    logic        prime_fresh;
    logic        read_clk;
    logic        held_clk;
    logic        issue_clk;
    logic        run_enable;
    logic        run_clk;
    logic        sample_clk;
    logic        state_enable;
    logic        state_clk;

    // Entry lanes are {valid, slot[1:0], first, frame_error, sample[13:0]}, bus A low.
    // The frame error is taken off the lane here, since it is counted at the read.
    assign rising     = chan_en & ~chan_en_previous;
    assign read_cycle = capture_enable && !waiting && !second;
    assign missing    = read_cycle && entry_empty;
    assign entry_read = !entry_empty && (read_cycle || !capture_enable);

    // Pick bus A from the FIFO in the read cycle, bus B from the held lane after it
    assign lane    = second ? {held_flags, held_sample} : {entry_data[18:15], entry_data[13:0]};
    assign channel = {second, lane[16:15]};
    assign issue   = (second || (read_cycle && !entry_empty)) && lane[17] && chan_en[channel];

    // Priming flags
    always_comb begin
        primed_next = primed & ~rising;
        fresh_next  = fresh | rising;
        prime       = 1'b0;
        prime_fresh = 1'b0;

        if (missing) begin
            primed_next = 8'h00;
        end

        if (issue) begin
            prime                = !primed_next[channel] || lane[14];
            prime_fresh          = prime && fresh_next[channel];
            primed_next[channel] = 1'b1;
            fresh_next[channel]  = 1'b0;
        end
    end

    // The read state, valids and channels run on a gate that closes only once reading has
    // stopped and both valids are low. Then no register on it changes, so the gate is
    // exact.
    assign run_enable = capture_enable | !waiting | second | n_valid | s_valid;

    dpp_clock_gate u_run_gate (
        .clk        (clk),
        .enable     (run_enable),
        .test_enable(test_enable),
        .gated_clk  (run_clk)
    );

    // Read state
    always_ff @(posedge run_clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= 1'b1;
            second  <= 1'b0;
        end else if (!capture_enable) begin
            waiting <= 1'b1;
            second  <= 1'b0;
        end else if (waiting) begin
            waiting <= entry_level < 4'd3;
        end else if (second) begin
            second  <= 1'b0;
        end else if (entry_empty) begin
            waiting <= 1'b1;
        end else begin
            second  <= 1'b1;
        end
    end

    // The data registers below are gated. Their enables come from the read state flops
    // and the entry.

    // Hold bus B of the entry. A read of an empty FIFO loads a stale lane, which is
    // never used because the second cycle does not follow. The sample loads only with
    // the lane's valid bit; a lane without it is never issued.
    dpp_clock_gate u_read_gate (
        .clk        (clk),
        .enable     (read_cycle),
        .test_enable(test_enable),
        .gated_clk  (read_clk)
    );

    dpp_clock_gate u_held_gate (
        .clk        (clk),
        .enable     (read_cycle && entry_data[37]),
        .test_enable(test_enable),
        .gated_clk  (held_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_flags <= '0;
        end else begin
            held_flags <= entry_data[37:34];
        end
    end

    always_ff @(posedge held_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_sample <= '0;
        end else begin
            held_sample <= entry_data[32:19];
        end
    end

    // Clock the channel state only while an enable changes, a sample is issued, an entry
    // with a frame error is read, a pair is missing, or a status pulse is high. Otherwise
    // no register below changes, so the gate is exact.
    assign state_enable = |(chan_en ^ chan_en_previous) | issue | missing
                        | (entry_read && (entry_data[14] || entry_data[33]))
                        | frame_error_a | frame_error_b | missing_pair;

    dpp_clock_gate u_state_gate (
        .clk        (clk),
        .enable     (state_enable),
        .test_enable(test_enable),
        .gated_clk  (state_clk)
    );

    // Channel state and status pulses
    always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
            primed           <= 8'h00;
            fresh            <= 8'hFF;
            chan_en_previous <= 8'h00;
            frame_error_a    <= 1'b0;
            frame_error_b    <= 1'b0;
            missing_pair     <= 1'b0;
        end else begin
            primed           <= primed_next;
            fresh            <= fresh_next;
            chan_en_previous <= chan_en;
            frame_error_a    <= entry_read && entry_data[14];
            frame_error_b    <= entry_read && entry_data[33];
            missing_pair     <= missing;
        end
    end

    // Look-ahead stage, then issue stage
    always_ff @(posedge run_clk or negedge rst_n) begin
        if (!rst_n) begin
            n_valid <= 1'b0;
            s_valid <= 1'b0;
        end else begin
            n_valid <= issue;
            s_valid <= n_valid;
        end
    end

    // Load channel and sample data only on an issue, so that the datapath inputs stay
    // still for disabled channels. Channel and data are stale while their valid is low.
    dpp_clock_gate u_issue_gate (
        .clk        (clk),
        .enable     (issue),
        .test_enable(test_enable),
        .gated_clk  (issue_clk)
    );

    always_ff @(posedge issue_clk or negedge rst_n) begin
        if (!rst_n) begin
            n_channel <= 3'd0;
            n_sample  <= '0;
            n_prime   <= 1'b0;
            n_fresh   <= 1'b0;
        end else begin
            n_channel <= channel;
            n_sample  <= lane[13:0];
            n_prime   <= prime;
            n_fresh   <= prime_fresh;
        end
    end

    dpp_clock_gate u_sample_gate (
        .clk        (clk),
        .enable     (n_valid),
        .test_enable(test_enable),
        .gated_clk  (sample_clk)
    );

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            s_channel <= 3'd0;
            s_sample  <= '0;
            s_prime   <= 1'b0;
            s_fresh   <= 1'b0;
        end else begin
            s_channel <= n_channel;
            s_sample  <= n_sample;
            s_prime   <= n_prime;
            s_fresh   <= n_fresh;
        end
    end

    // The datapath opens its gates from the look-ahead
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) s_valid == $past(n_valid) && (!s_valid || s_channel == $past(n_channel)));

endmodule
