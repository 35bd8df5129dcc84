// ADC capture testbench

`timescale 1ns / 1ps

module adc_capture_tb;

    localparam realtime HALF_PERIOD = 8.333ns;
    localparam int      PERIOD_PS = 16666;
    localparam int      CYCLES = 200000;
    localparam int      RESET_CYCLES = 10;
    localparam int      FRONTEND_RESET_EVERY = 2000;
    localparam int      HISTORY = 64;
    localparam int      STEADY_CYCLES = 8;
    localparam int      START_CYCLES = 4;
    localparam int      SETTLE_CYCLES = 24;
    localparam int      MAX_REPORTS = 12;
    localparam int      SEED = 32'h5EED_ADC1;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        frontend_rst_n = 1'b0;
    logic        capture_request = 1'b0;
    logic [7:0]  channel_request = 8'h00;
    logic [13:0] bus_data [2] = '{14'd0, 14'd0};
    logic [1:0]  bus_frame = 2'b00;
    logic        entry_write;
    logic [37:0] entry_data;

    dpp_adc_rx dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .frontend_rst_n (frontend_rst_n),
        .test_enable    (1'b0),
        .capture_request(capture_request),
        .channel_request(channel_request),
        .adc_a_data     (bus_data[0]),
        .adc_a_frame    (bus_frame[0]),
        .adc_b_data     (bus_data[1]),
        .adc_b_frame    (bus_frame[1]),
        .entry_write    (entry_write),
        .entry_data     (entry_data)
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

    // What the pins held at each clock edge
    int          edge_count = 0;
    logic [13:0] pin_data [2][HISTORY];
    logic [1:0]  pin_slot [2][HISTORY];
    bit          pin_settled [2][HISTORY];
    bit          pin_unaligned [2][HISTORY];
    int          settle_countdown [2] = '{SETTLE_CYCLES, SETTLE_CYCLES};
    bit          aligning [2] = '{1'b0, 1'b0};
    int          capture_age = 0;
    int          start_age = 0;
    int          last_change [8] = '{default: -1000};

    // Bus state and counts
    logic [1:0]  true_slot [2] = '{2'd0, 2'd2};
    int          bus_cycle = 0;
    int          next_slip [2] = '{1500, 2300};
    int          slips = 0;
    int          restarts = 0;
    int          frontend_resets = 0;
    int          alignments = 0;
    int          changes = 0;
    int          close_changes = 0;
    int          entries = 0;
    int          stored [8] = '{default: 0};
    int          settled_checks = 0;
    int          errors = 0;

    task automatic report(input string message);
        errors++;
        if (errors <= MAX_REPORTS)
            $display("ERROR at edge %0d: %s", edge_count, message);
    endtask

    // Record the pins and count down the settling time at every edge
    always @(posedge clk) begin
        edge_count++;
        capture_age = capture_request ? capture_age + 1 : 0;
        start_age   = (capture_request && frontend_rst_n) ? start_age + 1 : 0;
        for (int bus = 0; bus < 2; bus++) begin
            if (!capture_request) begin
                settle_countdown[bus] = SETTLE_CYCLES;
                aligning[bus] = 1'b0;
            end else if (aligning[bus] && frontend_rst_n && bus_frame[bus]) begin
                aligning[bus] = 1'b0;
                settle_countdown[bus] = 0;
            end

            pin_data[bus][edge_count % HISTORY]      = bus_data[bus];
            pin_slot[bus][edge_count % HISTORY]      = true_slot[bus];
            pin_settled[bus][edge_count % HISTORY]   = settle_countdown[bus] == 0 && !aligning[bus];
            pin_unaligned[bus][edge_count % HISTORY] = aligning[bus];

            if (settle_countdown[bus] > 0) settle_countdown[bus]--;
        end
    end

    // Check every entry written at the last edge, then drive the next samples
    always @(negedge clk) begin
        if (edge_count > 2 && frontend_rst_n) check_entry();
        drive_buses();
    end

    function automatic bit steady(int channel);
        return last_change[channel] <= edge_count - 1 - STEADY_CYCLES;
    endfunction

    task automatic check_entry();
        int   record;
        bit   settled;
        logic [18:0] lane;
        logic        valid;
        logic [1:0]  slot;
        logic        frame_error;
        logic [13:0] sample;
        int   channel;
        int   pin_channel;

        record = (edge_count - 1) % HISTORY;
        for (int bus = 0; bus < 2; bus++) begin
            settled = pin_settled[bus][record] && pin_settled[bus][edge_count % HISTORY];
            if (!entry_write) begin
                if (settled) report($sformatf("no entry written for bus %0d", bus));
                continue;
            end

            lane        = entry_data[19*bus +: 19];
            valid       = lane[18];
            slot        = lane[17:16];
            frame_error = lane[14];
            sample      = lane[13:0];
            channel     = 4*bus + slot;
            pin_channel = 4*bus + pin_slot[bus][record];

            if (pin_unaligned[bus][record] && valid)
                report($sformatf("bus %0d stored a sample before its first frame bit", bus));

            // Check a stored sample against the pins
            if (valid) begin
                stored[channel]++;
                if (sample !== pin_data[bus][record])
                    report($sformatf("bus %0d slot %0d stored %h, the pins had %h",
                                     bus, slot, sample, pin_data[bus][record]));
                // In the first capture cycles after a restart or a front-end reset the
                // synchronized enables may be old, and every sample is stored
                if (steady(channel) && !channel_request[channel] && start_age > START_CYCLES)
                    report($sformatf("channel %0d stored while disabled", channel));
            end

            // Check slot, frame and storage on an aligned bus
            if (settled) begin
                settled_checks++;
                if (slot !== pin_slot[bus][record])
                    report($sformatf("bus %0d lane slot %0d, the pins carried slot %0d",
                                     bus, slot, pin_slot[bus][record]));
                if (frame_error)
                    report($sformatf("bus %0d frame error on an aligned bus", bus));
                if (steady(pin_channel) && channel_request[pin_channel] && !valid)
                    report($sformatf("channel %0d enabled but its sample was not stored",
                                     pin_channel));
                if (pin_unaligned[bus][(edge_count - 2) % HISTORY] && steady(pin_channel)
                        && channel_request[pin_channel])
                    alignments++;
            end
        end
        if (entry_write) entries++;
    endtask

    // Give each bus its next slot, slipping its frame now and then
    task automatic drive_buses();
        bus_cycle++;
        for (int bus = 0; bus < 2; bus++) begin
            true_slot[bus] = true_slot[bus] + 2'd1;
            if (bus_cycle == next_slip[bus]) begin
                true_slot[bus] = true_slot[bus] + 2'(1 + next_random(3));
                settle_countdown[bus] = SETTLE_CYCLES;
                next_slip[bus] = bus_cycle + 700 + next_random(1500);
                slips++;
            end
            bus_data[bus]  = {1'(bus), 11'(bus_cycle), true_slot[bus]};
            bus_frame[bus] = true_slot[bus] == 2'd0;
        end
    endtask

    // The core starts the capture one core cycle after the enables
    always @(channel_request)
        capture_request <= #(HALF_PERIOD) channel_request != 8'h00;

    always @(posedge capture_request) restarts++;

    // Change the enables at random phases, never on a clock edge
    task automatic change_enables();
        int          choice;
        logic [7:0]  value;

        choice = next_random(100);
        if (choice < 80)
            value = channel_request ^ (8'h01 << next_random(8));
        else if (choice < 92)
            value = 8'(next_random(256));
        else if (choice < 96)
            value = 8'h00;
        else
            value = 8'hFF;

        for (int channel = 0; channel < 8; channel++)
            if (value[channel] != channel_request[channel]) last_change[channel] = edge_count;
        channel_request = value;
        changes++;
    endtask

    initial begin
        int offset;

        @(posedge rst_n);
        for (int channel = 0; channel < 8; channel++) last_change[channel] = edge_count;
        channel_request = 8'h5A;
        forever begin
            if (next_random(4) == 0) begin
                // Same phase exactly one cycle later
                #(PERIOD_PS * 1ps);
                close_changes++;
            end else begin
                repeat (next_random(4) == 0 ? 1 + next_random(3) : 8 + next_random(40))
                    @(posedge clk);
                offset = 1 + next_random(PERIOD_PS - 1);
                if (offset == PERIOD_PS / 2) offset++;
                #(offset * 1ps);
            end
            change_enables();
        end
    end

    initial begin
        #(realtime'(CYCLES) * 4 * HALF_PERIOD);
        $display("TEST FAIL");
        $fatal(1, "watchdog: the run did not finish");
    end

    // Pulse the front-end reset, expecting alignment on the next frame bit if the capture runs
    task automatic pulse_frontend_reset();
        @(negedge clk);
        frontend_rst_n = 1'b0;
        aligning = '{1'b1, 1'b1};
        repeat (3) @(negedge clk);
        frontend_rst_n = 1'b1;
        if (capture_age < STEADY_CYCLES) begin
            aligning = '{1'b0, 1'b0};
            settle_countdown = '{SETTLE_CYCLES, SETTLE_CYCLES};
        end
        frontend_resets++;
    endtask

    initial begin
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        frontend_rst_n = 1'b1;
        $display("adc_capture: reset released, running %0d cycles", CYCLES);

        for (int cycle = 1; cycle <= CYCLES; cycle++) begin
            @(posedge clk);
            if (cycle % FRONTEND_RESET_EVERY == 0) pulse_frontend_reset();
            if (cycle % 50000 == 0)
                $display("adc_capture: %0d cycles, %0d entries, %0d enable changes, %0d errors",
                         cycle, entries, changes, errors);
        end
        @(negedge clk);

        $display("adc_capture: %0d entries, %0d settled lane checks", entries, settled_checks);
        $display("adc_capture: %0d enable changes (%0d one cycle apart), %0d capture restarts, %0d frame slips",
                 changes, close_changes, restarts, slips);
        $display("adc_capture: %0d front-end resets, %0d first frames checked after them",
                 frontend_resets, alignments);
        $display("adc_capture: stored per channel %0d %0d %0d %0d %0d %0d %0d %0d",
                 stored[0], stored[1], stored[2], stored[3],
                 stored[4], stored[5], stored[6], stored[7]);

        // Fail a run that exercised too little to mean anything
        for (int channel = 0; channel < 8; channel++)
            if (stored[channel] == 0) report($sformatf("channel %0d never stored", channel));
        if (slips == 0 || restarts < 2 || close_changes == 0 || alignments == 0
                || settled_checks < CYCLES)
            report("too few slips, restarts, close changes, alignments or settled checks");

        if (errors == 0) begin
            $display("TEST PASS");
            $finish;
        end
        $display("adc_capture: %0d errors", errors);
        $display("TEST FAIL");
        $fatal(1, "adc_capture failed");
    end

endmodule
