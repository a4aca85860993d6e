// Simulation model of the kit's scan clock gate (latch open while CLK is low)
module sky130_fd_sc_hd__sdlclkp_4 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latched;

    always @(CLK or GATE or SCE) begin
        if (!CLK)
            enable_latched = GATE | SCE;
    end

    assign GCLK = CLK & enable_latched;

endmodule
