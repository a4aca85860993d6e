// Stage 2 of a decoder lane: Chien search, Forney values, failure rules and corrections.
// Lambda and Omega are loaded scaled by alpha^i and step by alpha^i each cycle, so cycle j
// evaluates both at alpha^(j+1), the inverse position of column j. The error value is
// Omega / (odd part of Lambda), which equals X * Omega / Lambda' at that point. Found
// values go into a shift register; after the search it is shifted out 64 times,
// offering each nonzero entry on the correction port only when the row has passed.
module fec_chien_forney (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [7:0]   cfg_pad,
    input  wire         start,
    input  wire         start_half,
    input  wire [3:0]   start_row,
    input  wire [519:0] lambda,
    input  wire [511:0] omega,
    input  wire [6:0]   length,
    input  wire [6:0]   erasures,
    input  wire [6:0]   degree,
    input  wire         overflow,
    output wire         busy,
    output wire         corr_valid,
    input  wire         corr_ready,
    output wire         corr_half,
    output wire [3:0]   corr_row,
    output wire [7:0]   corr_col,
    output wire [7:0]   corr_value,
    output reg          done_valid,
    output reg          done_failed,
    output reg          done_corrected
);

    // alpha^i for i = 64 down to 0
    localparam [519:0] ALPHA_POW = 520'h5fa1de6fb9d269ba5da05028140a058c46239fc1ee77b5d46a35944a259c4e279dc06030180c06038fc9ea75b45a2d984c261387cde8743a1d8040201008040201;

    reg         half_q;
    reg  [3:0]  row_q;
    reg  [6:0]  len_q;
    reg  [6:0]  rho_q;
    reg  [6:0]  deg_q;
    reg         ovf_q;

    reg         search;
    reg  [7:0]  pos;
    reg         issue;
    reg  [6:0]  shifts;
    reg         fail_q;
    reg  [6:0]  skip;
    reg  [7:0]  pad_start;

    // ------------------------------------------------------------------
    // evaluator registers

    wire        eval_gclk;
    wire [7:0]  lam_reg [0:64];
    wire [7:0]  om_reg [0:63];

    fec_clock_gate u_eval_gate (
        .clk         (clk),
        .enable      (start || search),
        .test_enable (scan_en),
        .gated_clk   (eval_gclk)
    );

    genvar i;

    generate
        for (i = 0; i < 65; i = i + 1) begin : g_lam
            reg  [7:0] value_q;
            wire [7:0] source = start ? lambda[8 * i +: 8] : value_q;
            wire [7:0] scaled;

            if (i == 0) begin : g_unit
                assign scaled = source;
            end else begin : g_scale
                fec_gf_mul u_scale (
                    .a (source),
                    .b (ALPHA_POW[8 * i +: 8]),
                    .p (scaled)
                );
            end

            always @(posedge eval_gclk) begin
                value_q <= scaled;
            end

            assign lam_reg[i] = value_q;
        end

        for (i = 0; i < 64; i = i + 1) begin : g_om
            reg  [7:0] value_q;
            wire [7:0] source = start ? omega[8 * i +: 8] : value_q;
            wire [7:0] scaled;

            if (i == 0) begin : g_unit
                assign scaled = source;
            end else begin : g_scale
                fec_gf_mul u_scale (
                    .a (source),
                    .b (ALPHA_POW[8 * i +: 8]),
                    .p (scaled)
                );
            end

            always @(posedge eval_gclk) begin
                value_q <= scaled;
            end

            assign om_reg[i] = value_q;
        end
    endgenerate

    // sums of the even and odd terms of Lambda and of Omega
    reg  [7:0]  even_sum;
    reg  [7:0]  odd_sum;
    reg  [7:0]  om_sum;
    integer     k;

    always @(*) begin
        even_sum = 8'd0;
        odd_sum = 8'd0;
        om_sum = 8'd0;
        for (k = 0; k < 65; k = k + 2) begin
            even_sum = even_sum ^ lam_reg[k];
        end
        for (k = 1; k < 65; k = k + 2) begin
            odd_sum = odd_sum ^ lam_reg[k];
        end
        for (k = 0; k < 64; k = k + 1) begin
            om_sum = om_sum ^ om_reg[k];
        end
    end

    // ------------------------------------------------------------------
    // pipeline: sums, root and inverse, value

    reg         v1;
    reg         end1;
    reg  [7:0]  col1;
    reg  [7:0]  even1;
    reg  [7:0]  odd1;
    reg  [7:0]  om1;

    reg         v2;
    reg         end2;
    reg         root2;
    reg  [7:0]  col2;
    reg  [7:0]  om2;

    reg         v3;
    reg         end3;
    reg         root3;
    reg  [7:0]  col3;
    reg  [7:0]  om3;
    reg  [7:0]  inv3;
    reg         om_nonzero3;
    reg         inv_nonzero2;
    reg         inv_nonzero3;

    reg  [7:0]  roots;
    reg         pad_hit;

    wire        root1 = v1 && (even1 == odd1);
    wire [7:0]  inv2;
    wire [7:0]  value3;

    fec_gf_inv u_inv (
        .clk (clk),
        .a   (odd1),
        .y   (inv2)
    );

    fec_gf_mul u_value (
        .a (om3),
        .b (inv3),
        .p (value3)
    );

    wire        pad_col = (col1 >= pad_start) && (col1 <= 8'd190);
    wire        app_col3 = col3 < pad_start;
    // a product is nonzero exactly when both factors are
    wire        found = v3 && root3 && app_col3 && om_nonzero3 && inv_nonzero3;

    always @(posedge clk) begin
        col1 <= pos;
        even1 <= even_sum;
        odd1 <= odd_sum;
        om1 <= om_sum;
        col2 <= col1;
        om2 <= om1;
        col3 <= col2;
        om3 <= om2;
        inv3 <= inv2;
        om_nonzero3 <= (om2 != 8'd0);
        inv_nonzero2 <= (odd1 != 8'd0);
        inv_nonzero3 <= inv_nonzero2;
    end

    // ------------------------------------------------------------------
    // correction buffer: entry 0 takes new values, entry 63 is offered

    // The buffer holds no valid bits. Its contents are whatever the last row or
    // power-up left, so skip counts the shifts that come before this row's entries.
    wire        offer = issue && !fail_q && (skip == 7'd0);
    wire        shift_out = issue && (!offer || corr_ready);
    wire        buf_gclk;

    fec_clock_gate u_buf_gate (
        .clk         (clk),
        .enable      (found || shift_out),
        .test_enable (scan_en),
        .gated_clk   (buf_gclk)
    );

    wire [15:0] entry [0:63];

    generate
        for (i = 0; i < 64; i = i + 1) begin : g_buf
            reg  [15:0] entry_q;
            wire [15:0] feed;

            if (i == 0) begin : g_head
                assign feed = issue ? 16'd0 : {col3, value3};
            end else begin : g_tail
                assign feed = entry[i - 1];
            end

            always @(posedge buf_gclk) begin
                entry_q <= feed;
            end

            assign entry[i] = entry_q;
        end
    endgenerate

    // ------------------------------------------------------------------
    // control

    wire        verdict = end3 && v3;
    wire        fail_now = ovf_q
                        || (len_q != deg_q)
                        || ({deg_q, 1'b0} > ({1'b0, rho_q} + 8'd64))
                        || ({1'b0, roots} != {2'b00, deg_q})
                        || pad_hit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_q <= 1'b0;
            row_q <= 4'd0;
            len_q <= 7'd0;
            rho_q <= 7'd0;
            deg_q <= 7'd0;
            ovf_q <= 1'b0;
            search <= 1'b0;
            pos <= 8'd0;
            issue <= 1'b0;
            shifts <= 7'd0;
            fail_q <= 1'b0;
            skip <= 7'd0;
            pad_start <= 8'd191;
            v1 <= 1'b0;
            end1 <= 1'b0;
            v2 <= 1'b0;
            end2 <= 1'b0;
            root2 <= 1'b0;
            v3 <= 1'b0;
            end3 <= 1'b0;
            root3 <= 1'b0;
            roots <= 8'd0;
            pad_hit <= 1'b0;
            done_valid <= 1'b0;
            done_failed <= 1'b0;
            done_corrected <= 1'b0;
        end else begin
            done_valid <= 1'b0;

            // search positions 0 to 254
            if (search) begin
                pos <= pos + 8'd1;
                if (pos == 8'd254) begin
                    search <= 1'b0;
                end
            end
            v1 <= search;
            end1 <= search && (pos == 8'd254);
            v2 <= v1;
            end2 <= end1;
            root2 <= root1;
            v3 <= v2;
            end3 <= end2;
            root3 <= root2;

            if (root1) begin
                roots <= roots + 8'd1;
                if (pad_col) begin
                    pad_hit <= 1'b1;
                end
            end

            pad_start <= 8'd191 - cfg_pad;

            if (found && (skip != 7'd0)) begin
                skip <= skip - 7'd1;
            end

            if (verdict) begin
                fail_q <= fail_now;
                issue <= 1'b1;
                shifts <= 7'd0;
            end

            if (shift_out) begin
                shifts <= shifts + 7'd1;
                if (skip != 7'd0) begin
                    skip <= skip - 7'd1;
                end
                if (shifts == 7'd63) begin
                    issue <= 1'b0;
                    done_valid <= 1'b1;
                    done_failed <= fail_q;
                    done_corrected <= !fail_q && (deg_q != 7'd0);
                end
            end

            if (start) begin
                half_q <= start_half;
                row_q <= start_row;
                len_q <= length;
                rho_q <= erasures;
                deg_q <= degree;
                ovf_q <= overflow;
                search <= 1'b1;
                pos <= 8'd0;
                roots <= 8'd0;
                pad_hit <= 1'b0;
                skip <= 7'd64;
            end
        end
    end

    assign busy = search || v1 || v2 || v3 || issue;
    assign corr_valid = offer;
    assign corr_half = half_q;
    assign corr_row = row_q;
    assign corr_col = entry[63][15:8];
    assign corr_value = entry[63][7:0];

endmodule
