// Register map and run control

module dpp_regs #(
    parameter int POLES = 5
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic [29:0] command_data,
    input  logic        command_empty,
    output logic        command_read,

    output logic [7:0]  chan_en,
    output logic        capture_enable,
    output logic [13:0] cfg_reset_thr,
    output logic [15:0] cfg_holdoff,
    output logic [15:0] cfg_trig,
    output logic [9:0]  cfg_step_thr,
    output logic [14:0] cfg_shape,
    output logic [3:0]  cfg_slope_shift,
    output logic [7:0]  cfg_refit_min,

    output logic        preset_write,
    output logic [26:0] preset_value,

    input  logic        drop_event,
    input  logic        frame_error_a,
    input  logic        frame_error_b,
    input  logic        missing_pair,

    output logic [2:0]  slope_rd_channel,
    output logic        slope_rd_enable,
    input  logic [15:0] slope_rd_data,

    output logic        frontend_reset,
    output logic        datapath_reset,
    output logic        link_reset,
    output logic        reset_busy,

    output logic        record_valid,
    output logic [47:0] record_data,
    input  logic        record_ready
);

    localparam logic [2:0] CODE_ERROR  = 3'd0;
    localparam logic [2:0] CODE_WRITE  = 3'd1;
    localparam logic [2:0] CODE_RUN    = 3'd2;
    localparam logic [2:0] CODE_PRESET = 3'd3;
    localparam logic [2:0] CODE_READ   = 3'd4;

    localparam logic [15:0] DEVICE_ID = 16'h4450;
    // Bits 15:8 count the design's base layers after release 1.4's, bits 7:0 its changes
    // in metal on those base layers
    localparam logic [15:0] REVISION  = 16'h0200;

    // Read wait, long enough for the slope read of the datapath
    localparam logic [2:0] READ_WAIT = 3'd7;

    logic [2:0]  code;
    logic [7:0]  write_address;
    logic [7:0]  write_strobe;
    logic        run_strobe;
    logic        read_start;
    logic        error_strobe;
    logic [26:0] payload;
    logic        read_waiting;
    logic [2:0]  read_wait_count;
    logic [15:0] read_value;
    logic [15:0] read_result;
    logic [7:0]  read_address;
    logic        read_busy;
    logic        clear_counters;
    logic        payload_clk;
    logic        result_clk;
    logic        read_capture;
    logic        control_enable;
    logic        control_clk;

    // A read that the core takes while a link reset lasts would leave a record that the
    // reset discards, after it had cleared its counter. Such a read is dropped instead and
    // counted in CMD_ERR. The link reset starts in the cycle after the run-control packet
    // is taken, so that cycle counts too.
    logic [2:0] pulse;
    logic       link_busy;

    assign link_busy     = (run_strobe && payload[2]) || pulse[2];

    assign code          = command_data[29:27];
    assign write_address = command_data[23:16];
    assign read_busy     = read_start || read_waiting || record_valid;
    assign command_read  = !command_empty && !read_busy;

    // Clock the strobes and the read sequence only while a command is taken or one of
    // them is set. Otherwise no register below changes, so the gate is exact.
    assign control_enable = command_read | read_busy | (|write_strobe) | run_strobe | error_strobe
                          | preset_write;

    dpp_clock_gate u_control_gate (
        .clk        (clk),
        .enable     (control_enable),
        .test_enable(test_enable),
        .gated_clk  (control_clk)
    );

    // Decode one command per cycle
    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_strobe <= 8'h00;
            run_strobe   <= 1'b0;
            read_start   <= 1'b0;
            error_strobe <= 1'b0;
            preset_write <= 1'b0;
        end else begin
            for (int i = 0; i < 8; i++) begin
                write_strobe[i] <= command_read && code == CODE_WRITE && write_address == 8'(i);
            end
            run_strobe   <= command_read && code == CODE_RUN;
            read_start   <= command_read && code == CODE_READ && !link_busy;
            error_strobe <= command_read && (code == CODE_ERROR || (code == CODE_READ && link_busy));
            preset_write <= command_read && code == CODE_PRESET;
        end
    end

    // Payload, clocked while the command FIFO holds a command
    dpp_clock_gate u_payload_gate (
        .clk        (clk),
        .enable     (!command_empty),
        .test_enable(test_enable),
        .gated_clk  (payload_clk)
    );

    always_ff @(posedge payload_clk or negedge rst_n) begin
        if (!rst_n) begin
            payload <= '0;
        end else if (command_read) begin
            payload <= command_data[26:0];
        end
    end

    assign preset_value = payload;

    // Configuration registers, each behind its own gate
    logic [7:0] config_clk;

    for (genvar i = 0; i < 8; i++) begin : gen_config_gate
        dpp_clock_gate u_gate (
            .clk        (clk),
            .enable     (write_strobe[i]),
            .test_enable(test_enable),
            .gated_clk  (config_clk[i])
        );
    end

    always_ff @(posedge config_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            chan_en <= 8'h00;
        end else begin
            chan_en <= payload[7:0];
        end
    end

    always_ff @(posedge config_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            cfg_reset_thr <= 14'h07D0;
        end else begin
            cfg_reset_thr <= payload[13:0];
        end
    end

    always_ff @(posedge config_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            cfg_holdoff <= 16'h0040;
        end else begin
            cfg_holdoff <= payload[15:0];
        end
    end

    always_ff @(posedge config_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            cfg_trig <= 16'h00C8;
        end else begin
            cfg_trig <= payload[15:0];
        end
    end

    always_ff @(posedge config_clk[4] or negedge rst_n) begin
        if (!rst_n) begin
            cfg_step_thr <= 10'h040;
        end else begin
            cfg_step_thr <= payload[9:0];
        end
    end

    always_ff @(posedge config_clk[5] or negedge rst_n) begin
        if (!rst_n) begin
            cfg_shape <= 15'h2492;
        end else begin
            cfg_shape <= payload[14:0];
        end
    end

    always_ff @(posedge config_clk[6] or negedge rst_n) begin
        if (!rst_n) begin
            cfg_slope_shift <= 4'h6;
        end else begin
            cfg_slope_shift <= payload[3:0];
        end
    end

    always_ff @(posedge config_clk[7] or negedge rst_n) begin
        if (!rst_n) begin
            cfg_refit_min <= 8'h20;
        end else begin
            cfg_refit_min <= payload[7:0];
        end
    end

    // Registered so that the ADC side never sees a glitch of the OR
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_enable <= 1'b0;
        end else begin
            capture_enable <= chan_en != 8'h00;
        end
    end

    // Status counters: drops, frame errors A and B, missing pairs, command errors.
    // A read of a counter clears it in the cycle in which the read takes its value, and
    // an event of that cycle is the first count after the read.
    logic [4:0]       counter_event;
    logic [4:0]       read_clear;
    logic [4:0][15:0] counters;

    assign clear_counters = run_strobe && payload[3];
    assign counter_event  = {error_strobe, missing_pair, frame_error_b, frame_error_a, drop_event};

    for (genvar i = 0; i < 5; i++) begin : gen_counter
        logic        counter_clk;
        logic [15:0] value;

        assign read_clear[i] = read_capture && read_address == 8'h10 + 8'(i);

        dpp_clock_gate u_gate (
            .clk        (clk),
            .enable     (counter_event[i] || clear_counters || read_clear[i]),
            .test_enable(test_enable),
            .gated_clk  (counter_clk)
        );

        always_ff @(posedge counter_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= 16'h0000;
            end else if (read_clear[i]) begin
                value <= {15'd0, counter_event[i]};
            end else if (clear_counters) begin
                value <= 16'h0000;
            end else if (value != 16'hFFFF) begin
                value <= value + 16'h0001;
            end
        end

        assign counters[i] = value;
    end

    // Domain reset pulses of 32 cycles: front end, datapath, link
    logic [2:0] pulse_next;
    logic       pulse_clk;

    dpp_clock_gate u_pulse_gate (
        .clk        (clk),
        .enable     (run_strobe || pulse != 3'b000),
        .test_enable(test_enable),
        .gated_clk  (pulse_clk)
    );

    for (genvar i = 0; i < 3; i++) begin : gen_pulse
        logic [4:0] length;
        logic [4:0] length_next;

        always_comb begin
            pulse_next[i] = pulse[i];
            length_next   = length;
            if (run_strobe && payload[i]) begin
                pulse_next[i] = 1'b1;
                length_next   = 5'd0;
            end else if (pulse[i]) begin
                pulse_next[i] = length != 5'd31;
                length_next   = length + 5'd1;
            end
        end

        always_ff @(posedge pulse_clk or negedge rst_n) begin
            if (!rst_n) begin
                pulse[i] <= 1'b0;
                length   <= 5'd0;
            end else begin
                pulse[i] <= pulse_next[i];
                length   <= length_next;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_busy <= 1'b0;
        end else begin
            reset_busy <= pulse_next != 3'b000;
        end
    end

    assign frontend_reset = pulse[0];
    assign datapath_reset = pulse[1];
    assign link_reset     = pulse[2];

    // Register read
    assign read_address     = payload[7:0];
    assign slope_rd_channel = payload[2:0];
    assign slope_rd_enable  = read_waiting;

    always_comb begin
        read_result = 16'h0000;
        case (read_address)
            8'h00:   read_result = {8'h00, chan_en};
            8'h01:   read_result = {2'b00, cfg_reset_thr};
            8'h02:   read_result = cfg_holdoff;
            8'h03:   read_result = cfg_trig;
            8'h04:   read_result = {6'd0, cfg_step_thr};
            8'h05:   read_result = {1'b0, cfg_shape};
            8'h06:   read_result = {12'd0, cfg_slope_shift};
            8'h07:   read_result = {8'h00, cfg_refit_min};
            8'h10:   read_result = counters[0];
            8'h11:   read_result = counters[1];
            8'h12:   read_result = counters[2];
            8'h13:   read_result = counters[3];
            8'h14:   read_result = counters[4];
            8'h18:   read_result = DEVICE_ID;
            8'h19:   read_result = 16'(POLES);
            8'h1A:   read_result = REVISION;
            default: read_result = read_address[7:3] == 5'b00100 ? slope_rd_data : 16'h0000;
        endcase
    end

    // Wait for the slope, then hold the record until the event FIFO takes it
    assign read_capture = read_waiting && read_wait_count == 3'd0;

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_waiting    <= 1'b0;
            read_wait_count <= 3'd0;
            record_valid    <= 1'b0;
        end else begin
            if (read_start) begin
                read_waiting    <= 1'b1;
                read_wait_count <= READ_WAIT;
            end else if (read_capture) begin
                read_waiting <= 1'b0;
                record_valid <= 1'b1;
            end else if (read_waiting) begin
                read_wait_count <= read_wait_count - 3'd1;
            end else if (record_valid && record_ready) begin
                record_valid <= 1'b0;
            end
        end
    end

    dpp_clock_gate u_result_gate (
        .clk        (clk),
        .enable     (read_capture),
        .test_enable(test_enable),
        .gated_clk  (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_value <= 16'h0000;
        end else begin
            read_value <= read_result;
        end
    end

    assign record_data = {1'b1, 7'd0, read_address, read_value, 16'h0000};

endmodule
