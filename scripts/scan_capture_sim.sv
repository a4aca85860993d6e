// Scan load, capture and unload of a stitched netlist through four clock gates
`timescale 1ns/1ps

module scan_capture_tb;
    import scan_capture_plan::*;

    // Round 1 opens the inferred gate, closes the RTL gate and writes through the memory
    // and flag gates. Round 2 closes the inferred, memory and flag gates and opens the RTL
    // gate. Round 3 reads both written addresses back over two capture edges. With the flag
    // gate, rounds 4 and 5 read two more words out of the flag macro in the same way.
    localparam int HALF = 25;

    logic       core_clk = 1'b0;
    logic       apb_clk = 1'b0;
    logic       scan_en = 1'b1;
    logic [7:0] scan_in = '0;
    wire  [7:0] scan_out;

    wire [31:0] m_axi_araddr, m_axi_awaddr, apb_prdata;
    wire [63:0] m_axi_wdata;
    wire [7:0]  m_axi_arlen, m_axi_awlen, m_axi_wstrb;
    wire [2:0]  m_axi_arsize, m_axi_awsize;
    wire [1:0]  m_axi_arburst, m_axi_awburst;
    wire        m_axi_arvalid, m_axi_rready, m_axi_awvalid, m_axi_wlast, m_axi_wvalid, m_axi_bready;
    wire        apb_pready, apb_pslverr, irq_done;

    // Resets stay released: in test mode they reach the flops directly.
    gansu_fec dut (
        .core_clk (core_clk), .core_rst_n (1'b1), .apb_clk (apb_clk), .apb_rst_n (1'b1),
        .m_axi_araddr (m_axi_araddr), .m_axi_arlen (m_axi_arlen), .m_axi_arsize (m_axi_arsize),
        .m_axi_arburst (m_axi_arburst), .m_axi_arvalid (m_axi_arvalid), .m_axi_arready (1'b0),
        .m_axi_rdata (64'h0), .m_axi_rresp (2'b00), .m_axi_rlast (1'b0), .m_axi_rvalid (1'b0),
        .m_axi_rready (m_axi_rready), .m_axi_awaddr (m_axi_awaddr), .m_axi_awlen (m_axi_awlen),
        .m_axi_awsize (m_axi_awsize), .m_axi_awburst (m_axi_awburst), .m_axi_awvalid (m_axi_awvalid),
        .m_axi_awready (1'b0), .m_axi_wdata (m_axi_wdata), .m_axi_wstrb (m_axi_wstrb),
        .m_axi_wlast (m_axi_wlast), .m_axi_wvalid (m_axi_wvalid), .m_axi_wready (1'b0),
        .m_axi_bresp (2'b00), .m_axi_bvalid (1'b0), .m_axi_bready (m_axi_bready),
        .apb_psel (1'b0), .apb_penable (1'b0), .apb_pwrite (1'b0), .apb_paddr (12'h0),
        .apb_pwdata (32'h0), .apb_prdata (apb_prdata), .apb_pready (apb_pready),
        .apb_pslverr (apb_pslverr), .irq_done (irq_done),
        .scan_en (scan_en), .scan_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out)
    );

    scan_capture_probes probes ();

    // Both clocks at 20 MHz, in phase: each chain lies in one domain.
    always #HALF core_clk = !core_clk;
    always #HALF apb_clk = !apb_clk;

    int   seed = 1;
    int   errors = 0;
    int   unloaded = 0;
    bit   pattern [ROUNDS][8][];
    int   register_at [8][int];
    logic captured [REGISTERS];
    bit   compared [REGISTERS];
    logic before_d [REGISTERS];
    logic before_q [REGISTERS];
    logic [3:0] before_enable;
    bit   sampling = 1'b0;
    int   gate_edges [4] = '{default: 0};
    int   macro_edges = 0;
    int   flag_edges = 0;
    logic before_flag_select_n;
    logic before_flag_write_n;
    logic [9:0] before_flag_address;
    logic [7:0] before_flag_data;
    logic [7:0] flag_before [1024];
    logic [7:0] flag_read_words [3] = '{default: 'x};
    bit   flag_overwritten = 1'b0;
    int   changed [2][2];
    int   held [2][2];
    logic [31:0] read_word = 'x;
    int   guard_bits [ROUNDS] = '{default: 0};

    function automatic void fail(input string message);
        errors++;
        if (errors <= 20) $error("scan capture: %s", message);
    endfunction

    function automatic string state(input bit open);
        return open ? "open" : "closed";
    endfunction

    function automatic int pulses(input int round);
        return round < 2 ? 1 : 2;
    endfunction

    // Rising edges of the gated clocks, counted over each load and each capture cycle
    always @(posedge probes.gate_clock[0]) gate_edges[0]++;
    always @(posedge probes.gate_clock[1]) gate_edges[1]++;
    always @(posedge probes.gate_clock[2]) gate_edges[2]++;
    always @(posedge probes.gate_clock[3]) gate_edges[3]++;
    always @(posedge probes.macro_clock) macro_edges++;
    always @(posedge probes.flag_clock) flag_edges++;

    // Just before a capture edge: each register's D and Q, each gate's enable and the flag
    // macro's port
    always @(negedge core_clk) begin
        #(HALF - 1);
        if (sampling) begin
            for (int i = 0; i < REGISTERS; i++) begin
                before_d[i] = probes.register_d[i];
                before_q[i] = probes.register_q[i];
            end
            before_enable = probes.gate_enable;
            before_flag_select_n = probes.flag_select_n;
            before_flag_write_n = probes.flag_write_n;
            before_flag_address = probes.flag_address;
            before_flag_data = probes.flag_data;
        end
    end

    function automatic bit loaded_bit(input int round, input int chain, input int position, input bit parity);
        return pattern[round][chain][SHIFTS - 1 - position] ^ parity;
    endfunction

    // Keep the memory word through the loads of rounds 2 and 3
    // The memory gate passes every shift edge, so the macro latches whatever the chains put
    // through the bank's port registers. Once one of the guard registers (select, write
    // enable and address) holds a shifted-in bit at an edge, one of them must show a value
    // that blocks a write at MEMORY_ADDRESS: a bit of the fill already does, or a free one
    // is set. Edges before that show only the captured state, which the plan blocks. Each
    // bit relied on is kept, so that a later setting cannot undo an earlier edge.
    function automatic void guard_memory_word(input int round);
        bit kept [8][];
        int chain;
        int t;
        int controlled;
        bit blocked;

        for (int n = 0; n < 8; n++) kept[n] = new[SHIFTS];
        for (int k = 0; k < SETS; k++)
            if (SET_VALUE[k][round] >= 0) kept[SET_CHAIN[k]][SHIFTS - 1 - SET_POSITION[k]] = 1'b1;

        for (int shifts = 0; shifts < SHIFTS; shifts++) begin
            controlled = 0;
            blocked = 1'b0;
            for (int g = 0; g < GUARDS && !blocked; g++) begin
                if (GUARD_POSITION[g] >= shifts) continue;
                controlled++;
                chain = GUARD_CHAIN[g];
                t = shifts - 1 - GUARD_POSITION[g];
                if ((pattern[round][chain][t] ^ GUARD_PARITY[g]) == GUARD_BLOCK[g]) begin
                    kept[chain][t] = 1'b1;
                    blocked = 1'b1;
                end
            end
            for (int g = 0; g < GUARDS && !blocked; g++) begin
                chain = GUARD_CHAIN[g];
                t = shifts - 1 - GUARD_POSITION[g];
                if (GUARD_POSITION[g] >= shifts || kept[chain][t]) continue;
                pattern[round][chain][t] = GUARD_BLOCK[g] ^ GUARD_PARITY[g];
                kept[chain][t] = 1'b1;
                blocked = 1'b1;
                guard_bits[round]++;
            end
            if (controlled != 0 && !blocked)
                fail($sformatf("round %0d: no free bit of the fill keeps shift edge %0d off address %0d of %s",
                               round + 1, shifts + 1, MEMORY_ADDRESS, GATE_NAME[2]));
        end
    endfunction

    // Every gate passes every shift edge.
    function automatic void check_shift(input int round);
        for (int gate = 0; gate < 4; gate++) begin
            if (GATE_PRESENT[gate] && gate_edges[gate] != SHIFTS)
                fail($sformatf("round %0d: %0d rising edges out of %s in a load of %0d shift edges", round + 1,
                               gate_edges[gate], GATE_NAME[gate], SHIFTS));
        end
        if (GATE_PRESENT[2] && macro_edges != SHIFTS)
            fail($sformatf("round %0d: %0d clock edges at the macro in a load of %0d shift edges", round + 1,
                           macro_edges, SHIFTS));
        if (GATE_PRESENT[3] && flag_edges != SHIFTS)
            fail($sformatf("round %0d: %0d clock edges at the flag macro in a load of %0d shift edges", round + 1,
                           flag_edges, SHIFTS));
    endfunction

    // Loaded values after the last shift edge
    function automatic void check_load(input int round);
        logic expected;

        for (int i = 0; i < REGISTERS; i++) begin
            expected = loaded_bit(round, REGISTER_CHAIN[i], REGISTER_POSITION[i], REGISTER_PARITY[i]);
            if (probes.register_q[i] !== expected)
                fail($sformatf("round %0d: %s loaded %b, %b shifted in", round + 1, REGISTER_NAME[i],
                               probes.register_q[i], expected));
            captured[i] = 1'bx;
            compared[i] = 1'b0;
        end
    endfunction

    // Inferred (0) and RTL (1) gates: open, each register takes D; closed, it keeps Q.
    function automatic void check_gate(input int gate, input int round, input bit open);
        logic expected;
        int   moved = 0;

        if (before_enable[gate] !== open)
            fail($sformatf("round %0d: enable of %s is %b where the load set %b", round + 1,
                           GATE_NAME[gate], before_enable[gate], open));
        if (gate_edges[gate] != int'(open))
            fail($sformatf("round %0d: %0d rising edges out of %s, which the load left %s", round + 1,
                           gate_edges[gate], GATE_NAME[gate], state(open)));
        for (int i = 0; i < REGISTERS; i++) begin
            if (REGISTER_GATE[i] != gate) continue;
            expected = open ? before_d[i] : before_q[i];
            if (before_d[i] !== before_q[i] && !$isunknown({before_d[i], before_q[i]})) moved++;
            if (probes.register_q[i] !== expected)
                fail($sformatf("round %0d: %s captured %b with its gate %s (D %b, Q %b before the edge)", round + 1,
                               REGISTER_NAME[i], probes.register_q[i], state(open), before_d[i], before_q[i]));
            captured[i] = expected;
            compared[i] = 1'b1;
        end
        if (moved == 0)
            fail($sformatf("round %0d: no register of %s has D apart from Q, so its gate %s shows nothing",
                           round + 1, GATE_NAME[gate], state(open)));
        if (open) changed[gate][round] = moved;
        else held[gate][round] = moved;
    endfunction

    // Memory gate: round 1 writes, round 2 leaves the gate closed, and round 3 reads the
    // written address, whose word reaches the read data register at the second edge. The
    // word must still be the one written in round 1, since the loads in between are kept
    // off its address.
    function automatic void check_memory(input int round, input int pulse, input logic [31:0] word_before,
                                         input logic [31:0] idle_before);
        logic [31:0] word;
        int          i;

        if (round == 0) begin
            if (macro_edges != 1)
                fail($sformatf("round 1: %0d clock edges at the macro for a write through %s", macro_edges,
                               GATE_NAME[2]));
            if (word_before === MEMORY_WORD)
                fail("round 1: the macro held the word before it was written");
            word = probes.macro_word(MEMORY_ADDRESS);
            if (word !== MEMORY_WORD)
                fail($sformatf("round 1: the macro holds %h at %0d after a captured write of %h", word,
                               MEMORY_ADDRESS, MEMORY_WORD));
        end else if (round == 1) begin
            if (macro_edges != 0)
                fail($sformatf("round 2: %0d clock edges at the macro with %s closed", macro_edges, GATE_NAME[2]));
            if (probes.macro_word(MEMORY_IDLE_ADDRESS) !== idle_before)
                fail("round 2: the macro changed with its gate closed");
        end else if (round == 2 && pulse == 0) begin
            if (macro_edges != 1)
                fail($sformatf("round 3: %0d clock edges at the macro for a read through %s", macro_edges,
                               GATE_NAME[2]));
            if (word_before !== MEMORY_WORD)
                fail($sformatf("round 3: the macro holds %h at %0d before the read, %h was written in round 1",
                               word_before, MEMORY_ADDRESS, MEMORY_WORD));
        end else if (round == 2) begin
            for (int bit_index = 0; bit_index < 32; bit_index++) begin
                i = READ_DATA[bit_index];
                word[bit_index] = probes.register_q[i];
                captured[i] = MEMORY_WORD[bit_index];
                compared[i] = 1'b1;
            end
            read_word = word;
            if (word !== MEMORY_WORD)
                fail($sformatf("round 3: the read data register holds %h after a read of %h at %0d", word,
                               MEMORY_WORD, MEMORY_ADDRESS));
        end
    endfunction

    // Flag gate: round 1 writes, round 2 leaves the gate closed, and rounds 3 to 5 read the
    // written address into the flag read data register at the second edge, one word each.
    function automatic void check_flag(input int round, input int pulse);
        logic [7:0] word;
        int         changed_words = 0;
        int         i;

        if (pulse == 0) begin
            if (before_enable[3] !== (round != 1))
                fail($sformatf("round %0d: enable of %s is %b where the load set %b", round + 1, GATE_NAME[3],
                               before_enable[3], round != 1));
            if (flag_edges != int'(round != 1))
                fail($sformatf("round %0d: %0d clock edges at the flag macro with %s %s", round + 1, flag_edges,
                               GATE_NAME[3], state(round != 1)));
        end
        if (round == 0) begin
            if (before_flag_select_n !== 1'b0 || before_flag_write_n !== 1'b0 ||
                before_flag_address !== FLAG_ADDRESS[9:0] || before_flag_data !== FLAG_WORDS[0])
                fail($sformatf({"round 1: the flag macro saw csb0 %b, web0 %b, address %0d, data %h, ",
                                "the load set a write of %h at %0d"}, before_flag_select_n, before_flag_write_n,
                               before_flag_address, before_flag_data, FLAG_WORDS[0], FLAG_ADDRESS));
            word = probes.flag_word(FLAG_ADDRESS);
            if (word !== FLAG_WORDS[0])
                fail($sformatf("round 1: the flag macro holds %h at %0d after a captured write of %h", word,
                               FLAG_ADDRESS, FLAG_WORDS[0]));
        end else if (round >= 2 && pulse == 0) begin
            if (before_flag_select_n !== 1'b0 || before_flag_write_n !== 1'b1 ||
                before_flag_address !== FLAG_ADDRESS[9:0])
                fail($sformatf("round %0d: the flag macro saw csb0 %b, web0 %b, address %0d, the load set a read at %0d",
                               round + 1, before_flag_select_n, before_flag_write_n, before_flag_address,
                               FLAG_ADDRESS));
        end else if (round >= 2) begin
            for (int bit_index = 0; bit_index < 8; bit_index++) begin
                i = FLAG_READ_DATA[bit_index];
                word[bit_index] = probes.register_q[i];
                captured[i] = FLAG_WORDS[round - 2][bit_index];
                compared[i] = 1'b1;
            end
            flag_read_words[round - 2] = word;
            if (word !== FLAG_WORDS[round - 2])
                fail($sformatf("round %0d: the flag read data register holds %h after a read of %h at %0d", round + 1,
                               word, FLAG_WORDS[round - 2], FLAG_ADDRESS));
        end

        // Only a write may change the flag macro, and only at its own address.
        if (round < 2 && pulse == 0) begin
            for (int address = 0; address < 1024; address++) begin
                if (round == 0 && address == FLAG_ADDRESS) continue;
                if (probes.flag_word(address) !== flag_before[address]) changed_words++;
            end
            if (changed_words != 0)
                fail($sformatf("round %0d: %0d words of the flag macro changed %s", round + 1, changed_words,
                               round == 0 ? $sformatf("beside the write at %0d", FLAG_ADDRESS) :
                               $sformatf("with %s closed", GATE_NAME[3])));
        end
    endfunction

    // One capture cycle, with scan_en low from one falling edge to the next
    task automatic capture(input int round, input int pulse);
        logic [31:0] word_before;
        logic [31:0] idle_before;

        word_before = probes.macro_word(MEMORY_ADDRESS);
        idle_before = probes.macro_word(MEMORY_IDLE_ADDRESS);
        if (GATE_PRESENT[3]) begin
            // Every shift edge also writes the flag macro wherever the chains point its port,
            // and a load can leave unknown bits there. The bench therefore clears the word
            // before the write, so that only the capture edge can set it, and puts the written
            // word back before the read. Rounds 4 and 5 read the other two words, which the
            // bench puts at the address before each read.
            if (round == 0 && pulse == 0) probes.flag_put(FLAG_ADDRESS, 'x);
            if (round == 2 && pulse == 0 && probes.flag_word(FLAG_ADDRESS) !== FLAG_WORDS[0]) begin
                flag_overwritten = 1'b1;
                probes.flag_put(FLAG_ADDRESS, FLAG_WORDS[0]);
            end
            if (round > 2 && pulse == 0) probes.flag_put(FLAG_ADDRESS, FLAG_WORDS[round - 2]);
            for (int address = 0; address < 1024; address++) flag_before[address] = probes.flag_word(address);
        end
        gate_edges = '{default: 0};
        macro_edges = 0;
        flag_edges = 0;
        scan_en = 1'b0;
        scan_in = '0;
        sampling = 1'b1;
        @(negedge core_clk);
        #1;
        sampling = 1'b0;

        if (round < 2 && pulse == 0) begin
            if (GATE_PRESENT[0]) check_gate(0, round, round == 0);
            if (GATE_PRESENT[1]) check_gate(1, round, round == 1);
        end
        if (GATE_PRESENT[2]) check_memory(round, pulse, word_before, idle_before);
        if (GATE_PRESENT[3]) check_flag(round, pulse);
    endtask

    // Unload: before shift edge t, chain n shows the register at position LENGTH - 1 - t.
    function automatic void check_unload(input int round, input int t);
        int   position;
        int   i;
        logic expected;

        for (int n = 0; n < 8; n++) begin
            position = LENGTH[n] - 1 - t;
            if (position < 0 || !register_at[n].exists(position)) continue;
            i = register_at[n][position];
            if (!compared[i]) continue;
            expected = captured[i] ^ END_PARITY[n] ^ REGISTER_PARITY[i];
            unloaded++;
            if (scan_out[n] !== expected)
                fail($sformatf("round %0d: %s unloaded as %b on chain %0d, %b captured", round + 1,
                               REGISTER_NAME[i], scan_out[n], n, captured[i]));
        end
    endfunction

    initial begin
        string overwritten;

        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $display("scan capture: seed %0d", seed);
        for (int i = 0; i < REGISTERS; i++) register_at[REGISTER_CHAIN[i]][REGISTER_POSITION[i]] = i;
        for (int round = 0; round < ROUNDS; round++) begin
            for (int n = 0; n < 8; n++) begin
                pattern[round][n] = new[SHIFTS];
                for (int t = 0; t < SHIFTS; t++) pattern[round][n][t] = $urandom % 2;
            end
            for (int k = 0; k < SETS; k++) begin
                if (SET_VALUE[k][round] >= 0)
                    pattern[round][SET_CHAIN[k]][SHIFTS - 1 - SET_POSITION[k]] =
                        SET_VALUE[k][round][0] ^ SET_PARITY[k];
            end
            if (GATE_PRESENT[2] && (round == 1 || round == 2)) guard_memory_word(round);
        end

        // Drive after falling edges. Each round's load unloads the round before.
        @(negedge core_clk);
        #1;
        for (int round = 0; round <= ROUNDS; round++) begin
            gate_edges = '{default: 0};
            macro_edges = 0;
            flag_edges = 0;
            for (int t = 0; t < SHIFTS; t++) begin
                if (round > 0) check_unload(round - 1, t);
                scan_en = 1'b1;
                for (int n = 0; n < 8; n++) scan_in[n] = round < ROUNDS ? pattern[round][n][t] : 1'b0;
                @(negedge core_clk);
                #1;
            end
            if (round == ROUNDS) break;
            check_shift(round);
            check_load(round);
            for (int pulse = 0; pulse < pulses(round); pulse++) capture(round, pulse);
        end

        if (GATE_PRESENT[0])
            $display("scan capture: inferred gate %s open in round 1 (%0d registers changed), closed in round 2 (%0d held)",
                     GATE_NAME[0], changed[0][0], held[0][1]);
        if (GATE_PRESENT[1])
            $display("scan capture: RTL gate %s closed in round 1 (%0d registers held), open in round 2 (%0d changed)",
                     GATE_NAME[1], held[1][0], changed[1][1]);
        if (GATE_PRESENT[2])
            $display("%s", $sformatf({"scan capture: memory gate %s wrote %h at %0d in round 1, closed in round 2, ",
                                      "read %h in round 3 (%0d and %0d fill bits set to keep the loads of rounds 2 ",
                                      "and 3 off the address)"}, GATE_NAME[2], MEMORY_WORD, MEMORY_ADDRESS,
                                     read_word, guard_bits[1], guard_bits[2]));
        if (GATE_PRESENT[3]) begin
            overwritten = flag_overwritten ? " (put back after the load of round 3 had written over it)" : "";
            $display("%s", $sformatf({"scan capture: flag gate %s wrote %h at %0d in round 1, closed in round 2, ",
                                      "read %h in round 3%s, %h and %h in rounds 4 and 5 (put there before each ",
                                      "read)"}, GATE_NAME[3], FLAG_WORDS[0], FLAG_ADDRESS, flag_read_words[0],
                                     overwritten, flag_read_words[1], flag_read_words[2]));
        end
        $display("scan capture: %0d registers loaded in each of %0d rounds, %0d captured bits unloaded", REGISTERS,
                 ROUNDS, unloaded);
        if (errors != 0)
            $fatal(1, "scan capture: FAIL, %0d errors", errors);
        $display("scan capture: PASS");
        $finish;
    end

endmodule
