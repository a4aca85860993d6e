// Tile bank: one 256x32 macro on port 0, with a read register at its pins
module fec_sram_256x32 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        enable,
    input  wire        write,
    input  wire [3:0]  byte_mask,
    input  wire [7:0]  address,
    input  wire [31:0] write_data,
    output reg  [31:0] read_data
);

    wire [31:0] macro_dout0;
    wire [31:0] macro_dout1;

    // Port 1 is held deselected, its clock tied to the port 0 clock.
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (~enable),
        .web0   (~write),
        .wmask0 (byte_mask),
        .addr0  (address),
        .din0   (write_data),
        .dout0  (macro_dout0),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  (8'd0),
        .dout1  (macro_dout1)
    );

    // The macro drives dout0 after the falling edge, so this register has half a
    // period. It loads every cycle; the requester knows which cycle holds its word.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_data <= 32'd0;
        else
            read_data <= macro_dout0;
    end

endmodule
