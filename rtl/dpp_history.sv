// Sample history and refit readers

// Words of each channel's history SRAM: 512 on dpp_chip, 256 where the part's design file
// defines DPP_HISTORY_256

module dpp_history #(
`ifdef DPP_HISTORY_256
    parameter int WORDS = 256
`else
    parameter int WORDS = 512
`endif
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               s_valid,
    input  logic [2:0]         s_channel,
    input  logic               n_valid,
    input  logic               in_valid,
    input  logic [2:0]         in_channel,
    input  logic [13:0]        in_sample,
    input  logic               in_prime,
    input  logic               in_reset,
    input  logic [9:0]         cfg_step_thr,
    input  logic [7:0]         cfg_refit_min,
    input  logic [7:0]         refit_cancel,
    input  logic [7:0]         job_take,
    output logic [7:0]         reader_busy,
    output logic [7:0]         job_ready,
    output logic [7:0][18:0]   job_sum,
    output logic [7:0][7:0]    job_count
);

    localparam logic [7:0] MAX_PAIRS = 8'd128;
    localparam int ADDRESS_BITS = $clog2(WORDS);

    logic        history_enable;
    logic        history_clk;
    logic        unit_enable;
    logic        refit_enable;
    logic        unit_clk;
    logic [7:0]  reader_wake;
    logic [7:0]  sram_active;
    logic [7:0]  sram_settling;
    logic [7:0]  bank_enable;
    logic [7:0]  bank_clk;
    logic        stage_clk;
    logic        phase   [8];
    logic [13:0] first   [8];
    logic [7:0]  pairs   [8];
    logic [ADDRESS_BITS-1:0] pointer [8];
    logic        phase_now;
    logic [13:0] first_now;
    logic [7:0]  pairs_now;
    logic [ADDRESS_BITS-1:0] pointer_now;
    logic        phase_next;
    logic [13:0] first_next;
    logic [7:0]  pairs_next;
    logic [7:0]  write_ahead;
    logic [7:0]  write_onehot;
    logic [7:0]  start_onehot;
    logic [27:0] write_word;
    logic [7:0]  start_count;
    logic [ADDRESS_BITS-1:0] start_address;
    logic signed [14:0] step_limit;

    // Open the unit clock from the look-ahead, and the refit clock while a reader or read runs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unit_enable  <= 1'b0;
            refit_enable <= 1'b0;
        end else begin
            unit_enable  <= n_valid | s_valid | in_valid;
            refit_enable <= (|reader_busy) | (|start_onehot) | (|sram_settling);
        end
    end

    // Gate the whole unit ahead of its own gates. Both enables are registered a cycle ahead,
    // so that the gate's enable path stays short, and together they cover every gate and
    // macro below in each cycle (trunk_cover below).
    assign history_enable = unit_enable | refit_enable;

    dpp_clock_gate u_history_gate (
        .clk        (clk),
        .enable     (history_enable),
        .test_enable(scan_en),
        .gated_clk  (history_clk)
    );

    dpp_clock_gate u_unit_gate (
        .clk        (history_clk),
        .enable     (unit_enable),
        .test_enable(scan_en),
        .gated_clk  (unit_clk)
    );

    // Register the slot enables. They run on the unit clock, which opens in the cycle that
    // sets one and in the cycle that clears it.
    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_enable <= '0;
        end else begin
            for (int c = 0; c < 8; c++) begin
                bank_enable[c] <= s_valid && (s_channel == 3'(c));
            end
        end
    end

    // Pair the samples
    assign phase_now   = phase[in_channel];
    assign first_now   = first[in_channel];
    assign pairs_now   = pairs[in_channel];
    assign pointer_now = pointer[in_channel];

    always_comb begin
        phase_next = 1'b1;
        first_next = in_sample;
        pairs_next = pairs_now;
        if (in_prime) begin
            pairs_next = '0;
        end else if (phase_now) begin
            phase_next = 1'b0;
            first_next = first_now;
            pairs_next = (pairs_now == MAX_PAIRS) ? MAX_PAIRS : pairs_now + 8'd1;
        end
    end

    for (genvar c = 0; c < 8; c++) begin : gen_bank
        dpp_clock_gate u_bank_gate (
            .clk        (history_clk),
            .enable     (bank_enable[c]),
            .test_enable(scan_en),
            .gated_clk  (bank_clk[c])
        );

        logic        entry_phase;
        logic [13:0] entry_first;
        logic [7:0]  entry_pairs;

        always_ff @(posedge bank_clk[c] or negedge rst_n) begin
            if (!rst_n) begin
                entry_phase <= 1'b0;
                entry_first <= '0;
                entry_pairs <= '0;
            end else begin
                entry_phase <= phase_next;
                entry_first <= first_next;
                entry_pairs <= pairs_next;
            end
        end

        assign phase[c] = entry_phase;
        assign first[c] = entry_first;
        assign pairs[c] = entry_pairs;
    end

    // Register the write and refit requests. A reader looks ahead at the write request too.
    always_comb begin
        for (int c = 0; c < 8; c++) begin
            write_ahead[c] = in_valid && !in_prime && phase_now && (in_channel == 3'(c));
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_onehot <= '0;
            start_onehot <= '0;
        end else begin
            write_onehot <= write_ahead;
            for (int c = 0; c < 8; c++) begin
                start_onehot[c] <= in_reset && (in_channel == 3'(c));
            end
        end
    end

    dpp_clock_gate u_stage_gate (
        .clk        (history_clk),
        .enable     (in_valid),
        .test_enable(scan_en),
        .gated_clk  (stage_clk)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_word    <= '0;
            start_count   <= '0;
            start_address <= '0;
        end else begin
            write_word    <= {first_now, in_sample};
            start_count   <= pairs_now;
            start_address <= pointer_now - ADDRESS_BITS'(pairs_now);
        end
    end

    assign step_limit = {5'd0, cfg_step_thr};

    for (genvar i = 0; i < 8; i++) begin : gen_channel
        logic               pointer_clk;
        logic               reader_clk;
        logic               busy;
        logic               ready;
        logic [ADDRESS_BITS-1:0] address;
        logic [7:0]         remaining;
        logic               issued;
        logic               captured;
        logic               arrived;
        logic               checked;
        logic               first_word;
        logic [13:0]        last_second;
        logic signed [11:0] pair_kept;
        logic signed [11:0] gap_kept;
        logic               keep_pair_q;
        logic               keep_gap_q;
        logic               kept_valid;
        logic signed [11:0] kept_sum;
        logic [1:0]         kept_number;
        logic signed [18:0] sum;
        logic [7:0]         count;
        logic               issue;
        logic               sram_enable;
        logic [ADDRESS_BITS-1:0] sram_address;
        logic [31:0]        read_data;
        logic [13:0]        word_first;
        logic [13:0]        word_second;
        logic signed [14:0] pair_difference;
        logic signed [14:0] gap_difference;
        logic               keep_pair;
        logic               keep_gap;
        logic               drained;

        // Advance the write pointer
        dpp_clock_gate u_pointer_gate (
            .clk        (history_clk),
            .enable     (write_onehot[i]),
            .test_enable(scan_en),
            .gated_clk  (pointer_clk)
        );

        logic [ADDRESS_BITS-1:0] write_address;

        always_ff @(posedge pointer_clk or negedge rst_n) begin
            if (!rst_n) begin
                write_address <= '0;
            end else begin
                write_address <= write_address + 1'b1;
            end
        end

        assign pointer[i] = write_address;

        // Read at most every other cycle, and only where no write takes this edge or the next,
        // because the read data is captured two edges later and the macro must stay idle between.
        // A write never waits.
        assign issue        = busy && !ready && (remaining != '0) && !write_onehot[i] && !write_ahead[i]
                            && !sram_settling[i];
        assign sram_enable  = write_onehot[i] | issue;
        assign sram_address = write_onehot[i] ? write_address : address;

        dpp_sram_history #(
            .WORDS(WORDS)
        ) u_sram (
            .clk        (history_clk),
            .check_clk  (clk),
            .rst_n      (rst_n),
            .enable     (sram_enable),
            .write      (write_onehot[i]),
            .address    (sram_address),
            .write_data ({4'd0, write_word}),
            .test_enable(scan_en),
            .active     (sram_active[i]),
            .settling   (sram_settling[i]),
            .read_data  (read_data)
        );

        // Form the differences inside the word and from the previous word
        assign word_first  = read_data[27:14];
        assign word_second = read_data[13:0];
        assign pair_difference = $signed({1'b0, word_second}) - $signed({1'b0, word_first});
        assign gap_difference  = $signed({1'b0, word_first}) - $signed({1'b0, last_second});
        assign keep_pair       = (pair_difference > -step_limit) && (pair_difference < step_limit);
        assign keep_gap        = !first_word && (gap_difference > -step_limit) && (gap_difference < step_limit);
        assign drained         = (remaining == '0) && !issued && !captured && !arrived && !checked && !kept_valid;

        // Run the refit reader
        assign reader_wake[i] = busy | start_onehot[i];

        dpp_clock_gate u_reader_gate (
            .clk        (history_clk),
            .enable     (reader_wake[i]),
            .test_enable(scan_en),
            .gated_clk  (reader_clk)
        );

        always_ff @(posedge reader_clk or negedge rst_n) begin
            if (!rst_n) begin
                busy        <= 1'b0;
                ready       <= 1'b0;
                address     <= '0;
                remaining   <= '0;
                issued      <= 1'b0;
                captured    <= 1'b0;
                arrived     <= 1'b0;
                checked     <= 1'b0;
                first_word  <= 1'b0;
                kept_valid  <= 1'b0;
                sum         <= '0;
                count       <= '0;
            end else if (refit_cancel[i]) begin
                busy       <= 1'b0;
                ready      <= 1'b0;
                issued     <= 1'b0;
                captured   <= 1'b0;
                arrived    <= 1'b0;
                checked    <= 1'b0;
                kept_valid <= 1'b0;
            end else if (start_onehot[i]) begin
                busy       <= 1'b1;
                ready      <= 1'b0;
                address    <= start_address;
                remaining  <= start_count;
                issued     <= 1'b0;
                captured   <= 1'b0;
                arrived    <= 1'b0;
                checked    <= 1'b0;
                first_word <= 1'b1;
                kept_valid <= 1'b0;
                sum        <= '0;
                count      <= '0;
            end else begin
                issued     <= issue;
                captured   <= issued;
                arrived    <= captured;
                checked    <= arrived;
                kept_valid <= checked;

                // Step the read address
                if (issue) begin
                    address   <= address + 1'b1;
                    remaining <= remaining - 8'd1;
                end

                // Take the gaps from the second word on
                if (arrived) begin
                    first_word <= 1'b0;
                end

                // Accumulate the kept differences
                if (kept_valid) begin
                    sum   <= sum + 19'(kept_sum);
                    count <= count + 8'(kept_number);
                end

                // Hand the sum over to the divider
                if (ready) begin
                    if (job_take[i]) begin
                        ready <= 1'b0;
                        busy  <= 1'b0;
                    end
                end else if (drained) begin
                    if ((count >= cfg_refit_min) && (count != '0)) begin
                        ready <= 1'b1;
                    end else begin
                        busy <= 1'b0;
                    end
                end
            end
        end

        // Register the differences and their keep flags, then add the kept ones of each word.
        // These load on their valid alone, because a cancel or start clears the valids behind them.
        always_ff @(posedge reader_clk or negedge rst_n) begin
            if (!rst_n) begin
                last_second <= '0;
                pair_kept   <= '0;
                gap_kept    <= '0;
                keep_pair_q <= 1'b0;
                keep_gap_q  <= 1'b0;
                kept_sum    <= '0;
                kept_number <= '0;
            end else begin
                if (arrived) begin
                    last_second <= word_second;
                    pair_kept   <= 12'(pair_difference);
                    gap_kept    <= 12'(gap_difference);
                    keep_pair_q <= keep_pair;
                    keep_gap_q  <= keep_gap;
                end
                if (checked) begin
                    kept_sum    <= (keep_pair_q ? pair_kept : 12'sd0) + (keep_gap_q ? gap_kept : 12'sd0);
                    kept_number <= {1'b0, keep_pair_q} + {1'b0, keep_gap_q};
                end
            end
        end

        assign reader_busy[i] = busy;
        assign job_ready[i]   = ready;
        assign job_sum[i]     = sum;
        assign job_count[i]   = count;
    end

    // Check that the trunk gate passes every edge that a gate or macro below it asks for
    trunk_cover: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        (unit_enable | in_valid | (|bank_enable) | (|write_onehot) | (|reader_wake) | (|sram_active)) |-> history_enable);

endmodule
