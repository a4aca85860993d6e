// Syndrome unit: 4 rows x 64 syndromes of one row group, one tile word a cycle.
// Every accumulator takes S_i <- S_i * alpha^i + byte, where the input register has
// already replaced padding columns by zero, and column 0 starts the group from zero.
// A row is handed off by shifting its 64 syndromes down one place a cycle, S_0 first
// onto the byte bus, with zeros entering at S_63. Each row has its own clock gate,
// open while words arrive or while that row shifts.
module fec_syndrome (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire [7:0]  cfg_pad,

    input  wire        sweep_valid,
    input  wire [7:0]  sweep_col,
    input  wire [31:0] sweep_word,

    output reg         group_ready,
    input  wire        handoff_start,
    input  wire [1:0]  handoff_row,
    output reg         synd_valid,
    output reg  [7:0]  synd_data,
    output wire        handoff_busy,
    output reg         empty
);

    genvar k;
    genvar s;

    // Column c of the matrix is alpha^power * alpha^c, so output bit r of the product
    // is the parity of the input under row r.
    function [63:0] power_matrix;
        input integer power;
        integer column;
        integer step;
        integer row;
        reg [7:0] image;
        begin
            power_matrix = 64'd0;
            for (column = 0; column < 8; column = column + 1) begin
                image = 8'd1 << column;
                for (step = 0; step < power; step = step + 1)
                    image = {image[6:0], 1'b0} ^ (image[7] ? 8'h1d : 8'h00);
                for (row = 0; row < 8; row = row + 1)
                    power_matrix[8*row + column] = image[row];
            end
        end
    endfunction

    // ------------------------------------------------------------------
    // Input register (stage 4)

    reg [7:0] pad_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pad_first <= 8'd191;
        else
            pad_first <= 8'd191 - cfg_pad;
    end

    wire padding = (sweep_col >= pad_first) && (sweep_col <= 8'd190);

    reg        in_valid;
    reg        in_first;
    reg        in_last;
    reg [31:0] in_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_first <= 1'b0;
            in_last <= 1'b0;
            in_word <= 32'd0;
        end else begin
            in_valid <= sweep_valid;
            in_first <= sweep_col == 8'd0;
            in_last <= sweep_col == 8'd254;
            if (sweep_valid)
                in_word <= padding ? 32'd0 : sweep_word;
        end
    end

    // ------------------------------------------------------------------
    // Hand-off control

    reg       shifting;
    reg [1:0] shift_row;
    reg [5:0] shift_count;
    reg [3:0] rows_done;

    wire shift_end = shifting && shift_count == 6'd63;
    wire [3:0] rows_after = rows_done | (shift_end ? (4'b0001 << shift_row) : 4'b0000);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shifting <= 1'b0;
            shift_row <= 2'd0;
            shift_count <= 6'd0;
        end else if (handoff_start && !shifting) begin
            shifting <= 1'b1;
            shift_row <= handoff_row;
            shift_count <= 6'd0;
        end else if (shifting) begin
            shift_count <= shift_count + 6'd1;
            if (shift_end)
                shifting <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rows_done <= 4'd0;
            group_ready <= 1'b0;
            empty <= 1'b1;
        end else if (in_valid) begin
            rows_done <= 4'd0;
            group_ready <= in_last;
            empty <= 1'b0;
        end else begin
            rows_done <= rows_after;
            if (rows_after == 4'b1111) begin
                group_ready <= 1'b0;
                empty <= 1'b1;
            end
        end
    end

    assign handoff_busy = shifting | synd_valid;

    property handoff_when_ready;
        @(posedge clk) disable iff (!rst_n) handoff_start |-> (group_ready && !handoff_busy);
    endproperty

    property no_word_during_handoff;
        @(posedge clk) disable iff (!rst_n) in_valid |-> !shifting;
    endproperty

    assert property (handoff_when_ready);
    assert property (no_word_during_handoff);

    // ------------------------------------------------------------------
    // Accumulators, one clock gate a row

    wire [2047:0] accumulator;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_row
            wire gated_clk;
            wire row_shift = shifting && shift_row == k;
            wire [7:0] byte_in = in_word[8*k +: 8];

            fec_clock_gate u_gate (
                .clk         (clk),
                .enable      (in_valid | row_shift),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            for (s = 0; s < 64; s = s + 1) begin : g_synd
                localparam [63:0] MATRIX = power_matrix(s);

                reg  [7:0] value;
                wire [7:0] scaled;
                wire [7:0] shifted;

                assign scaled[0] = ^(value & MATRIX[7:0]);
                assign scaled[1] = ^(value & MATRIX[15:8]);
                assign scaled[2] = ^(value & MATRIX[23:16]);
                assign scaled[3] = ^(value & MATRIX[31:24]);
                assign scaled[4] = ^(value & MATRIX[39:32]);
                assign scaled[5] = ^(value & MATRIX[47:40]);
                assign scaled[6] = ^(value & MATRIX[55:48]);
                assign scaled[7] = ^(value & MATRIX[63:56]);

                if (s == 63) begin : g_top
                    assign shifted = 8'd0;
                end else begin : g_inner
                    assign shifted = accumulator[512*k + 8*(s+1) +: 8];
                end

                always @(posedge gated_clk or negedge rst_n) begin
                    if (!rst_n)
                        value <= 8'd0;
                    else if (row_shift)
                        value <= shifted;
                    else if (in_first)
                        value <= byte_in;
                    else
                        value <= scaled ^ byte_in;
                end

                assign accumulator[512*k + 8*s +: 8] = value;
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Syndrome bus

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            synd_valid <= 1'b0;
            synd_data <= 8'd0;
        end else begin
            synd_valid <= shifting;
            if (shifting)
                synd_data <= accumulator[512*shift_row +: 8];
        end
    end

endmodule
