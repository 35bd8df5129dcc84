// Pulse event builder

module dpp_event_builder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        event_valid,
    input  logic [2:0]  event_channel,
    input  logic        event_pileup,
    input  logic [15:0] event_energy,
    input  logic [26:0] event_timestamp,
    output logic        evt_valid,
    output logic [47:0] evt_data
);

    logic event_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            evt_valid <= 1'b0;
        end else begin
            evt_valid <= event_valid;
        end
    end

    dpp_clock_gate u_gate (
        .clk        (clk),
        .enable     (event_valid),
        .test_enable(scan_en),
        .gated_clk  (event_clk)
    );

    // Pack the pulse event
    always_ff @(posedge event_clk or negedge rst_n) begin
        if (!rst_n) begin
            evt_data <= '0;
        end else begin
            evt_data <= {1'b0, event_channel, event_pileup, event_energy, event_timestamp};
        end
    end

endmodule
