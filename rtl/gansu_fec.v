// Lane count of the grade: one lane unless the grade's design file defines another
`ifndef GANSU_FEC_LANES
`define GANSU_FEC_LANES 1
`endif

module gansu_fec #(
    parameter LANES = `GANSU_FEC_LANES
) (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        apb_clk,
    input  wire        apb_rst_n,

    // AXI4 master, frame memory
    output wire [31:0] m_axi_araddr,
    output wire [7:0]  m_axi_arlen,
    output wire [2:0]  m_axi_arsize,
    output wire [1:0]  m_axi_arburst,
    output wire        m_axi_arvalid,
    input  wire        m_axi_arready,
    input  wire [63:0] m_axi_rdata,
    input  wire [1:0]  m_axi_rresp,
    input  wire        m_axi_rlast,
    input  wire        m_axi_rvalid,
    output wire        m_axi_rready,
    output wire [31:0] m_axi_awaddr,
    output wire [7:0]  m_axi_awlen,
    output wire [2:0]  m_axi_awsize,
    output wire [1:0]  m_axi_awburst,
    output wire        m_axi_awvalid,
    input  wire        m_axi_awready,
    output wire [63:0] m_axi_wdata,
    output wire [7:0]  m_axi_wstrb,
    output wire        m_axi_wlast,
    output wire        m_axi_wvalid,
    input  wire        m_axi_wready,
    input  wire [1:0]  m_axi_bresp,
    input  wire        m_axi_bvalid,
    output wire        m_axi_bready,

    // APB slave
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,

    output wire        irq_done,

    // scan
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // ------------------------------------------------------------------
    // resets

    wire core_rst_sync_n;
    wire apb_rst_core_n;
    wire apb_rst_sync_n;
    wire core_rst_apb_n;

    fec_reset_sync u_core_rst_core (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_sync_n)
    );

    fec_reset_sync u_apb_rst_core (
        .clk       (core_clk),
        .rst_in_n  (apb_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (apb_rst_core_n)
    );

    fec_reset_sync u_apb_rst_apb (
        .clk       (apb_clk),
        .rst_in_n  (apb_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (apb_rst_sync_n)
    );

    fec_reset_sync u_core_rst_apb (
        .clk       (apb_clk),
        .rst_in_n  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_apb_n)
    );

    wire core_rst_int_n = core_rst_sync_n;

    // An APB reset abandons the frame. The datapath units are reset by it as
    // well, so that no half-swept group or loaded lane outlives the frame.
    // The mover and frame control see it only as abort, and drain the bus.
    wire abort = ~apb_rst_core_n;
    wire core_xrst_n = core_rst_int_n & apb_rst_core_n;

    // ------------------------------------------------------------------
    // nets

    wire        start_toggle;
    wire [31:0] desc_frame_base;
    wire [31:0] desc_bitmap_base;
    wire [1:0]  desc_rows_code;
    wire [7:0]  desc_pad;
    wire [5:0]  desc_punc;
    wire        done_toggle;
    wire [10:0] done_corrected;
    wire [10:0] done_failed;
    wire        done_axi_err;
    wire [31:0] done_err_addr;

    wire [31:0] cfg_frame_base;
    wire [31:0] cfg_bitmap_base;
    wire [1:0]  cfg_rows_code;
    wire [7:0]  cfg_pad;
    wire [5:0]  cfg_punc;

    wire        job_start;
    wire        job_wb;
    wire [5:0]  job_wb_stripe;
    wire        job_fill;
    wire [5:0]  job_fill_stripe;
    wire        job_busy;
    wire        stripe_error;
    wire [5:0]  stripe_error_stripe;
    wire        err_first;
    wire [31:0] err_addr;

    wire        sweep_start;
    wire        sweep_half;
    wire [1:0]  sweep_group;
    wire        sweep_busy;
    wire        sweep_valid;
    wire [7:0]  sweep_col;
    wire [31:0] sweep_word;
    wire        fill_begin;
    wire        fill_begin_half;

    wire        fill_valid;
    wire        fill_ready;
    wire        fill_half;
    wire [7:0]  fill_col;
    wire        fill_beat;
    wire [63:0] fill_data;
    wire        wb_req_valid;
    wire        wb_req_ready;
    wire        wb_req_half;
    wire [7:0]  wb_req_col;
    wire        wb_valid;
    wire        wb_ready;
    wire [63:0] wb_data;
    wire        flag_fill_valid;
    wire        flag_fill_ready;
    wire        flag_fill_half;
    wire [7:0]  flag_fill_col;
    wire [15:0] flag_fill_bits;

    wire        group_ready;
    wire        handoff_start;
    wire [1:0]  handoff_row;
    wire        handoff_busy;
    wire        synd_empty;
    wire        synd_valid;
    wire [7:0]  synd_data;

    wire [LANES-1:0]    synd_load;
    wire [LANES-1:0]    synd_free;
    wire [LANES-1:0]    row_start;
    wire                row_half;
    wire [3:0]          row_index;
    wire [LANES-1:0]    lane_flag_req;
    wire [10*LANES-1:0] lane_flag_addr;
    wire [LANES-1:0]    lane_flag_gnt;
    wire [LANES-1:0]    lane_flag_rvalid;
    wire [8*LANES-1:0]  lane_flag_rdata;
    wire [LANES-1:0]    corr_valid;
    wire [LANES-1:0]    corr_ready;
    wire [LANES-1:0]    corr_half;
    wire [4*LANES-1:0]  corr_row;
    wire [8*LANES-1:0]  corr_col;
    wire [8*LANES-1:0]  corr_value;
    wire [LANES-1:0]    row_done;
    wire [LANES-1:0]    row_failed;
    wire [LANES-1:0]    row_corrected;

    // ------------------------------------------------------------------
    // registers, on apb_clk

    fec_apb_regs u_regs (
        .apb_clk          (apb_clk),
        .rst_n            (apb_rst_sync_n),
        .core_ready       (core_rst_apb_n),
        .apb_psel         (apb_psel),
        .apb_penable      (apb_penable),
        .apb_pwrite       (apb_pwrite),
        .apb_paddr        (apb_paddr),
        .apb_pwdata       (apb_pwdata),
        .apb_prdata       (apb_prdata),
        .apb_pready       (apb_pready),
        .apb_pslverr      (apb_pslverr),
        .irq_done         (irq_done),
        .start_toggle     (start_toggle),
        .desc_frame_base  (desc_frame_base),
        .desc_bitmap_base (desc_bitmap_base),
        .desc_rows_code   (desc_rows_code),
        .desc_pad         (desc_pad),
        .desc_punc        (desc_punc),
        .done_toggle      (done_toggle),
        .done_corrected   (done_corrected),
        .done_failed      (done_failed),
        .done_axi_err     (done_axi_err),
        .done_err_addr    (done_err_addr)
    );

    // ------------------------------------------------------------------
    // frame control and mover

    fec_frame_ctrl #(
        .LANES (LANES)
    ) u_frame_ctrl (
        .clk                 (core_clk),
        .rst_n               (core_rst_int_n),
        .crossing_rst_n      (core_xrst_n),
        .abort               (abort),
        .start_toggle        (start_toggle),
        .desc_frame_base     (desc_frame_base),
        .desc_bitmap_base    (desc_bitmap_base),
        .desc_rows_code      (desc_rows_code),
        .desc_pad            (desc_pad),
        .desc_punc           (desc_punc),
        .done_toggle         (done_toggle),
        .done_corrected      (done_corrected),
        .done_failed         (done_failed),
        .done_axi_err        (done_axi_err),
        .done_err_addr       (done_err_addr),
        .cfg_frame_base      (cfg_frame_base),
        .cfg_bitmap_base     (cfg_bitmap_base),
        .cfg_rows_code       (cfg_rows_code),
        .cfg_pad             (cfg_pad),
        .cfg_punc            (cfg_punc),
        .job_start           (job_start),
        .job_wb              (job_wb),
        .job_wb_stripe       (job_wb_stripe),
        .job_fill            (job_fill),
        .job_fill_stripe     (job_fill_stripe),
        .job_busy            (job_busy),
        .stripe_error        (stripe_error),
        .stripe_error_stripe (stripe_error_stripe),
        .err_first           (err_first),
        .err_addr            (err_addr),
        .sweep_start         (sweep_start),
        .sweep_half          (sweep_half),
        .sweep_group         (sweep_group),
        .sweep_busy          (sweep_busy),
        .fill_begin          (fill_begin),
        .fill_begin_half     (fill_begin_half),
        .group_ready         (group_ready),
        .handoff_start       (handoff_start),
        .handoff_row         (handoff_row),
        .handoff_busy        (handoff_busy),
        .synd_empty          (synd_empty),
        .synd_valid          (synd_valid),
        .synd_load           (synd_load),
        .synd_free           (synd_free),
        .row_start           (row_start),
        .row_half            (row_half),
        .row_index           (row_index),
        .done_valid          (row_done),
        .done_failed_row     (row_failed),
        .done_corrected_row  (row_corrected)
    );

    fec_mover u_mover (
        .clk                 (core_clk),
        .rst_n               (core_rst_int_n),
        .cfg_frame_base      (cfg_frame_base),
        .cfg_bitmap_base     (cfg_bitmap_base),
        .cfg_rows_code       (cfg_rows_code),
        .cfg_pad             (cfg_pad),
        .job_start           (job_start),
        .job_wb              (job_wb),
        .job_wb_stripe       (job_wb_stripe),
        .job_fill            (job_fill),
        .job_fill_stripe     (job_fill_stripe),
        .job_busy            (job_busy),
        .abort               (abort),
        .stripe_error        (stripe_error),
        .stripe_error_stripe (stripe_error_stripe),
        .err_first           (err_first),
        .err_addr            (err_addr),
        .m_axi_araddr        (m_axi_araddr),
        .m_axi_arlen         (m_axi_arlen),
        .m_axi_arsize        (m_axi_arsize),
        .m_axi_arburst       (m_axi_arburst),
        .m_axi_arvalid       (m_axi_arvalid),
        .m_axi_arready       (m_axi_arready),
        .m_axi_rdata         (m_axi_rdata),
        .m_axi_rresp         (m_axi_rresp),
        .m_axi_rlast         (m_axi_rlast),
        .m_axi_rvalid        (m_axi_rvalid),
        .m_axi_rready        (m_axi_rready),
        .m_axi_awaddr        (m_axi_awaddr),
        .m_axi_awlen         (m_axi_awlen),
        .m_axi_awsize        (m_axi_awsize),
        .m_axi_awburst       (m_axi_awburst),
        .m_axi_awvalid       (m_axi_awvalid),
        .m_axi_awready       (m_axi_awready),
        .m_axi_wdata         (m_axi_wdata),
        .m_axi_wstrb         (m_axi_wstrb),
        .m_axi_wlast         (m_axi_wlast),
        .m_axi_wvalid        (m_axi_wvalid),
        .m_axi_wready        (m_axi_wready),
        .m_axi_bresp         (m_axi_bresp),
        .m_axi_bvalid        (m_axi_bvalid),
        .m_axi_bready        (m_axi_bready),
        .fill_valid          (fill_valid),
        .fill_ready          (fill_ready),
        .fill_half           (fill_half),
        .fill_col            (fill_col),
        .fill_beat           (fill_beat),
        .fill_data           (fill_data),
        .wb_req_valid        (wb_req_valid),
        .wb_req_ready        (wb_req_ready),
        .wb_req_half         (wb_req_half),
        .wb_req_col          (wb_req_col),
        .wb_valid            (wb_valid),
        .wb_ready            (wb_ready),
        .wb_data             (wb_data),
        .flag_fill_valid     (flag_fill_valid),
        .flag_fill_ready     (flag_fill_ready),
        .flag_fill_half      (flag_fill_half),
        .flag_fill_col       (flag_fill_col),
        .flag_fill_bits      (flag_fill_bits)
    );

    // ------------------------------------------------------------------
    // datapath

    fec_tile #(
        .LANES (LANES)
    ) u_tile (
        .clk             (core_clk),
        .rst_n           (core_xrst_n),
        .sweep_start     (sweep_start),
        .sweep_half      (sweep_half),
        .sweep_group     (sweep_group),
        .sweep_busy      (sweep_busy),
        .sweep_valid     (sweep_valid),
        .sweep_col       (sweep_col),
        .sweep_word      (sweep_word),
        .fill_begin      (fill_begin),
        .fill_begin_half (fill_begin_half),
        .fill_valid      (fill_valid),
        .fill_ready      (fill_ready),
        .fill_half       (fill_half),
        .fill_col        (fill_col),
        .fill_beat       (fill_beat),
        .fill_data       (fill_data),
        .wb_req_valid    (wb_req_valid),
        .wb_req_ready    (wb_req_ready),
        .wb_req_half     (wb_req_half),
        .wb_req_col      (wb_req_col),
        .wb_valid        (wb_valid),
        .wb_ready        (wb_ready),
        .wb_data         (wb_data),
        .corr_valid      (corr_valid),
        .corr_ready      (corr_ready),
        .corr_half       (corr_half),
        .corr_row        (corr_row),
        .corr_col        (corr_col),
        .corr_value      (corr_value)
    );

    fec_flags #(
        .LANES (LANES)
    ) u_flags (
        .clk             (core_clk),
        .rst_n           (core_xrst_n),
        .flag_fill_valid (flag_fill_valid),
        .flag_fill_ready (flag_fill_ready),
        .flag_fill_half  (flag_fill_half),
        .flag_fill_col   (flag_fill_col),
        .flag_fill_bits  (flag_fill_bits),
        .flag_req        (lane_flag_req),
        .flag_addr       (lane_flag_addr),
        .flag_gnt        (lane_flag_gnt),
        .flag_rvalid     (lane_flag_rvalid),
        .flag_rdata      (lane_flag_rdata)
    );

    fec_syndrome u_syndrome (
        .clk           (core_clk),
        .rst_n         (core_xrst_n),
        .scan_en       (scan_en),
        .cfg_pad       (cfg_pad),
        .sweep_valid   (sweep_valid),
        .sweep_col     (sweep_col),
        .sweep_word    (sweep_word),
        .group_ready   (group_ready),
        .handoff_start (handoff_start),
        .handoff_row   (handoff_row),
        .synd_valid    (synd_valid),
        .synd_data     (synd_data),
        .handoff_busy  (handoff_busy),
        .empty         (synd_empty)
    );

    genvar n;
    generate
        for (n = 0; n < LANES; n = n + 1) begin : lane
            fec_lane u_lane (
                .clk            (core_clk),
                .rst_n          (core_xrst_n),
                .scan_en        (scan_en),
                .cfg_pad        (cfg_pad),
                .cfg_punc       (cfg_punc),
                .synd_load      (synd_load[n]),
                .synd_data      (synd_data),
                .synd_free      (synd_free[n]),
                .row_start      (row_start[n]),
                .row_half       (row_half),
                .row_index      (row_index),
                .flag_req       (lane_flag_req[n]),
                .flag_addr      (lane_flag_addr[10*n +: 10]),
                .flag_gnt       (lane_flag_gnt[n]),
                .flag_rvalid    (lane_flag_rvalid[n]),
                .flag_rdata     (lane_flag_rdata[8*n +: 8]),
                .corr_valid     (corr_valid[n]),
                .corr_ready     (corr_ready[n]),
                .corr_half      (corr_half[n]),
                .corr_row       (corr_row[4*n +: 4]),
                .corr_col       (corr_col[8*n +: 8]),
                .corr_value     (corr_value[8*n +: 8]),
                .done_valid     (row_done[n]),
                .done_failed    (row_failed[n]),
                .done_corrected (row_corrected[n])
            );
        end
    endgenerate

    // chains are stitched after placement
    assign scan_out = 8'd0;

endmodule
