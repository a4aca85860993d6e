// Probe bound into the mover: how early each write-back column's data is ready for its slot
`timescale 1ns/1ps

module mover_margin_probe (
    input logic clk,
    input logic rst_n,
    input logic job_start,
    input logic launch_wb,
    input logic wfifo_push,
    input logic wfifo_pop
);
    longint cycle = 0;
    longint pushes [$];
    int     least = 1000;
    int     launches = 0;

    // A slot launches with its column's two beats at the head of the FIFO, so the
    // second entry's age is the margin of that launch.
    always @(posedge clk) begin
        cycle++;
        if (!rst_n || job_start) begin
            pushes.delete();
        end else begin
            if (launch_wb) begin
                launches++;
                if (pushes.size() < 2) least = -1;
                else if (int'(cycle - pushes[1]) < least) least = int'(cycle - pushes[1]);
            end
            if (wfifo_pop) void'(pushes.pop_front());
            if (wfifo_push) pushes.push_back(cycle);
        end
    end

    final begin
        if (launches == 0)
            $display("mover margin: no write-back launches");
        else
            $display("mover margin: %0d write-back launches, least %0d cycles from a column's second beat in the FIFO to its launch",
                     launches, least);
    end
endmodule

bind fec_mover mover_margin_probe u_margin_probe (.*);
