// APB register block of the decoder, on apb_clk.
// Transfers take no wait states. Read data and the error response are
// registered at the end of the setup phase, so prdata and pslverr come
// straight from flops. An accepted START flips the start toggle and freezes a
// copy of the descriptor for the core; the done toggle coming back carries
// the counts, the error status and the error address held by the core.
module fec_apb_regs (
    input  wire        apb_clk,
    input  wire        rst_n,
    input  wire        core_ready,

    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,

    output wire        irq_done,

    output reg         start_toggle,
    output reg  [31:0] desc_frame_base,
    output reg  [31:0] desc_bitmap_base,
    output reg  [1:0]  desc_rows_code,
    output reg  [7:0]  desc_pad,
    output reg  [5:0]  desc_punc,

    input  wire        done_toggle,
    input  wire [10:0] done_corrected,
    input  wire [10:0] done_failed,
    input  wire        done_axi_err,
    input  wire [31:0] done_err_addr
);

    localparam [2:0] ADDR_CTRL        = 3'd0;
    localparam [2:0] ADDR_STATUS      = 3'd1;
    localparam [2:0] ADDR_FRAME_BASE  = 3'd2;
    localparam [2:0] ADDR_BITMAP_BASE = 3'd3;
    localparam [2:0] ADDR_GEOMETRY    = 3'd4;
    localparam [2:0] ADDR_CORRECTED   = 3'd5;
    localparam [2:0] ADDR_FAILED      = 3'd6;
    localparam [2:0] ADDR_ERR_ADDR    = 3'd7;

    reg         irq_en;
    reg         busy;
    reg         done;
    reg         axi_err;
    reg         aborted;
    reg  [27:0] frame_base;
    reg  [28:0] bitmap_base;
    reg  [1:0]  rows_code;
    reg  [7:0]  pad;
    reg  [5:0]  punc;
    reg  [10:0] corrected;
    reg  [10:0] failed;
    reg  [31:0] err_addr;

    reg  [31:0] read_q;
    reg         error_q;
    reg         done_seen;

    wire        crossing_rst_n;
    wire        done_sync;

    wire [2:0]  word = apb_paddr[4:2];
    wire        unmapped = |apb_paddr[11:5];
    wire        access = apb_psel & apb_penable;
    wire        sample = apb_psel & ~(apb_penable & apb_pready);
    wire        refused = apb_pwrite & (word == ADDR_CTRL) & apb_pwdata[0] & (busy | ~core_ready);
    wire        write_ok = access & apb_pready & apb_pwrite & ~error_q;
    wire        start_ok = write_ok & (word == ADDR_CTRL) & apb_pwdata[0];
    wire        done_event = done_sync ^ done_seen;

    // A frame end is visible in the cycle that it arrives, one cycle before
    // the status flops take it, to keep DONE within three apb_clk cycles of
    // the last write response.
    wire        done_arrive = done_event & busy;
    wire        done_view = done | done_arrive;
    wire        axi_err_view = axi_err | (done_arrive & done_axi_err);
    wire [10:0] corrected_view = done_arrive ? done_corrected : corrected;
    wire [10:0] failed_view = done_arrive ? done_failed : failed;
    wire [31:0] err_addr_view = (done_arrive & done_axi_err) ? done_err_addr : err_addr;
    wire [7:0]  pad_limited = (apb_pwdata[15:8] > 8'd190) ? 8'd190 : apb_pwdata[15:8];

    reg  [31:0] read_mux;

    // the crossing ends are cleared by either reset
    assign crossing_rst_n = rst_n & core_ready;

    // no transfer completes until two cycles after the reset is released
    assign apb_pready = rst_n;

    assign apb_prdata = read_q;
    assign apb_pslverr = error_q;
    assign irq_done = done_view & irq_en;

    // read mux
    always @(*) begin
        case (word)
            ADDR_CTRL:        read_mux = {30'd0, irq_en, 1'b0};
            ADDR_STATUS:      read_mux = {27'd0, core_ready, aborted, axi_err_view, done_view, busy & ~done_arrive};
            ADDR_FRAME_BASE:  read_mux = {frame_base, 4'd0};
            ADDR_BITMAP_BASE: read_mux = {bitmap_base, 3'd0};
            ADDR_GEOMETRY:    read_mux = {10'd0, punc, pad, 6'd0, rows_code};
            ADDR_CORRECTED:   read_mux = {21'd0, corrected_view};
            ADDR_FAILED:      read_mux = {21'd0, failed_view};
            ADDR_ERR_ADDR:    read_mux = err_addr_view;
            default:          read_mux = 32'd0;
        endcase
    end

    // Read data and the error flag are sampled in the cycle before the
    // access phase completes, and cleared as it completes. These flops have
    // no reset on purpose: a transfer held by pready during the reset must
    // see the reset values at its first ready cycle.
    always @(posedge apb_clk) begin
        if (sample & ~apb_pwrite & ~unmapped)
            read_q <= read_mux;
        else
            read_q <= 32'd0;
        error_q <= sample & (unmapped | refused);
    end

    // control and status
    always @(posedge apb_clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_en <= 1'b0;
            busy <= 1'b0;
            done <= 1'b0;
            axi_err <= 1'b0;
            aborted <= 1'b0;
            corrected <= 11'd0;
            failed <= 11'd0;
            err_addr <= 32'd0;
        end else begin
            if (write_ok & (word == ADDR_CTRL))
                irq_en <= apb_pwdata[1];

            if (write_ok & (word == ADDR_STATUS)) begin
                if (apb_pwdata[1])
                    done <= 1'b0;
                if (apb_pwdata[2])
                    axi_err <= 1'b0;
                if (apb_pwdata[3])
                    aborted <= 1'b0;
            end

            if (!core_ready) begin
                busy <= 1'b0;
                if (busy)
                    aborted <= 1'b1;
            end else if (start_ok) begin
                busy <= 1'b1;
                done <= 1'b0;
                axi_err <= 1'b0;
                aborted <= 1'b0;
                corrected <= 11'd0;
                failed <= 11'd0;
                err_addr <= 32'd0;
            end else if (done_event & busy) begin
                busy <= 1'b0;
                done <= 1'b1;
                corrected <= done_corrected;
                failed <= done_failed;
                if (done_axi_err) begin
                    axi_err <= 1'b1;
                    err_addr <= done_err_addr;
                end
            end
        end
    end

    // descriptor
    always @(posedge apb_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_base <= 28'd0;
            bitmap_base <= 29'd0;
            rows_code <= 2'd0;
            pad <= 8'd0;
            punc <= 6'd0;
        end else begin
            if (write_ok & (word == ADDR_FRAME_BASE))
                frame_base <= apb_pwdata[31:4];
            if (write_ok & (word == ADDR_BITMAP_BASE))
                bitmap_base <= apb_pwdata[31:3];
            if (write_ok & (word == ADDR_GEOMETRY)) begin
                rows_code <= apb_pwdata[1:0];
                pad <= pad_limited;
                punc <= apb_pwdata[21:16];
            end
        end
    end

    // start toggle and held descriptor
    always @(posedge apb_clk or negedge crossing_rst_n) begin
        if (!crossing_rst_n) begin
            start_toggle <= 1'b0;
            desc_frame_base <= 32'd0;
            desc_bitmap_base <= 32'd0;
            desc_rows_code <= 2'd0;
            desc_pad <= 8'd0;
            desc_punc <= 6'd0;
        end else if (start_ok) begin
            start_toggle <= ~start_toggle;
            desc_frame_base <= {frame_base, 4'd0};
            desc_bitmap_base <= {bitmap_base, 3'd0};
            desc_rows_code <= rows_code;
            desc_pad <= pad;
            desc_punc <= punc;
        end
    end

    // done toggle from the core
    fec_sync u_done_sync (
        .clk   (apb_clk),
        .rst_n (crossing_rst_n),
        .d     (done_toggle),
        .q     (done_sync)
    );

    always @(posedge apb_clk or negedge crossing_rst_n) begin
        if (!crossing_rst_n)
            done_seen <= 1'b0;
        else
            done_seen <= done_sync;
    end

endmodule
