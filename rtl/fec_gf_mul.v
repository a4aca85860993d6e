// GF(256) multiplier, field polynomial 0x11D
module fec_gf_mul (
    input  wire [7:0] a,
    input  wire [7:0] b,
    output wire [7:0] p
);

    reg [14:0] full;
    reg [14:0] reduced;
    integer i;
    integer j;

    // carry-less product
    always @(*) begin
        full = 15'd0;
        for (i = 0; i < 8; i = i + 1) begin
            for (j = 0; j < 8; j = j + 1) begin
                full[i + j] = full[i + j] ^ (a[i] & b[j]);
            end
        end
    end

    // fold x^14..x^8 down with x^8 = x^4 + x^3 + x^2 + 1
    always @(*) begin
        reduced = full;
        for (i = 14; i >= 8; i = i - 1) begin
            if (reduced[i]) begin
                reduced = reduced ^ (15'h011D << (i - 8));
            end
        end
    end

    assign p = reduced[7:0];

endmodule
