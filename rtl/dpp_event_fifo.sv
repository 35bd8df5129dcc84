// Event FIFO

module dpp_event_fifo (
    input  logic        write_clk,
    input  logic        write_rst_n,
    input  logic        event_valid,
    input  logic [47:0] event_data,
    input  logic        record_valid,
    input  logic [47:0] record_data,
    output logic        record_ready,
    output logic        drop_event,

    input  logic        read_clk,
    input  logic        read_rst_n,
    input  logic        link_rst_n,
    input  logic        read_request,
    output logic        read_available,
    output logic        read_valid,
    output logic [47:0] read_data,

    input  logic        test_enable
);

    function automatic logic [8:0] gray_to_binary(input logic [8:0] gray);
        logic [8:0] binary;
        binary[8] = gray[8];
        for (int i = 7; i >= 0; i--) begin
            binary[i] = binary[i+1] ^ gray[i];
        end
        return binary;
    endfunction

    function automatic logic [8:0] binary_to_gray(input logic [8:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    logic [8:0]  write_binary;
    logic [8:0]  write_gray;
    logic [8:0]  write_gray_published;
    logic [8:0]  read_gray_at_writer;
    logic        write_full;
    logic        write_accept;
    logic        stage_clk;
    logic        publish_clk;
    logic        sram_write;
    logic [7:0]  sram_address;
    logic [47:0] sram_data;

    logic [8:0]  read_gray;
    logic [8:0]  read_binary;
    logic [8:0]  write_gray_at_reader;
    logic        read_empty;
    logic        link_reset_seen;
    logic        drain_clk;
    logic [8:0]  drain_target;
    logic        draining;
    logic        drain_step;
    logic        sram_read;
    logic        fetch;
    logic [31:0] low_data;
    // verilator lint_off UNUSEDSIGNAL
    logic [31:0] high_data;
    // verilator lint_on UNUSEDSIGNAL

    // Pulse events first, a record only in a cycle without one
    assign write_full   = write_gray == {~read_gray_at_writer[8:7], read_gray_at_writer[6:0]};
    assign record_ready = record_valid && !event_valid && !write_full;
    assign write_accept = (event_valid && !write_full) || record_ready;

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            drop_event <= 1'b0;
            sram_write <= 1'b0;
        end else begin
            drop_event <= event_valid && write_full;
            sram_write <= write_accept;
        end
    end

    // Register the SRAM write and step the write pointer
    dpp_clock_gate u_stage_gate (
        .clk        (write_clk),
        .enable     (event_valid || record_valid),
        .test_enable(test_enable),
        .gated_clk  (stage_clk)
    );

    always_ff @(posedge stage_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            sram_address <= 8'd0;
            sram_data    <= '0;
        end else begin
            sram_address <= write_binary[7:0];
            sram_data    <= event_valid ? event_data : record_data;
        end
    end

    always_ff @(posedge stage_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_binary <= '0;
            write_gray   <= '0;
        end else if (write_accept) begin
            write_binary <= write_binary + 9'd1;
            write_gray   <= binary_to_gray(write_binary + 9'd1);
        end
    end

    // Publish the pointer in the cycle the SRAM takes the write. The pointer moves only
    // in the cycle before, so the gate opens on the registered write.
    dpp_clock_gate u_publish_gate (
        .clk        (write_clk),
        .enable     (sram_write),
        .test_enable(test_enable),
        .gated_clk  (publish_clk)
    );

    always_ff @(posedge publish_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_gray_published <= '0;
        end else begin
            write_gray_published <= write_gray;
        end
    end

    // Storage, bits 31:0 and 47:32
    dpp_sram_event u_sram_low (
        .write_clk    (write_clk),
        .write_enable (sram_write),
        .write_address(sram_address),
        .write_data   (sram_data[31:0]),
        .read_clk     (read_clk),
        .read_rst_n   (link_rst_n),
        .read_enable  (sram_read),
        .read_address (read_binary[7:0]),
        .test_enable  (test_enable),
        .read_data    (low_data)
    );

    dpp_sram_event u_sram_high (
        .write_clk    (write_clk),
        .write_enable (sram_write),
        .write_address(sram_address),
        .write_data   ({16'h0000, sram_data[47:32]}),
        .read_clk     (read_clk),
        .read_rst_n   (link_rst_n),
        .read_enable  (sram_read),
        .read_address (read_binary[7:0]),
        .test_enable  (test_enable),
        .read_data    (high_data)
    );

    assign read_data = {high_data[15:0], low_data};

    // Pointer synchronizers
    dpp_sync #(.WIDTH(9)) u_write_pointer_sync (
        .clk     (read_clk),
        .rst_n   (read_rst_n),
        .async_in(write_gray_published),
        .sync_out(write_gray_at_reader)
    );

    dpp_sync #(.WIDTH(9)) u_read_pointer_sync (
        .clk     (write_clk),
        .rst_n   (write_rst_n),
        .async_in(read_gray),
        .sync_out(read_gray_at_writer)
    );

    // Bring the link reset into the reader as data
    dpp_sync u_link_reset_sync (
        .clk     (read_clk),
        .rst_n   (read_rst_n),
        .async_in(!link_rst_n),
        .sync_out(link_reset_seen)
    );

    // Hold the last write pointer seen during the link reset
    dpp_clock_gate u_drain_gate (
        .clk        (read_clk),
        .enable     (link_reset_seen),
        .test_enable(test_enable),
        .gated_clk  (drain_clk)
    );

    always_ff @(posedge drain_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            drain_target <= '0;
        end else begin
            drain_target <= write_gray_at_reader;
        end
    end

    // Keep draining after the reset until the target is reached. The pointer moves one
    // step per cycle so that the writer always sees a clean Gray code.
    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            draining <= 1'b0;
        end else if (link_reset_seen) begin
            draining <= 1'b1;
        end else if (read_gray == drain_target) begin
            draining <= 1'b0;
        end
    end

    // Step the Gray read pointer on reads and on the drain
    assign read_binary    = gray_to_binary(read_gray);
    assign read_empty     = read_gray == write_gray_at_reader;
    assign read_available = !read_empty && link_rst_n && !draining;
    assign sram_read      = read_request && read_available;
    assign drain_step     = link_reset_seen || (draining && read_gray != drain_target);

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_gray <= '0;
        end else if ((sram_read || drain_step) && !read_empty) begin
            read_gray <= binary_to_gray(read_binary + 9'd1);
        end
    end

    // Read data follows two cycles after the request
    always_ff @(posedge read_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            fetch      <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            fetch      <= sram_read;
            read_valid <= fetch;
        end
    end

endmodule
