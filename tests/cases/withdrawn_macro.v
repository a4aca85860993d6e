// One bank on the withdrawn 512x32 macro, for the memory release test
module withdrawn_macro (
    input  wire        clk,
    input  wire        csb,
    input  wire        web,
    input  wire [3:0]  wmask,
    input  wire [7:0]  addr,
    input  wire [31:0] din,
    output wire [31:0] dout
);

    sky130_sram_2kbyte_1rw1r_32x512_8 u_bank (
        .clk0   (clk),
        .csb0   (csb),
        .web0   (web),
        .wmask0 (wmask),
        .addr0  (addr),
        .din0   (din),
        .dout0  (dout),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  (addr),
        .dout1  ()
    );

endmodule
