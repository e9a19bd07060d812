// Weight index level, min(7, magnitude >> slope_shift), from a decoded shift

module dsg_tile_quantize (
    input  [22:0] magnitude,
    input  [22:0] select,
    input  [22:0] clamp,
    output [2:0]  level
);

    // select is one-hot at slope_shift (zero from 23 up), and clamp marks the
    // bits from slope_shift + 3 up, so no shifter sits in the path.
    wire [24:0] padded = {2'b00, magnitude};
    wire [22:0] bit0 = select & padded[22:0];
    wire [22:0] bit1 = select & padded[23:1];
    wire [22:0] bit2 = select & padded[24:2];
    wire        saturated = (magnitude & clamp) != 23'd0;

    assign level = saturated ? 3'd7 : {bit2 != 23'd0, bit1 != 23'd0, bit0 != 23'd0};

endmodule
