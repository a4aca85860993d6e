// Simulation model of the kit's 1024x8 SRAM macro (1rw1r)
module sky130_sram_1kbyte_1rw1r_8x1024_8 (
    clk0,
    csb0,
    web0,
    wmask0,
    addr0,
    din0,
    dout0,
    clk1,
    csb1,
    addr1,
    dout1
);

    parameter NUM_WMASKS = 1;
    parameter DATA_WIDTH = 8;
    parameter ADDR_WIDTH = 10;
    parameter RAM_DEPTH = 1 << ADDR_WIDTH;
    parameter DELAY = 3;
    parameter VERBOSE = 1;
    parameter T_HOLD = 1;

    input                   clk0;
    input                   csb0;
    input                   web0;
    input  [NUM_WMASKS-1:0] wmask0;
    input  [ADDR_WIDTH-1:0] addr0;
    input  [DATA_WIDTH-1:0] din0;
    output [DATA_WIDTH-1:0] dout0;
    input                   clk1;
    input                   csb1;
    input  [ADDR_WIDTH-1:0] addr1;
    output [DATA_WIDTH-1:0] dout1;

    reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];

    // port 0 input registers
    reg                  csb0_reg;
    reg                  web0_reg;
    reg [NUM_WMASKS-1:0] wmask0_reg;
    reg [ADDR_WIDTH-1:0] addr0_reg;
    reg [DATA_WIDTH-1:0] din0_reg;
    reg [DATA_WIDTH-1:0] dout0;

    always @(posedge clk0) begin
        csb0_reg = csb0;
        web0_reg = web0;
        wmask0_reg = wmask0;
        addr0_reg = addr0;
        din0_reg = din0;
        #(T_HOLD) dout0 = {DATA_WIDTH{1'bx}};
    end

    // port 1 input registers
    reg                  csb1_reg;
    reg [ADDR_WIDTH-1:0] addr1_reg;
    reg [DATA_WIDTH-1:0] dout1;

    always @(posedge clk1) begin
        csb1_reg = csb1;
        addr1_reg = addr1;
        #(T_HOLD) dout1 = {DATA_WIDTH{1'bx}};
    end

    // port 0 write under wmask0
    integer lane;

    always @(negedge clk0) begin
        if (!csb0_reg && !web0_reg) begin
            for (lane = 0; lane < NUM_WMASKS; lane = lane + 1) begin
                if (wmask0_reg[lane])
                    mem[addr0_reg][lane*8 +: 8] = din0_reg[lane*8 +: 8];
            end
        end
    end

    // port 0 read
    always @(negedge clk0) begin
        if (!csb0_reg && web0_reg)
            dout0 <= #(DELAY) mem[addr0_reg];
    end

    // port 1 read
    always @(negedge clk1) begin
        if (!csb1_reg)
            dout1 <= #(DELAY) mem[addr1_reg];
    end

endmodule
