// Refit load testbench

`timescale 1ns / 1ps

module refit_load_tb;

    localparam int MAX_RECORDS = 8192;
    localparam int MAX_FRAMES = 4096;
    localparam int MAX_EVENTS = 2048;
    localparam int MAX_READS = 256;
    localparam int MAX_STEPS = 32;
    localparam int MAX_REPORTS = 12;
    localparam int FULL_PAIRS = 128;
    localparam int RESET_LOW_NS = 200;
    localparam int REFERENCE_PERIOD_PS = 8333;
    localparam int QUIET_HOST_CYCLES = 400;
    localparam int DRAIN_HOST_CYCLES = 40000;

    localparam logic [3:0] RECORD_CONFIG = 4'h1;
    localparam logic [3:0] RECORD_FRAME = 4'h2;
    localparam logic [3:0] RECORD_EVENT = 4'h3;
    localparam logic [3:0] RECORD_READ = 4'h4;
    localparam logic [3:0] RECORD_STEP = 4'h5;
    localparam logic [3:0] RECORD_END = 4'hF;

    // DROPS, FRAME_ERR_A, FRAME_ERR_B, MISSING and CMD_ERR, each of which must read 0 at the end
    localparam int COUNTERS [5] = '{8'h10, 8'h11, 8'h12, 8'h13, 8'h14};
    localparam int SLOPE_BASE = 8'h20;

    localparam logic [26:0] TS_MASK = 27'h7FF_FFFF;

    // Ports
    logic        clk_core = 1'b0;
    logic        rst_n = 1'b1;
    logic        clk_adc = 1'b0;
    logic [13:0] adc_a_data = '0;
    logic        adc_a_frame = 1'b0;
    logic [13:0] adc_b_data = '0;
    logic        adc_b_frame = 1'b0;
    logic        clk_host = 1'b0;
    logic [4:0]  host_cmd = '0;
    logic        host_evt_ready = 1'b0;
    logic [7:0]  host_evt_data;
    logic        host_evt_valid;

    dpp_chip dut (
        .clk_core       (clk_core),
        .rst_n          (rst_n),
        .sync           (1'b0),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .clk_adc        (clk_adc),
        .adc_a_data     (adc_a_data),
        .adc_a_frame    (adc_a_frame),
        .adc_b_data     (adc_b_data),
        .adc_b_frame    (adc_b_frame),
        .clk_host       (clk_host),
        .host_cmd       (host_cmd),
        .host_evt_ready (host_evt_ready),
        .host_evt_data  (host_evt_data),
        .host_evt_valid (host_evt_valid)
    );

    // Refit starts, results and blanking ends, watched inside the datapath
    logic [7:0] refit_start;
    logic [7:0] refit_words;
    logic [7:0] refit_result;
    logic [7:0] sample_bank;
    logic       sample_last;

    assign refit_start  = dut.u_core.u_datapath.u_history.start_onehot;
    assign refit_words  = dut.u_core.u_datapath.u_history.start_count;
    assign refit_result = dut.u_core.u_datapath.u_baseline.result_onehot;
    assign sample_bank  = dut.u_core.u_datapath.u_baseline.bank_enable;
    assign sample_last  = dut.u_core.u_datapath.u_baseline.last;

    // Run settings
    real         period_ns = 8.333;
    int          period_ps = 8333;
    int unsigned clock_phase_ps = 1000;
    int unsigned adc_delay_ps = 4000;
    int unsigned host_phase_ps = 5000;
    int unsigned host_delay_ps = 2000;
    string       case_path;
    bit          clocks_on = 1'b0;
    bit          outputs_defined = 1'b0;
    int          errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= MAX_REPORTS)
            $display("ERROR at %0.1f ns: %s", $realtime, message);
    endtask

    // Clocks. clk_adc toggles a fixed time after each rising edge of clk_core, so the rates
    // stay 2:1, and its phase and the ADC data delay scale with the period.
    longint core_cycles = 0;
    longint host_cycles = 0;

    initial forever begin
        wait (clocks_on);
        #(period_ns / 2.0);
        clk_core = ~clk_core;
    end

    always @(posedge clk_core) begin
        core_cycles++;
        #(clock_phase_ps * 1ps);
        clk_adc = ~clk_adc;
    end

    initial begin
        wait (clocks_on);
        #(host_phase_ps * 1ps);
        forever #12.5 clk_host = ~clk_host;
    end

    always @(posedge clk_host) host_cycles++;

    // Case tables
    logic [131:0] records [MAX_RECORDS];
    logic [13:0]  frames [MAX_FRAMES][8];
    int           frame_total = 0;
    int           config_address [$];
    int           config_data [$];
    int           step_sample [MAX_STEPS];
    int           step_last [MAX_STEPS];
    int           step_total = 0;
    int           read_sample [MAX_READS];
    int           read_channel [MAX_READS];
    int           read_low [MAX_READS];
    int           read_high [MAX_READS];
    int           read_total = 0;
    int           event_pile [MAX_EVENTS];
    int           event_energy [MAX_EVENTS];
    int           event_sample [MAX_EVENTS];
    int           channel_events [8][$];
    int           channel_next [8];
    int           event_total = 0;

    // Find the case beside the bench, so that a patched copy of the tree reads its own
    function automatic string default_case();
        string path;
        path = `__FILE__;
        for (int i = path.len() - 1; i >= 0; i--)
            if (path[i] == "/")
                return {path.substr(0, i), "refit_load.hex"};
        return "refit_load.hex";
    endfunction

    task automatic load_case();
        logic [3:0]   kind;
        logic [127:0] payload;

        for (int i = 0; i < MAX_RECORDS; i++)
            records[i] = {RECORD_END, 128'd0};
        $readmemh(case_path, records);
        if (records[0][131:128] === RECORD_END || $isunknown(records[0])) begin
            fail({"cannot read the case file ", case_path});
            return;
        end

        for (int i = 0; i < MAX_RECORDS; i++) begin
            {kind, payload} = records[i];
            if ($isunknown(records[i])) begin
                fail($sformatf("unreadable record %0d", i));
                break;
            end
            if (kind == RECORD_END)
                break;
            case (kind)
                RECORD_CONFIG: begin
                    config_address.push_back(int'(payload[23:16]));
                    config_data.push_back(int'(payload[15:0]));
                end
                RECORD_FRAME: begin
                    for (int c = 0; c < 8; c++)
                        frames[frame_total][c] = payload[16 * c +: 14];
                    frame_total++;
                end
                RECORD_EVENT: begin
                    event_pile[event_total] = int'(payload[63:56]);
                    event_energy[event_total] = int'(payload[55:40]);
                    event_sample[event_total] = int'(payload[31:0]);
                    channel_events[payload[66:64]].push_back(event_total);
                    event_total++;
                end
                RECORD_READ: begin
                    read_channel[read_total] = int'(payload[71:64]);
                    read_sample[read_total] = int'(payload[63:32]);
                    read_low[read_total] = int'(signed'(payload[31:16]));
                    read_high[read_total] = int'(signed'(payload[15:0]));
                    read_total++;
                end
                RECORD_STEP: begin
                    step_sample[step_total] = int'(payload[31:0]);
                    step_last[step_total] = int'(payload[63:32]);
                    step_total++;
                end
                default: fail($sformatf("unknown record kind %0h", kind));
            endcase
        end
        $display("refit_load: %s: %0d frames, %0d reset steps on all eight channels, %0d events, %0d SLOPE reads",
                 case_path, frame_total, step_total, event_total, read_total);
    endtask

    // ADC buses: bus A slot s carries channel s, bus B slot s channel 4 + s, and both start in
    // one cycle, so a frame holds one sample of every channel. The last frame is held.
    int adc_cycle = -1;
    bit stimulus_on = 1'b0;

    always @(posedge clk_adc) begin
        int slot;
        int n;
        if (stimulus_on)
            adc_cycle++;
        #(adc_delay_ps * 1ps);
        if (stimulus_on) begin
            slot = adc_cycle % 4;
            n = adc_cycle / 4;
            if (n > frame_total - 1)
                n = frame_total - 1;
            adc_a_frame = slot == 0;
            adc_b_frame = slot == 0;
            adc_a_data = frames[n][slot];
            adc_b_data = frames[n][4 + slot];
        end
    end

    function automatic int current_sample();
        return adc_cycle < 0 ? -1 : adc_cycle / 4;
    endfunction

    // Host command link
    task automatic send_nibbles(input logic [63:0] value, input int count);
        @(posedge clk_host);
        for (int i = count - 1; i >= 0; i--) begin
            #(host_delay_ps * 1ps);
            host_cmd = {1'b1, value[4 * i +: 4]};
            @(posedge clk_host);
        end
        #(host_delay_ps * 1ps);
        host_cmd = 5'b0;
        @(posedge clk_host);
    endtask

    int record_address [$];
    int record_low [$];
    int record_high [$];
    bit record_signed [$];
    int reads_checked = 0;

    task automatic write_register(input int address, input int data);
        send_nibbles({36'h0, 4'h1, 8'(address), 16'(data)}, 7);
    endtask

    // Space reads a few clk_host cycles apart, so that the command queue never fills
    task automatic read_register(input int address, input int low, input int high, input bit is_signed);
        record_address.push_back(address);
        record_low.push_back(low);
        record_high.push_back(high);
        record_signed.push_back(is_signed);
        send_nibbles({52'h0, 4'h4, 8'(address)}, 3);
        repeat (4) @(posedge clk_host);
    endtask

    task automatic wait_records();
        longint limit;
        limit = host_cycles + 20000;
        while (record_address.size() != 0 && host_cycles < limit)
            @(posedge clk_host);
        if (record_address.size() != 0)
            fail($sformatf("%0d register records never arrived", record_address.size()));
    endtask

    // Event link
    logic [47:0] word = '0;
    int          byte_count = 0;
    longint      last_transfer = 0;
    bit          base_known = 1'b0;
    logic [26:0] stamp_base = '0;
    int          received_events = 0;
    int          matched_events = 0;
    int          after_blanking = 0;

    always @(negedge clk_host) begin
        if (outputs_defined) begin
            if ($isunknown(host_evt_valid) || $isunknown(host_evt_data)) begin
                fail($sformatf("host_evt_valid %b or host_evt_data %h unknown", host_evt_valid, host_evt_data));
            end else if (host_evt_valid && host_evt_ready) begin
                last_transfer = host_cycles;
                word = {word[39:0], host_evt_data};
                byte_count++;
                if (byte_count == 6) begin
                    byte_count = 0;
                    if (word[47])
                        check_record(word);
                    else
                        check_event(word);
                end
            end
        end
    end

    task automatic check_record(input logic [47:0] value);
        int data;
        if (record_address.size() == 0) begin
            fail($sformatf("record %h arrived with no read waiting", value));
            return;
        end
        data = record_signed[0] ? int'(signed'(value[31:16])) : int'(value[31:16]);
        if (value[46:40] != 0 || value[15:0] != 0 || int'(value[39:32]) != record_address[0])
            fail($sformatf("record %h for a read of address %02h", value, record_address[0]));
        else if (data < record_low[0] || data > record_high[0])
            fail($sformatf("register %02h reads %0d, expected %0d to %0d", record_address[0], data,
                           record_low[0], record_high[0]));
        else
            reads_checked++;
        record_address.pop_front();
        record_low.pop_front();
        record_high.pop_front();
        record_signed.pop_front();
    endtask

    // A channel's sample n is issued at core cycle 8n + 2 * slot + bus from the bus start, and
    // the first event gives the timestamp of that start
    function automatic logic [26:0] sample_stamp(int channel, int n);
        return 27'(8 * n + 2 * (channel % 4) + channel / 4);
    endfunction

    function automatic bit after_a_blanking(int n);
        for (int k = 0; k < step_total; k++)
            if (n > step_last[k] && n <= step_last[k] + 40)
                return 1'b1;
        return 1'b0;
    endfunction

    task automatic check_event(input logic [47:0] value);
        int channel;
        int index;
        int found;
        logic [26:0] stamp;

        channel = int'(value[46:44]);
        received_events++;
        found = -1;
        for (int j = channel_next[channel]; j < channel_events[channel].size(); j++) begin
            index = channel_events[channel][j];
            stamp = sample_stamp(channel, event_sample[index]);
            if (int'(value[43]) == event_pile[index] && int'(value[42:27]) == event_energy[index]
                && (!base_known || ((value[26:0] - stamp) & TS_MASK) == stamp_base)) begin
                found = j;
                break;
            end
        end
        if (found < 0) begin
            if (channel_next[channel] < channel_events[channel].size()) begin
                index = channel_events[channel][channel_next[channel]];
                fail($sformatf("channel %0d event pile %0d energy %0d ts %h, expected pile %0d energy %0d from sample %0d",
                               channel, value[43], value[42:27], value[26:0], event_pile[index],
                               event_energy[index], event_sample[index]));
            end else begin
                fail($sformatf("channel %0d event pile %0d energy %0d ts %h after all expected ones",
                               channel, value[43], value[42:27], value[26:0]));
            end
            return;
        end
        if (found != channel_next[channel])
            fail($sformatf("channel %0d: %0d expected events missing before the one from sample %0d",
                           channel, found - channel_next[channel], event_sample[channel_events[channel][found]]));
        index = channel_events[channel][found];
        channel_next[channel] = found + 1;
        matched_events++;
        if (after_a_blanking(event_sample[index]))
            after_blanking++;
        if (!base_known) begin
            base_known = 1'b1;
            stamp_base = (value[26:0] - sample_stamp(channel, event_sample[index])) & TS_MASK;
            $display("refit_load: timestamps from channel %0d's first event", channel);
        end
    endtask

    function automatic int unmatched();
        int count = 0;
        for (int c = 0; c < 8; c++)
            count += channel_events[c].size() - channel_next[c];
        return count;
    endfunction

    // Refit watch: each refit must read 128 words and its result must land before the last
    // blanked sample of its channel, which applies it. The margin is the number of cycles
    // that the result could have come later.
    bit     refit_open [8];
    bit     refit_full [8];
    bit     result_in [8];
    longint started_at [8];
    longint result_at [8];
    int     channel_step [8];
    int     refits_started = 0;
    int     refits_full = 0;
    int     refits_in_time = 0;
    int     refits_late = 0;
    int     worst_margin = -1;
    int     worst_channel = -1;
    int     worst_step = -1;
    longint slowest_result = 0;
    longint fastest_result = -1;
    int     step_done [MAX_STEPS];
    int     step_worst [MAX_STEPS];
    int     step_worst_channel [MAX_STEPS];
    longint step_slowest [MAX_STEPS];

    always @(negedge clk_core) begin
        longint margin;
        int     step;
        if (outputs_defined) begin
            if ($isunknown({refit_start, refit_result, sample_bank})
                || (|sample_bank && $isunknown(sample_last)))
                fail("refit start, result or blanking end unknown");
            for (int c = 0; c < 8; c++) begin
                if (refit_start[c] === 1'b1) begin
                    if (refit_open[c])
                        fail($sformatf("channel %0d refit started while one was open", c));
                    refit_open[c] = 1'b1;
                    refit_full[c] = refit_words == 8'(FULL_PAIRS);
                    result_in[c] = 1'b0;
                    started_at[c] = core_cycles;
                    refits_started++;
                    if (!refit_full[c])
                        fail($sformatf("channel %0d refit of %0d words, expected %0d", c, refit_words, FULL_PAIRS));
                end
                if (refit_result[c] === 1'b1) begin
                    if (!refit_open[c] || result_in[c])
                        fail($sformatf("channel %0d refit result with no refit waiting for it", c));
                    result_in[c] = 1'b1;
                    result_at[c] = core_cycles;
                end
                if (sample_bank[c] === 1'b1 && sample_last === 1'b1) begin
                    step = channel_step[c];
                    channel_step[c]++;
                    if (!refit_open[c]) begin
                        fail($sformatf("channel %0d blanking ended with no refit", c));
                    end else if (!result_in[c] || result_at[c] >= core_cycles) begin
                        refits_late++;
                        fail($sformatf("channel %0d refit result not in before its last blanked sample, %0d cycles after its start",
                                       c, core_cycles - started_at[c]));
                    end else begin
                        margin = core_cycles - result_at[c] - 1;
                        refits_in_time++;
                        if (refit_full[c])
                            refits_full++;
                        if (result_at[c] - started_at[c] > slowest_result)
                            slowest_result = result_at[c] - started_at[c];
                        if (fastest_result < 0 || result_at[c] - started_at[c] < fastest_result)
                            fastest_result = result_at[c] - started_at[c];
                        if (step < MAX_STEPS) begin
                            if (step_done[step] == 0 || margin < step_worst[step]) begin
                                step_worst[step] = int'(margin);
                                step_worst_channel[step] = c;
                            end
                            if (result_at[c] - started_at[c] > step_slowest[step])
                                step_slowest[step] = result_at[c] - started_at[c];
                        end
                        if (worst_margin < 0 || margin < worst_margin) begin
                            worst_margin = int'(margin);
                            worst_channel = c;
                            worst_step = step;
                        end
                    end
                    refit_open[c] = 1'b0;
                    if (step < MAX_STEPS) begin
                        step_done[step]++;
                        if (step_done[step] == 8)
                            $display("refit_load: step %0d at sample %0d: eight blankings ended, least margin %0d cycles (channel %0d), slowest result %0d cycles after its start",
                                     step, step < step_total ? step_sample[step] : -1, step_worst[step],
                                     step_worst_channel[step], step_slowest[step]);
                    end
                end
            end
        end
    end

    // Power up with every clock running and rst_n low, as a board does
    task automatic power_up();
        #1ns;
        rst_n = 1'b0;
        clocks_on = 1'b1;
        @(posedge clk_adc);
        @(posedge clk_host);
        #(RESET_LOW_NS * 1ns);
        rst_n = 1'b1;

        // Reset again in a two-state simulator, once every synchronizer output is high, so
        // that every flop behind a closed clock gate sees its reset
`ifdef VERILATOR
        repeat (4) @(posedge clk_host);
        rst_n = 1'b0;
        #(RESET_LOW_NS * 1ns);
        rst_n = 1'b1;
`endif
        repeat (4) @(posedge clk_host);
        outputs_defined = 1'b1;
        repeat (16) @(posedge clk_host);
        host_evt_ready = 1'b1;
    endtask

    // Drain: wait for the expected events and records, then for a quiet link
    task automatic drain();
        longint limit;
        limit = host_cycles + DRAIN_HOST_CYCLES;
        while (host_cycles < limit) begin
            @(posedge clk_host);
            if (unmatched() == 0 && record_address.size() == 0 && host_cycles > last_transfer + QUIET_HOST_CYCLES)
                break;
        end
        wait_records();
    endtask

    // Watchdog
    initial begin
        #5ms;
        $display("refit_load: watchdog, the run did not finish");
        $display("TEST FAIL");
        $fatal(1, "watchdog");
    end

    initial begin
        int next_read;
        int words;

        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 8.333;
        period_ps = int'(period_ns * 1000.0);
        clock_phase_ps = (1000 * period_ps + REFERENCE_PERIOD_PS / 2) / REFERENCE_PERIOD_PS;
        adc_delay_ps = (4000 * period_ps + REFERENCE_PERIOD_PS / 2) / REFERENCE_PERIOD_PS;
        if (!$value$plusargs("case=%s", case_path))
            case_path = default_case();
        words = dut.u_core.u_datapath.u_history.WORDS;
        $display("refit_load: clk_core %0.3f ns, clk_adc phase %0d ps, ADC data delay %0d ps, history of %0d words",
                 period_ns, clock_phase_ps, adc_delay_ps, words);
        load_case();

        power_up();
        $display("refit_load: reset released");

        // Configure over the link and read every register back
        for (int i = 0; i < config_address.size(); i++)
            write_register(config_address[i], config_data[i]);
        for (int i = 0; i < config_address.size(); i++)
            read_register(config_address[i], config_data[i], config_data[i], 1'b0);
        wait_records();
        #2us;
        $display("refit_load: configuration written and read back, stimulus starts");
        @(posedge clk_adc);
        stimulus_on = 1'b1;

        // Read every SLOPE after each blanking, where the refit result has replaced it
        next_read = 0;
        while (next_read < read_total) begin
            while (current_sample() < read_sample[next_read])
                @(posedge clk_host);
            read_register(SLOPE_BASE + read_channel[next_read], read_low[next_read], read_high[next_read], 1'b1);
            next_read++;
        end
        while (current_sample() < frame_total)
            @(posedge clk_host);
        drain();
        foreach (channel_next[c])
            if (channel_next[c] < channel_events[c].size())
                fail($sformatf("channel %0d: %0d expected events never arrived, the first from sample %0d",
                               c, channel_events[c].size() - channel_next[c],
                               event_sample[channel_events[c][channel_next[c]]]));

        // Status counters, each of which must read 0
        foreach (COUNTERS[i])
            read_register(COUNTERS[i], 0, 0, 1'b0);
        wait_records();

        if (refits_full != 8 * step_total)
            fail($sformatf("%0d refits of %0d words gave their result in time, expected %0d",
                           refits_full, FULL_PAIRS, 8 * step_total));
        if (event_total == 0 || matched_events != event_total)
            fail($sformatf("%0d of %0d expected events matched", matched_events, event_total));

        $display("refit_load: %0d refits started, %0d of them of %0d words with their result in time, %0d late",
                 refits_started, refits_full, FULL_PAIRS, refits_late);
        $display("refit_load: results %0d to %0d cycles after the refit start", fastest_result, slowest_result);
        $display("refit_load: worst margin %0d cycles between refit result and blanking end (channel %0d, step %0d), clk_core %0.3f ns, history of %0d words",
                 worst_margin, worst_channel, worst_step, period_ns, words);
        $display("refit_load: %0d events received, %0d of %0d expected matched, %0d of them within 40 samples after a blanking",
                 received_events, matched_events, event_total, after_blanking);
        $display("refit_load: %0d register reads in range", reads_checked);

        if (errors == 0) begin
            $display("TEST PASS");
            $finish;
        end else begin
            $display("refit_load: %0d errors", errors);
            $display("TEST FAIL");
            $fatal(1, "refit load failed");
        end
    end

endmodule
