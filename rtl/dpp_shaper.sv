// Pulse shaper

module dpp_shaper #(
    parameter int POLES      = 5,
    parameter int SIDE_WIDTH = 29
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic [14:0]           cfg_shape,
    input  logic                  ahead_valid,
    input  logic                  prefetch_valid,
    input  logic [2:0]            prefetch_channel,
    input  logic                  in_valid,
    input  logic [2:0]            in_channel,
    input  logic                  in_prime,
    input  logic signed [31:0]    in_data,
    input  logic [SIDE_WIDTH-1:0] in_side,
    output logic                  last_valid,
    output logic [2:0]            last_channel,
    output logic                  out_valid,
    output logic [2:0]            out_channel,
    output logic                  out_prime,
    output logic signed [31:0]    out_data,
    output logic [SIDE_WIDTH-1:0] out_side
);

    // Stage registers, from the look-ahead slot to the last pole
    logic                  valid   [POLES + 3];
    logic [2:0]            channel [2:POLES + 2];
    logic                  prime   [POLES + 1];
    logic signed [31:0]    data    [POLES + 1];
    logic [SIDE_WIDTH-1:0] side    [POLES + 1];
    logic [7:0]            select  [1:POLES + 1];

    assign valid[0]   = ahead_valid;
    assign valid[1]   = prefetch_valid;
    assign select[1]  = 8'd1 << prefetch_channel;
    assign valid[2]   = in_valid;
    assign channel[2] = in_channel;
    assign prime[0]   = in_prime;
    assign data[0]    = in_data;
    assign side[0]    = in_side;

    for (genvar p = 0; p < POLES; p++) begin : gen_pole
        dpp_pole #(
            .SIDE_WIDTH(SIDE_WIDTH)
        ) u_pole (
            .clk             (clk),
            .rst_n           (rst_n),
            .scan_en         (scan_en),
            .cfg_shift       (cfg_shape[3*p +: 3]),
            .ahead_valid     (valid[p]),
            .prefetch_valid  (valid[p + 1]),
            .prefetch_select (select[p + 1]),
            .in_valid        (valid[p + 2]),
            .in_channel      (channel[p + 2]),
            .in_prime        (prime[p]),
            .in_data         (data[p]),
            .in_side         (side[p]),
            .in_select       (select[p + 2]),
            .out_valid       (valid[p + 3]),
            .out_channel     (channel[p + 3]),
            .out_prime       (prime[p + 1]),
            .out_data        (data[p + 1]),
            .out_side        (side[p + 1])
        );
    end

    assign last_valid   = valid[POLES + 1];
    assign last_channel = channel[POLES + 1];
    assign out_valid    = valid[POLES + 2];
    assign out_channel  = channel[POLES + 2];
    assign out_prime    = prime[POLES];
    assign out_data     = data[POLES];
    assign out_side     = side[POLES];

endmodule
