// Stripe mover: the decoder's AXI4 master.
// A job walks the columns of a stripe in slots of four cycles. Slot c sends
// the write-back burst of column c (AW with W beat 0, then W beat 1) and lets
// the read engine fetch the data and flags of column c of the fill stripe.
// The write data is read from the tile a few columns ahead into a FIFO, so
// the W beats keep a fixed distance from the job start whenever the memory
// keeps up. Read data goes to the tile and flag store in arrival order.
module fec_mover (
    input  wire        clk,
    input  wire        rst_n,

    // descriptor
    input  wire [31:0] cfg_frame_base,
    input  wire [31:0] cfg_bitmap_base,
    input  wire [1:0]  cfg_rows_code,
    input  wire [7:0]  cfg_pad,

    // jobs
    input  wire        job_start,
    input  wire        job_wb,
    input  wire [5:0]  job_wb_stripe,
    input  wire        job_fill,
    input  wire [5:0]  job_fill_stripe,
    output wire        job_busy,
    input  wire        abort,

    // errors
    output wire        stripe_error,
    output wire [5:0]  stripe_error_stripe,
    output reg         err_first,
    output reg  [31:0] err_addr,

    // AXI4 read
    output reg  [31:0] m_axi_araddr,
    output reg  [7:0]  m_axi_arlen,
    output reg  [2:0]  m_axi_arsize,
    output wire [1:0]  m_axi_arburst,
    output reg         m_axi_arvalid,
    input  wire        m_axi_arready,
    input  wire [63:0] m_axi_rdata,
    input  wire [1:0]  m_axi_rresp,
    input  wire        m_axi_rlast,
    input  wire        m_axi_rvalid,
    output reg         m_axi_rready,

    // AXI4 write
    output reg  [31:0] m_axi_awaddr,
    output wire [7:0]  m_axi_awlen,
    output wire [2:0]  m_axi_awsize,
    output wire [1:0]  m_axi_awburst,
    output reg         m_axi_awvalid,
    input  wire        m_axi_awready,
    output reg  [63:0] m_axi_wdata,
    output wire [7:0]  m_axi_wstrb,
    output reg         m_axi_wlast,
    output reg         m_axi_wvalid,
    input  wire        m_axi_wready,
    input  wire [1:0]  m_axi_bresp,
    input  wire        m_axi_bvalid,
    output reg         m_axi_bready,

    // tile fill
    output wire        fill_valid,
    input  wire        fill_ready,
    output wire        fill_half,
    output wire [7:0]  fill_col,
    output wire        fill_beat,
    output wire [63:0] fill_data,

    // tile write-back
    output reg         wb_req_valid,
    input  wire        wb_req_ready,
    output wire        wb_req_half,
    output reg  [7:0]  wb_req_col,
    input  wire        wb_valid,
    output wire        wb_ready,
    input  wire [63:0] wb_data,

    // flag store fill
    output wire        flag_fill_valid,
    input  wire        flag_fill_ready,
    output wire        flag_fill_half,
    output wire [7:0]  flag_fill_col,
    output wire [15:0] flag_fill_bits
);

    // Frame control starts a job only while job_busy is low, so job_start
    // is taken as given here and job_busy stays off the job's registers.

    // Slot 0 of a write-back job is launched this many cycles after
    // job_start, which gives the tile time to return the first columns.
    // A fill-only job starts at once.
    localparam [4:0] FIRST_SLOT_DELAY = 5'd16;
    localparam [8:0] LAST_COL = 9'd254;

    assign m_axi_arburst = 2'b01;
    assign m_axi_awlen = 8'd1;
    assign m_axi_awsize = 3'd3;
    assign m_axi_awburst = 2'b01;
    assign m_axi_wstrb = 8'hff;
    assign wb_ready = 1'b1;

    // job
    reg        active;
    reg        discard;
    reg        wb_en;
    reg        fill_en;
    reg [5:0]  wb_stripe;
    reg [5:0]  fill_stripe;
    reg [8:0]  wb_last_col;
    reg [8:0]  end_col;

    wire [2:0]  rows_units = {1'b0, cfg_rows_code} + 3'd1;
    wire [18:0] data_step = {8'd0, rows_units, 8'd0};
    wire [15:0] flag_step = {8'd0, rows_units, 5'd0};
    wire [8:0]  pad_last = 9'd190 - {1'b0, cfg_pad};

    // slots and write-back
    reg [8:0]  slot_col;
    reg        slot_more;
    reg        slot_wb;
    reg [4:0]  slot_wait;
    reg [18:0] aw_next;
    reg [3:0]  wr_outstanding;

    // write-back data FIFO, eight beats
    reg [63:0] wfifo [0:7];
    reg [2:0]  wfifo_wr;
    reg [2:0]  wfifo_rd;
    reg [3:0]  wfifo_count;
    reg [3:0]  wb_credit;
    reg [8:0]  wb_req_next;
    reg        wb_req_more;

    // reads
    reg [8:0]  rd_col;
    reg        rd_flag_phase;
    reg [18:0] rd_data_next;
    reg [15:0] rd_flag_next;
    reg [5:0]  rd_outstanding;

    // two-entry AR queue in front of the AR register
    reg [31:0] arq_addr [0:1];
    reg        arq_flag [0:1];
    reg        arq_wr;
    reg        arq_rd;
    reg [1:0]  arq_count;

    // read data FIFO, two beats
    reg [63:0] rfifo_data [0:1];
    reg [1:0]  rfifo_resp [0:1];
    reg        rfifo_wr;
    reg        rfifo_rd;
    reg [1:0]  rfifo_count;

    // responses
    reg [1:0]  resp_kind;
    reg [7:0]  resp_col;
    reg [18:0] resp_data_addr;
    reg [15:0] resp_flag_addr;
    reg [18:0] resp_wr_addr;

    // Address split. Every data address of a job lies less than 2^18 bytes
    // above FRAME_BASE and every flag address less than 2^15 above
    // BITMAP_BASE, so the accumulators keep only the low part of base plus
    // offset and a carry, which picks the upper bits or the upper bits plus
    // one. This keeps the carry chains short at 80 MHz.
    reg [13:0] data_upper;
    reg [13:0] data_upper_next;
    reg [16:0] flag_upper;
    reg [16:0] flag_upper_next;

    wire [18:0] frame_low = {1'b0, cfg_frame_base[17:0]};
    wire [15:0] bitmap_low = {1'b0, cfg_bitmap_base[14:0]};
    wire [18:0] wb_start_low = frame_low + {9'd0, job_wb_stripe, 4'd0};
    wire [18:0] fill_start_low = frame_low + {9'd0, job_fill_stripe, 4'd0};
    wire [15:0] flag_start_low = bitmap_low + {9'd0, job_fill_stripe, 1'b0};

    wire [31:0] aw_address = {aw_next[18] ? data_upper_next : data_upper, aw_next[17:0]};
    wire [31:0] rd_data_address = {rd_data_next[18] ? data_upper_next : data_upper, rd_data_next[17:0]};
    wire [31:0] rd_flag_address = {rd_flag_next[15] ? flag_upper_next : flag_upper, rd_flag_next[14:0]};
    wire [31:0] resp_data_address = {resp_data_addr[18] ? data_upper_next : data_upper, resp_data_addr[17:0]};
    wire [31:0] resp_flag_address = {resp_flag_addr[15] ? flag_upper_next : flag_upper, resp_flag_addr[14:0]};
    wire [31:0] resp_wr_address = {resp_wr_addr[18] ? data_upper_next : data_upper, resp_wr_addr[17:0]};
    wire       b_valid;
    reg        b_error;
    reg [31:0] b_error_addr;

    // errors
    reg        rd_err_pending;
    reg        wr_err_pending;
    reg        err_seen;

    // slot launch
    wire slot_open = active & ~abort & slot_more;
    wire slot_room = ~slot_wb | ((wfifo_count >= 4'd2) & (wr_outstanding < 4'd8));
    wire launch = slot_open & (slot_wait == 5'd0) & ~m_axi_awvalid & ~m_axi_wvalid & slot_room;
    wire launch_wb = launch & slot_wb;

    // W beat 0 follows the AW handshake, so no W beat ever leads its AW.
    wire aw_take = m_axi_awvalid & m_axi_awready;
    wire w_take = m_axi_wvalid & m_axi_wready;
    wire w_second = w_take & ~m_axi_wlast;
    wire wfifo_pop = aw_take | w_second;
    wire wfifo_push = wb_valid;
    wire [63:0] wfifo_head = wfifo[wfifo_rd];

    // write-back requests
    wire wb_req_free = ~wb_req_valid | wb_req_ready;
    wire wb_req_load = active & ~abort & wb_req_more & (wb_credit <= 4'd6);

    // read engine
    // Only the AR register and the queue's read side see arready, so the
    // input stays off the read engine's counters and address adders.
    wire ar_free = ~m_axi_arvalid | m_axi_arready;
    wire ar_take = ar_free & (arq_count != 2'd0);
    wire ar_offer = ar_take & ~abort;
    wire [6:0] rd_committed = {1'b0, rd_outstanding} + {5'd0, arq_count};
    wire rd_open = active & ~abort & fill_en & (rd_col <= LAST_COL) & (rd_col < slot_col);
    wire ar_load = rd_open & (arq_count != 2'd2) & (rd_committed < 7'd32);
    wire r_take = m_axi_rvalid & m_axi_rready;
    wire r_done = r_take & m_axi_rlast;

    // read data delivery
    wire        rfifo_any = (rfifo_count != 2'd0);
    wire [63:0] head_data = rfifo_data[rfifo_rd];
    wire [1:0]  head_resp = rfifo_resp[rfifo_rd];
    wire        head_flag = resp_kind[1];
    wire        deliver = rfifo_any & ~discard;
    wire        rfifo_pop = rfifo_any & (discard | (head_flag ? flag_fill_ready : fill_ready));
    wire [1:0]  rfifo_count_next = rfifo_count + {1'b0, r_take} - {1'b0, rfifo_pop};

    assign fill_valid = deliver & ~head_flag;
    assign fill_half = fill_stripe[0];
    assign fill_col = resp_col;
    assign fill_beat = resp_kind[0];
    assign fill_data = head_data;

    assign flag_fill_valid = deliver & head_flag;
    assign flag_fill_half = fill_stripe[0];
    assign flag_fill_col = resp_col;

    // The flag read sits at byte 2k mod 8 of its beat because both bases
    // and the column pitch are multiples of eight bytes.
    assign flag_fill_bits = head_data[{fill_stripe[1:0], 4'd0} +: 16];

    assign wb_req_half = wb_stripe[0];

    // errors
    wire rd_err_event = rfifo_pop & (head_resp != 2'b00);
    wire wr_err_event = b_error;

    assign stripe_error = rd_err_pending | wr_err_pending;
    assign stripe_error_stripe = wr_err_pending ? wb_stripe : fill_stripe;

    assign job_busy = active | wb_req_valid | m_axi_awvalid | m_axi_wvalid | m_axi_arvalid
                    | (arq_count != 2'd0) | (rd_outstanding != 6'd0) | (wr_outstanding != 4'd0)
                    | rfifo_any | b_error
                    | rd_err_pending | wr_err_pending;

    // job control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            discard <= 1'b0;
            wb_en <= 1'b0;
            fill_en <= 1'b0;
            wb_stripe <= 6'd0;
            fill_stripe <= 6'd0;
            wb_last_col <= 9'd0;
            end_col <= 9'd0;
        end else if (job_start) begin
            active <= job_wb | job_fill;
            discard <= 1'b0;
            wb_en <= job_wb;
            fill_en <= job_fill;
            wb_stripe <= job_wb_stripe;
            fill_stripe <= job_fill_stripe;
            wb_last_col <= pad_last;
            end_col <= job_fill ? LAST_COL : pad_last;
        end else begin
            if (abort) begin
                active <= 1'b0;
                discard <= 1'b1;
            end else if (~slot_more & (~fill_en | (rd_col > LAST_COL))) begin
                active <= 1'b0;
            end
        end
    end

    // slot timer and write address
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_col <= 9'd0;
            slot_more <= 1'b0;
            slot_wb <= 1'b0;
            slot_wait <= 5'd0;
            aw_next <= 19'd0;
        end else if (job_start) begin
            slot_col <= 9'd0;
            slot_more <= 1'b1;
            slot_wb <= job_wb;
            slot_wait <= job_wb ? FIRST_SLOT_DELAY - 5'd1 : 5'd0;
            aw_next <= wb_start_low;
        end else if (launch) begin
            slot_col <= slot_col + 9'd1;
            slot_more <= (slot_col < end_col);
            slot_wb <= wb_en & (slot_col < wb_last_col);
            slot_wait <= 5'd3;
            if (slot_wb)
                aw_next <= aw_next + data_step;
        end else if (slot_wait != 5'd0) begin
            slot_wait <= slot_wait - 5'd1;
        end
    end

    // upper address bits of the job
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_upper <= 14'd0;
            data_upper_next <= 14'd0;
            flag_upper <= 17'd0;
            flag_upper_next <= 17'd0;
        end else if (job_start) begin
            data_upper <= cfg_frame_base[31:18];
            data_upper_next <= cfg_frame_base[31:18] + 14'd1;
            flag_upper <= cfg_bitmap_base[31:15];
            flag_upper_next <= cfg_bitmap_base[31:15] + 17'd1;
        end
    end

    // AW and W channels
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axi_awvalid <= 1'b0;
            m_axi_awaddr <= 32'd0;
            m_axi_wvalid <= 1'b0;
            m_axi_wlast <= 1'b0;
            m_axi_wdata <= 64'd0;
        end else begin
            if (launch_wb) begin
                m_axi_awvalid <= 1'b1;
                m_axi_awaddr <= aw_address;
            end else if (m_axi_awready) begin
                m_axi_awvalid <= 1'b0;
            end

            if (aw_take) begin
                m_axi_wvalid <= 1'b1;
                m_axi_wlast <= 1'b0;
                m_axi_wdata <= wfifo_head;
            end else if (w_second) begin
                m_axi_wlast <= 1'b1;
                m_axi_wdata <= wfifo_head;
            end else if (w_take) begin
                m_axi_wvalid <= 1'b0;
                m_axi_wlast <= 1'b0;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            wr_outstanding <= 4'd0;
        else if (launch_wb & ~b_valid)
            wr_outstanding <= wr_outstanding + 4'd1;
        else if (b_valid & ~launch_wb)
            wr_outstanding <= wr_outstanding - 4'd1;
    end

    // write-back data FIFO
    always @(posedge clk) begin
        if (wfifo_push)
            wfifo[wfifo_wr] <= wb_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wfifo_wr <= 3'd0;
            wfifo_rd <= 3'd0;
            wfifo_count <= 4'd0;
        end else if (job_start) begin
            wfifo_wr <= 3'd0;
            wfifo_rd <= 3'd0;
            wfifo_count <= 4'd0;
        end else begin
            if (wfifo_push)
                wfifo_wr <= wfifo_wr + 3'd1;
            if (wfifo_pop)
                wfifo_rd <= wfifo_rd + 3'd1;
            wfifo_count <= wfifo_count + {3'd0, wfifo_push} - {3'd0, wfifo_pop};
        end
    end

    // write-back requests, at most eight beats requested and unsent
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wb_req_valid <= 1'b0;
            wb_req_col <= 8'd0;
            wb_req_next <= 9'd0;
            wb_req_more <= 1'b0;
            wb_credit <= 4'd0;
        end else if (job_start) begin
            wb_req_valid <= 1'b0;
            wb_req_next <= 9'd0;
            wb_req_more <= job_wb;
            wb_credit <= 4'd0;
        end else if (abort) begin
            wb_req_valid <= 1'b0;
        end else begin
            if (wb_req_free) begin
                wb_req_valid <= wb_req_load;
                if (wb_req_load) begin
                    wb_req_col <= wb_req_next[7:0];
                    wb_req_next <= wb_req_next + 9'd1;
                    wb_req_more <= (wb_req_next < wb_last_col);
                end
            end
            wb_credit <= wb_credit + ((wb_req_free & wb_req_load) ? 4'd2 : 4'd0) - {3'd0, wfifo_pop};
        end
    end

    // read engine, data then flags of each column
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_col <= 9'd0;
            rd_flag_phase <= 1'b0;
            rd_data_next <= 19'd0;
            rd_flag_next <= 16'd0;
        end else if (job_start) begin
            rd_col <= 9'd0;
            rd_flag_phase <= 1'b0;
            rd_data_next <= fill_start_low;
            rd_flag_next <= flag_start_low;
        end else if (ar_load & ~rd_flag_phase) begin
            rd_flag_phase <= 1'b1;
            rd_data_next <= rd_data_next + data_step;
        end else if (ar_load) begin
            rd_flag_phase <= 1'b0;
            rd_flag_next <= rd_flag_next + flag_step;
            rd_col <= rd_col + 9'd1;
        end
    end

    always @(posedge clk) begin
        if (ar_load) begin
            arq_addr[arq_wr] <= rd_flag_phase ? rd_flag_address : rd_data_address;
            arq_flag[arq_wr] <= rd_flag_phase;
        end
    end

    // An abort drops the queued reads, which have not been offered yet.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arq_wr <= 1'b0;
            arq_rd <= 1'b0;
            arq_count <= 2'd0;
        end else if (abort) begin
            arq_wr <= 1'b0;
            arq_rd <= 1'b0;
            arq_count <= 2'd0;
        end else begin
            if (ar_load)
                arq_wr <= ~arq_wr;
            if (ar_take)
                arq_rd <= ~arq_rd;
            arq_count <= arq_count + {1'b0, ar_load} - {1'b0, ar_take};
        end
    end

    // AR channel
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axi_arvalid <= 1'b0;
            m_axi_araddr <= 32'd0;
            m_axi_arlen <= 8'd0;
            m_axi_arsize <= 3'd0;
        end else if (ar_offer) begin
            m_axi_arvalid <= 1'b1;
            m_axi_araddr <= arq_addr[arq_rd];
            m_axi_arlen <= arq_flag[arq_rd] ? 8'd0 : 8'd1;
            m_axi_arsize <= arq_flag[arq_rd] ? 3'd1 : 3'd3;
        end else if (m_axi_arready) begin
            m_axi_arvalid <= 1'b0;
        end
    end

    // Reads count as outstanding from the cycle their AR is offered until
    // their last beat is taken.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rd_outstanding <= 6'd0;
        else if (ar_offer & ~r_done)
            rd_outstanding <= rd_outstanding + 6'd1;
        else if (r_done & ~ar_offer)
            rd_outstanding <= rd_outstanding - 6'd1;
    end

    // read data FIFO
    always @(posedge clk) begin
        if (r_take) begin
            rfifo_data[rfifo_wr] <= m_axi_rdata;
            rfifo_resp[rfifo_wr] <= m_axi_rresp;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rfifo_wr <= 1'b0;
            rfifo_rd <= 1'b0;
            rfifo_count <= 2'd0;
            m_axi_rready <= 1'b0;
        end else begin
            if (r_take)
                rfifo_wr <= ~rfifo_wr;
            if (rfifo_pop)
                rfifo_rd <= ~rfifo_rd;
            rfifo_count <= rfifo_count_next;
            m_axi_rready <= (rfifo_count_next <= 2'd1);
        end
    end

    // response order: data beat 0, data beat 1, flags, per column
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            resp_kind <= 2'd0;
            resp_col <= 8'd0;
            resp_data_addr <= 19'd0;
            resp_flag_addr <= 16'd0;
        end else if (job_start) begin
            resp_kind <= 2'd0;
            resp_col <= 8'd0;
            resp_data_addr <= fill_start_low;
            resp_flag_addr <= flag_start_low;
        end else if (rfifo_pop) begin
            if (resp_kind == 2'd2) begin
                resp_kind <= 2'd0;
                resp_col <= resp_col + 8'd1;
                resp_data_addr <= resp_data_addr + data_step;
                resp_flag_addr <= resp_flag_addr + flag_step;
            end else begin
                resp_kind <= resp_kind + 2'd1;
            end
        end
    end

    // B channel. A response counts down at once, to keep DONE close to the
    // last response, and its error goes through a register first.
    assign b_valid = m_axi_bvalid & m_axi_bready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_error <= 1'b0;
            b_error_addr <= 32'd0;
        end else begin
            b_error <= b_valid & (m_axi_bresp != 2'b00);
            if (b_valid)
                b_error_addr <= resp_wr_address;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            m_axi_bready <= 1'b0;
        else
            m_axi_bready <= 1'b1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            resp_wr_addr <= 19'd0;
        else if (job_start)
            resp_wr_addr <= wb_start_low;
        else if (b_valid)
            resp_wr_addr <= resp_wr_addr + data_step;
    end

    // Error pulses: a write error of the write-back stripe goes out before a
    // read error of the fill stripe, and either waits a cycle when both come.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_err_pending <= 1'b0;
            wr_err_pending <= 1'b0;
        end else begin
            if (wr_err_event)
                wr_err_pending <= 1'b1;
            else if (wr_err_pending)
                wr_err_pending <= 1'b0;

            if (rd_err_event)
                rd_err_pending <= 1'b1;
            else if (rd_err_pending & ~wr_err_pending)
                rd_err_pending <= 1'b0;
        end
    end

    // First error of a frame. A frame always opens with the fill-only job
    // of stripe 0, which rearms the capture.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            err_seen <= 1'b0;
            err_first <= 1'b0;
            err_addr <= 32'd0;
        end else if (job_start & ~job_wb & job_fill & (job_fill_stripe == 6'd0)) begin
            err_seen <= 1'b0;
            err_first <= 1'b0;
            err_addr <= 32'd0;
        end else begin
            err_first <= 1'b0;
            if (~err_seen & (rd_err_event | wr_err_event)) begin
                err_seen <= 1'b1;
                err_first <= 1'b1;
                if (rd_err_event)
                    err_addr <= head_flag ? resp_flag_address : resp_data_address;
                else
                    err_addr <= b_error_addr;
            end
        end
    end

endmodule
