// Flag memory: one 1024x8 macro on port 0, with a read register at its pins
module fec_sram_1024x8 (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       enable,
    input  wire       write,
    input  wire [9:0] address,
    input  wire [7:0] write_data,
    output reg  [7:0] read_data
);

    wire [7:0] macro_dout0;
    wire [7:0] macro_dout1;

    // Port 1 is held deselected, its clock tied to the port 0 clock.
    sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
        .clk0   (clk),
        .csb0   (~enable),
        .web0   (~write),
        .wmask0 (1'b1),
        .addr0  (address),
        .din0   (write_data),
        .dout0  (macro_dout0),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  (10'd0),
        .dout1  (macro_dout1)
    );

    // The macro drives dout0 after the falling edge, so this register has half a
    // period. It loads every cycle; the requester knows which cycle holds its word.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_data <= 8'd0;
        else
            read_data <= macro_dout0;
    end

endmodule
