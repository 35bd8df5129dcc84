// Shaper pole

module dpp_pole #(
    parameter int SIDE_WIDTH = 29
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic [2:0]            cfg_shift,
    input  logic                  ahead_valid,
    input  logic                  prefetch_valid,
    input  logic [2:0]            prefetch_channel,
    input  logic                  in_valid,
    input  logic [2:0]            in_channel,
    input  logic                  in_prime,
    input  logic signed [31:0]    in_data,
    input  logic [SIDE_WIDTH-1:0] in_side,
    output logic                  out_valid,
    output logic [2:0]            out_channel,
    output logic                  out_prime,
    output logic signed [31:0]    out_data,
    output logic [SIDE_WIDTH-1:0] out_side
);

    localparam logic signed [32:0] MAX_32 = 33'sh0_7FFF_FFFF;
    localparam logic signed [32:0] MIN_32 = -33'sh0_8000_0000;

    logic               unit_enable;
    logic               unit_clk;
    logic               prefetch_clk;
    logic               stage_clk;
    logic [7:0]         bank_enable;
    logic [7:0]         bank_clk;
    logic signed [31:0] state [8];
    logic signed [31:0] state_selected;
    logic signed [31:0] kept;
    logic signed [32:0] sum;
    logic signed [31:0] state_next;

    // Register the look-ahead enables
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unit_enable <= 1'b0;
        end else begin
            unit_enable <= ahead_valid | prefetch_valid | in_valid;
        end
    end

    dpp_clock_gate u_unit_gate (
        .clk        (clk),
        .enable     (unit_enable),
        .test_enable(scan_en),
        .gated_clk  (unit_clk)
    );

    // The bank enables run on the unit clock. The unit gate already opens in the cycle
    // that sets one and in the cycle that clears it, so they stay exact.
    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_enable <= '0;
        end else begin
            for (int c = 0; c < 8; c++) begin
                bank_enable[c] <= prefetch_valid && (prefetch_channel == 3'(c));
            end
        end
    end

    dpp_clock_gate u_prefetch_gate (
        .clk        (unit_clk),
        .enable     (prefetch_valid),
        .test_enable(scan_en),
        .gated_clk  (prefetch_clk)
    );

    dpp_clock_gate u_stage_gate (
        .clk        (unit_clk),
        .enable     (in_valid),
        .test_enable(scan_en),
        .gated_clk  (stage_clk)
    );

    // Prefetch the decayed state one cycle ahead.
    // The channel's entry was written at least 8 cycles earlier, so the read never sees a stale value.
    assign state_selected = state[prefetch_channel];

    always_ff @(posedge prefetch_clk or negedge rst_n) begin
        if (!rst_n) begin
            kept <= '0;
        end else begin
            kept <= state_selected - (state_selected >>> cfg_shift);
        end
    end

    // Update, saturate or re-seed
    assign sum = 33'(kept) + 33'(in_data >>> cfg_shift);

    always_comb begin
        if (in_prime) begin
            state_next = '0;
        end else if (sum > MAX_32) begin
            state_next = MAX_32[31:0];
        end else if (sum < MIN_32) begin
            state_next = MIN_32[31:0];
        end else begin
            state_next = sum[31:0];
        end
    end

    // Store the state per channel
    for (genvar c = 0; c < 8; c++) begin : gen_bank
        dpp_clock_gate u_bank_gate (
            .clk        (unit_clk),
            .enable     (bank_enable[c]),
            .test_enable(scan_en),
            .gated_clk  (bank_clk[c])
        );

        logic signed [31:0] entry;

        always_ff @(posedge bank_clk[c] or negedge rst_n) begin
            if (!rst_n) begin
                entry <= '0;
            end else begin
                entry <= state_next;
            end
        end

        assign state[c] = entry;
    end

    // Pass the valid and channel on the unit clock
    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid   <= 1'b0;
            out_channel <= '0;
        end else begin
            out_valid   <= in_valid;
            out_channel <= in_channel;
        end
    end

    // Load the stage data
    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_prime <= 1'b0;
            out_data  <= '0;
            out_side  <= '0;
        end else begin
            out_prime <= in_prime;
            out_data  <= state_next;
            out_side  <= in_side;
        end
    end

endmodule
