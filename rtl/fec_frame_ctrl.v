// Frame control: runs one frame of S = ROWS/16 stripes through the core.
// Three loosely coupled sequencers share the frame state. The job sequencer
// fetches stripes 0 and 1, then starts the write-back of stripe k (with the
// fill of k + 2) 1028 cycles after row 16k + 15 started, and adds up each
// stripe's rows when its job ends. The sweep sequencer feeds 4-row groups to
// the syndrome unit and hands their rows to the lanes. The row sequencer
// starts rows on the fixed schedule of 512/LANES cycles a row.
module fec_frame_ctrl #(
    parameter LANES = 2
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               crossing_rst_n,
    input  wire               abort,

    // start and descriptor from the APB side
    input  wire               start_toggle,
    input  wire [31:0]        desc_frame_base,
    input  wire [31:0]        desc_bitmap_base,
    input  wire [1:0]         desc_rows_code,
    input  wire [7:0]         desc_pad,
    input  wire [5:0]         desc_punc,

    // done to the APB side
    output reg                done_toggle,
    output reg  [10:0]        done_corrected,
    output reg  [10:0]        done_failed,
    output reg                done_axi_err,
    output reg  [31:0]        done_err_addr,

    // frame descriptor
    output reg  [31:0]        cfg_frame_base,
    output reg  [31:0]        cfg_bitmap_base,
    output reg  [1:0]         cfg_rows_code,
    output reg  [7:0]         cfg_pad,
    output reg  [5:0]         cfg_punc,

    // mover
    output reg                job_start,
    output reg                job_wb,
    output reg  [5:0]         job_wb_stripe,
    output reg                job_fill,
    output reg  [5:0]         job_fill_stripe,
    input  wire               job_busy,
    input  wire               stripe_error,
    input  wire [5:0]         stripe_error_stripe,
    input  wire               err_first,
    input  wire [31:0]        err_addr,

    // tile
    output reg                sweep_start,
    output reg                sweep_half,
    output reg  [1:0]         sweep_group,
    input  wire               sweep_busy,
    output reg                fill_begin,
    output reg                fill_begin_half,

    // syndrome unit
    input  wire               group_ready,
    output reg                handoff_start,
    output reg  [1:0]         handoff_row,
    input  wire               handoff_busy,
    input  wire               synd_empty,
    input  wire               synd_valid,

    // lanes
    output wire [LANES-1:0]   synd_load,
    input  wire [LANES-1:0]   synd_free,
    output wire [LANES-1:0]   row_start,
    output reg                row_half,
    output reg  [3:0]         row_index,
    input  wire [LANES-1:0]   done_valid,
    input  wire [LANES-1:0]   done_failed_row,
    input  wire [LANES-1:0]   done_corrected_row
);

    localparam [10:0] JOB_DELAY = 11'd1026;

    // The syndrome unit's status outputs are read only a few cycles after a
    // sweep or hand-off pulse, because they may follow the pulse late.
    localparam [2:0]  GUARD = 3'd3;

    localparam [1:0] JOB_FILL0 = 2'd0;
    localparam [1:0] JOB_STRIPE = 2'd2;
    localparam [1:0] LAST_LANE = LANES - 1;

    localparam [2:0] SWEEP_IDLE = 3'd0;
    localparam [2:0] SWEEP_RUN = 3'd1;
    localparam [2:0] SWEEP_HAND = 3'd2;
    localparam [2:0] SWEEP_WAIT = 3'd3;
    localparam [2:0] SWEEP_DRAIN = 3'd4;

    integer n;

    // start crossing
    wire start_sync;
    reg  start_seen;
    wire start_event = start_sync ^ start_seen;

    fec_sync u_start_sync (
        .clk   (clk),
        .rst_n (crossing_rst_n),
        .d     (start_toggle),
        .q     (start_sync)
    );

    // frame state
    reg        running;
    reg        aborting;
    reg        frame_error;
    reg [10:0] total_corrected;
    reg [10:0] total_failed;
    reg [3:0]  stripe_error_flags;

    wire       launch_frame = start_event & ~running & ~aborting & ~abort;
    wire [5:0] last_stripe = {cfg_rows_code, 4'hf};
    wire [9:0] last_row = {cfg_rows_code, 8'hff};

    // job sequencer
    reg [1:0]  job_phase;
    reg        job_running;
    reg        job_counts;
    reg [5:0]  job_stripe;
    reg [6:0]  fill_started;
    reg [10:0] job_timer;
    reg        job_timer_on;
    reg        job_due;
    reg [4:0]  snap_corrected;
    reg [4:0]  snap_failed;

    // row outcomes by stripe parity
    reg [4:0]  parity_done [0:1];
    reg [4:0]  parity_corrected [0:1];
    reg [4:0]  parity_failed [0:1];
    reg [9:0]  lane_done_row [0:LANES-1];

    // sweep sequencer
    reg [2:0]  sweep_state;
    reg [6:0]  sweep_stripe;
    reg [1:0]  sweep_next_group;
    reg [2:0]  guard;
    reg [1:0]  hand_lane;
    reg [3:0]  loaded;
    reg [3:0]  row_start_lane;
    wire [3:0] synd_free_lane = {{(4 - LANES){1'b0}}, synd_free};

    assign row_start = row_start_lane[LANES-1:0];

    // row sequencer
    reg [10:0] next_row;
    reg [1:0]  start_lane;
    reg [9:0]  start_wait;
    reg        start_ready;

    // Row 16k + 15 waits while the previous stripe's job is still pending,
    // so that one job timer is enough.
    wire last_in_stripe = (next_row[3:0] == 4'hf);
    wire timer_busy = job_timer_on | job_due;
    wire row_go = running & ~abort & (next_row <= {1'b0, last_row}) & start_ready
                & loaded[start_lane] & ~(last_in_stripe & timer_busy);

    // ------------------------------------------------------------------
    // job sequencer

    wire [5:0] fill_stripe_next = job_stripe + 6'd2;
    wire       stripe_has_fill = (job_stripe < last_stripe - 6'd1);
    wire       stripe_read_error = stripe_error_flags[job_stripe[1:0]];
    wire       rows_in = (parity_done[job_stripe[0]] == 5'd16);
    // The idle mover is seen a cycle late when a job is started, which moves
    // no schedule because the previous job ended long before.
    reg        mover_idle;
    wire       mover_free = mover_idle & ~job_running & ~job_start;
    wire       stripe_go = running & ~abort & (job_phase == JOB_STRIPE) & job_due & rows_in & mover_free;
    wire       stripe_mover = ~stripe_read_error | stripe_has_fill;
    wire       fill_go = running & ~abort & (job_phase != JOB_STRIPE) & mover_free;
    wire       job_end = job_running & ~job_busy & ~job_start;

    // a stripe with no job left to run counts at once
    wire       count_now = (job_end & job_counts) | (stripe_go & ~stripe_mover);
    wire       count_error = stripe_error_flags[job_stripe[1:0]] | (stripe_error & (stripe_error_stripe == job_stripe));
    wire [4:0] snap_corrected_now = stripe_go ? parity_corrected[job_stripe[0]] : snap_corrected;
    wire [4:0] snap_failed_now = stripe_go ? parity_failed[job_stripe[0]] : snap_failed;
    wire [4:0] add_corrected = count_error ? 5'd0 : snap_corrected_now;
    wire [4:0] add_failed = count_error ? 5'd16 : snap_failed_now;
    wire       frame_end = count_now & (job_stripe == last_stripe);

    // The totals take a stripe's rows one cycle after its job ends, which
    // keeps the mover's busy logic and the adders in separate cycles.
    reg        count_q;
    reg        frame_end_q;
    reg [4:0]  add_corrected_q;
    reg [4:0]  add_failed_q;
    wire [10:0] total_corrected_next = total_corrected + {6'd0, add_corrected_q};
    wire [10:0] total_failed_next = total_failed + {6'd0, add_failed_q};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_q <= 1'b0;
            frame_end_q <= 1'b0;
            add_corrected_q <= 5'd0;
            add_failed_q <= 5'd0;
        end else begin
            count_q <= count_now & running & ~abort & ~launch_frame;
            frame_end_q <= frame_end & running & ~abort & ~launch_frame;
            add_corrected_q <= add_corrected;
            add_failed_q <= add_failed;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_start <= 1'b0;
            job_wb <= 1'b0;
            job_wb_stripe <= 6'd0;
            job_fill <= 1'b0;
            job_fill_stripe <= 6'd0;
            fill_begin <= 1'b0;
            fill_begin_half <= 1'b0;
            job_phase <= JOB_FILL0;
            job_running <= 1'b0;
            job_counts <= 1'b0;
            job_stripe <= 6'd0;
            fill_started <= 7'd0;
            snap_corrected <= 5'd0;
            snap_failed <= 5'd0;
        end else begin
            job_start <= 1'b0;
            fill_begin <= 1'b0;

            if (launch_frame) begin
                job_phase <= JOB_FILL0;
                job_running <= 1'b0;
                job_stripe <= 6'd0;
                fill_started <= 7'd0;
            end else if (abort) begin
                job_running <= 1'b0;
            end else if (fill_go) begin
                job_start <= 1'b1;
                job_wb <= 1'b0;
                job_fill <= 1'b1;
                job_fill_stripe <= {5'd0, job_phase[0]};
                fill_begin <= 1'b1;
                fill_begin_half <= job_phase[0];
                fill_started <= fill_started + 7'd1;
                job_running <= 1'b1;
                job_counts <= 1'b0;
            end else if (stripe_go) begin
                snap_corrected <= parity_corrected[job_stripe[0]];
                snap_failed <= parity_failed[job_stripe[0]];
                if (stripe_mover) begin
                    job_start <= 1'b1;
                    job_wb <= ~stripe_read_error;
                    job_wb_stripe <= job_stripe;
                    job_fill <= stripe_has_fill;
                    job_fill_stripe <= fill_stripe_next;
                    job_running <= 1'b1;
                    job_counts <= 1'b1;
                end
                if (stripe_has_fill) begin
                    fill_begin <= 1'b1;
                    fill_begin_half <= job_stripe[0];
                    fill_started <= fill_started + 7'd1;
                end
            end else if (job_end) begin
                job_running <= 1'b0;
                if (job_phase != JOB_STRIPE)
                    job_phase <= job_phase + 2'd1;
            end

            if (count_now & ~launch_frame & ~abort)
                job_stripe <= job_stripe + 6'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            mover_idle <= 1'b0;
        else
            mover_idle <= ~job_busy;
    end

    // Job timer: the write-back of a stripe starts 1028 cycles after its
    // last row, counted from the row_start pulse to the job_start pulse.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_timer <= 11'd0;
            job_timer_on <= 1'b0;
            job_due <= 1'b0;
        end else if (launch_frame | abort) begin
            job_timer_on <= 1'b0;
            job_due <= 1'b0;
        end else begin
            if (row_go & last_in_stripe) begin
                job_timer <= JOB_DELAY;
                job_timer_on <= 1'b1;
            end else if (job_timer_on & (job_timer == 11'd0)) begin
                job_timer_on <= 1'b0;
            end else if (job_timer_on) begin
                job_timer <= job_timer - 11'd1;
            end

            if (job_timer_on & (job_timer == 11'd0))
                job_due <= 1'b1;
            else if (stripe_go)
                job_due <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // frame totals, errors and done

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            aborting <= 1'b0;
            frame_error <= 1'b0;
            total_corrected <= 11'd0;
            total_failed <= 11'd0;
            stripe_error_flags <= 4'd0;
            cfg_frame_base <= 32'd0;
            cfg_bitmap_base <= 32'd0;
            cfg_rows_code <= 2'd0;
            cfg_pad <= 8'd0;
            cfg_punc <= 6'd0;
        end else begin
            if (abort) begin
                running <= 1'b0;
                aborting <= 1'b1;
            end else if (aborting & ~job_busy) begin
                aborting <= 1'b0;
            end

            if (launch_frame) begin
                running <= 1'b1;
                frame_error <= 1'b0;
                total_corrected <= 11'd0;
                total_failed <= 11'd0;
                stripe_error_flags <= 4'd0;
                cfg_frame_base <= desc_frame_base;
                cfg_bitmap_base <= desc_bitmap_base;
                cfg_rows_code <= desc_rows_code;
                cfg_pad <= desc_pad;
                cfg_punc <= desc_punc;
            end else if (running & ~abort) begin
                if (stripe_error | err_first)
                    frame_error <= 1'b1;
                if (stripe_error)
                    stripe_error_flags[stripe_error_stripe[1:0]] <= 1'b1;
                if (count_now)
                    stripe_error_flags[job_stripe[1:0]] <= 1'b0;
                if (count_q) begin
                    total_corrected <= total_corrected_next;
                    total_failed <= total_failed_next;
                end
                if (frame_end_q)
                    running <= 1'b0;
            end
        end
    end

    always @(posedge clk or negedge crossing_rst_n) begin
        if (!crossing_rst_n)
            start_seen <= 1'b0;
        else if (launch_frame)
            start_seen <= start_sync;
    end

    // done toggle and its held data, cleared by either reset
    always @(posedge clk or negedge crossing_rst_n) begin
        if (!crossing_rst_n) begin
            done_toggle <= 1'b0;
            done_corrected <= 11'd0;
            done_failed <= 11'd0;
            done_axi_err <= 1'b0;
            done_err_addr <= 32'd0;
        end else if (running & ~abort & frame_end_q) begin
            done_toggle <= ~done_toggle;
            done_corrected <= total_corrected_next;
            done_failed <= total_failed_next;
            done_axi_err <= frame_error;
            done_err_addr <= err_addr;
        end
    end

    // ------------------------------------------------------------------
    // row outcomes

    reg [1:0] done_count_add [0:1];
    reg [1:0] corrected_add [0:1];
    reg [1:0] failed_add [0:1];

    always @(*) begin
        done_count_add[0] = 2'd0;
        done_count_add[1] = 2'd0;
        corrected_add[0] = 2'd0;
        corrected_add[1] = 2'd0;
        failed_add[0] = 2'd0;
        failed_add[1] = 2'd0;
        for (n = 0; n < LANES; n = n + 1) begin
            if (done_valid[n]) begin
                done_count_add[lane_done_row[n][4]] = done_count_add[lane_done_row[n][4]] + 2'd1;
                if (done_corrected_row[n])
                    corrected_add[lane_done_row[n][4]] = corrected_add[lane_done_row[n][4]] + 2'd1;
                if (done_failed_row[n])
                    failed_add[lane_done_row[n][4]] = failed_add[lane_done_row[n][4]] + 2'd1;
            end
        end
    end

    // The parity of stripe k restarts from this cycle's rows when its job
    // takes the stripe's counts.
    wire clear_even = stripe_go & ~job_stripe[0];
    wire clear_odd = stripe_go & job_stripe[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity_done[0] <= 5'd0;
            parity_done[1] <= 5'd0;
            parity_corrected[0] <= 5'd0;
            parity_corrected[1] <= 5'd0;
            parity_failed[0] <= 5'd0;
            parity_failed[1] <= 5'd0;
        end else if (launch_frame) begin
            parity_done[0] <= 5'd0;
            parity_done[1] <= 5'd0;
            parity_corrected[0] <= 5'd0;
            parity_corrected[1] <= 5'd0;
            parity_failed[0] <= 5'd0;
            parity_failed[1] <= 5'd0;
        end else begin
            parity_done[0] <= (clear_even ? 5'd0 : parity_done[0]) + {3'd0, done_count_add[0]};
            parity_done[1] <= (clear_odd ? 5'd0 : parity_done[1]) + {3'd0, done_count_add[1]};
            parity_corrected[0] <= (clear_even ? 5'd0 : parity_corrected[0]) + {3'd0, corrected_add[0]};
            parity_corrected[1] <= (clear_odd ? 5'd0 : parity_corrected[1]) + {3'd0, corrected_add[1]};
            parity_failed[0] <= (clear_even ? 5'd0 : parity_failed[0]) + {3'd0, failed_add[0]};
            parity_failed[1] <= (clear_odd ? 5'd0 : parity_failed[1]) + {3'd0, failed_add[1]};
        end
    end

    // each lane finishes its rows in order: rows n, n + LANES, ...
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (n = 0; n < LANES; n = n + 1)
                lane_done_row[n] <= n[9:0];
        end else if (launch_frame) begin
            for (n = 0; n < LANES; n = n + 1)
                lane_done_row[n] <= n[9:0];
        end else begin
            for (n = 0; n < LANES; n = n + 1) begin
                if (done_valid[n])
                    lane_done_row[n] <= lane_done_row[n] + LANES[9:0];
            end
        end
    end

    // ------------------------------------------------------------------
    // sweep and hand-off

    wire [6:0] sweep_stripe_end = {1'b0, last_stripe} + 7'd1;
    wire       sweep_go = running & ~abort & (sweep_state == SWEEP_IDLE) & (sweep_stripe < fill_started)
                        & (sweep_stripe < sweep_stripe_end) & synd_empty & ~sweep_busy;
    wire       hand_free = synd_free_lane[hand_lane] & ~loaded[hand_lane];
    wire       hand_go = running & ~abort & (sweep_state == SWEEP_HAND) & hand_free & ~handoff_busy;
    wire       hand_done = (sweep_state == SWEEP_WAIT) & (guard == 3'd0) & ~handoff_busy & ~synd_valid;
    reg  [1:0] load_lane;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_load
            assign synd_load[lane] = synd_valid & (load_lane == lane);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_state <= SWEEP_IDLE;
            sweep_stripe <= 7'd0;
            sweep_next_group <= 2'd0;
            sweep_start <= 1'b0;
            sweep_half <= 1'b0;
            sweep_group <= 2'd0;
            handoff_start <= 1'b0;
            handoff_row <= 2'd0;
            guard <= 3'd0;
            hand_lane <= 2'd0;
            load_lane <= 2'd0;
        end else begin
            sweep_start <= 1'b0;
            handoff_start <= 1'b0;
            if (guard != 3'd0)
                guard <= guard - 3'd1;

            if (launch_frame | abort) begin
                sweep_state <= SWEEP_IDLE;
                sweep_stripe <= 7'd0;
                sweep_next_group <= 2'd0;
                hand_lane <= 2'd0;
            end else begin
                case (sweep_state)
                    SWEEP_IDLE: begin
                        if (sweep_go) begin
                            sweep_start <= 1'b1;
                            sweep_half <= sweep_stripe[0];
                            sweep_group <= sweep_next_group;
                            handoff_row <= 2'd0;
                            guard <= GUARD;
                            sweep_state <= SWEEP_RUN;
                        end
                    end
                    SWEEP_RUN: begin
                        if ((guard == 3'd0) & group_ready)
                            sweep_state <= SWEEP_HAND;
                    end
                    SWEEP_HAND: begin
                        if (hand_go) begin
                            handoff_start <= 1'b1;
                            load_lane <= hand_lane;
                            guard <= GUARD;
                            sweep_state <= SWEEP_WAIT;
                        end
                    end
                    SWEEP_WAIT: begin
                        if (hand_done) begin
                            hand_lane <= (hand_lane == LAST_LANE) ? 2'd0 : hand_lane + 2'd1;
                            handoff_row <= handoff_row + 2'd1;
                            if (handoff_row == 2'd3) begin
                                guard <= GUARD;
                                sweep_state <= SWEEP_DRAIN;
                            end else begin
                                sweep_state <= SWEEP_HAND;
                            end
                        end
                    end
                    default: begin
                        if (guard == 3'd0) begin
                            sweep_next_group <= sweep_next_group + 2'd1;
                            if (sweep_next_group == 2'd3)
                                sweep_stripe <= sweep_stripe + 7'd1;
                            sweep_state <= SWEEP_IDLE;
                        end
                    end
                endcase
            end
        end
    end

    // ------------------------------------------------------------------
    // row starts

    wire [9:0] row_gap = (LANES == 1) ? 10'd511
                       : (LANES == 2) ? 10'd255
                       : (start_lane == 2'd0) ? 10'd169
                       : 10'd170;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_start_lane <= 4'd0;
            row_half <= 1'b0;
            row_index <= 4'd0;
            next_row <= 11'd0;
            start_lane <= 2'd0;
            start_wait <= 10'd0;
            start_ready <= 1'b1;
        end else begin
            row_start_lane <= 4'd0;
            if (launch_frame | abort) begin
                next_row <= 11'd0;
                start_lane <= 2'd0;
                start_wait <= 10'd0;
                start_ready <= 1'b1;
            end else if (row_go) begin
                row_start_lane[start_lane] <= 1'b1;
                row_half <= next_row[4];
                row_index <= next_row[3:0];
                next_row <= next_row + 11'd1;
                start_lane <= (start_lane == LAST_LANE) ? 2'd0 : start_lane + 2'd1;
                start_wait <= row_gap;
                start_ready <= 1'b0;
            end else if (start_wait != 10'd0) begin
                start_wait <= start_wait - 10'd1;
                start_ready <= (start_wait == 10'd1);
            end
        end
    end

    // syndromes waiting in each lane's buffer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loaded <= 4'd0;
        end else if (launch_frame | abort) begin
            loaded <= 4'd0;
        end else begin
            for (n = 0; n < LANES; n = n + 1) begin
                if (hand_done & (load_lane == n[1:0]))
                    loaded[n] <= 1'b1;
                else if (row_go & (start_lane == n[1:0]))
                    loaded[n] <= 1'b0;
            end
        end
    end

endmodule
