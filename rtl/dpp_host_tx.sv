// Event link transmitter

module dpp_host_tx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic        read_available,
    output logic        read_request,
    input  logic        read_valid,
    input  logic [47:0] read_data,

    input  logic        evt_ready,
    output logic [7:0]  evt_data,
    output logic        evt_valid
);

    logic        in_flight;
    logic        link_clk;
    logic [39:0] current;
    logic [2:0]  remaining;
    logic [47:0] spare;
    logic        spare_valid;
    logic        advance;
    logic        take_spare;
    logic        take_read;

    // Keep one event in hand so that the bytes go out back to back
    assign read_request = read_available && !in_flight && !spare_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight <= 1'b0;
        end else if (read_request) begin
            in_flight <= 1'b1;
        end else if (read_valid) begin
            in_flight <= 1'b0;
        end
    end

    // Clock the serializer only while the link is busy
    dpp_clock_gate u_link_gate (
        .clk        (clk),
        .enable     (evt_valid || spare_valid || in_flight),
        .test_enable(test_enable),
        .gated_clk  (link_clk)
    );

    assign advance    = !evt_valid || evt_ready;
    assign take_spare = advance && remaining == 3'd0 && spare_valid;
    assign take_read  = advance && remaining == 3'd0 && !spare_valid && read_valid;

    // Output byte and the rest of the event
    always_ff @(posedge link_clk or negedge rst_n) begin
        if (!rst_n) begin
            evt_valid <= 1'b0;
            evt_data  <= 8'h00;
            current   <= '0;
            remaining <= 3'd0;
        end else if (advance) begin
            if (remaining != 3'd0) begin
                evt_valid <= 1'b1;
                evt_data  <= current[39:32];
                current   <= {current[31:0], 8'h00};
                remaining <= remaining - 3'd1;
            end else if (take_spare) begin
                evt_valid <= 1'b1;
                evt_data  <= spare[47:40];
                current   <= spare[39:0];
                remaining <= 3'd5;
            end else if (take_read) begin
                evt_valid <= 1'b1;
                evt_data  <= read_data[47:40];
                current   <= read_data[39:0];
                remaining <= 3'd5;
            end else begin
                evt_valid <= 1'b0;
            end
        end
    end

    // Prefetched event
    always_ff @(posedge link_clk or negedge rst_n) begin
        if (!rst_n) begin
            spare_valid <= 1'b0;
            spare       <= '0;
        end else if (read_valid && !take_read) begin
            spare_valid <= 1'b1;
            spare       <= read_data;
        end else if (take_spare) begin
            spare_valid <= 1'b0;
        end
    end

endmodule
