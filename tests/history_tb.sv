// Sample history testbench

`timescale 1ns / 1ps

module history_tb;

    // Words of each history SRAM, under the part's define as in the RTL
`ifdef DPP_HISTORY_256
    localparam int      WORDS = 256;
`else
    localparam int      WORDS = 512;
`endif
    localparam int      ADDRESS_BITS = $clog2(WORDS);

    localparam realtime HALF_PERIOD = 4.1665ns;
    localparam int      RESET_CYCLES = 10;
    localparam int      DATAPATH_RESET_CYCLES = 32;
    localparam int      FRAME = 8;
    localparam int      MAX_PAIRS = 128;
    localparam int      SHORTEST_BLANKING = 64;
    localparam int      DIVIDER_CYCLES = 18;
    localparam int      READY_CYCLES = 299;
    localparam int      HISTORY = 16;
    localparam int      FEWEST_CANCELS = 5;
    localparam int      MAX_REPORTS = 12;
    localparam int      WATCHDOG_CYCLES = 400000;
    localparam int      SEED = 32'h4157_0A7E;

    // Channel order within a frame while both buses are aligned
    localparam int SLOT_CHANNEL [FRAME] = '{0, 4, 1, 5, 2, 6, 3, 7};

    logic              clk = 1'b0;
    logic              rst_n = 1'b0;
    logic              n_valid = 1'b0;
    logic              s_valid = 1'b0;
    logic [2:0]        s_channel = '0;
    logic              in_valid = 1'b0;
    logic [2:0]        in_channel = '0;
    logic [13:0]       in_sample = '0;
    logic              in_prime = 1'b0;
    logic              in_reset = 1'b0;
    logic [9:0]        cfg_step_thr = 10'd64;
    logic [7:0]        cfg_refit_min = 8'd32;
    logic [7:0]        refit_cancel = '0;
    logic [7:0]        job_take;
    logic [7:0]        reader_busy;
    logic [7:0]        job_ready;
    logic [7:0][18:0]  job_sum;
    logic [7:0][7:0]   job_count;

    dpp_history #(
        .WORDS(WORDS)
    ) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .s_valid      (s_valid),
        .s_channel    (s_channel),
        .n_valid      (n_valid),
        .in_valid     (in_valid),
        .in_channel   (in_channel),
        .in_sample    (in_sample),
        .in_prime     (in_prime),
        .in_reset     (in_reset),
        .cfg_step_thr (cfg_step_thr),
        .cfg_refit_min(cfg_refit_min),
        .refit_cancel (refit_cancel),
        .job_take     (job_take),
        .reader_busy  (reader_busy),
        .job_ready    (job_ready),
        .job_sum      (job_sum),
        .job_count    (job_count)
    );

    always #HALF_PERIOD clk = ~clk;

    // Random numbers, the same in every simulator
    int unsigned random_state = SEED;

    function automatic int unsigned next_random(int unsigned range);
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state % range;
    endfunction

    int errors = 0;
    int cycle = 0;

    task automatic report(input string message);
        errors++;
        if (errors <= MAX_REPORTS)
            $display("ERROR at cycle %0d: %s", cycle, message);
    endtask

    // Count cycles at the falling edge, so that every process at the rising edge that ends
    // cycle N sees N, whatever order the simulator runs them in
    int edge_number = 0;

    always @(negedge clk) edge_number++;

    // Watch each history SRAM at its wrapper's pins
    logic [7:0]        sram_clk;
    logic [7:0]        sram_enable;
    logic [7:0]        sram_write;
    logic [ADDRESS_BITS-1:0] sram_address [8];
    logic [31:0]       sram_write_data [8];
    logic [31:0]       sram_read_data [8];
    int                tick_at [8][HISTORY];

    for (genvar c = 0; c < 8; c++) begin : gen_watch
        assign sram_clk[c]        = dut.gen_channel[c].u_sram.clk;
        assign sram_enable[c]     = dut.gen_channel[c].u_sram.enable;
        assign sram_write[c]      = dut.gen_channel[c].u_sram.write;
        assign sram_address[c]    = dut.gen_channel[c].u_sram.address;
        assign sram_write_data[c] = dut.gen_channel[c].u_sram.write_data;
        assign sram_read_data[c]  = dut.gen_channel[c].u_sram.read_data;

        always @(posedge sram_clk[c]) tick_at[c][edge_number % HISTORY] = edge_number;
    end

    // Divider model, taking the lowest ready channel while free
    logic divider_free = 1'b1;
    int   divider_countdown = 0;

    assign job_take = divider_free ? (job_ready & (~job_ready + 8'd1)) : 8'd0;

    // Sequencer model
    typedef struct {
        bit          valid;
        int          channel;
        logic [13:0] sample;
        bit          prime;
        bit          reset;
        bit          last;
        bit          has_result;
        int          sum;
        int          count;
        int          pairs;
    } stage_t;

    stage_t      n_stage;
    stage_t      s_stage;
    stage_t      in_stage;
    stage_t      cancel_stage;

    // Traffic settings, changed between edges by the run
    bit          enabled [8];
    bit          allow_resets = 1'b0;
    int          reset_percent = 2;
    int          prime_percent = 0;
    int          flight_prime_percent = 0;
    int          restart_every = 0;
    int          restart_after_reset = 0;
    int          toggle_every = 0;
    bit          sawtooth = 1'b0;
    bit          burst_request = 1'b0;
    int          slow_divider = 0;
    bit          datapath_reset_request = 1'b0;

    // Sequencer state
    int          frame_start = 0;
    int          silent_until = 0;
    bit          burst [8];
    bit          burst_armed = 1'b0;
    int          reset_countdown = 0;

    // Channel state
    int          x_prev [8];
    int          trend [8];
    int          ring [8][1024];
    int          since_prime [8];
    int          since_reset [8];
    int          blank [8];
    bit          need_prime [8];
    bit          was_enabled [8];

    // Refit scoreboard
    bit          refit_open [8];
    int          refit_start [8];
    bit          refit_has [8];
    int          refit_sum [8];
    int          refit_count [8];
    int          refit_pairs [8];
    bit          refit_ready_seen [8];
    bit          refit_reported [8];
    int          idle_from [8];
    logic [7:0]  busy_before = '0;

    // SRAM monitor state
    bit          request_enable [8][HISTORY];
    bit          request_write [8][HISTORY];
    logic [ADDRESS_BITS-1:0] request_address [8][HISTORY];
    logic [31:0] request_data [8][HISTORY];
    logic [31:0] read_expected [8][HISTORY];
    logic [31:0] shadow [8][WORDS];
    logic [31:0] data_before [8];
    int          checked_from = 0;
    bit          quiet_pending [8];

    // Counts
    int          samples = 0;
    int          resets = 0;
    int          primes = 0;
    int          restarts = 0;
    int          datapath_resets = 0;
    int          refits_taken = 0;
    int          refits_full = 0;
    int          refits_empty = 0;
    int          refits_cancelled = 0;
    int          ready_checks = 0;
    int          reads = 0;
    int          writes = 0;
    int          captures = 0;
    int          cancels_issue = 0;
    int          cancels_issue_quiet = 0;
    int          cancels_settling = 0;
    int          cancels_capture = 0;
    int          cancels_between = 0;
    int          cancels_waiting = 0;
    int          largest_sum = 0;
    int          smallest_sum = 0;
    int          longest_ready = 0;
    int          longest_full_ready = 0;
    int          most_busy = 0;
    int          eight_busy = 0;
    int          taken [8];

    function automatic bit ticked(int channel, int number);
        return tick_at[channel][number % HISTORY] == number;
    endfunction

    function automatic bit read_at(int channel, int number);
        return number >= checked_from && request_enable[channel][number % HISTORY]
            && !request_write[channel][number % HISTORY] && ticked(channel, number);
    endfunction

    // Reference refit over the pairs before the reset sample
    task automatic reference_refit(int channel, inout stage_t stage);
        int pairs;
        int first;
        int difference;
        int step;

        pairs = since_prime[channel] / 2;
        stage.pairs = (pairs < MAX_PAIRS) ? pairs : MAX_PAIRS;
        first = 2 * (pairs - stage.pairs);
        step  = int'(cfg_step_thr);
        stage.sum   = 0;
        stage.count = 0;
        for (int index = first; index < 2 * pairs - 1; index++) begin
            difference = ring[channel][(index + 1) % 1024] - ring[channel][index % 1024];
            if (difference > -step && difference < step) begin
                stage.sum += difference;
                stage.count++;
            end
        end
        stage.has_result = stage.count >= int'(cfg_refit_min) && stage.count > 0;
    endtask

    // Draw the next sample of a channel
    function automatic int next_value(int channel, bit reset);
        int kind;
        int size;
        int value;
        int step;

        step  = int'(cfg_step_thr);
        kind  = next_random(100);
        size  = next_random(2 * step + 7);
        value = x_prev[channel];
        if (reset) begin
            value = (value > 3000) ? value - 2000 - int'(next_random(value - 2999)) : int'(next_random(200));
        end else if (sawtooth) begin
            if (trend[channel] >= 0)
                value = (value + step - 1 > 16383) ? int'(next_random(100)) : value + step - 1;
            else
                value = (value - step + 1 < 0) ? 16383 - int'(next_random(100)) : value - step + 1;
        end else if (kind < 60) begin
            value += trend[channel] + int'(next_random(17)) - 8;
        end else if (kind < 85) begin
            value += size - step - 3;
        end else if (kind < 95) begin
            value += int'(next_random(2201)) - 1100;
        end else begin
            value += 200 + int'(next_random(3000));
        end
        if (value > 16383) value = 16383 - int'(next_random(500));
        if (value < 0) value = int'(next_random(500));
        return value;
    endfunction

    // Decide the sample issued in the next cycle
    task automatic next_sample(int number, output stage_t stage);
        int slot;
        int channel;
        bit reset;
        bit prime;

        stage = '{default: 0};
        if (number < silent_until) return;
        slot = ((number - frame_start) % FRAME + FRAME) % FRAME;
        channel = SLOT_CHANNEL[slot];

        // Prime a channel that was off
        if (!enabled[channel]) begin
            was_enabled[channel] = 1'b0;
            return;
        end
        if (!was_enabled[channel]) begin
            need_prime[channel] = 1'b1;
            was_enabled[channel] = 1'b1;
        end

        prime = need_prime[channel] || next_random(100) < prime_percent
             || (refit_open[channel] && since_reset[channel] < 40 && next_random(100) < flight_prime_percent);
        reset = !prime && allow_resets && blank[channel] == 0 && since_prime[channel] >= 2
             && (burst[channel] ? burst_armed : next_random(100) < reset_percent);

        stage.valid   = 1'b1;
        stage.channel = channel;
        stage.prime   = prime;
        stage.reset   = reset;
        stage.sample  = 14'(next_value(channel, reset));
        samples++;

        if (prime) begin
            since_prime[channel] = 0;
            blank[channel] = 0;
            need_prime[channel] = 1'b0;
            primes++;
        end else if (reset) begin
            reference_refit(channel, stage);
            blank[channel] = SHORTEST_BLANKING;
            since_reset[channel] = 0;
            burst[channel] = 1'b0;
            resets++;
        end else if (blank[channel] > 0) begin
            blank[channel]--;
            stage.last = blank[channel] == 0;
        end

        ring[channel][since_prime[channel] % 1024] = stage.sample;
        since_prime[channel]++;
        since_reset[channel]++;
        x_prev[channel] = stage.sample;
        if (next_random(64) == 0) trend[channel] = int'(next_random(41)) - 20;
    endtask

    // Check the history SRAM accesses of the last edges
    task automatic check_sram(int channel, int number);
        int          last;
        logic [31:0] data_now;

        last = number - 1;
        data_now = sram_read_data[channel];

        if (last >= checked_from) begin
            if (request_enable[channel][last % HISTORY] && !ticked(channel, last))
                report($sformatf("channel %0d SRAM access got no clock edge", channel));
            if (request_enable[channel][last % HISTORY] && ticked(channel, last)) begin
                if (request_write[channel][last % HISTORY]) begin
                    shadow[channel][request_address[channel][last % HISTORY]] = request_data[channel][last % HISTORY];
                    writes++;
                end else begin
                    read_expected[channel][last % HISTORY] = shadow[channel][request_address[channel][last % HISTORY]];
                    reads++;
                end
            end
        end

        // Check that no access follows a read at the next edge
        if (read_at(channel, number - 2) && request_enable[channel][last % HISTORY])
            report($sformatf("channel %0d SRAM accessed at the edge after a read", channel));

        // Check that read data loads at the second edge after a read, and at no other
        if (read_at(channel, number - 3)) begin
            captures++;
            if (!ticked(channel, last))
                report($sformatf("channel %0d read data had no clock edge to load at", channel));
            else if (data_now !== read_expected[channel][(number - 3) % HISTORY])
                report($sformatf("channel %0d read data %h, the SRAM holds %h", channel, data_now,
                                 read_expected[channel][(number - 3) % HISTORY]));
        end else if (number > checked_from && data_now !== data_before[channel]) begin
            report($sformatf("channel %0d read data changed from %h to %h without a read", channel,
                             data_before[channel], data_now));
        end
        data_before[channel] = data_now;
    endtask

    // Check one channel's reader against its refit
    task automatic check_reader(int channel, int number, logic [7:0] busy, logic [7:0] ready,
                                logic [7:0] take, logic [7:0] cancel);
        int sum_now;
        int count_now;

        sum_now   = int'($signed(job_sum[channel]));
        count_now = int'(job_count[channel]);

        if (ready[channel] && !busy[channel])
            report($sformatf("channel %0d ready while not busy", channel));

        if (!refit_open[channel]) begin
            if (number >= idle_from[channel] && (busy[channel] || ready[channel]))
                report($sformatf("channel %0d busy or ready with no refit running", channel));
            return;
        end

        if (ready[channel]) begin
            ready_checks++;
            if (!refit_ready_seen[channel]) begin
                refit_ready_seen[channel] = 1'b1;
                if (number - refit_start[channel] > longest_ready) longest_ready = number - refit_start[channel];
                if (refit_pairs[channel] == MAX_PAIRS && number - refit_start[channel] > longest_full_ready)
                    longest_full_ready = number - refit_start[channel];
            end
            if (!refit_has[channel]) begin
                if (!refit_reported[channel])
                    report($sformatf("channel %0d ready with count %0d, but %0d kept differences give no result",
                                     channel, count_now, refit_count[channel]));
                refit_reported[channel] = 1'b1;
            end else if (sum_now != refit_sum[channel] || count_now != refit_count[channel]) begin
                if (!refit_reported[channel])
                    report($sformatf("channel %0d hands over sum %0d count %0d, expected sum %0d count %0d over %0d pairs",
                                     channel, sum_now, count_now, refit_sum[channel], refit_count[channel],
                                     refit_pairs[channel]));
                refit_reported[channel] = 1'b1;
            end
        end else if (busy_before[channel] && !busy[channel] && number > refit_start[channel] + 1) begin
            // Close a refit whose reader stopped without a result
            if (refit_ready_seen[channel])
                report($sformatf("channel %0d dropped its ready without a take", channel));
            else if (refit_has[channel])
                report($sformatf("channel %0d ended its refit without a result, expected sum %0d count %0d",
                                 channel, refit_sum[channel], refit_count[channel]));
            else
                refits_empty++;
            refit_open[channel] = 1'b0;
            idle_from[channel] = number;
            return;
        end

        if (!refit_ready_seen[channel] && number - refit_start[channel] > READY_CYCLES && !refit_reported[channel]) begin
            report($sformatf("channel %0d not done %0d cycles after its reset sample", channel, READY_CYCLES));
            refit_reported[channel] = 1'b1;
        end

        // End the refit on a cancel or a take
        if (cancel[channel]) begin
            refits_cancelled++;
            if (ready[channel]) cancels_waiting++;
            refit_open[channel] = 1'b0;
            idle_from[channel] = number + 1;
        end else if (ready[channel] && take[channel]) begin
            refits_taken++;
            taken[channel]++;
            if (refit_pairs[channel] == MAX_PAIRS) refits_full++;
            if (sum_now > largest_sum) largest_sum = sum_now;
            if (sum_now < smallest_sum) smallest_sum = sum_now;
            refit_open[channel] = 1'b0;
            idle_from[channel] = number + 1;
        end
    endtask

    // Sort a cancel by the reads it meets, one issued at its edge, one settling and one
    // captured at its edge. A cancel can meet two reads at once.
    task automatic sort_cancel(int channel, int number);
        bit issue;
        bit settling;
        bit capture;

        if (!refit_open[channel]) return;
        issue    = sram_enable[channel] && !sram_write[channel];
        settling = read_at(channel, number - 1);
        capture  = read_at(channel, number - 2);
        if (issue) cancels_issue++;
        if (settling) cancels_settling++;
        if (capture) cancels_capture++;
        if (!issue && !settling && !capture) cancels_between++;
        quiet_pending[channel] = issue;
    endtask

    function automatic void clear_stages();
        n_stage      = '{default: 0};
        s_stage      = '{default: 0};
        in_stage     = '{default: 0};
        cancel_stage = '{default: 0};
    endfunction

    // Check the cycle that each rising edge ends, then drive the next one
    always @(posedge clk) begin
        logic [7:0] busy_now;
        logic [7:0] ready_now;
        logic [7:0] take_now;
        logic [7:0] cancel_now;
        bit         quiet_now;
        int         number;

        number     = edge_number;
        cycle      = number;
        busy_now   = reader_busy;
        ready_now  = job_ready;
        take_now   = job_take;
        cancel_now = refit_cancel;
        quiet_now  = !n_valid && !s_valid && !in_valid;

        if (rst_n) begin
            for (int channel = 0; channel < 8; channel++) begin
                request_enable[channel][number % HISTORY]  = sram_enable[channel];
                request_write[channel][number % HISTORY]   = sram_write[channel];
                request_address[channel][number % HISTORY] = sram_address[channel];
                request_data[channel][number % HISTORY]    = sram_write_data[channel];
                check_sram(channel, number);

                if (quiet_pending[channel] && quiet_now) cancels_issue_quiet++;
                quiet_pending[channel] = 1'b0;
                if (cancel_now[channel]) sort_cancel(channel, number);

                check_reader(channel, number, busy_now, ready_now, take_now, cancel_now);
            end

            // Open a refit for a reset sample in this cycle
            if (in_stage.valid && in_stage.reset) begin
                if (refit_open[in_stage.channel])
                    report($sformatf("channel %0d reset sample while its refit runs", in_stage.channel));
                refit_open[in_stage.channel]       = 1'b1;
                refit_start[in_stage.channel]      = number;
                refit_has[in_stage.channel]        = in_stage.has_result;
                refit_sum[in_stage.channel]        = in_stage.sum;
                refit_count[in_stage.channel]      = in_stage.count;
                refit_pairs[in_stage.channel]      = in_stage.pairs;
                refit_ready_seen[in_stage.channel] = 1'b0;
                refit_reported[in_stage.channel]   = 1'b0;
            end
        end
        if ($countones(busy_now) > most_busy) most_busy = $countones(busy_now);
        if (busy_now == 8'hFF && busy_before != 8'hFF) eight_busy++;
        busy_before = busy_now;

        // Hold the divider for a job
        if (take_now != '0) begin
            divider_countdown = DIVIDER_CYCLES - 1 + ((slow_divider > 0) ? int'(next_random(slow_divider)) : 0);
            divider_free <= 1'b0;
        end else if (divider_countdown > 0) begin
            divider_countdown--;
            if (divider_countdown == 0) divider_free <= 1'b1;
        end

        // End every refit and prime every channel on a datapath reset
        if (datapath_reset_request && rst_n) begin
            datapath_reset_request = 1'b0;
            reset_countdown = DATAPATH_RESET_CYCLES;
            datapath_resets++;
            rst_n <= 1'b0;
        end
        if (!rst_n || reset_countdown > 0) begin
            clear_stages();
            for (int channel = 0; channel < 8; channel++) begin
                refit_open[channel] = 1'b0;
                idle_from[channel] = number + 2;
                need_prime[channel] = 1'b1;
                blank[channel] = 0;
                data_before[channel] = '0;
                burst[channel] = 1'b0;
            end
            checked_from = number + 1;
            divider_countdown = 0;
            divider_free <= 1'b1;
            if (reset_countdown > 0) begin
                reset_countdown--;
                if (reset_countdown == 0) rst_n <= 1'b1;
            end
        end else begin
            // Restart the frame after a silent gap now and then, as after a missing pair
            if (restart_every > 0 && next_random(restart_every) == 0 && number + 1 >= silent_until) begin
                silent_until = number + 1 + FRAME + int'(next_random(33));
                frame_start = silent_until + int'(next_random(FRAME));
                for (int channel = 0; channel < 8; channel++) need_prime[channel] = 1'b1;
                restarts++;
            end

            // Switch a channel off or on now and then
            if (toggle_every > 0 && next_random(toggle_every) == 0) begin
                int channel;
                channel = next_random(8);
                enabled[channel] = !enabled[channel];
            end

            // Hold the resets of a burst until every channel in it can refit 128 pairs,
            // then start them all in one frame
            if (burst_request) begin
                burst_request = 1'b0;
                for (int channel = 0; channel < 8; channel++) burst[channel] = enabled[channel];
            end
            burst_armed = 1'b1;
            for (int channel = 0; channel < 8; channel++)
                if (burst[channel] && (blank[channel] != 0 || since_prime[channel] < 2 * MAX_PAIRS + 1))
                    burst_armed = 1'b0;

            cancel_stage = in_stage;
            in_stage     = s_stage;
            s_stage      = n_stage;
            next_sample(number + 1, n_stage);

            // Restart the frame after a long refit starts, so that the priming samples after
            // the gap meet its reads at any phase, up to its last
            if (n_stage.reset && n_stage.pairs >= 20 && next_random(100) < restart_after_reset) begin
                silent_until = number + 2 + FRAME + int'(next_random(3 * n_stage.pairs));
                frame_start = silent_until + int'(next_random(FRAME));
                for (int channel = 0; channel < 8; channel++) need_prime[channel] = 1'b1;
                restarts++;
            end
        end

        n_valid      <= n_stage.valid;
        s_valid      <= s_stage.valid;
        s_channel    <= 3'(s_stage.channel);
        in_valid     <= in_stage.valid;
        in_channel   <= 3'(in_stage.channel);
        in_sample    <= in_stage.sample;
        in_prime     <= in_stage.valid && in_stage.prime;
        in_reset     <= in_stage.valid && in_stage.reset;
        refit_cancel <= (cancel_stage.valid && (cancel_stage.prime || cancel_stage.last))
                        ? 8'(1 << cancel_stage.channel) : 8'd0;
    end

    // Stop starting refits and wait until every reader is idle
    task automatic drain();
        int waited;
        allow_resets = 1'b0;
        waited = 0;
        do begin
            @(negedge clk);
            waited++;
            if (waited > 4000) begin
                report("the readers did not go idle");
                break;
            end
        end while (refit_open.or() != 0 || n_stage.reset || s_stage.reset || in_stage.reset
                   || reader_busy != '0);
    endtask

    task automatic set_limits(int step, int least);
        drain();
        cfg_step_thr  = 10'(step);
        cfg_refit_min = 8'(least);
        allow_resets  = 1'b1;
    endtask

    task automatic run_cycles(string name, int cycles);
        repeat (cycles) @(negedge clk);
        $display("history: %s, %0d cycles, %0d refits taken, %0d cancelled, %0d empty, %0d errors",
                 name, cycles, refits_taken, refits_cancelled, refits_empty, errors);
    endtask

    function automatic void enable_only(logic [7:0] mask);
        for (int channel = 0; channel < 8; channel++) enabled[channel] = mask[channel];
    endfunction

    task automatic set_traffic(int reset_chance, int prime_chance, int flight_prime_chance, int restart_chance,
                               int restart_after_reset_chance, int toggle_chance);
        reset_percent        = reset_chance;
        prime_percent        = prime_chance;
        flight_prime_percent = flight_prime_chance;
        restart_every        = restart_chance;
        restart_after_reset  = restart_after_reset_chance;
        toggle_every         = toggle_chance;
    endtask

    initial begin
        #(realtime'(WATCHDOG_CYCLES) * 2 * HALF_PERIOD);
        $display("TEST FAIL");
        $fatal(1, "watchdog: the run did not finish");
    end

    initial begin
        int    step;
        int    least;
        int    seed;
        string summary;

        if ($value$plusargs("seed=%d", seed)) random_state = seed;
        for (int channel = 0; channel < 8; channel++) begin
            x_prev[channel] = 4000 + 1000 * channel;
            trend[channel] = channel - 4;
            need_prime[channel] = 1'b1;
        end
        clear_stages();

        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        $display("history: reset released, %0d words per SRAM", WORDS);

        // Run at full load, with all eight channels resetting in one frame now and then
        enable_only(8'hFF);
        set_traffic(2, 0, 2, 0, 0, 0);
        set_limits(64, 32);
        for (int round = 0; round < 8; round++) begin
            burst_request = 1'b1;
            run_cycles("full load", 4000);
        end

        // Reach sums near the largest with ramps of kept differences cut by steps
        sawtooth = 1'b1;
        for (int channel = 0; channel < 8; channel++) trend[channel] = (channel % 2 == 0) ? 1 : -1;
        set_traffic(1, 0, 0, 0, 0, 0);
        set_limits(1023, 0);
        burst_request = 1'b1;
        run_cycles("sawtooth, STEP_THR 1023", 6000);
        set_limits(1023, 255);
        burst_request = 1'b1;
        run_cycles("sawtooth, REFIT_MIN 255", 6000);
        set_limits(2, 1);
        run_cycles("sawtooth, STEP_THR 2", 4000);
        sawtooth = 1'b0;

        // Run one channel at a time, cancelled by priming samples at every phase of its reads
        for (int channel = 0; channel < 8; channel++) begin
            enable_only(8'(1 << channel));
            set_traffic(8, 0, 5, 0, 100, 0);
            step  = 1 + next_random(1023);
            least = next_random(4) == 0 ? 0 : next_random(64);
            set_limits(step, least);
            run_cycles($sformatf("channel %0d alone, STEP_THR %0d, REFIT_MIN %0d", channel, step, least), 6000);
        end

        // Switch channels on and off, restart frames and reset the datapath
        enable_only(8'hA5);
        set_traffic(5, 1, 10, 1500, 20, 400);
        for (int round = 0; round < 6; round++) begin
            case (round)
                0:       begin step = 0;    least = 0;   end
                1:       begin step = 1;    least = 1;   end
                2:       begin step = 1023; least = 254; end
                default: begin step = 1 + next_random(1023); least = next_random(80); end
            endcase
            set_limits(step, least);
            if (round >= 3) datapath_reset_request = 1'b1;
            run_cycles($sformatf("mixed, STEP_THR %0d, REFIT_MIN %0d", step, least), 8000);
        end

        // Slow the divider, so that last blanked samples cancel waiting jobs
        enable_only(8'hFF);
        set_traffic(3, 0, 0, 0, 0, 0);
        slow_divider = 400;
        set_limits(64, 16);
        for (int round = 0; round < 5; round++) begin
            burst_request = 1'b1;
            run_cycles("slow divider", 4000);
        end
        slow_divider = 0;
        drain();
        repeat (8) @(negedge clk);

        $display("history: %0d samples, %0d reset samples, %0d priming samples, %0d frame restarts, %0d datapath resets",
                 samples, resets, primes, restarts, datapath_resets);
        $display("history: refits %0d taken (%0d of 128 pairs), %0d cancelled, %0d with too few differences",
                 refits_taken, refits_full, refits_cancelled, refits_empty);
        $display("history: taken per channel %0d %0d %0d %0d %0d %0d %0d %0d",
                 taken[0], taken[1], taken[2], taken[3], taken[4], taken[5], taken[6], taken[7]);
        $display("history: sums taken from %0d to %0d, %0d ready cycles checked", smallest_sum, largest_sum, ready_checks);
        $display("history: ready at most %0d cycles after the reset sample, %0d for 128 pairs",
                 longest_ready, longest_full_ready);
        $display("history: at most %0d readers busy at once, all eight %0d times", most_busy, eight_busy);
        $display("history: SRAM %0d writes, %0d reads, %0d captures checked", writes, reads, captures);
        $display("history: cancels in a read's issue cycle %0d (%0d with the trunk idle next), settling %0d, capture %0d",
                 cancels_issue, cancels_issue_quiet, cancels_settling, cancels_capture);
        $display("history: cancels between reads %0d, of waiting jobs %0d", cancels_between, cancels_waiting);

        // Fail a run that exercised too little to mean anything
        summary = "";
        for (int channel = 0; channel < 8; channel++)
            if (taken[channel] == 0) summary = {summary, $sformatf(" channel %0d took no refit,", channel)};
        if (cancels_issue_quiet < FEWEST_CANCELS || cancels_settling < FEWEST_CANCELS
                || cancels_capture < FEWEST_CANCELS || cancels_between < FEWEST_CANCELS)
            summary = {summary, " too few cancels in a read phase,"};
        if (cancels_waiting == 0 || refits_full == 0 || refits_empty == 0 || datapath_resets == 0)
            summary = {summary, " no waiting job cancelled, full refit, empty refit or datapath reset,"};
        if (largest_sum < 200000 || smallest_sum > -200000)
            summary = {summary, " no sum near the largest,"};
        if (summary != "") report($sformatf("too little exercised:%s", summary));

        if (errors == 0) begin
            $display("TEST PASS");
            $finish;
        end else begin
            $display("history: %0d errors", errors);
            $display("TEST FAIL");
            $fatal(1, "history failed");
        end
    end

endmodule
