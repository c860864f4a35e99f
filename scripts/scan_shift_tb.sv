`timescale 1ns / 1ps

// Shifts a random pattern through every scan chain of the netlist and compares what comes out.
module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam real PERIOD = 10.0;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    molokai dut (
        .clk           (clk),
        .ring_clk      (ring_clk),
        .rst_n         (1'b1),
        .ring_rst_n    (1'b1),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .s_axis_tdata  ('0),
        .s_axis_tkeep  ('0),
        .s_axis_tlast  (1'b0),
        .s_axis_tuser  ('0),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (),
        .m_axis_tdata  (),
        .m_axis_tkeep  (),
        .m_axis_tlast  (),
        .m_axis_tuser  (),
        .m_axis_tvalid (),
        .m_axis_tready (1'b1),
        .fail_valid    (1'b0),
        .fail_index    ('0),
        .fail_up       (1'b0),
        .fail_ready    (),
        .ring_in_valid (1'b0),
        .ring_in_first (1'b0),
        .ring_in_data  ('0),
        .ring_out_valid(),
        .ring_out_first(),
        .ring_out_data ()
    );

    // Both clocks shift at the same period and phase.
    always #(PERIOD / 2) clk = ~clk;
    always #(PERIOD / 2) ring_clk = ~ring_clk;

    int length [CHAINS];
    int inversions [CHAINS];
    bit pattern [CHAINS][$];
    int compared [CHAINS];
    int wrong [CHAINS];
    int unknown [CHAINS];
    int first_known [CHAINS];

    initial begin
        int chains;
        int longest;
        int cycles;
        int seed;
        int failures;

        // CHAIN TABLE
        if (!$value$plusargs("scan_chains=%d", chains) || chains != CHAINS)
            $fatal(1, "scan shift: the chain table names %0d chains, expected %0d", chains, CHAINS);
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("scan_length%0d=%%d", chain), length[chain]) || length[chain] < 1)
                $fatal(1, "scan shift: no length for chain %0d", chain);
            if (!$value$plusargs($sformatf("scan_inversions%0d=%%d", chain), inversions[chain]))
                $fatal(1, "scan shift: no inversion count for chain %0d", chain);
            longest = length[chain] > longest ? length[chain] : longest;
            first_known[chain] = -1;
        end

        // LOAD AND UNLOAD
        // The bit applied before rising edge n leaves the chain's last flop after edge n + length - 1,
        // so it is sampled before edge n + length, when bit n + length goes in.
        cycles = 2 * longest + 8;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                logic seen;
                seen = scan_out[chain];
                if (first_known[chain] < 0 && !$isunknown(seen))
                    first_known[chain] = cycle;
                // Every flop gives QN, so the netlist's inversion count sets the expected polarity.
                if (cycle >= length[chain]) begin
                    bit sent;
                    sent = pattern[chain][cycle - length[chain]] ^ inversions[chain][0];
                    compared[chain]++;
                    if ($isunknown(seen))
                        unknown[chain]++;
                    else if (seen !== sent)
                        wrong[chain]++;
                end
                pattern[chain].push_back($urandom_range(0, 1));
                scan_in[chain] = pattern[chain][cycle];
            end
        end

        // RESULTS
        failures = 0;
        $display("chain flops inversions compared wrong unknown first_known_cycle");
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("%0d %0d %0d %0d %0d %0d %0d", chain, length[chain], inversions[chain], compared[chain],
                     wrong[chain], unknown[chain], first_known[chain]);
            if (compared[chain] < length[chain] || wrong[chain] > 0 || unknown[chain] > 0) begin
                failures++;
                if (wrong[chain] == compared[chain])
                    $display("scan shift: chain %0d gives the complement of what its %0d inversions give",
                             chain, inversions[chain]);
            end
            else if (inversions[chain] % 2 == 1) begin
                failures++;
                $display("scan shift: chain %0d inverts, so scan_out does not follow scan_in", chain);
            end
        end
        if (failures > 0)
            $error("SCAN SHIFT FAIL: %0d of %0d chains fail", failures, CHAINS);
        else
            $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
        $finish;
    end

endmodule
