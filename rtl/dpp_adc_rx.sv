// ADC bus capture

module dpp_adc_rx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        frontend_rst_n,
    input  logic        test_enable,
    input  logic        capture_request,
    input  logic [7:0]  channel_request,
    input  logic [13:0] adc_a_data,
    input  logic        adc_a_frame,
    input  logic [13:0] adc_b_data,
    input  logic        adc_b_frame,
    output logic        entry_write,
    output logic [37:0] entry_data
);

    logic             enabled;
    logic [7:0]       channel_on;
    logic             capture_enable;
    logic             capture_clk;
    logic             capture_valid;
    logic [1:0]       aligned;
    logic [1:0][13:0] bus_data;
    logic [1:0]       bus_frame;

    assign bus_data[0]  = adc_a_data;
    assign bus_data[1]  = adc_b_data;
    assign bus_frame[0] = adc_a_frame;
    assign bus_frame[1] = adc_b_frame;

    // Bring the channel enables into the ADC domain
    dpp_sync u_enable_sync (
        .clk     (clk),
        .rst_n   (rst_n),
        .async_in(capture_request),
        .sync_out(enabled)
    );

    // The gate stays open after the enable falls until the alignment is cleared, so the
    // buses restart unaligned when a channel is enabled again.
    assign capture_enable = enabled || capture_valid || entry_write || aligned[0] || aligned[1];

    dpp_clock_gate u_capture_gate (
        .clk        (clk),
        .enable     (capture_enable),
        .test_enable(test_enable),
        .gated_clk  (capture_clk)
    );

    // Bring each channel's enable into the ADC domain. Each bit only decides whether its
    // own channel's samples are stored, and the stored flag travels with the sample, so
    // the bits need not land together. The synchronizer runs on the capture clock, so it
    // stops with the capture logic.
    dpp_sync #(.WIDTH(8)) u_channel_sync (
        .clk     (capture_clk),
        .rst_n   (rst_n),
        .async_in(channel_request),
        .sync_out(channel_on)
    );

    always_ff @(posedge capture_clk or negedge frontend_rst_n) begin
        if (!frontend_rst_n) begin
            capture_valid <= 1'b0;
            entry_write   <= 1'b0;
        end else begin
            capture_valid <= enabled;
            entry_write   <= capture_valid && enabled;
        end
    end

    for (genvar bus = 0; bus < 2; bus++) begin : gen_bus
        logic [13:0] pin_sample;
        logic        pin_frame;
        logic [3:0]  bus_on;
        logic        pin_kept;
        logic        pin_load;
        logic        pin_clk;
        logic        lane_stored;
        logic [3:0]  first_kept;
        logic        lane_clk;
        logic        bus_aligned;
        logic [1:0]  slot;
        logic [1:0]  candidate_slot;
        logic [1:0]  candidate_count;
        logic [1:0]  discard_count;
        logic [3:0]  first_pending;
        logic        lane_valid;
        logic [1:0]  lane_slot;
        logic        lane_first;
        logic        lane_frame_error;
        logic [13:0] lane_sample;

        logic        aligned_next;
        logic [1:0]  slot_next;
        logic [1:0]  candidate_slot_next;
        logic [1:0]  candidate_count_next;
        logic [1:0]  discard_count_next;
        logic [3:0]  first_pending_next;
        logic        lane_valid_next;
        logic [1:0]  lane_slot_next;
        logic        lane_first_next;
        logic        lane_frame_error_next;
        logic        stray_frame;
        logic        realign;

        // Frame bit at a slot other than 0
        assign stray_frame = pin_frame && slot != 2'd0;
        assign realign     = stray_frame && candidate_count == 2'd2 && candidate_slot == slot;

        always_comb begin
            aligned_next          = bus_aligned;
            slot_next             = slot;
            candidate_slot_next   = candidate_slot;
            candidate_count_next  = candidate_count;
            discard_count_next    = discard_count;
            first_pending_next    = first_pending;
            lane_valid_next       = 1'b0;
            lane_slot_next        = slot;
            lane_first_next       = 1'b0;
            lane_frame_error_next = 1'b0;

            if (!enabled) begin
                aligned_next         = 1'b0;
                candidate_count_next = 2'd0;
                discard_count_next   = 2'd0;
                first_pending_next   = 4'b0000;
            end else if (capture_valid && !bus_aligned) begin
                // Align on the first frame bit
                if (pin_frame) begin
                    aligned_next       = 1'b1;
                    slot_next          = 2'd1;
                    first_pending_next = 4'b1110;
                    lane_valid_next    = 1'b1;
                    lane_slot_next     = 2'd0;
                    lane_first_next    = 1'b1;
                end
            end else if (capture_valid) begin
                lane_frame_error_next = pin_frame != (slot == 2'd0);
                slot_next             = slot + 2'd1;

                if (realign) begin
                    // Third stray frame in a row becomes slot 0 and is discarded with the next three
                    slot_next            = 2'd1;
                    candidate_count_next = 2'd0;
                    discard_count_next   = 2'd3;
                    first_pending_next   = 4'b1111;
                end else begin
                    // Track a repeating stray frame
                    if (pin_frame && slot == 2'd0) begin
                        candidate_count_next = 2'd0;
                    end else if (stray_frame && candidate_count != 2'd0 && candidate_slot == slot) begin
                        candidate_count_next = candidate_count + 2'd1;
                    end else if (stray_frame) begin
                        candidate_slot_next  = slot;
                        candidate_count_next = 2'd1;
                    end else if (candidate_slot == slot) begin
                        candidate_count_next = 2'd0;
                    end

                    // Pass the sample on unless it is discarded
                    if (discard_count != 2'd0) begin
                        discard_count_next = discard_count - 2'd1;
                    end else begin
                        lane_valid_next          = 1'b1;
                        lane_first_next          = first_pending[slot];
                        first_pending_next[slot] = 1'b0;
                    end
                end
            end
        end

        // Store a sample only for an enabled channel. The pin register loads while the bus
        // is unaligned, and otherwise only for the slot that the counter gives the next
        // sample. The lane keeps the sample only if the pin register loaded it and its
        // channel is still on, and its valid bit says so; the sequencer issues no lane
        // whose valid bit is low. Both gates stand beside the capture gate, with its
        // enable in theirs, so that no register is two gates deep. Until the capture clock
        // has run two cycles after a restart or a front-end reset, the synchronized enables
        // may be old, and every sample is stored.
        assign bus_on      = channel_on[4*bus +: 4] | {4{!entry_write}};
        assign pin_load    = !aligned_next || bus_on[slot_next];
        assign lane_stored = lane_valid_next && pin_kept && bus_on[lane_slot_next];

        // A sample that is not stored leaves its slot's first flag set, so that the next
        // stored sample of the channel is a priming sample
        assign first_kept  = first_pending_next | ((lane_valid_next && !lane_stored) ? 4'(4'b0001 << lane_slot_next) : 4'b0000);

        dpp_clock_gate u_pin_gate (
            .clk        (clk),
            .enable     (capture_enable && pin_load),
            .test_enable(test_enable),
            .gated_clk  (pin_clk)
        );

        dpp_clock_gate u_lane_gate (
            .clk        (clk),
            .enable     (capture_enable && lane_stored),
            .test_enable(test_enable),
            .gated_clk  (lane_clk)
        );

        always_ff @(posedge pin_clk or negedge frontend_rst_n) begin
            if (!frontend_rst_n) begin
                pin_sample <= '0;
            end else begin
                pin_sample <= bus_data[bus];
            end
        end

        always_ff @(posedge lane_clk or negedge frontend_rst_n) begin
            if (!frontend_rst_n) begin
                lane_sample <= '0;
            end else begin
                lane_sample <= pin_sample;
            end
        end

        always_ff @(posedge capture_clk or negedge frontend_rst_n) begin
            if (!frontend_rst_n) begin
                pin_frame        <= 1'b0;
                pin_kept         <= 1'b0;
                bus_aligned      <= 1'b0;
                slot             <= 2'd0;
                candidate_slot   <= 2'd0;
                candidate_count  <= 2'd0;
                discard_count    <= 2'd0;
                first_pending    <= 4'b0000;
                lane_valid       <= 1'b0;
                lane_slot        <= 2'd0;
                lane_first       <= 1'b0;
                lane_frame_error <= 1'b0;
            end else begin
                pin_frame        <= bus_frame[bus];
                pin_kept         <= pin_load;
                bus_aligned      <= aligned_next;
                slot             <= slot_next;
                candidate_slot   <= candidate_slot_next;
                candidate_count  <= candidate_count_next;
                discard_count    <= discard_count_next;
                first_pending    <= first_kept;
                lane_valid       <= lane_stored;
                lane_slot        <= lane_slot_next;
                lane_first       <= lane_first_next;
                lane_frame_error <= lane_frame_error_next;
            end
        end

        assign aligned[bus] = bus_aligned;
        assign entry_data[19*bus +: 19] = {lane_valid, lane_slot, lane_first, lane_frame_error, lane_sample};
    end

endmodule
