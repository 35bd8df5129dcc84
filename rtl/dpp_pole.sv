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
    input  logic [7:0]            prefetch_select,
    input  logic                  in_valid,
    input  logic [2:0]            in_channel,
    input  logic                  in_prime,
    input  logic signed [31:0]    in_data,
    input  logic [SIDE_WIDTH-1:0] in_side,
    output logic [7:0]            in_select,
    output logic                  out_valid,
    output logic [2:0]            out_channel,
    output logic                  out_prime,
    output logic signed [31:0]    out_data,
    output logic [SIDE_WIDTH-1:0] out_side
);

    logic               unit_enable;
    logic               unit_clk;
    logic               prefetch_clk;
    logic               stage_clk;
    logic [7:0]         bank_enable;
    logic [7:0]         bank_clk;
    logic signed [31:0] state [8];
    logic signed [31:0] state_selected;
    logic signed [31:0] kept;
    logic signed [31:0] kept_operand;
    logic signed [31:0] input_operand;
    logic signed [32:0] sum;
    logic               overflow;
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
    // that sets one and in the cycle that clears it, so they stay exact. They also give the
    // next pole its prefetch select, one-hot and from a register.
    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_enable <= '0;
        end else begin
            bank_enable <= prefetch_valid ? prefetch_select : 8'd0;
        end
    end

    assign in_select = bank_enable;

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
    always_comb begin
        state_selected = '0;
        for (int c = 0; c < 8; c++) begin
            state_selected = state_selected | (prefetch_select[c] ? state[c] : 32'sd0);
        end
    end

    always_ff @(posedge prefetch_clk or negedge rst_n) begin
        if (!rst_n) begin
            kept <= '0;
        end else begin
            kept <= state_selected - (state_selected >>> cfg_shift);
        end
    end

    // Seed with zero by clearing both operands
    assign kept_operand  = in_prime ? 32'sd0 : kept;
    assign input_operand = in_prime ? 32'sd0 : (in_data >>> cfg_shift);

    // Update and saturate on a carry into the sign
    assign sum      = 33'(kept_operand) + 33'(input_operand);
    assign overflow = sum[32] != sum[31];

    always_comb begin
        if (overflow) begin
            state_next = sum[32] ? 32'sh8000_0000 : 32'sh7FFF_FFFF;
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

    // Check that a seeding sample leaves its channel's entry at 0 at the update edge, which
    // for the last of five poles is the seventh edge after the sample's arrival
    seed_written: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        in_valid && in_prime |=> state[$past(in_channel)] == 32'sd0);

endmodule
