// GF(256) inverse from a table, registered
module fec_gf_inv (
    input  wire       clk,
    input  wire [7:0] a,
    output wire [7:0] y
);

    function [7:0] multiply;
        input [7:0] x;
        input [7:0] z;
        reg   [7:0] product;
        reg   [7:0] shifted;
        integer     i;
        begin
            product = 8'd0;
            shifted = x;
            for (i = 0; i < 8; i = i + 1) begin
                if (z[i])
                    product = product ^ shifted;
                shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1d : 8'h00);
            end
            multiply = product;
        end
    endfunction

    // entry v holds v^254, the inverse of v, and 0 for 0
    function [2047:0] inverse_table;
        input integer unused;
        reg   [7:0] power;
        integer     v;
        integer     n;
        begin
            inverse_table = 2048'd0;
            for (v = 1; v < 256; v = v + 1) begin
                power = 8'd1;
                for (n = 0; n < 254; n = n + 1)
                    power = multiply(power, v[7:0]);
                inverse_table[8 * v +: 8] = power;
            end
        end
    endfunction

    localparam [2047:0] INVERSE = inverse_table(0);

    // The table is an 8-input function per bit, about half as deep as the
    // chain of multiplies it replaces.
    reg [7:0] inverse_q;

    always @(posedge clk) begin
        inverse_q <= INVERSE[8 * a +: 8];
    end

    assign y = inverse_q;

endmodule
