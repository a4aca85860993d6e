// Decoder lane: syndrome buffer, stage 1 (fec_bm) and stage 2 (fec_chien_forney).
// A row runs stage 1 from its row_start and moves to stage 2 exactly 512 cycles later,
// so the two stages always hold consecutive rows of the lane and the outcome is
// reported within 1024 cycles of row_start.
module fec_lane (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,
    input  wire [7:0] cfg_pad,
    input  wire [5:0] cfg_punc,
    input  wire       synd_load,
    input  wire [7:0] synd_data,
    output wire       synd_free,
    input  wire       row_start,
    input  wire       row_half,
    input  wire [3:0] row_index,
    output wire       flag_req,
    output wire [9:0] flag_addr,
    input  wire       flag_gnt,
    input  wire       flag_rvalid,
    input  wire [7:0] flag_rdata,
    output wire       corr_valid,
    input  wire       corr_ready,
    output wire       corr_half,
    output wire [3:0] corr_row,
    output wire [7:0] corr_col,
    output wire [7:0] corr_value,
    output wire       done_valid,
    output wire       done_failed,
    output wire       done_corrected
);

    // ------------------------------------------------------------------
    // syndrome buffer, S_0 arrives first and ends in entry 63

    reg  [6:0]   synd_count;
    wire         synd_gclk;
    wire [511:0] synd;

    fec_clock_gate u_synd_gate (
        .clk         (clk),
        .enable      (synd_load),
        .test_enable (scan_en),
        .gated_clk   (synd_gclk)
    );

    genvar i;

    generate
        for (i = 0; i < 64; i = i + 1) begin : g_synd
            reg [7:0] entry_q;

            if (i == 0) begin : g_head
                always @(posedge synd_gclk) begin
                    entry_q <= synd_data;
                end
            end else begin : g_tail
                always @(posedge synd_gclk) begin
                    entry_q <= g_synd[i - 1].entry_q;
                end
            end

            assign synd[8 * i +: 8] = g_synd[63 - i].entry_q;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            synd_count <= 7'd0;
        end else if (row_start) begin
            synd_count <= 7'd0;
        end else if (synd_load) begin
            synd_count <= synd_count + 7'd1;
        end
    end

    assign synd_free = (synd_count == 7'd0);

    // ------------------------------------------------------------------
    // row timer: stage 2 takes the row 512 cycles after row_start

    reg  [8:0]   timer;
    reg          timing;
    wire         handover = timing && (timer == 9'd511);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timer <= 9'd0;
            timing <= 1'b0;
        end else if (row_start) begin
            timer <= 9'd1;
            timing <= 1'b1;
        end else if (timing) begin
            timer <= timer + 9'd1;
            if (timer == 9'd511) begin
                timing <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // stages

    wire         bm_busy;
    wire         bm_half;
    wire [3:0]   bm_row;
    wire [519:0] lambda;
    wire [511:0] omega;
    wire [6:0]   length;
    wire [6:0]   erasures;
    wire [6:0]   degree;
    wire         overflow;
    wire         cf_busy;

    fec_bm u_bm (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .cfg_pad     (cfg_pad),
        .cfg_punc    (cfg_punc),
        .start       (row_start),
        .start_half  (row_half),
        .start_row   (row_index),
        .synd        (synd),
        .flag_req    (flag_req),
        .flag_addr   (flag_addr),
        .flag_gnt    (flag_gnt),
        .flag_rvalid (flag_rvalid),
        .flag_rdata  (flag_rdata),
        .busy        (bm_busy),
        .row_half    (bm_half),
        .row_index   (bm_row),
        .lambda      (lambda),
        .omega       (omega),
        .length      (length),
        .erasures    (erasures),
        .degree      (degree),
        .overflow    (overflow)
    );

    fec_chien_forney u_cf (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .cfg_pad        (cfg_pad),
        .start          (handover),
        .start_half     (bm_half),
        .start_row      (bm_row),
        .lambda         (lambda),
        .omega          (omega),
        .length         (length),
        .erasures       (erasures),
        .degree         (degree),
        .overflow       (overflow),
        .busy           (cf_busy),
        .corr_valid     (corr_valid),
        .corr_ready     (corr_ready),
        .corr_half      (corr_half),
        .corr_row       (corr_row),
        .corr_col       (corr_col),
        .corr_value     (corr_value),
        .done_valid     (done_valid),
        .done_failed    (done_failed),
        .done_corrected (done_corrected)
    );

    // ------------------------------------------------------------------
    // cycle budget checks

    reg  [9:0]   stage2_age;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_age <= 10'd0;
        end else if (handover) begin
            stage2_age <= 10'd1;
        end else if (cf_busy) begin
            stage2_age <= stage2_age + 10'd1;
        end
    end

    property stage1_in_time;
        @(posedge clk) disable iff (!rst_n) !(handover && bm_busy);
    endproperty

    property stage2_free;
        @(posedge clk) disable iff (!rst_n) !(handover && cf_busy);
    endproperty

    property row_in_time;
        @(posedge clk) disable iff (!rst_n) !(cf_busy && (stage2_age >= 10'd513));
    endproperty

    property start_spacing;
        @(posedge clk) disable iff (!rst_n) !(row_start && timing);
    endproperty

    property start_when_loaded;
        @(posedge clk) disable iff (!rst_n) !(row_start && (synd_count != 7'd64));
    endproperty

    property load_when_free;
        @(posedge clk) disable iff (!rst_n) !(synd_load && (synd_count == 7'd64));
    endproperty

    assert property (stage1_in_time) else $error("stage 1 still busy 512 cycles after row_start");
    assert property (stage2_free) else $error("stage 2 still busy with the previous row");
    assert property (row_in_time) else $error("row not done 1024 cycles after row_start");
    assert property (start_spacing) else $error("row_start less than 512 cycles after the previous one");
    assert property (start_when_loaded) else $error("row_start with the syndrome buffer not full");
    assert property (load_when_free) else $error("syndrome load into a full buffer");

endmodule
