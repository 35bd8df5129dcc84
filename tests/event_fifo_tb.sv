// Event FIFO testbench

`timescale 1ns / 1ps

module event_fifo_tb;

    // Half periods are whole picoseconds, because simulators round 3.3335 ns apart
    localparam realtime WRITE_HALF = 3.333ns;
    localparam realtime READ_HALF = 12.5ns;
    localparam realtime READ_START = 4.1ns;
    localparam realtime RELEASE_DELAY = 0.4ns;
    localparam int      DEPTH = 256;
    localparam int      RESET_CYCLES = 6;
    localparam int      DROP_SLACK = 4;
    localparam int      SERVE_MARGIN_CYCLES = 2;
    localparam int      QUIET_CYCLES = DEPTH + 40;
    localparam int      SETTLE_CYCLES = 3000;
    localparam int      LINK_ROUNDS = 24;
    localparam int      MAX_REPORTS = 12;
    localparam int      WATCHDOG_CYCLES = 200000;
    localparam int      SEED = 32'h5EED_F1F0;

    // Kinds of check, each with its own error count
    localparam int UNKNOWN  = 0;
    localparam int RESET    = 1;
    localparam int ORDER    = 2;
    localparam int TIMING   = 3;
    localparam int LINK     = 4;
    localparam int FLOW     = 5;
    localparam int EXERCISE = 6;
    localparam int CHECKS   = 7;

    string check_name [CHECKS] = '{"unknown outputs", "reset values", "order and data", "read timing",
                                   "link reset", "flow control", "too little exercised"};

    // The resets start unknown, as at power-up
    logic        write_clk = 1'b0;
    logic        read_clk = 1'b0;
    logic        write_rst_n;
    logic        read_rst_n;
    logic        link_rst_n;
    logic        event_valid = 1'b0;
    logic [47:0] event_data = '0;
    logic        record_valid = 1'b0;
    logic [47:0] record_data = '0;
    logic        record_ready;
    logic        drop_event;
    logic        read_request = 1'b0;
    logic        read_available;
    logic        read_valid;
    logic [47:0] read_data;

    dpp_event_fifo dut (
        .write_clk     (write_clk),
        .write_rst_n   (write_rst_n),
        .event_valid   (event_valid),
        .event_data    (event_data),
        .record_valid  (record_valid),
        .record_data   (record_data),
        .record_ready  (record_ready),
        .drop_event    (drop_event),
        .read_clk      (read_clk),
        .read_rst_n    (read_rst_n),
        .link_rst_n    (link_rst_n),
        .read_request  (read_request),
        .read_available(read_available),
        .read_valid    (read_valid),
        .read_data     (read_data),
        .test_enable   (1'b0)
    );

    // Clocks of unrelated periods, 6.666 ns and 25 ns
    always #WRITE_HALF write_clk = ~write_clk;

    initial begin
        #READ_START;
        forever #READ_HALF read_clk = ~read_clk;
    end

    // Random numbers, the same in every simulator. The writer, the host and the run each
    // draw from their own state, because their edges can fall at one time.
    localparam int WRITER = 0;
    localparam int HOST   = 1;
    localparam int RUN    = 2;

    int unsigned random_state [3] = '{SEED, SEED ^ 32'h0000_FFFF, SEED ^ 32'hFFFF_0000};

    function automatic int unsigned next_state(int source);
        random_state[source] ^= random_state[source] << 13;
        random_state[source] ^= random_state[source] >> 17;
        random_state[source] ^= random_state[source] << 5;
        return random_state[source];
    endfunction

    function automatic int unsigned next_random(int source, int unsigned range);
        return next_state(source) % range;
    endfunction

    function automatic logic [47:0] next_word();
        logic [47:0] word;
        word[31:0]  = next_state(WRITER);
        word[47:32] = 16'(next_state(WRITER));
        return word;
    endfunction

    int errors = 0;
    int check_errors [CHECKS];
    int cycle = 0;

    task automatic report(input int check, input string message);
        errors++;
        check_errors[check]++;
        if (errors <= MAX_REPORTS)
            $display("ERROR at cycle %0d: %s", cycle, message);
    endtask

    // Traffic settings, changed between edges by the run
    int          event_percent = 0;
    int          record_percent = 0;
    int          read_percent = 0;
    bit          host_reads = 1'b1;

    // Words written and not yet read, oldest first
    typedef struct {
        logic [47:0] data;
        realtime     written;
    } word_t;

    word_t       expected [$];
    bit          event_pending = 1'b0;
    word_t       pending_word;
    bit          record_taken = 1'b0;
    int          in_flight = 0;
    logic [1:0]  valid_pipe = '0;

    // Link reset state. Words written before link_time must be drained, words written after
    // serve_from must be read, and those between may go either way as one run.
    bit          resync = 1'b0;
    realtime     link_time = 0.0;
    realtime     serve_from = 0.0;

    // Reset state
    bit          read_clocked = 1'b0;
    bit          write_clocked = 1'b0;
    bit          read_reset_clocked = 1'b0;
    bit          write_reset_clocked = 1'b0;
    bit          link_reset_clocked = 1'b0;

    // Counts
    int          events = 0;
    int          records = 0;
    int          dropped = 0;
    int          words_read = 0;
    int          requests = 0;
    int          ignored_requests = 0;
    int          link_resets = 0;
    int          chip_resets = 0;
    int          resets_in_drain = 0;
    int          discarded = 0;
    int          run_discarded = 0;
    int          largest_discard = 0;
    int          served_after_link = 0;
    int          most_held = 0;
    int          unknown_samples = 0;
    int          reset_samples = 0;
    int          back_to_back = 0;
    bit          read_before = 1'b0;

    // Check that the FIFO's outputs are known from the first clock edge on. In a two-state
    // simulator this check cannot fail, and only the reset values below still apply.
    always @(posedge read_clk) read_clocked = 1'b1;
    always @(posedge write_clk) write_clocked = 1'b1;

    always @(posedge read_clk or negedge read_clk) begin
        if (read_clocked) begin
            unknown_samples++;
            if ($isunknown({read_available, read_valid, read_data}))
                report(UNKNOWN, $sformatf("read side unknown: read_available %b, read_valid %b, read_data %h",
                                          read_available, read_valid, read_data));
        end
    end

    always @(posedge write_clk or negedge write_clk) begin
        if (write_clocked && $isunknown({record_ready, drop_event}))
            report(UNKNOWN, $sformatf("write side unknown: record_ready %b, drop_event %b", record_ready, drop_event));
    end

    // Check that every register holds its reset value while its reset is held, from the
    // first clock edge in the reset on. The read side's registers do not all reach the
    // ports: the first read edge after the reset overwrites draining, and until then the
    // empty FIFO masks read_available.
    task automatic check_zero(input string name, input logic [63:0] value);
        if (value !== '0)
            report(RESET, $sformatf("%s is %h during its reset", name, value));
    endtask

    always @(posedge read_clk) begin
        if (read_rst_n === 1'b0) read_reset_clocked = 1'b1;
        if (link_rst_n === 1'b0) link_reset_clocked = 1'b1;
    end

    always @(posedge write_clk) begin
        if (write_rst_n === 1'b0) write_reset_clocked = 1'b1;
    end

    always @(negedge read_clk) begin
        if (read_rst_n === 1'b0 && read_reset_clocked) begin
            reset_samples++;
            check_zero("read_gray", 64'(dut.read_gray));
            check_zero("drain_target", 64'(dut.drain_target));
            check_zero("draining", 64'(dut.draining));
            check_zero("write_gray_at_reader", 64'(dut.write_gray_at_reader));
            check_zero("write pointer synchronizer", 64'(dut.u_write_pointer_sync.stage1));
            check_zero("link_reset_seen", 64'(dut.link_reset_seen));
            check_zero("link reset synchronizer", 64'(dut.u_link_reset_sync.stage1));
        end
        if (link_rst_n === 1'b0 && link_reset_clocked) begin
            check_zero("fetch", 64'(dut.fetch));
            check_zero("read_valid", 64'(read_valid));
            check_zero("read_data", 64'(read_data));
            check_zero("low SRAM read_pending", 64'(dut.u_sram_low.read_pending));
            check_zero("high SRAM read_pending", 64'(dut.u_sram_high.read_pending));
            check_zero("high SRAM read_data", 64'(dut.u_sram_high.read_data));
            if (read_available !== 1'b0)
                report(LINK, "read_available during the link reset");
        end
    end

    always @(negedge write_clk) begin
        if (write_rst_n === 1'b0 && write_reset_clocked) begin
            reset_samples++;
            check_zero("write_binary", 64'(dut.write_binary));
            check_zero("write_gray", 64'(dut.write_gray));
            check_zero("write_gray_published", 64'(dut.write_gray_published));
            check_zero("read pointer synchronizer", {dut.u_read_pointer_sync.stage1, dut.read_gray_at_writer});
            check_zero("sram_write", 64'(dut.sram_write));
            check_zero("drop_event", 64'(drop_event));
            check_zero("sram_address", 64'(dut.sram_address));
            check_zero("sram_data", 64'(dut.sram_data));
        end
    end

    // Drive the writer between its edges
    always @(negedge write_clk) begin
        if (record_taken) begin
            record_valid = 1'b0;
            record_taken = 1'b0;
        end
        event_valid = 1'b0;
        if (write_rst_n === 1'b1) begin
            event_valid = next_random(WRITER, 100) < event_percent;
            event_data  = next_word();
            if (!record_valid && next_random(WRITER, 100) < record_percent) begin
                record_valid = 1'b1;
                record_data  = next_word();
            end
        end
    end

    // Follow the words the writer takes. An event is taken unless drop_event follows it.
    always @(posedge write_clk) begin
        int held;

        if (write_rst_n === 1'b1) begin
            if (drop_event && !event_pending)
                report(FLOW, "drop_event without an event");
            if (event_pending) begin
                if (drop_event) begin
                    dropped++;
                    if (expected.size() < DEPTH - DROP_SLACK)
                        report(FLOW, $sformatf("event dropped with %0d words held", expected.size()));
                end else begin
                    expected.push_back(pending_word);
                    events++;
                end
                event_pending = 1'b0;
            end

            if (record_ready && !(record_valid && !event_valid))
                report(FLOW, "record_ready without a record offered alone");
            if (event_valid) begin
                event_pending = 1'b1;
                pending_word  = '{event_data, $realtime};
            end else if (record_valid && record_ready) begin
                expected.push_back('{record_data, $realtime});
                records++;
                record_taken = 1'b1;
            end
            if (!resync) begin
                held = expected.size() - in_flight;
                if (held > most_held) most_held = held;
                if (held > DEPTH)
                    report(FLOW, $sformatf("%0d words held, more than the FIFO's %0d", held, DEPTH));
            end
        end
    end

    // Drive the host between its edges, either one read at a time as the host link does
    // or requests at random, which the FIFO must ignore while it has nothing to give
    always @(negedge read_clk) begin
        if (host_reads)
            read_request = read_available === 1'b1 && in_flight == 0 && next_random(HOST, 100) < read_percent;
        else
            read_request = next_random(HOST, 100) < read_percent;
    end

    // Match a word read against the oldest word expected
    task automatic take_word(input logic [47:0] data);
        if (resync) begin
            run_discarded = 0;
            while (expected.size() > 0 && expected[0].data !== data) begin
                if (expected[0].written > serve_from)
                    report(LINK, $sformatf("word %h written after the link reset was skipped", expected[0].data));
                void'(expected.pop_front());
                run_discarded++;
            end
            resync = 1'b0;
            discarded += run_discarded;
            if (run_discarded > largest_discard) largest_discard = run_discarded;
            if (expected.size() == 0) begin
                report(LINK, $sformatf("word %h read after a link reset was never written", data));
                return;
            end
            if (expected[0].written < link_time)
                report(LINK, $sformatf("word %h written before the link reset was read after it", data));
            served_after_link++;
        end

        if (expected.size() == 0) begin
            report(ORDER, $sformatf("word %h read, none expected", data));
            return;
        end
        if (data !== expected[0].data)
            report(ORDER, $sformatf("word %h read, expected %h", data, expected[0].data));
        void'(expected.pop_front());
        words_read++;
    endtask

    // Check the host side at each read edge, valid two edges after a request
    always @(posedge read_clk) begin
        logic accepted;

        cycle++;
        if (read_rst_n === 1'b1 && link_rst_n === 1'b1) begin
            if (read_valid !== valid_pipe[1])
                report(TIMING, $sformatf("read_valid %b, expected %b two edges after the request",
                                         read_valid, valid_pipe[1]));
            if (read_valid === 1'b1) begin
                take_word(read_data);
                if (in_flight > 0) in_flight--;
            end

            accepted = read_request && read_available;
            if (read_request && !read_available) ignored_requests++;
            if (accepted) begin
                requests++;
                in_flight++;
                if (read_before) back_to_back++;
                if (!resync && in_flight > expected.size())
                    report(FLOW, $sformatf("read_available with all %0d words read", expected.size()));
            end
            read_before = accepted;
            valid_pipe  = {valid_pipe[0], accepted};
        end
    end

    task automatic set_traffic(int events_in, int records_in, int reads_in, bit host_in);
        event_percent  = events_in;
        record_percent = records_in;
        read_percent   = reads_in;
        host_reads     = host_in;
    endtask

    // Draw each setting in its own statement, because a simulator may evaluate a call's
    // arguments in any order
    task automatic random_traffic(int events_below, int records_below, int reads_from);
        event_percent  = next_random(RUN, events_below);
        record_percent = next_random(RUN, records_below);
        read_percent   = reads_from + next_random(RUN, 101 - reads_from);
        host_reads     = next_random(RUN, 2) == 1;
    endtask

    task automatic run_cycles(int count);
        repeat (count) @(negedge read_clk);
    endtask

    // Assert every reset at once, at any point of both clocks, and release each on its own
    // clock as the reset synchronizers do
    task automatic chip_reset(bit write_first);
        write_rst_n = 1'b0;
        read_rst_n  = 1'b0;
        link_rst_n  = 1'b0;
        read_reset_clocked  = 1'b0;
        write_reset_clocked = 1'b0;
        link_reset_clocked  = 1'b0;
        expected.delete();
        event_pending = 1'b0;
        record_taken  = 1'b0;
        record_valid  = 1'b0;
        event_valid   = 1'b0;
        in_flight     = 0;
        valid_pipe    = '0;
        read_before   = 1'b0;
        resync        = 1'b0;
        chip_resets++;

        repeat (RESET_CYCLES) @(posedge read_clk);
        if (write_first) begin
            @(posedge write_clk);
            #RELEASE_DELAY write_rst_n = 1'b1;
        end
        @(posedge read_clk);
        #RELEASE_DELAY;
        read_rst_n = 1'b1;
        link_rst_n = 1'b1;
        if (!write_first) begin
            @(posedge write_clk);
            #RELEASE_DELAY write_rst_n = 1'b1;
        end
    endtask

    // Assert the link reset at any point of the read cycle and release it after an edge
    task automatic link_reset(int cycles);
        @(posedge read_clk);
        repeat (1 + next_random(RUN, 23)) #1ns;
        link_rst_n  = 1'b0;
        link_time   = $realtime;
        link_reset_clocked = 1'b0;
        in_flight   = 0;
        valid_pipe  = '0;
        read_before = 1'b0;
        resync      = 1'b1;
        link_resets++;

        repeat (cycles) @(posedge read_clk);
        #RELEASE_DELAY link_rst_n = 1'b1;
        serve_from = $realtime + SERVE_MARGIN_CYCLES * 2 * READ_HALF;
    endtask

    // Stop writing and read until every word is out, then account for a drain that no read
    // has followed. A drain steps one word a read cycle with read_available low, so the quiet
    // time must outlast a full FIFO's drain.
    task automatic settle(input string name);
        int quiet;
        int waited;

        set_traffic(0, 0, 100, 1'b0);
        quiet  = 0;
        waited = 0;
        while (quiet < QUIET_CYCLES && waited < SETTLE_CYCLES) begin
            @(negedge read_clk);
            waited++;
            if (read_available === 1'b0 && in_flight == 0 && !event_pending && !record_valid)
                quiet++;
            else
                quiet = 0;
        end

        if (resync) begin
            run_discarded = 0;
            while (expected.size() > 0) begin
                if (expected[0].written > serve_from)
                    report(LINK, $sformatf("word %h written after the link reset was never read", expected[0].data));
                void'(expected.pop_front());
                run_discarded++;
            end
            resync = 1'b0;
            discarded += run_discarded;
            if (run_discarded > largest_discard) largest_discard = run_discarded;
        end
        if (expected.size() != 0)
            report(FLOW, $sformatf("%s: %0d words never read", name, expected.size()));
        expected.delete();
        $display("fifo: %s, %0d words written, %0d read, %0d dropped, %0d drained, %0d errors",
                 name, events + records, words_read, dropped, discarded, errors);
    endtask

    initial begin
        #(realtime'(WATCHDOG_CYCLES) * 2 * READ_HALF);
        $display("TEST FAIL");
        $fatal(1, "watchdog: the run did not finish");
    end

    initial begin
        int fill;
        int length;
        string summary;

        // Power up from unknown state. Assert the resets after time 0, so that every
        // process already waits for their edge.
        #1ns;
        chip_reset(1'b1);
        $display("fifo: power-up reset released");

        // Stream at a rate the host keeps up with
        set_traffic(4, 2, 70, 1'b1);
        run_cycles(1500);
        set_traffic(4, 2, 90, 1'b0);
        run_cycles(1500);
        settle("stream");

        // Fill until events drop, then read while writing slowly
        set_traffic(40, 20, 0, 1'b1);
        run_cycles(200);
        set_traffic(6, 6, 100, 1'b0);
        run_cycles(400);
        settle("full FIFO");

        // Change the rates often
        for (int round = 0; round < 30; round++) begin
            random_traffic(30, 20, 0);
            run_cycles(50 + next_random(RUN, 150));
        end
        settle("mixed rates");

        // Link resets at every fill level, with writes and reads going on or not
        for (int round = 0; round < LINK_ROUNDS; round++) begin
            case (round % 6)
                0:       fill = 0;
                1:       fill = 3;
                2:       fill = 20;
                3:       fill = 60;
                default: fill = 150;
            endcase
            set_traffic(30, 10, round % 2 == 0 ? 0 : 30, 1'b1);
            run_cycles(fill);
            if (round % 3 == 2) set_traffic(0, 0, 50, 1'b0);
            length = 2 + next_random(RUN, 30);
            link_reset(length);
            if (round % 4 == 3) begin
                run_cycles(next_random(RUN, 60));
                link_reset(2 + next_random(RUN, 4));
            end
            random_traffic(8, 6, 40);
            run_cycles(next_random(RUN, 400));
            settle($sformatf("link reset %0d, %0d cycles long after %0d cycles of filling", round, length, fill));
        end

        // A chip reset in the middle of a link reset's drain
        for (int round = 0; round < 2; round++) begin
            set_traffic(40, 20, 0, 1'b1);
            run_cycles(150);
            link_reset(3);
            run_cycles(20 + 40 * round);
            if (dut.draining === 1'b1) resets_in_drain++;
            chip_reset(round[0]);
            set_traffic(10, 5, 100, 1'b0);
            run_cycles(500);
            settle($sformatf("chip reset during a drain, round %0d", round));
        end

        $display("fifo: %0d events and %0d records written, %0d events dropped, %0d words read",
                 events, records, dropped, words_read);
        $display("fifo: %0d requests taken, %0d back to back, %0d ignored while nothing was available",
                 requests, back_to_back, ignored_requests);
        $display("fifo: at most %0d words held of %0d", most_held, DEPTH);
        $display("fifo: %0d link resets, %0d words drained by them, at most %0d at once, %0d runs served after them",
                 link_resets, discarded, largest_discard, served_after_link);
        $display("fifo: %0d chip resets, %0d of them while draining", chip_resets, resets_in_drain);
        $display("fifo: %0d output samples checked for unknowns, %0d register samples in reset",
                 unknown_samples, reset_samples);

        // Fail a run that exercised too little to mean anything
        summary = "";
        if (dropped == 0 || records == 0 || most_held < DEPTH - 1)
            summary = {summary, " no full FIFO, drop or record,"};
        if (back_to_back == 0 || ignored_requests == 0)
            summary = {summary, " no back-to-back or ignored request,"};
        if (largest_discard < DEPTH / 2 || served_after_link < LINK_ROUNDS / 2)
            summary = {summary, " no long drain, or too few reads after link resets,"};
        if (resets_in_drain == 0)
            summary = {summary, " no chip reset during a drain,"};
        if (summary != "") report(EXERCISE, $sformatf("too little exercised:%s", summary));

        for (int check = 0; check < CHECKS; check++)
            $display("fifo: %s, %0d errors", check_name[check], check_errors[check]);

        if (errors == 0) begin
            $display("TEST PASS");
            $finish;
        end else begin
            $display("fifo: %0d errors", errors);
            $display("TEST FAIL");
            $fatal(1, "event FIFO failed");
        end
    end

endmodule
