// Tile bank: one 256x32 macro on port 0, registered at its input and output pins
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

    // Port registers
    // Every macro input comes straight from a flop here, because the pins have setup to
    // the rising edge on a derated typical view. The access in these registers is the
    // one the macro latches at the next edge. Select and write are held low-active.
    reg        port_select_n;
    reg        port_write_n;
    reg [3:0]  port_mask;
    reg [7:0]  port_address;
    reg [31:0] port_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            port_select_n <= 1'b1;
        else
            port_select_n <= !enable;
    end

    always @(posedge clk) begin
        port_write_n <= !write;
        port_mask <= byte_mask;
        port_address <= address;
        port_data <= write_data;
    end

    // Port 1 is held deselected, its clock tied to the port 0 clock.
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (port_select_n),
        .web0   (port_write_n),
        .wmask0 (port_mask),
        .addr0  (port_address),
        .din0   (port_data),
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
