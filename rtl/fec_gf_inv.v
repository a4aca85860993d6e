// GF(256) inverse as a^254, two multiplies on each side of one register
module fec_gf_inv (
    input  wire       clk,
    input  wire [7:0] a,
    output wire [7:0] y
);

    function [7:0] square;
        input [7:0] v;
        reg [14:0] spread;
        integer i;
        begin
            spread = 15'd0;
            for (i = 0; i < 8; i = i + 1) begin
                spread[2 * i] = v[i];
            end
            for (i = 14; i >= 8; i = i - 1) begin
                if (spread[i]) begin
                    spread = spread ^ (15'h011D << (i - 8));
                end
            end
            square = spread[7:0];
        end
    endfunction

    wire [7:0] a2;
    wire [7:0] a3;
    wire [7:0] a12;
    wire [7:0] a14;
    wire [7:0] a15;
    wire [7:0] a240;

    assign a2 = square(a);

    fec_gf_mul u_a3 (
        .a (a2),
        .b (a),
        .p (a3)
    );

    assign a12 = square(square(a3));

    fec_gf_mul u_a15 (
        .a (a12),
        .b (a3),
        .p (a15)
    );

    fec_gf_mul u_a14 (
        .a (a12),
        .b (a2),
        .p (a14)
    );

    // pipeline register
    reg [7:0] a15_q;
    reg [7:0] a14_q;

    always @(posedge clk) begin
        a15_q <= a15;
        a14_q <= a14;
    end

    assign a240 = square(square(square(square(a15_q))));

    fec_gf_mul u_a254 (
        .a (a240),
        .b (a14_q),
        .p (y)
    );

endmodule
