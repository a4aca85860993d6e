// Stage 1 of a decoder lane: flag read, erasure locator, Berlekamp-Massey and Omega.
// Eleven processing elements sweep the coefficient arrays one block of eleven slots a
// cycle (slot i = 11 * block + lane), and a pass stops at the last block that can be
// nonzero. Each element has three multipliers: gamma * Lambda_i and delta * B_(i-1) for
// the update, and Lambda_i * W_i for the next discrepancy, where W is the syndrome array
// rotated so that W_i = S_(a-i) at alignment a.
module fec_bm (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [7:0]   cfg_pad,
    input  wire [5:0]   cfg_punc,
    input  wire         start,
    input  wire         start_half,
    input  wire [3:0]   start_row,
    input  wire [511:0] synd,
    output wire         flag_req,
    output wire [9:0]   flag_addr,
    input  wire         flag_gnt,
    input  wire         flag_rvalid,
    input  wire [7:0]   flag_rdata,
    output wire         busy,
    output wire         row_half,
    output wire [3:0]   row_index,
    output wire [519:0] lambda,
    output wire [511:0] omega,
    output wire [6:0]   length,
    output wire [6:0]   erasures,
    output wire [6:0]   degree,
    output wire         overflow
);

    localparam [2:0] ST_IDLE  = 3'd0;
    localparam [2:0] ST_INIT  = 3'd1;
    localparam [2:0] ST_ERASE = 3'd2;
    localparam [2:0] ST_DELTA = 3'd3;
    localparam [2:0] ST_BM    = 3'd4;
    localparam [2:0] ST_COPY  = 3'd5;
    localparam [2:0] ST_OMEGA = 3'd6;
    localparam [2:0] ST_DONE  = 3'd7;

    localparam [2:0] MD_INIT  = 3'd0;
    localparam [2:0] MD_GAMMA = 3'd1;
    localparam [2:0] MD_DELTA = 3'd2;
    localparam [2:0] MD_BM    = 3'd3;
    localparam [2:0] MD_COPY  = 3'd4;
    localparam [2:0] MD_OMEGA = 3'd5;

    // alpha^-b for b = 7 down to 0
    localparam [63:0] ALPHA_NEG = 64'h1b366cd8ad478e01;
    localparam [7:0]  ALPHA_254 = 8'h8e;
    localparam [7:0]  ALPHA_NEG8 = 8'h83;

    // Step as one-hot block selects: a copy for each processing element and one
    // for the clock gates, so the step decode no longer fans out to every slot.
    localparam [71:0] SEL_FIRST = {12{6'b000001}};
    localparam [71:0] SEL_KEEP  = {12{6'b011111}};

    // block and lane of a slot index up to 65
    function [6:0] split11;
        input [6:0] n;
        reg   [6:0] rest;
        begin
            if (n < 7'd11) begin
                rest = n;
                split11 = {3'd0, rest[3:0]};
            end else if (n < 7'd22) begin
                rest = n - 7'd11;
                split11 = {3'd1, rest[3:0]};
            end else if (n < 7'd33) begin
                rest = n - 7'd22;
                split11 = {3'd2, rest[3:0]};
            end else if (n < 7'd44) begin
                rest = n - 7'd33;
                split11 = {3'd3, rest[3:0]};
            end else if (n < 7'd55) begin
                rest = n - 7'd44;
                split11 = {3'd4, rest[3:0]};
            end else begin
                rest = n - 7'd55;
                split11 = {3'd5, rest[3:0]};
            end
        end
    endfunction

    reg  [2:0]  state;
    reg         half_q;
    reg  [3:0]  row_q;

    // pass engine
    reg         pass_on;
    reg  [2:0]  step;
    reg  [71:0] step_sel;
    reg  [65:0] w_sel;      // step_sel in Omega passes, else zero
    reg  [2:0]  last;
    reg  [3:0]  lane_lim;
    reg  [2:0]  mode;
    reg  [10:0] omega_sel;
    reg         bubble;
    reg  [7:0]  carry_q;

    // scalars
    reg  [7:0]  gamma_q;
    reg  [7:0]  delta_q;
    reg  [7:0]  beta_q;
    reg  [7:0]  acc3_q;
    reg  [7:0]  acc2_q;
    reg  [6:0]  rho;
    reg  [6:0]  len_l;
    reg  [8:0]  margin;
    reg  [6:0]  deg;
    reg  [5:0]  r;
    reg  [5:0]  m;
    reg  [5:0]  wpos;
    reg         ovf;
    reg         early_fail;

    // flag reads
    reg  [5:0]  req_cnt;
    reg  [1:0]  inflight;
    reg  [7:0]  fifo [0:3];
    reg  [1:0]  fifo_wr;
    reg  [1:0]  fifo_rd;
    reg  [2:0]  fifo_cnt;
    reg  [5:0]  popped;
    reg  [7:0]  emask;
    reg  [7:0]  xgrp;
    reg  [7:0]  xgrp_cur;

    wire        pass_last = pass_on && (step == last);
    wire        pass_free = !pass_on || pass_last;

    // ------------------------------------------------------------------
    // erasure extraction

    wire [7:0]  pad_start = 8'd191 - cfg_pad;
    wire [7:0]  punc_start = 8'd255 - {2'b00, cfg_punc};
    wire [7:0]  fifo_head = fifo[fifo_rd];
    reg  [7:0]  erase_bits;
    reg  [7:0]  col;
    integer     b;

    always @(*) begin
        for (b = 0; b < 8; b = b + 1) begin
            col = {popped[4:0], b[2:0]};
            erase_bits[b] = ((col >= punc_start) && (col <= 8'd254))
                         || (fifo_head[b] && (col <= 8'd254) && !((col >= pad_start) && (col <= 8'd190)));
        end
    end

    wire        fifo_pop = (state == ST_ERASE) && (emask == 8'd0) && (fifo_cnt != 3'd0) && (popped != 6'd32);
    wire        take = (state == ST_ERASE) && pass_free && (emask != 8'd0);

    // lowest pending erasure of the group
    reg  [2:0]  low_bit;
    integer     k;

    always @(*) begin
        low_bit = 3'd0;
        for (k = 7; k >= 0; k = k - 1) begin
            if (emask[k])
                low_bit = k[2:0];
        end
    end

    wire [7:0]  x_new;
    wire [7:0]  xgrp_next;

    fec_gf_mul u_x_new (
        .a (xgrp_cur),
        .b (ALPHA_NEG[8 * low_bit +: 8]),
        .p (x_new)
    );

    fec_gf_mul u_xgrp_next (
        .a (xgrp),
        .b (ALPHA_NEG8),
        .p (xgrp_next)
    );

    // ------------------------------------------------------------------
    // discrepancy update

    wire [7:0]  ga;
    wire [7:0]  db;
    wire [7:0]  delta_next = ga ^ db;

    fec_gf_mul u_ga (
        .a (gamma_q),
        .b (acc3_q),
        .p (ga)
    );

    fec_gf_mul u_db (
        .a (delta_q),
        .b (beta_q),
        .p (db)
    );

    // margin = r + rho - 2L, kept as BM moves, so the length test is its sign
    wire        swap = (mode == MD_BM) && (delta_q != 8'd0) && !margin[8];
    wire        follow = (mode == MD_INIT) || (mode == MD_GAMMA) || (mode == MD_COPY);
    wire        write_lam = pass_on && ((mode == MD_INIT) || (mode == MD_GAMMA) || (mode == MD_BM));
    wire        write_b = pass_on && ((mode == MD_INIT) || (mode == MD_GAMMA) || (mode == MD_BM) || (mode == MD_COPY));
    wire        init_one = pass_on && (mode == MD_INIT) && (step == 3'd0);

    // ------------------------------------------------------------------
    // processing elements

    wire [7:0]  lam_slot [0:65];
    wire [7:0]  b_slot [0:65];
    wire [7:0]  w_slot [0:65];
    wire [7:0]  rd_lam [0:10];
    wire [7:0]  rd_b [0:10];
    wire [7:0]  pe_t [0:10];
    wire [7:0]  pe_b [0:10];
    wire [7:0]  prod2 [0:10];
    wire [7:0]  prod3 [0:10];
    wire [10:0] lam_nonzero;

    genvar p;
    genvar t;
    genvar i;

    generate
        for (p = 0; p < 11; p = p + 1) begin : g_pe
            reg  [7:0] lam_rd;
            reg  [7:0] b_rd;
            wire [7:0] b_prev;
            wire [7:0] m1;
            wire [7:0] m2;
            wire [7:0] m3;
            wire [7:0] t_out;

            wire [5:0] sel = step_sel[6 * p +: 6];
            wire [5:0] window = w_sel[6 * p +: 6];
            reg  [7:0] w_rd;
            reg  [7:0] factor;
            wire       mask;
            integer    blk;

            // slot of the current block, as an AND-OR of the one-hot select
            always @(*) begin
                lam_rd = 8'd0;
                b_rd = 8'd0;
                w_rd = 8'd0;
                for (blk = 0; blk < 6; blk = blk + 1) begin
                    lam_rd = lam_rd | ({8{sel[blk]}} & lam_slot[11 * blk + p]);
                    b_rd = b_rd | ({8{sel[blk]}} & b_slot[11 * blk + p]);
                    w_rd = w_rd | ({8{sel[blk]}} & w_slot[11 * blk + p]);
                end
            end

            // W_i in Omega passes, else delta, folded into the same AND-OR
            always @(*) begin
                factor = {8{!omega_sel[p]}} & delta_q;
                for (blk = 0; blk < 6; blk = blk + 1) begin
                    factor = factor | ({8{window[blk]}} & w_slot[11 * blk + p]);
                end
            end

            if (p == 0) begin : g_first
                assign b_prev = carry_q;
            end else begin : g_next
                assign b_prev = rd_b[p - 1];
            end

            fec_gf_mul u_m1 (
                .a (gamma_q),
                .b (lam_rd),
                .p (m1)
            );

            fec_gf_mul u_m2 (
                .a (factor),
                .b (b_prev),
                .p (m2)
            );

            fec_gf_mul u_m3 (
                .a (lam_rd),
                .b (w_rd),
                .p (m3)
            );

            if (p == 0) begin : g_one
                assign t_out = m1 ^ m2 ^ {7'd0, init_one};
            end else begin : g_plain
                assign t_out = m1 ^ m2;
            end

            assign mask = (step != last) || (p <= lane_lim);
            assign rd_lam[p] = lam_rd;
            assign lam_nonzero[p] = (lam_rd != 8'd0);
            assign rd_b[p] = b_rd;
            assign pe_t[p] = t_out;
            assign pe_b[p] = swap ? lam_rd : (follow ? t_out : b_prev);
            assign prod2[p] = mask ? m2 : 8'd0;
            assign prod3[p] = mask ? m3 : 8'd0;
        end
    endgenerate

    reg  [7:0]  tree2;
    reg  [7:0]  tree3;
    reg  [3:0]  deg_lane;
    integer     q;

    always @(*) begin
        tree2 = 8'd0;
        tree3 = 8'd0;
        for (q = 0; q < 11; q = q + 1) begin
            tree2 = tree2 ^ prod2[q];
            tree3 = tree3 ^ prod3[q];
        end
    end

    // Degree search: the nonzero slots of a block are registered with the block's
    // first index, and the highest one is taken a cycle later.
    reg  [10:0] deg_hits;
    reg  [6:0]  deg_base;
    reg         deg_check;

    always @(*) begin
        deg_lane = 4'd0;
        for (q = 0; q < 11; q = q + 1) begin
            if (deg_hits[q])
                deg_lane = q[3:0];
        end
    end

    // ------------------------------------------------------------------
    // coefficient arrays, one clock gate per block

    generate
        for (t = 0; t < 6; t = t + 1) begin : g_block
            wire lam_gclk;
            wire b_gclk;

            fec_clock_gate u_lam_gate (
                .clk         (clk),
                .enable      (write_lam && step_sel[66 + t]),
                .test_enable (scan_en),
                .gated_clk   (lam_gclk)
            );

            fec_clock_gate u_b_gate (
                .clk         (clk),
                .enable      (write_b && step_sel[66 + t]),
                .test_enable (scan_en),
                .gated_clk   (b_gclk)
            );

            for (p = 0; p < 11; p = p + 1) begin : g_slot
                if (11 * t + p <= 64) begin : g_reg
                    reg [7:0] lam_q;
                    reg [7:0] b_q;

                    always @(posedge lam_gclk) begin
                        lam_q <= pe_t[p];
                    end

                    always @(posedge b_gclk) begin
                        b_q <= pe_b[p];
                    end

                    assign lam_slot[11 * t + p] = lam_q;
                    assign b_slot[11 * t + p] = b_q;
                end else begin : g_none
                    assign lam_slot[11 * t + p] = 8'd0;
                    assign b_slot[11 * t + p] = 8'd0;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // syndrome window W_i = S_(a-i), rotated by one slot per step of a

    wire w_rotate = take
                 || (bubble && ((mode == MD_DELTA) || (mode == MD_BM) || (mode == MD_OMEGA)))
                 || (pass_last && (mode == MD_OMEGA))
                 || (pass_last && (mode == MD_COPY) && (wpos != 6'd1));
    wire w_gclk;

    fec_clock_gate u_w_gate (
        .clk         (clk),
        .enable      (start || w_rotate),
        .test_enable (scan_en),
        .gated_clk   (w_gclk)
    );

    generate
        for (i = 0; i < 64; i = i + 1) begin : g_w
            reg [7:0] w_q;

            always @(posedge w_gclk) begin
                w_q <= start ? synd[8 * ((64 - i) % 64) +: 8] : w_slot[(i + 63) % 64];
            end

            assign w_slot[i] = w_q;
        end
    endgenerate

    assign w_slot[64] = 8'd0;
    assign w_slot[65] = 8'd0;

    // ------------------------------------------------------------------
    // Omega pairs, shifted in as (Omega_2m, Omega_2m+1)

    // Only the first pair (m = 0) can start a pass here. Every later pair comes
    // after a pass that declined the next one, or after a skip, and is skipped too.
    wire        om_skip = (state == ST_OMEGA) && !pass_on && !bubble && (m != 6'd32)
                       && ((m != 6'd0) || (len_l == 7'd0) || early_fail);
    wire        om_shift = ((state == ST_OMEGA) && bubble) || om_skip;
    wire        om_gclk;

    fec_clock_gate u_om_gate (
        .clk         (clk),
        .enable      (om_shift),
        .test_enable (scan_en),
        .gated_clk   (om_gclk)
    );

    generate
        for (i = 0; i < 32; i = i + 1) begin : g_om
            reg [15:0] pair_q;

            if (i == 0) begin : g_head
                always @(posedge om_gclk) begin
                    pair_q <= bubble ? {acc3_q, acc2_q} : 16'd0;
                end
            end else begin : g_tail
                always @(posedge om_gclk) begin
                    pair_q <= g_om[i - 1].pair_q;
                end
            end

            assign omega[16 * i +: 16] = g_om[31 - i].pair_q;
        end
    endgenerate

    // ------------------------------------------------------------------
    // sequencer

    wire [6:0]  sp_rho = split11(rho);
    wire [6:0]  sp_rho1 = split11(rho + 7'd1);
    wire [6:0]  sp_r2 = split11({1'b0, r} + 7'd2);
    wire [6:0]  sp_k = split11({m, 1'b1});

    // Look-ahead for the next Omega pair, taken at a bubble. m has held still for
    // at least the pass before it, so the registered values are current.
    reg  [6:0]  sp_k2;
    reg         om_next;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= ST_IDLE;
            half_q <= 1'b0;
            row_q <= 4'd0;
            pass_on <= 1'b0;
            step <= 3'd0;
            step_sel <= SEL_FIRST;
            w_sel <= 66'd0;
            last <= 3'd0;
            lane_lim <= 4'd0;
            mode <= MD_INIT;
            omega_sel <= 11'd0;
            bubble <= 1'b0;
            carry_q <= 8'd0;
            gamma_q <= 8'd0;
            delta_q <= 8'd0;
            beta_q <= 8'd0;
            acc3_q <= 8'd0;
            acc2_q <= 8'd0;
            rho <= 7'd0;
            len_l <= 7'd0;
            margin <= 9'd0;
            deg <= 7'd0;
            deg_hits <= 11'd0;
            deg_base <= 7'd0;
            deg_check <= 1'b0;
            sp_k2 <= 7'd0;
            om_next <= 1'b0;
            r <= 6'd0;
            m <= 6'd0;
            wpos <= 6'd0;
            ovf <= 1'b0;
            early_fail <= 1'b0;
            req_cnt <= 6'd0;
            inflight <= 2'd0;
            fifo_wr <= 2'd0;
            fifo_rd <= 2'd0;
            fifo_cnt <= 3'd0;
            popped <= 6'd0;
            emask <= 8'd0;
            xgrp <= 8'd0;
            xgrp_cur <= 8'd0;
        end else begin
            // pass engine
            bubble <= 1'b0;
            if (pass_on) begin
                if (step == last) begin
                    pass_on <= 1'b0;
                    bubble <= (mode == MD_DELTA) || (mode == MD_BM) || (mode == MD_OMEGA);
                end else begin
                    step <= step + 3'd1;
                    step_sel <= (step_sel & SEL_KEEP) << 1;
                    w_sel <= (w_sel & SEL_KEEP[65:0]) << 1;
                end
                acc3_q <= ((step == 3'd0) ? 8'd0 : acc3_q) ^ tree3;
                acc2_q <= ((step == 3'd0) ? 8'd0 : acc2_q) ^ tree2;
            end
            carry_q <= (pass_on && (step != last)) ? rd_b[10] : 8'd0;

            sp_k2 <= split11({m, 1'b1} + 7'd2);
            om_next <= (m != 6'd31) && ({m + 6'd1, 1'b0} < len_l) && !early_fail;

            deg_check <= (state == ST_COPY) && pass_on;
            deg_hits <= lam_nonzero;
            deg_base <= 7'd11 * {4'd0, step};
            if (deg_check && (deg_hits != 11'd0)) begin
                deg <= deg_base + {3'd0, deg_lane};
            end
            if (w_rotate) begin
                wpos <= wpos + 6'd1;
            end

            // flag reads
            if (flag_req && flag_gnt) begin
                req_cnt <= req_cnt + 6'd1;
            end
            inflight <= inflight + {1'b0, flag_req && flag_gnt} - {1'b0, flag_rvalid};
            if (flag_rvalid) begin
                fifo_wr <= fifo_wr + 2'd1;
            end
            if (fifo_pop) begin
                fifo_rd <= fifo_rd + 2'd1;
                popped <= popped + 6'd1;
                emask <= erase_bits;
                xgrp_cur <= xgrp;
                xgrp <= xgrp_next;
            end
            fifo_cnt <= fifo_cnt + {2'd0, flag_rvalid} - {2'd0, fifo_pop};

            case (state)
                ST_INIT: begin
                    if (pass_last) begin
                        gamma_q <= 8'd1;
                        state <= ST_ERASE;
                    end
                end

                ST_ERASE: begin
                    if (take) begin
                        emask <= emask & ~(8'd1 << low_bit);
                        if (rho == 7'd64) begin
                            ovf <= 1'b1;
                            state <= ST_DONE;
                        end else begin
                            rho <= rho + 7'd1;
                            delta_q <= x_new;
                            pass_on <= 1'b1;
                            step <= 3'd0;
                            step_sel <= SEL_FIRST;
                            w_sel <= 66'd0;
                            mode <= MD_GAMMA;
                            omega_sel <= 11'd0;
                            last <= sp_rho1[6:4];
                        end
                    end else if (pass_free && (emask == 8'd0) && (popped == 6'd32)) begin
                        len_l <= rho;
                        delta_q <= 8'd0;
                        pass_on <= 1'b1;
                        step <= 3'd0;
                        step_sel <= SEL_FIRST;
                        w_sel <= 66'd0;
                        if (rho == 7'd64) begin
                            state <= ST_COPY;
                            mode <= MD_COPY;
                            omega_sel <= 11'd0;
                            last <= 3'd5;
                        end else begin
                            state <= ST_DELTA;
                            mode <= MD_DELTA;
                            omega_sel <= 11'd0;
                            last <= sp_rho[6:4];
                            lane_lim <= sp_rho[3:0];
                        end
                    end
                end

                ST_DELTA: begin
                    if (bubble) begin
                        delta_q <= delta_next;
                        beta_q <= acc3_q;
                        r <= rho[5:0];
                        margin <= 9'd0;
                        state <= ST_BM;
                        pass_on <= 1'b1;
                        step <= 3'd0;
                        step_sel <= SEL_FIRST;
                        w_sel <= 66'd0;
                        mode <= MD_BM;
                        omega_sel <= 11'd0;
                        last <= sp_rho1[6:4];
                        lane_lim <= sp_rho1[3:0];
                    end
                end

                ST_BM: begin
                    if (bubble) begin
                        delta_q <= delta_next;
                        if (swap) begin
                            beta_q <= acc3_q;
                            len_l <= {1'b0, r} + 7'd1 + rho - len_l;
                            gamma_q <= delta_q;
                            margin <= ~margin;
                        end else begin
                            margin <= margin + 9'd1;
                        end
                        pass_on <= 1'b1;
                        step <= 3'd0;
                        step_sel <= SEL_FIRST;
                        w_sel <= 66'd0;
                        if (r == 6'd63) begin
                            state <= ST_COPY;
                            mode <= MD_COPY;
                            omega_sel <= 11'd0;
                            last <= 3'd5;
                            gamma_q <= 8'd1;
                            delta_q <= 8'd0;
                        end else begin
                            r <= r + 6'd1;
                            last <= sp_r2[6:4];
                            lane_lim <= sp_r2[3:0];
                        end
                    end
                end

                ST_COPY: begin
                    if (pass_last) begin
                        state <= ST_OMEGA;
                        m <= 6'd0;
                        early_fail <= ({len_l, 1'b0} > (rho + 7'd64));
                    end
                end

                ST_OMEGA: begin
                    if (bubble) begin
                        m <= m + 6'd1;
                        if (om_next) begin
                            pass_on <= 1'b1;
                            step <= 3'd0;
                            step_sel <= SEL_FIRST;
                            w_sel <= SEL_FIRST[65:0];
                            last <= sp_k2[6:4];
                            lane_lim <= sp_k2[3:0];
                        end
                    end else if (!pass_on) begin
                        if (m == 6'd32) begin
                            state <= ST_DONE;
                        end else if (om_skip) begin
                            m <= m + 6'd1;
                        end else begin
                            pass_on <= 1'b1;
                            step <= 3'd0;
                            step_sel <= SEL_FIRST;
                            w_sel <= SEL_FIRST[65:0];
                            mode <= MD_OMEGA;
                            omega_sel <= {11{1'b1}};
                            last <= sp_k[6:4];
                            lane_lim <= sp_k[3:0];
                        end
                    end
                end

                default: begin
                end
            endcase

            // a new row resets everything above
            if (start) begin
                state <= ST_INIT;
                half_q <= start_half;
                row_q <= start_row;
                pass_on <= 1'b1;
                step <= 3'd0;
                step_sel <= SEL_FIRST;
                w_sel <= 66'd0;
                last <= 3'd5;
                mode <= MD_INIT;
                omega_sel <= 11'd0;
                bubble <= 1'b0;
                gamma_q <= 8'd0;
                delta_q <= 8'd0;
                rho <= 7'd0;
                len_l <= 7'd0;
                deg <= 7'd0;
                deg_check <= 1'b0;
                wpos <= 6'd0;
                ovf <= 1'b0;
                early_fail <= 1'b0;
                req_cnt <= 6'd0;
                inflight <= 2'd0;
                fifo_wr <= 2'd0;
                fifo_rd <= 2'd0;
                fifo_cnt <= 3'd0;
                popped <= 6'd0;
                emask <= 8'd0;
                xgrp <= ALPHA_254;
            end
        end
    end

    always @(posedge clk) begin
        if (flag_rvalid) begin
            fifo[fifo_wr] <= flag_rdata;
        end
    end

    // ------------------------------------------------------------------
    // outputs

    assign flag_req = ((state == ST_INIT) || (state == ST_ERASE)) && (req_cnt != 6'd32)
                   && (({1'b0, inflight} + fifo_cnt) < 3'd4);
    assign flag_addr = {half_q, row_q, req_cnt[4:0]};
    assign busy = (state != ST_IDLE) && (state != ST_DONE);
    assign row_half = half_q;
    assign row_index = row_q;
    assign length = len_l;
    assign erasures = rho;
    assign degree = deg;
    assign overflow = ovf;

    generate
        for (i = 0; i < 65; i = i + 1) begin : g_lambda_out
            assign lambda[8 * i +: 8] = lam_slot[i];
        end
    endgenerate

endmodule
