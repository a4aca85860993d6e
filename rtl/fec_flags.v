// Flag store: erasure flags of both halves in one 1024x8 macro, one byte per row
// and group of eight columns at {half, row, group}, bit b for column 8*group + b.
// Columns from the mover are gathered in a 128-bit transpose buffer; a full group
// (or the last, seven-column group) moves to a write buffer that drains one row
// byte a cycle whenever no lane reads. Lane reads are granted lowest lane first and
// return their byte two cycles after the grant.
module fec_flags #(
    parameter LANES = 2
) (
    input  wire                  clk,
    input  wire                  rst_n,

    // fill side
    input  wire                  flag_fill_valid,
    output wire                  flag_fill_ready,
    input  wire                  flag_fill_half,
    input  wire [7:0]            flag_fill_col,
    input  wire [15:0]           flag_fill_bits,

    // lane side
    input  wire [LANES-1:0]      flag_req,
    input  wire [10*LANES-1:0]   flag_addr,
    output wire [LANES-1:0]      flag_gnt,
    output wire [LANES-1:0]      flag_rvalid,
    output wire [8*LANES-1:0]    flag_rdata
);

    genvar slot;
    genvar row;
    genvar n;

    // ------------------------------------------------------------------
    // Transpose buffer: slot b holds column 8*group + b, bit r for row r

    reg  [127:0] gather;
    reg          gather_full;
    reg          gather_half;
    reg  [4:0]   gather_group;
    reg          gather_last;

    reg  [127:0] drain;
    reg          drain_busy;
    reg          drain_half;
    reg  [4:0]   drain_group;
    reg  [3:0]   drain_row;
    wire         drain_grant;

    // A completed group waits here while the write buffer still drains.
    assign flag_fill_ready = !gather_full;

    wire fill_fire = flag_fill_valid && !gather_full;
    wire fill_completes = (flag_fill_col[2:0] == 3'd7) || (flag_fill_col == 8'd254);
    wire drain_done = drain_grant && drain_row == 4'd15;
    wire drain_free = !drain_busy || drain_done;
    wire transfer = gather_full && drain_free;

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_gather
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    gather[16*slot +: 16] <= 16'd0;
                else if (fill_fire && flag_fill_col[2:0] == slot)
                    gather[16*slot +: 16] <= flag_fill_bits;
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gather_full <= 1'b0;
            gather_half <= 1'b0;
            gather_group <= 5'd0;
            gather_last <= 1'b0;
        end else if (fill_fire && fill_completes) begin
            gather_full <= 1'b1;
            gather_half <= flag_fill_half;
            gather_group <= flag_fill_col[7:3];
            gather_last <= flag_fill_col[2:0] != 3'd7;
        end else if (transfer) begin
            gather_full <= 1'b0;
        end
    end

    // Row byte r of the group: bit b from slot b, bit 7 clear in the last group
    wire [127:0] transposed;

    generate
        for (row = 0; row < 16; row = row + 1) begin : g_transpose
            assign transposed[8*row + 0] = gather[16*0 + row];
            assign transposed[8*row + 1] = gather[16*1 + row];
            assign transposed[8*row + 2] = gather[16*2 + row];
            assign transposed[8*row + 3] = gather[16*3 + row];
            assign transposed[8*row + 4] = gather[16*4 + row];
            assign transposed[8*row + 5] = gather[16*5 + row];
            assign transposed[8*row + 6] = gather[16*6 + row];
            assign transposed[8*row + 7] = gather[16*7 + row] && !gather_last;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Write buffer, row 0 first, shifting one byte a write

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain <= 128'd0;
            drain_busy <= 1'b0;
            drain_half <= 1'b0;
            drain_group <= 5'd0;
            drain_row <= 4'd0;
        end else if (transfer) begin
            drain <= transposed;
            drain_busy <= 1'b1;
            drain_half <= gather_half;
            drain_group <= gather_group;
            drain_row <= 4'd0;
        end else if (drain_grant) begin
            drain <= {8'd0, drain[127:8]};
            drain_row <= drain_row + 4'd1;
            if (drain_done)
                drain_busy <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Lane reads, lowest lane first, ahead of the write buffer

    reg [LANES-1:0] grant;
    reg [9:0]       read_address;
    integer         lane;

    always @(*) begin
        grant = {LANES{1'b0}};
        read_address = 10'd0;
        for (lane = LANES - 1; lane >= 0; lane = lane - 1) begin
            if (flag_req[lane]) begin
                grant = {LANES{1'b0}};
                grant[lane] = 1'b1;
                read_address = flag_addr[10*lane +: 10];
            end
        end
    end

    wire lane_read = |flag_req;

    assign flag_gnt = grant;
    assign drain_grant = drain_busy && !lane_read;

    reg [LANES-1:0] grant1;
    reg [LANES-1:0] grant2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant1 <= {LANES{1'b0}};
            grant2 <= {LANES{1'b0}};
        end else begin
            grant1 <= grant;
            grant2 <= grant1;
        end
    end

    assign flag_rvalid = grant2;

    wire [7:0] read_data;

    generate
        for (n = 0; n < LANES; n = n + 1) begin : g_rdata
            assign flag_rdata[8*n +: 8] = read_data;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Flag macro

    fec_sram_1024x8 u_memory (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (lane_read || drain_busy),
        .write      (!lane_read),
        .address    (lane_read ? read_address : {drain_half, drain_row, drain_group}),
        .write_data (drain[7:0]),
        .read_data  (read_data)
    );

endmodule
