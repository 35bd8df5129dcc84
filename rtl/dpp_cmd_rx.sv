// Host command receiver

module dpp_cmd_rx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic [4:0]  host_cmd,
    input  logic        reset_busy,
    output logic        command_write,
    output logic [29:0] command_data,
    input  logic        command_full
);

    localparam logic [3:0] OPCODE_WRITE  = 4'h1;
    localparam logic [3:0] OPCODE_RUN    = 4'h2;
    localparam logic [3:0] OPCODE_PRESET = 4'h3;
    localparam logic [3:0] OPCODE_READ   = 4'h4;

    // Microsecond after a run-control packet, in host cycles
    localparam logic [5:0] QUIET_CYCLES = 6'd40;

    logic [4:0]  pin_command;
    logic        valid_previous;
    logic        in_packet;
    logic        dropped;
    logic [3:0]  nibble_count;
    logic [3:0]  opcode;
    logic [26:0] nibbles;
    logic [5:0]  quiet_count;
    logic        reset_busy_sync;
    logic        error_pending;
    logic        nibble_clk;
    logic        result_clk;

    logic        nibble_valid;
    logic        packet_start;
    logic        packet_end;
    logic        length_ok;
    logic        accepted;
    logic [2:0]  result_code;

    assign nibble_valid = pin_command[4];
    assign packet_start = nibble_valid && !valid_previous;
    assign packet_end   = in_packet && !nibble_valid;

    // Capture the pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_command <= '0;
        end else begin
            pin_command <= host_cmd;
        end
    end

    // Reset status from the core
    dpp_sync u_busy_sync (
        .clk     (clk),
        .rst_n   (rst_n),
        .async_in(reset_busy),
        .sync_out(reset_busy_sync)
    );

    // Packet framing. A packet needs a low cycle before it, so a nibble-valid bit
    // that is already high when reset ends does not start one.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_previous <= 1'b1;
            in_packet      <= 1'b0;
            dropped        <= 1'b0;
            nibble_count   <= 4'd0;
        end else begin
            valid_previous <= nibble_valid;
            if (packet_start) begin
                in_packet    <= 1'b1;
                dropped      <= reset_busy_sync || quiet_count != 6'd0;
                nibble_count <= 4'd1;
            end else if (packet_end) begin
                in_packet    <= 1'b0;
            end else if (in_packet && nibble_count != 4'hF) begin
                nibble_count <= nibble_count + 4'd1;
            end
        end
    end

    // Nibble store, clocked only while nibbles arrive
    dpp_clock_gate u_nibble_gate (
        .clk        (clk),
        .enable     (nibble_valid),
        .test_enable(test_enable),
        .gated_clk  (nibble_clk)
    );

    always_ff @(posedge nibble_clk or negedge rst_n) begin
        if (!rst_n) begin
            opcode  <= 4'd0;
            nibbles <= '0;
        end else begin
            if (packet_start) begin
                opcode <= pin_command[3:0];
            end
            nibbles <= {nibbles[22:0], pin_command[3:0]};
        end
    end

    // Check the length against the opcode
    always_comb begin
        case (opcode)
            OPCODE_WRITE:  length_ok = nibble_count == 4'd7;
            OPCODE_RUN:    length_ok = nibble_count == 4'd2;
            OPCODE_PRESET: length_ok = nibble_count == 4'd8;
            OPCODE_READ:   length_ok = nibble_count == 4'd3;
            default:       length_ok = 1'b0;
        endcase
    end

    assign accepted    = length_ok && !dropped;
    assign result_code = accepted ? opcode[2:0] : 3'd0;

    // Hold off packets after a run-control packet
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quiet_count <= 6'd0;
        end else if (packet_end && accepted && opcode == OPCODE_RUN) begin
            quiet_count <= QUIET_CYCLES;
        end else if (quiet_count != 6'd0) begin
            quiet_count <= quiet_count - 6'd1;
        end
    end

    // Decoded command, code 0 marks a dropped packet
    dpp_clock_gate u_result_gate (
        .clk        (clk),
        .enable     (packet_end || error_pending),
        .test_enable(test_enable),
        .gated_clk  (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            command_data <= '0;
        end else if (packet_end) begin
            command_data <= {result_code, nibbles};
        end else begin
            command_data <= '0;
        end
    end

    // A packet that finds the command FIFO full is dropped and reported later as an
    // error marker. Several such packets in a row report as one.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_write <= 1'b0;
            error_pending <= 1'b0;
        end else begin
            command_write <= packet_end || (error_pending && !command_full);
            if (command_write && command_full) begin
                error_pending <= 1'b1;
            end else if (error_pending && !command_full && !packet_end) begin
                error_pending <= 1'b0;
            end
        end
    end

endmodule
