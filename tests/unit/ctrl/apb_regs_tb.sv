// Unit bench of the APB register block
`timescale 1ns/1ps
module apb_regs_tb;

    reg         apb_clk = 1'b0;
    reg         apb_rst_n = 1'b0;
    reg         core_rst_n = 1'b0;
    reg         psel = 1'b0;
    reg         penable = 1'b0;
    reg         pwrite = 1'b0;
    reg  [11:0] paddr = 12'd0;
    reg  [31:0] pwdata = 32'd0;
    wire [31:0] prdata;
    wire        pready;
    wire        pslverr;
    wire        irq_done;

    wire        start_toggle;
    wire [31:0] desc_frame_base;
    wire [31:0] desc_bitmap_base;
    wire [1:0]  desc_rows_code;
    wire [7:0]  desc_pad;
    wire [5:0]  desc_punc;

    reg         done_toggle = 1'b0;
    reg  [10:0] done_corrected = 11'd0;
    reg  [10:0] done_failed = 11'd0;
    reg         done_axi_err = 1'b0;
    reg  [31:0] done_err_addr = 32'd0;

    wire        rst_sync_n;
    wire        core_ready;

    integer     errors = 0;
    integer     checks = 0;
    reg  [31:0] data;
    reg         err;

    always #20 apb_clk = ~apb_clk;

    fec_reset_sync u_apb_rst (
        .clk       (apb_clk),
        .rst_in_n  (apb_rst_n),
        .scan_mode (1'b0),
        .rst_out_n (rst_sync_n)
    );

    fec_reset_sync u_core_rst (
        .clk       (apb_clk),
        .rst_in_n  (core_rst_n),
        .scan_mode (1'b0),
        .rst_out_n (core_ready)
    );

    fec_apb_regs dut (
        .apb_clk          (apb_clk),
        .rst_n            (rst_sync_n),
        .core_ready       (core_ready),
        .apb_psel         (psel),
        .apb_penable      (penable),
        .apb_pwrite       (pwrite),
        .apb_paddr        (paddr),
        .apb_pwdata       (pwdata),
        .apb_prdata       (prdata),
        .apb_pready       (pready),
        .apb_pslverr      (pslverr),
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

    task check(input [255:0] what, input [31:0] got, input [31:0] want);
        begin
            checks = checks + 1;
            if (got !== want) begin
                errors = errors + 1;
                $display("FAIL %0s: got %h, expected %h", what, got, want);
            end
        end
    endtask

    task tick(input integer cycles);
        integer i;
        begin
            for (i = 0; i < cycles; i = i + 1)
                @(posedge apb_clk);
            #1;
        end
    endtask

    // one APB transfer; waits in the access phase until pready
    task transfer(input write, input [11:0] address, input [31:0] wdata, output [31:0] rdata, output slverr);
        begin
            psel = 1'b1;
            penable = 1'b0;
            pwrite = write;
            paddr = address;
            pwdata = wdata;
            #1;
            checks = checks + 1;
            if (prdata !== 32'd0 || pslverr !== 1'b0) begin
                errors = errors + 1;
                $display("FAIL prdata or pslverr active in the setup phase");
            end
            tick(1);
            penable = 1'b1;
            #18;
            while (pready !== 1'b1) begin
                @(posedge apb_clk);
                #18;
            end
            rdata = prdata;
            slverr = pslverr;
            @(posedge apb_clk);
            #1;
            psel = 1'b0;
            penable = 1'b0;
            pwrite = 1'b0;
            #1;
            checks = checks + 1;
            if (prdata !== 32'd0 || pslverr !== 1'b0) begin
                errors = errors + 1;
                $display("FAIL prdata or pslverr active outside the access phase");
            end
        end
    endtask

    task write_reg(input [11:0] address, input [31:0] wdata, input expect_err);
        begin
            transfer(1'b1, address, wdata, data, err);
            check("write pslverr", {31'd0, err}, {31'd0, expect_err});
            check("write prdata", data, 32'd0);
        end
    endtask

    task read_reg(input [11:0] address, input [31:0] want, input expect_err);
        begin
            transfer(1'b0, address, 32'd0, data, err);
            check("read pslverr", {31'd0, err}, {31'd0, expect_err});
            check("read data", data, want);
        end
    endtask

    task send_done(input [10:0] corrected, input [10:0] failed, input axi_err, input [31:0] address);
        begin
            done_corrected = corrected;
            done_failed = failed;
            done_axi_err = axi_err;
            done_err_addr = address;
            done_toggle = ~done_toggle;
            tick(4);
        end
    endtask

    reg toggle_before;
    integer cycle;

    initial begin
        // apb reset, pready low throughout and two cycles after
        tick(2);
        check("pready in reset", {31'd0, pready}, 32'd0);
        check("irq in reset", {31'd0, irq_done}, 32'd0);
        core_rst_n = 1'b1;
        tick(3);
        @(negedge apb_clk);
        apb_rst_n = 1'b1;
        // the first two rising edges after the release still sample pready low
        for (cycle = 0; cycle < 2; cycle = cycle + 1) begin
            check("pready after release", {31'd0, pready}, 32'd0);
            @(negedge apb_clk);
        end
        check("pready two cycles after release", {31'd0, pready}, 32'd1);
        tick(1);

        // reset values
        read_reg(12'h000, 32'h0, 1'b0);
        read_reg(12'h004, 32'h10, 1'b0);
        read_reg(12'h008, 32'h0, 1'b0);
        read_reg(12'h00c, 32'h0, 1'b0);
        read_reg(12'h010, 32'h0, 1'b0);
        read_reg(12'h014, 32'h0, 1'b0);
        read_reg(12'h018, 32'h0, 1'b0);
        read_reg(12'h01c, 32'h0, 1'b0);

        // read-write fields
        write_reg(12'h008, 32'hffff_ffff, 1'b0);
        read_reg(12'h008, 32'hffff_fff0, 1'b0);
        write_reg(12'h00c, 32'hffff_ffff, 1'b0);
        read_reg(12'h00c, 32'hffff_fff8, 1'b0);
        write_reg(12'h010, 32'hffff_ffff, 1'b0);
        read_reg(12'h010, 32'h003f_be03, 1'b0);
        write_reg(12'h010, 32'h0015_2a01, 1'b0);
        read_reg(12'h010, 32'h0015_2a01, 1'b0);
        write_reg(12'h010, 32'h0000_be02, 1'b0);
        read_reg(12'h010, 32'h0000_be02, 1'b0);
        write_reg(12'h010, 32'h0000_bf02, 1'b0);
        read_reg(12'h010, 32'h0000_be02, 1'b0);
        write_reg(12'h000, 32'h0000_0002, 1'b0);
        read_reg(12'h000, 32'h0000_0002, 1'b0);
        write_reg(12'h008, 32'h1000_0000, 1'b0);
        write_reg(12'h00f, 32'h2000_0008, 1'b0);
        read_reg(12'h00e, 32'h2000_0008, 1'b0);

        // read-only registers ignore writes
        write_reg(12'h014, 32'h7ff, 1'b0);
        write_reg(12'h018, 32'h7ff, 1'b0);
        write_reg(12'h01c, 32'hffff_ffff, 1'b0);
        write_reg(12'h004, 32'h0000_0011, 1'b0);
        read_reg(12'h014, 32'h0, 1'b0);
        read_reg(12'h018, 32'h0, 1'b0);
        read_reg(12'h01c, 32'h0, 1'b0);
        read_reg(12'h004, 32'h10, 1'b0);

        // unmapped addresses
        write_reg(12'h020, 32'hffff_ffff, 1'b1);
        write_reg(12'h808, 32'hffff_ffff, 1'b1);
        read_reg(12'h020, 32'h0, 1'b1);
        read_reg(12'hffc, 32'h0, 1'b1);
        read_reg(12'h108, 32'h0, 1'b1);
        read_reg(12'h008, 32'h1000_0000, 1'b0);

        // accepted START
        toggle_before = start_toggle;
        write_reg(12'h000, 32'h0000_0003, 1'b0);
        check("start toggle", {31'd0, start_toggle}, {31'd0, ~toggle_before});
        check("held frame base", desc_frame_base, 32'h1000_0000);
        check("held bitmap base", desc_bitmap_base, 32'h2000_0008);
        check("held rows code", {30'd0, desc_rows_code}, 32'd2);
        check("held pad", {24'd0, desc_pad}, 32'd190);
        check("held punc", {26'd0, desc_punc}, 32'd0);
        read_reg(12'h000, 32'h0000_0002, 1'b0);
        read_reg(12'h004, 32'h11, 1'b0);

        // descriptor written while busy stays out of the held copy
        write_reg(12'h008, 32'h3000_0000, 1'b0);
        write_reg(12'h010, 32'h0001_0500, 1'b0);
        check("held frame base while busy", desc_frame_base, 32'h1000_0000);
        check("held geometry while busy", {24'd0, desc_pad}, 32'd190);

        // START while busy: refused whole, IRQ_EN kept
        toggle_before = start_toggle;
        write_reg(12'h000, 32'h0000_0001, 1'b1);
        check("no toggle while busy", {31'd0, start_toggle}, {31'd0, toggle_before});
        read_reg(12'h000, 32'h0000_0002, 1'b0);
        write_reg(12'h000, 32'h0000_0002, 1'b0);

        // done with an error address; irq_done rises at the second apb_clk
        // edge after the toggle
        done_corrected = 11'd21;
        done_failed = 11'd3;
        done_axi_err = 1'b1;
        done_err_addr = 32'h1000_0a30;
        done_toggle = ~done_toggle;
        tick(1);
        check("irq before the second edge", {31'd0, irq_done}, 32'd0);
        tick(1);
        check("irq at the second edge", {31'd0, irq_done}, 32'd1);
        read_reg(12'h004, 32'h16, 1'b0);
        read_reg(12'h014, 32'd21, 1'b0);
        tick(2);
        read_reg(12'h004, 32'h16, 1'b0);
        read_reg(12'h014, 32'd21, 1'b0);
        read_reg(12'h018, 32'd3, 1'b0);
        read_reg(12'h01c, 32'h1000_0a30, 1'b0);
        check("irq with DONE and IRQ_EN", {31'd0, irq_done}, 32'd1);
        write_reg(12'h000, 32'h0000_0000, 1'b0);
        check("irq masked", {31'd0, irq_done}, 32'd0);
        write_reg(12'h000, 32'h0000_0002, 1'b0);
        check("irq unmasked", {31'd0, irq_done}, 32'd1);

        // W1C, one bit at a time
        write_reg(12'h004, 32'h0000_0004, 1'b0);
        read_reg(12'h004, 32'h12, 1'b0);
        read_reg(12'h01c, 32'h1000_0a30, 1'b0);
        write_reg(12'h004, 32'h0000_0002, 1'b0);
        read_reg(12'h004, 32'h10, 1'b0);
        check("irq after W1C", {31'd0, irq_done}, 32'd0);

        // a done toggle while idle is ignored
        send_done(11'd9, 11'd9, 1'b1, 32'd4);
        read_reg(12'h004, 32'h10, 1'b0);
        read_reg(12'h014, 32'd21, 1'b0);

        // a second START clears the results and takes the new descriptor
        write_reg(12'h004, 32'h0000_0000, 1'b0);
        write_reg(12'h000, 32'h0000_0001, 1'b0);
        check("held frame base, second frame", desc_frame_base, 32'h3000_0000);
        check("held punc, second frame", {26'd0, desc_punc}, 32'd1);
        read_reg(12'h004, 32'h11, 1'b0);
        read_reg(12'h014, 32'd0, 1'b0);
        read_reg(12'h018, 32'd0, 1'b0);
        read_reg(12'h01c, 32'd0, 1'b0);
        send_done(11'd5, 11'd0, 1'b0, 32'hdead_beef);
        read_reg(12'h004, 32'h12, 1'b0);
        read_reg(12'h014, 32'd5, 1'b0);
        read_reg(12'h01c, 32'h0, 1'b0);
        write_reg(12'h000, 32'h0000_0001, 1'b0);
        read_reg(12'h004, 32'h11, 1'b0);
        read_reg(12'h014, 32'd0, 1'b0);

        // core reset alone: BUSY clears, ABORTED set, registers kept
        core_rst_n = 1'b0;
        tick(2);
        check("start toggle cleared by the core reset", {31'd0, start_toggle}, 32'd0);
        read_reg(12'h004, 32'h08, 1'b0);
        toggle_before = start_toggle;
        write_reg(12'h000, 32'h0000_0001, 1'b1);
        check("no toggle in core reset", {31'd0, start_toggle}, {31'd0, toggle_before});
        read_reg(12'h008, 32'h3000_0000, 1'b0);
        read_reg(12'h000, 32'h0000_0000, 1'b0);

        // a done toggle from a core in reset is not seen
        done_toggle = 1'b0;
        tick(4);
        core_rst_n = 1'b1;
        tick(4);
        read_reg(12'h004, 32'h18, 1'b0);
        write_reg(12'h004, 32'h0000_0008, 1'b0);
        read_reg(12'h004, 32'h10, 1'b0);
        write_reg(12'h000, 32'h0000_0003, 1'b0);
        check("start toggle after core reset", {31'd0, start_toggle}, 32'd1);
        read_reg(12'h004, 32'h11, 1'b0);

        // apb reset alone: everything back to reset values
        apb_rst_n = 1'b0;
        tick(1);
        check("pready in apb reset", {31'd0, pready}, 32'd0);
        check("start toggle in apb reset", {31'd0, start_toggle}, 32'd0);
        check("held descriptor in apb reset", desc_frame_base, 32'd0);
        check("irq in apb reset", {31'd0, irq_done}, 32'd0);
        tick(4);
        apb_rst_n = 1'b1;
        read_reg(12'h004, 32'h10, 1'b0);
        read_reg(12'h008, 32'h0, 1'b0);
        read_reg(12'h000, 32'h0, 1'b0);
        read_reg(12'h010, 32'h0, 1'b0);

        // first transfer right after the reset: held by pready, then reset values
        apb_rst_n = 1'b0;
        tick(4);
        @(negedge apb_clk);
        apb_rst_n = 1'b1;
        read_reg(12'h004, 32'h10, 1'b0);
        apb_rst_n = 1'b0;
        tick(4);
        @(negedge apb_clk);
        apb_rst_n = 1'b1;
        read_reg(12'h030, 32'h0, 1'b1);

        $display("apb_regs: %0d checks, %0d errors", checks, errors);
        if (errors != 0)
            $error("apb_regs unit bench failed");
        else
            $display("1 passed, 0 failed");
        $finish;
    end

endmodule
