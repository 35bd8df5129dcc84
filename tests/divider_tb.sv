// Refit divider testbench

`timescale 1ns / 1ps

module divider_tb;

    localparam realtime HALF_PERIOD = 4.1665ns;
    localparam int      RESET_CYCLES = 10;
    localparam int      MAX_JOB_CYCLES = 20;
    localparam int      LARGEST_DIFFERENCE = 1023;
    localparam int      SUM_LIMIT = 1 << 18;
    localparam int      SINGLE_JOBS = 3000;
    localparam int      QUEUE_ROUNDS = 150;
    localparam int      TRAFFIC_CYCLES = 60000;
    localparam int      MAX_REPORTS = 12;
    localparam int      WATCHDOG_CYCLES = 400000;
    localparam int      SEED = 32'h0D1B_1DE5;

    logic              clk = 1'b0;
    logic              rst_n = 1'b0;
    logic [7:0]        reader_busy = '0;
    logic [7:0]        job_ready = '0;
    logic [7:0][18:0]  job_sum = '0;
    logic [7:0][7:0]   job_count = '0;
    logic [7:0]        cancel = '0;
    logic              running;
    logic [7:0]        job_take;
    logic [7:0]        result_onehot;
    logic signed [31:0] result;

    dpp_divider dut (
        .clk          (clk),
        .unit_clk     (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .wake         (|reader_busy),
        .job_ready    (job_ready),
        .job_sum      (job_sum),
        .job_count    (job_count),
        .cancel       (cancel),
        .running      (running),
        .job_take     (job_take),
        .result_onehot(result_onehot),
        .result       (result)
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

    // Reference quotient, rounded toward zero
    function automatic logic signed [31:0] expected_result(int sum, int count);
        longint magnitude;
        longint quotient;

        magnitude = (sum < 0) ? -longint'(sum) : longint'(sum);
        quotient  = (magnitude * 65536) / count;
        return 32'((sum < 0) ? -quotient : quotient);
    endfunction

    int errors = 0;
    int cycle = 0;

    task automatic report(input string message);
        errors++;
        if (errors <= MAX_REPORTS)
            $display("ERROR at cycle %0d: %s", cycle, message);
    endtask

    // Requests of the stimulus, set between edges and served at the next edge
    bit         post_request [8];
    int         post_sum [8];
    int         post_count [8];
    int         post_delay [8];
    bit         cancel_request [8];

    // Reader models, busy for a while and then ready until a take or cancel
    int         ready_countdown [8];
    int         held_sum [8];
    int         held_count [8];
    int         ready_since [8];

    // Jobs taken and not yet answered, oldest first
    typedef struct {
        int  channel;
        int  sum;
        int  count;
        int  taken;
        bit  cancelled;
    } job_t;

    job_t       flight [$];
    int         last_take = -1000;

    // Counts and measured cycles
    int         results = 0;
    int         results_bit25 = 0;
    int         results_negative = 0;
    int         results_at_limit = 0;
    int         takes = 0;
    int         dropped = 0;
    int         queued_takes = 0;
    int         cancels_waiting = 0;
    int         cancels_busy = 0;
    int         cancels_idle = 0;
    int         cancels_after_result = 0;
    int         cancel_offsets [MAX_JOB_CYCLES + 1];
    int         take_results [8];
    int         shortest_job = 1000;
    int         longest_job = 0;
    int         shortest_gap = 1000;
    int         longest_gap = 0;
    int         longest_wait = 0;

    function automatic int lowest_channel(logic [7:0] mask);
        for (int channel = 0; channel < 8; channel++)
            if (mask[channel]) return channel;
        return -1;
    endfunction

    // Check the takes and results of the cycle that ends at this edge, then move the readers
    always @(posedge clk) begin
        logic [7:0]         take_now;
        logic [7:0]         ready_now;
        logic [7:0]         cancel_now;
        logic [7:0]         onehot_now;
        logic signed [31:0] result_now;
        logic signed [31:0] expected;
        int                 channel;
        job_t               job;

        take_now   = job_take;
        ready_now  = job_ready;
        cancel_now = cancel;
        onehot_now = result_onehot;
        result_now = result;

        if (rst_n) begin
            cycle++;

            // Drop cancelled jobs whose time is over
            while (flight.size() > 0 && flight[0].cancelled && cycle - flight[0].taken > MAX_JOB_CYCLES) begin
                void'(flight.pop_front());
                dropped++;
            end

            // Check a result against the oldest job
            if (onehot_now != '0) begin
                channel = lowest_channel(onehot_now);
                if (!$onehot(onehot_now))
                    report($sformatf("result on channels %b at once", onehot_now));
                if (flight.size() == 0) begin
                    report($sformatf("result for channel %0d with no job taken", channel));
                end else begin
                    job = flight.pop_front();
                    expected = expected_result(job.sum, job.count);
                    if (job.channel != channel)
                        report($sformatf("result for channel %0d, the oldest job is channel %0d's", channel, job.channel));
                    else if (job.cancelled)
                        report($sformatf("result for channel %0d's job, which was cancelled", channel));
                    else if (result_now !== expected)
                        report($sformatf("channel %0d sum %0d count %0d gave %0d (%h), expected %0d (%h)",
                                         channel, job.sum, job.count, result_now, result_now, expected, expected));
                    if (cycle - job.taken > MAX_JOB_CYCLES)
                        report($sformatf("channel %0d's result came %0d cycles after its take", channel, cycle - job.taken));
                    shortest_job = (cycle - job.taken < shortest_job) ? cycle - job.taken : shortest_job;
                    longest_job  = (cycle - job.taken > longest_job) ? cycle - job.taken : longest_job;
                    results++;
                    take_results[channel]++;
                    if (expected[25]) results_bit25++;
                    if (job.sum < 0) results_negative++;
                    if (job.sum == job.count * LARGEST_DIFFERENCE || job.sum == -job.count * LARGEST_DIFFERENCE)
                        results_at_limit++;
                end
            end

            // Expect a result in time for every job not cancelled
            if (flight.size() > 0 && !flight[0].cancelled && cycle - flight[0].taken > MAX_JOB_CYCLES) begin
                report($sformatf("channel %0d's job got no result within %0d cycles", flight[0].channel, MAX_JOB_CYCLES));
                void'(flight.pop_front());
            end

            // Mark jobs cancelled before their result
            for (int index = 0; index < flight.size(); index++) begin
                if (cancel_now[flight[index].channel] && !flight[index].cancelled) begin
                    flight[index].cancelled = 1'b1;
                    cancel_offsets[cycle - flight[index].taken]++;
                end
            end

            // Check that the take goes to the lowest waiting channel
            if (take_now != '0) begin
                channel = lowest_channel(take_now);
                if (!$onehot(take_now))
                    report($sformatf("channels %b taken at once", take_now));
                else if (!ready_now[channel])
                    report($sformatf("channel %0d taken while not ready", channel));
                else if (channel != lowest_channel(ready_now))
                    report($sformatf("channel %0d taken while channel %0d waits", channel, lowest_channel(ready_now)));
                if (flight.size() > 0 && !flight[$].cancelled)
                    report($sformatf("channel %0d taken while channel %0d's job runs", channel, flight[$].channel));

                if (ready_since[channel] <= last_take) begin
                    queued_takes++;
                    shortest_gap = (cycle - last_take < shortest_gap) ? cycle - last_take : shortest_gap;
                    longest_gap  = (cycle - last_take > longest_gap) ? cycle - last_take : longest_gap;
                end
                job.channel   = channel;
                job.sum       = held_sum[channel];
                job.count     = held_count[channel];
                job.taken     = cycle;
                job.cancelled = cancel_now[channel];
                if (job.cancelled) cancel_offsets[0]++;
                flight.push_back(job);
                last_take = cycle;
                takes++;
            end

            // Check that a waiting job is taken within one job's time
            for (int waiting = 0; waiting < 8; waiting++) begin
                int since;
                since = (ready_since[waiting] > last_take) ? ready_since[waiting] : last_take;
                if (ready_now[waiting] && !take_now[waiting]) begin
                    if (cycle - since > longest_wait) longest_wait = cycle - since;
                    if (cycle - since == MAX_JOB_CYCLES)
                        report($sformatf("channel %0d waited %0d cycles for a take", waiting, MAX_JOB_CYCLES));
                end
            end

            // Sort the cancels of this cycle
            for (int target = 0; target < 8; target++) begin
                if (!cancel_now[target]) continue;
                if (ready_now[target]) cancels_waiting++;
                else if (reader_busy[target]) cancels_busy++;
                else if (onehot_now[target]) cancels_after_result++;
                else cancels_idle++;
            end
        end

        // Move the readers. The sum and count change after a take, so that a late read of them
        // shows.
        for (int target = 0; target < 8; target++) begin
            if (take_now[target] || cancel_now[target]) begin
                reader_busy[target]     <= 1'b0;
                job_ready[target]       <= 1'b0;
                job_sum[target]         <= 19'(next_random(1 << 19));
                job_count[target]       <= 8'(next_random(256));
                ready_countdown[target] = 0;
            end else if (ready_countdown[target] > 0) begin
                ready_countdown[target]--;
                if (ready_countdown[target] == 0) begin
                    job_ready[target]   <= 1'b1;
                    job_sum[target]     <= 19'(held_sum[target]);
                    job_count[target]   <= 8'(held_count[target]);
                    ready_since[target] = cycle + 1;
                end
            end else if (post_request[target] && !reader_busy[target]) begin
                post_request[target]    = 1'b0;
                reader_busy[target]     <= 1'b1;
                held_sum[target]        = post_sum[target];
                held_count[target]      = post_count[target];
                ready_countdown[target] = post_delay[target];
            end
            cancel[target] <= cancel_request[target];
            cancel_request[target] = 1'b0;
        end
    end

    // Post a job that is ready after some busy cycles
    task automatic post_job(int channel, int sum, int count, int delay);
        post_request[channel] = 1'b1;
        post_sum[channel]     = sum;
        post_count[channel]   = count;
        post_delay[channel]   = (delay < 1) ? 1 : delay;
    endtask

    function automatic bit channel_idle(int channel);
        return !post_request[channel] && !reader_busy[channel] && ready_countdown[channel] == 0;
    endfunction

    task automatic wait_idle();
        int waited;
        waited = 0;
        do begin
            @(negedge clk);
            waited++;
            if (waited > 1000) begin
                report("the divider did not go idle");
                break;
            end
        end while (reader_busy != '0 || flight.size() != 0 || post_request.or() != 0
                   || cancel_request.or() != 0 || cancel != '0);
    endtask

    // Draw a sum that a refit can give, with every difference below 1024 in magnitude.
    // Take one draw per statement, because a simulator may evaluate the operands of an
    // expression in any order.
    function automatic int refit_sum(int count);
        int limit;
        int kind;
        int sign;
        limit = count * LARGEST_DIFFERENCE;
        kind  = next_random(4);
        sign  = next_random(2) ? 1 : -1;
        case (kind)
            0:       return int'(next_random(2 * limit + 1)) - limit;
            1:       return sign * (limit - int'(next_random(count + 1)));
            2:       return sign * (count * 512 + int'(next_random(count * 511 + 1)));
            default: return int'(next_random(2 * count + 1)) - count;
        endcase
    endfunction

    // Draw any sum below 16384 times the count that 19 bits can hold
    function automatic int wide_sum(int count);
        int limit;
        limit = (count * 16384 < SUM_LIMIT) ? count * 16384 - 1 : SUM_LIMIT - 1;
        return int'(next_random(2 * limit + 1)) - limit;
    endfunction

    function automatic int random_count();
        case (next_random(4))
            0:       return 1 + next_random(8);
            1:       return 248 + next_random(8);
            default: return 1 + next_random(255);
        endcase
    endfunction

    // Run one job and wait for its result
    task automatic single_job(int channel, int sum, int count);
        post_job(channel, sum, count, 1 + next_random(4));
        wait_idle();
    endtask

    task automatic run_extremes();
        int counts [12] = '{1, 2, 3, 7, 64, 127, 128, 129, 200, 253, 254, 255};
        int channel;
        int limit;
        int sums [14];

        channel = 0;
        foreach (counts[index]) begin
            limit = counts[index] * LARGEST_DIFFERENCE;
            sums = '{0, 1, -1, limit, -limit, limit - 1, -(limit - 1), counts[index] * 512,
                     -counts[index] * 512, counts[index] * 512 - 1, -(counts[index] * 512 - 1),
                     counts[index], -counts[index], (counts[index] * 16384 < SUM_LIMIT) ? counts[index] * 16384 - 1 : SUM_LIMIT - 1};
            foreach (sums[pick]) begin
                single_job(channel, sums[pick], counts[index]);
                channel = (channel + 1) % 8;
            end
            single_job(channel, -sums[13], counts[index]);
            channel = (channel + 1) % 8;
        end
    endtask

    task automatic run_singles();
        int count;
        int sum;
        for (int job = 0; job < SINGLE_JOBS; job++) begin
            count = random_count();
            sum   = (job % 4 == 3) ? wide_sum(count) : refit_sum(count);
            single_job(job % 8, sum, count);
        end
    endtask

    // Make all eight channels ready in one cycle
    task automatic run_queues();
        int count;
        int sum;
        int delay;
        int own_delay;
        for (int round = 0; round < QUEUE_ROUNDS; round++) begin
            delay = 1 + next_random(3);
            for (int channel = 0; channel < 8; channel++) begin
                count     = random_count();
                sum       = refit_sum(count);
                own_delay = 1 + next_random(40);
                post_job(channel, sum, count, (round % 2 == 0) ? delay : own_delay);
            end
            wait_idle();
        end
    endtask

    // Post jobs at random and cancel them at every offset from their take
    int cancel_after [8];

    task automatic run_traffic(int cycles, int cancel_percent);
        int count;
        for (int channel = 0; channel < 8; channel++) cancel_after[channel] = -1;
        for (int step = 0; step < cycles; step++) begin
            @(negedge clk);

            // Cancel a taken job 1 to 20 cycles after its take
            for (int channel = 0; channel < 8; channel++) begin
                if (job_take[channel] && next_random(100) < cancel_percent)
                    cancel_after[channel] = next_random(MAX_JOB_CYCLES);
                if (cancel_after[channel] == 0) cancel_request[channel] = 1'b1;
                if (cancel_after[channel] >= 0) cancel_after[channel]--;
            end

            // Cancel a job that waits or is about to be ready, or an idle channel
            if (next_random(100) < cancel_percent / 4)
                cancel_request[next_random(8)] = 1'b1;
            for (int channel = 0; channel < 8; channel++)
                if (ready_countdown[channel] == 1 && next_random(100) < cancel_percent / 2)
                    cancel_request[channel] = 1'b1;

            // Start a job on an idle channel now and then
            if (next_random(8) == 0) begin
                int channel;
                int sum;
                int delay;
                channel = next_random(8);
                if (channel_idle(channel)) begin
                    count = random_count();
                    sum   = (next_random(4) == 0) ? wide_sum(count) : refit_sum(count);
                    delay = next_random(2) ? 4 : 60;
                    delay = 1 + next_random(delay);
                    post_job(channel, sum, count, delay);
                end
            end

            if (step % 20000 == 19999)
                $display("divider: traffic, %0d cycles, %0d takes, %0d results, %0d errors",
                         step + 1, takes, results, errors);
        end
        wait_idle();
    endtask

    initial begin
        #(realtime'(WATCHDOG_CYCLES) * 2 * HALF_PERIOD);
        $display("TEST FAIL");
        $fatal(1, "watchdog: the run did not finish");
    end

    initial begin
        int    missing;
        string offsets;

        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        $display("divider: reset released");

        run_extremes();
        $display("divider: extremes, %0d results, %0d errors", results, errors);
        run_singles();
        $display("divider: %0d single jobs, %0d results, %0d errors", SINGLE_JOBS, results, errors);
        run_queues();
        $display("divider: %0d rounds of eight queued jobs, %0d results, %0d errors", QUEUE_ROUNDS, results, errors);
        run_traffic(TRAFFIC_CYCLES / 2, 0);
        $display("divider: traffic without cancels, %0d results, %0d errors", results, errors);
        run_traffic(TRAFFIC_CYCLES, 30);
        $display("divider: traffic with cancels, %0d results, %0d errors", results, errors);
        repeat (4) @(negedge clk);

        $display("divider: %0d takes, %0d results, %0d dropped after a cancel", takes, results, dropped);
        $display("divider: results per channel %0d %0d %0d %0d %0d %0d %0d %0d",
                 take_results[0], take_results[1], take_results[2], take_results[3],
                 take_results[4], take_results[5], take_results[6], take_results[7]);
        $display("divider: %0d results with bit 25 set, %0d negative, %0d at the largest refit sum",
                 results_bit25, results_negative, results_at_limit);
        $display("divider: take to result %0d to %0d cycles, take to queued take %0d to %0d cycles over %0d, longest wait %0d",
                 shortest_job, longest_job, shortest_gap, longest_gap, queued_takes, longest_wait);
        offsets = "";
        for (int offset = 0; offset <= MAX_JOB_CYCLES; offset++)
            offsets = {offsets, $sformatf(" %0d", cancel_offsets[offset])};
        $display("divider: cancels of running jobs by cycles after the take:%s", offsets);
        $display("divider: cancels of waiting jobs %0d, of busy readers %0d, in the result cycle %0d, of idle channels %0d",
                 cancels_waiting, cancels_busy, cancels_after_result, cancels_idle);

        // Fail a run that exercised too little to mean anything
        missing = 0;
        for (int offset = 0; offset < longest_job; offset++)
            if (cancel_offsets[offset] == 0) missing++;
        for (int channel = 0; channel < 8; channel++)
            if (take_results[channel] == 0) missing++;
        if (missing != 0 || results_bit25 == 0 || results_at_limit == 0 || queued_takes == 0
                || cancels_waiting == 0 || cancels_busy == 0 || cancels_after_result == 0 || cancels_idle == 0)
            report("too few results, queued takes or cancels at some offset");

        if (errors == 0) begin
            $display("TEST PASS");
            $finish;
        end else begin
            $display("divider: %0d errors", errors);
            $display("TEST FAIL");
            $fatal(1, "divider failed");
        end
    end

endmodule
