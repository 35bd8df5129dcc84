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

    // Count, or load at a sync edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
        end else if (sync_level && !sync_previous) begin
            count <= preset;
        end else begin
            count <= count + 1'b1;
        end
    end

endmodule
