// Dual-clock FIFO

module dpp_cdc_fifo #(
    parameter int WIDTH     = 8,
    parameter int DEPTH     = 8,
    parameter int LANES     = 0,
    parameter int LANE_DATA = 0
) (
    input  logic                     write_clk,
    input  logic                     write_rst_n,
    input  logic                     write_enable,
    input  logic [WIDTH-1:0]         write_data,
    output logic                     write_full,

    input  logic                     read_clk,
    input  logic                     read_rst_n,
    input  logic                     read_enable,
    input  logic                     read_drain,
    output logic [WIDTH-1:0]         read_data,
    output logic                     read_empty,
    output logic [$clog2(DEPTH):0]   read_level,

    input  logic                     test_enable
);

    localparam int ADDRESS_BITS = $clog2(DEPTH);
    localparam int POINTER_BITS = ADDRESS_BITS + 1;

    function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] gray);
        logic [POINTER_BITS-1:0] binary;
        binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
        for (int i = POINTER_BITS - 2; i >= 0; i--) begin
            binary[i] = binary[i+1] ^ gray[i];
        end
        return binary;
    endfunction

    function automatic logic [POINTER_BITS-1:0] binary_to_gray(input logic [POINTER_BITS-1:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    logic [POINTER_BITS-1:0]     write_gray;
    logic                        read_step_clk;
    logic [POINTER_BITS-1:0]     write_binary;
    logic [POINTER_BITS-1:0]     read_gray_at_writer;
    logic                        write_accept;

    logic [POINTER_BITS-1:0]     read_gray;
    logic [POINTER_BITS-1:0]     read_binary;
    logic [POINTER_BITS-1:0]     write_gray_at_reader;
    logic                        read_step;

    logic [DEPTH-1:0][WIDTH-1:0] entries;

    // Pointers are kept in Gray code only. A step then changes a single flop, so an
    // enable that falls asynchronously with a domain reset cannot corrupt a pointer.

    // Write pointer
    assign write_binary = gray_to_binary(write_gray);
    assign write_full   = write_gray == {~read_gray_at_writer[POINTER_BITS-1 -: 2], read_gray_at_writer[POINTER_BITS-3:0]};
    assign write_accept = write_enable && !write_full;

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_gray <= '0;
        end else if (write_accept) begin
            write_gray <= binary_to_gray(write_binary + 1'b1);
        end
    end

    // Storage, one gate per entry. With LANES > 0 the word is LANES equal lanes whose top
    // bit is a valid flag, and the low LANE_DATA bits of a lane are loaded only with its
    // flag set, behind a gate of their own beside the entry's: the reader ignores a lane
    // whose flag is low, so its data may stay stale.
    localparam int LANE_WIDTH = (LANES > 0) ? WIDTH / LANES : WIDTH;
    localparam int LANE_COUNT = (LANES > 0) ? LANES : 1;
    localparam int LANE_BITS  = (LANE_DATA > 0) ? LANE_DATA : 1;

    for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
        logic             load;
        logic             entry_clk;
        logic [WIDTH-1:0] value;
        logic [WIDTH-1:0] word;
        logic [LANE_COUNT-1:0][LANE_BITS-1:0] lane_word;

        assign load = write_accept && write_binary[ADDRESS_BITS-1:0] == ADDRESS_BITS'(i);

        dpp_clock_gate u_gate (
            .clk        (write_clk),
            .enable     (load),
            .test_enable(test_enable),
            .gated_clk  (entry_clk)
        );

        // Lane data bits of value are not read, and synthesis removes them
        always_ff @(posedge entry_clk or negedge write_rst_n) begin
            if (!write_rst_n) begin
                value <= '0;
            end else begin
                value <= write_data;
            end
        end

        for (genvar l = 0; l < LANES; l++) begin : gen_lane
            logic                 lane_clk;
            logic [LANE_BITS-1:0] lane_value;

            dpp_clock_gate u_lane_gate (
                .clk        (write_clk),
                .enable     (load && write_data[l * LANE_WIDTH + LANE_WIDTH - 1]),
                .test_enable(test_enable),
                .gated_clk  (lane_clk)
            );

            always_ff @(posedge lane_clk or negedge write_rst_n) begin
                if (!write_rst_n) begin
                    lane_value <= '0;
                end else begin
                    lane_value <= write_data[l * LANE_WIDTH +: LANE_DATA];
                end
            end

            assign lane_word[l] = lane_value;
        end

        for (genvar b = 0; b < WIDTH; b++) begin : gen_word
            if (LANES > 0 && b % LANE_WIDTH < LANE_DATA) begin : gen_lane_bit
                assign word[b] = lane_word[b / LANE_WIDTH][b % LANE_WIDTH];
            end else begin : gen_flag_bit
                assign word[b] = value[b];
            end
        end

        assign entries[i] = word;
    end

    // Pointer synchronizers
    dpp_sync #(.WIDTH(POINTER_BITS)) u_write_pointer_sync (
        .clk     (read_clk),
        .rst_n   (read_rst_n),
        .async_in(write_gray),
        .sync_out(write_gray_at_reader)
    );

    dpp_sync #(.WIDTH(POINTER_BITS)) u_read_pointer_sync (
        .clk     (write_clk),
        .rst_n   (write_rst_n),
        .async_in(read_gray),
        .sync_out(read_gray_at_writer)
    );

    // Read pointer, stepped by reads or by a drain
    assign read_binary = gray_to_binary(read_gray);
    assign read_empty  = read_gray == write_gray_at_reader;
    assign read_level  = gray_to_binary(write_gray_at_reader) - read_binary;
    assign read_step   = (read_enable || read_drain) && !read_empty;
    assign read_data   = entries[read_binary[ADDRESS_BITS-1:0]];

    dpp_clock_gate u_read_gate (
        .clk        (read_clk),
        .enable     (read_step),
        .test_enable(test_enable),
        .gated_clk  (read_step_clk)
    );

    always_ff @(posedge read_step_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_gray <= '0;
        end else begin
            read_gray <= binary_to_gray(read_binary + 1'b1);
        end
    end

endmodule
