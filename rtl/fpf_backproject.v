// Back-projection of one pixel, P = sat16((d * r + 16384) >> 15) per component, 3 cycles
module fpf_backproject (
    input         clk,
    input  [15:0] depth,
    input  [47:0] ray,
    output [47:0] point
);

    localparam LATENCY = 3;

    reg [47:0] point_q;

    genvar part;
    generate
        for (part = 0; part < 3; part = part + 1) begin : g_part
            wire signed [15:0] component = ray[16*part +: 16];
            wire signed [8:0]  depth_low = {1'b0, depth[7:0]};
            wire signed [8:0]  depth_high = {1'b0, depth[15:8]};

            // partial products
            reg signed [24:0] product_low;
            reg signed [24:0] product_high;

            always @(posedge clk) begin
                product_low <= component * depth_low;
                product_high <= component * depth_high;
            end

            // sum, round and scale
            wire signed [32:0] product = (product_high <<< 8) + product_low + 33'sd16384;
            reg  signed [17:0] scaled;

            always @(posedge clk) begin
                scaled <= product[32:15];
            end

            // saturate
            wire too_high = ~scaled[17] & (scaled[16:15] != 2'b00);
            wire too_low = scaled[17] & (scaled[16:15] != 2'b11);

            always @(posedge clk) begin
                if (too_high)
                    point_q[16*part +: 16] <= 16'sh7fff;
                else if (too_low)
                    point_q[16*part +: 16] <= 16'sh8000;
                else
                    point_q[16*part +: 16] <= scaled[15:0];
            end
        end
    endgenerate

    assign point = point_q;

endmodule
