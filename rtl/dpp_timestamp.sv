// Timestamp counter

module dpp_timestamp (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        sync_in,
    input  logic        preset_write,
    input  logic [26:0] preset_value,
    output logic [26:0] count
);

    logic        sync_level;
    logic        sync_previous;
    logic        preset_clk;
    logic [26:0] preset;
    logic        load;
    logic [3:0]  count_low;
    logic [22:0] count_high;
    logic        high_clk;

    // Detect the rising edge of sync
    dpp_sync u_sync (
        .clk     (clk),
        .rst_n   (rst_n),
        .async_in(sync_in),
        .sync_out(sync_level)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_previous <= 1'b0;
        end else begin
            sync_previous <= sync_level;
        end
    end

    // Preset register
    dpp_clock_gate u_preset_gate (
        .clk        (clk),
        .enable     (preset_write),
        .test_enable(test_enable),
        .gated_clk  (preset_clk)
    );

    always_ff @(posedge preset_clk or negedge rst_n) begin
        if (!rst_n) begin
            preset <= '0;
        end else begin
            preset <= preset_value;
        end
    end

    // Load at a sync edge
    assign load = sync_level && !sync_previous;

    // Count the low nibble on every cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_low <= '0;
        end else if (load) begin
            count_low <= preset[3:0];
        end else begin
            count_low <= count_low + 1'b1;
        end
    end

    // Step the upper bits only on a carry out of the low nibble, so that they
    // can sit behind a gate and clock once in 16 cycles
    dpp_clock_gate u_high_gate (
        .clk        (clk),
        .enable     (load || &count_low),
        .test_enable(test_enable),
        .gated_clk  (high_clk)
    );

    always_ff @(posedge high_clk or negedge rst_n) begin
        if (!rst_n) begin
            count_high <= '0;
        end else if (load) begin
            count_high <= preset[26:4];
        end else begin
            count_high <= count_high + 1'b1;
        end
    end

    assign count = {count_high, count_low};

endmodule
