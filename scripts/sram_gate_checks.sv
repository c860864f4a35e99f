`timescale 1ns / 1ps

// Bound checks of the SRAM clock gates and of the registers that take macro read data.

// RESULTS OF ONE RUN
package sram_gate_results;

    localparam int WRAPPERS = 15;
    localparam int TABLES = 3;
    localparam int CAPTURES = 6;    // three datapath reads and three ring reads
    localparam int MESSAGES = 5;    // errors printed by one checker, the rest only counted

    typedef enum int {WRAPPER, TABLE, CAPTURE} checker_kind_t;

    int     bound [3];
    int     open_checkers;
    longint violations;
    longint checks;
    int     missing;

    function automatic void open(checker_kind_t kind);
        bound[kind]++;
        open_checkers++;
    endfunction

    function automatic bit shift_run();
        return $test$plusargs("sram_gate_shift");
    endfunction

    // A run may name macros and capture registers that it never exercises, by the start of their names
    // (+sram_gate_idle=NAME,NAME). A shift run exercises none.
    function automatic bit may_stay_idle(string name);
        string list;
        int    start;
        if (shift_run())
            return 1'b1;
        if (!$value$plusargs("sram_gate_idle=%s", list))
            return 1'b0;
        start = 0;
        for (int position = 0; position <= list.len(); position++) begin
            if (position == list.len() || list[position] == ",") begin
                if (position > start && name.substr(0, position - start - 1) == list.substr(start, position - 1))
                    return 1'b1;
                start = position + 1;
            end
        end
        return 1'b0;
    endfunction

    function automatic string run_name();
        string name;
        if (!$value$plusargs("test=%s", name))
            name = "run";
        return name;
    endfunction

    // The last checker to close gives the verdict, whatever order the final blocks run in.
    function automatic void close(longint own_checks, longint own_violations, int own_missing);
        checks += own_checks;
        violations += own_violations;
        missing += own_missing;
        open_checkers--;
        if (open_checkers > 0)
            return;
        if (bound[WRAPPER] != WRAPPERS || bound[TABLE] != TABLES || bound[CAPTURE] != CAPTURES) begin
            $error("%0d of %0d wrapper, %0d of %0d table and %0d of %0d capture checkers bound", bound[WRAPPER],
                   WRAPPERS, bound[TABLE], TABLES, bound[CAPTURE], CAPTURES);
            missing++;
        end
        if (violations == 0 && missing == 0 && checks > 0)
            $display("SRAM GATES PASS %s: %0d wrapper, %0d table and %0d capture checkers, %0d checks", run_name(),
                     bound[WRAPPER], bound[TABLE], bound[CAPTURE], checks);
        else
            $display("SRAM GATES FAIL %s: %0d violations, %0d missing counts, %0d checks", run_name(), violations,
                     missing, checks);
    endfunction

endpackage

// GATED CLOCK OF ONE WRAPPER
// In func the macro clock pulses exactly in the cycles in which ce is high, in shift in every cycle.
module sram_gate_check (
    input clk,
    input test_enable,
    input ce,
    input macro_clk
);

    import sram_gate_results::*;

    longint rises;
    longint rises_judged;
    logic   edge_ce;
    logic   edge_test;
    bit     armed;
    longint func_cycles;
    longint shift_cycles;
    longint shift_idle;        // shift cycles with ce low, which only the test enable can clock
    longint failures;
    string  wrapper;

    // The wrapper's path, without this checker's own name
    initial begin
        open(WRAPPER);
        wrapper = $sformatf("%m");
        for (int position = wrapper.len() - 1; position > 0; position--)
            if (wrapper[position] == ".") begin
                wrapper = wrapper.substr(0, position - 1);
                break;
            end
    end

    always @(posedge macro_clk)
        if (macro_clk === 1'b1)
            rises++;

    always @(posedge clk) begin
        edge_ce = ce;
        edge_test = test_enable;
    end

    // The gated edge follows the rising edge of clk by a delta, so every edge is judged at the falling edge after it.
    always @(negedge clk) begin
        longint pulses;
        pulses = rises - rises_judged;
        rises_judged = rises;
        if ($isunknown({edge_ce, edge_test})) begin
            if (armed)
                report($sformatf("ce %b, test enable %b", edge_ce, edge_test));
        end
        else begin
            armed = 1'b1;
            if (edge_test) begin
                shift_cycles++;
                shift_idle += !edge_ce;
                if (pulses != 1)
                    report($sformatf("%0d pulses in a shift cycle", pulses));
            end
            else begin
                func_cycles++;
                if (pulses != edge_ce)
                    report($sformatf("%0d pulses in a func cycle with ce %b", pulses, edge_ce));
            end
        end
    end

    task automatic report(string message);
        failures++;
        if (failures <= MESSAGES)
            $error("gated macro clock of %s: %s", wrapper, message);
    endtask

    final begin
        int own_missing;
        if (func_cycles == 0) begin
            $error("gated macro clock of %s: no func cycle checked", wrapper);
            own_missing++;
        end
        if (shift_run() && shift_idle == 0) begin
            $error("gated macro clock of %s: no shift cycle with ce low checked", wrapper);
            own_missing++;
        end
        if (failures > MESSAGES)
            $error("gated macro clock of %s: %0d violations in all", wrapper, failures);
        close(func_cycles + shift_cycles, failures, own_missing);
    end

endmodule

// ACCESSES OF ONE TABLE
// Each macro pulses once for every datapath read, ring read and ring write that reaches it, and never otherwise.
module sram_access_check #(
    parameter int    MACROS = 1,
    parameter string NAMES [MACROS] = '{"macro"}
) (
    input              clk,
    input              test_enable,
    input              dp_read,
    input [MACROS-1:0] dp_target,      // macros that a datapath read reaches
    input              ring_issue,
    input              ring_write,
    input [MACROS-1:0] ring_target,    // macro that a ring access reaches
    input [MACROS-1:0] macro_clk
);

    import sram_gate_results::*;

    longint            rises [MACROS];
    longint            rises_judged [MACROS];
    logic              edge_test;
    logic              edge_dp_read;
    logic [MACROS-1:0] edge_dp_target;
    logic              edge_ring_issue;
    logic              edge_ring_write;
    logic [MACROS-1:0] edge_ring_target;
    bit                armed;
    longint            cycles;
    longint            shift_cycles;
    longint            pulses [MACROS];
    longint            reads [MACROS];
    longint            writes [MACROS];
    longint            func_pulses [MACROS];
    longint            func_accesses [MACROS];
    longint            failures;

    initial
        open(TABLE);

    for (genvar index = 0; index < MACROS; index++) begin : macro_edges
        always @(posedge macro_clk[index])
            if (macro_clk[index] === 1'b1)
                rises[index]++;
    end

    always @(posedge clk) begin
        edge_test = test_enable;
        edge_dp_read = dp_read;
        edge_dp_target = dp_target;
        edge_ring_issue = ring_issue;
        edge_ring_write = ring_write;
        edge_ring_target = ring_target;
    end

    always @(negedge clk) begin
        longint edge_pulses [MACROS];
        int     dp_access;
        int     ring_read;
        int     ring_written;
        for (int index = 0; index < MACROS; index++) begin
            edge_pulses[index] = rises[index] - rises_judged[index];
            rises_judged[index] = rises[index];
        end
        if ($isunknown({edge_test, edge_dp_read, edge_ring_issue})) begin
            if (armed)
                report($sformatf("test enable %b, datapath read %b, ring issue %b", edge_test, edge_dp_read,
                                 edge_ring_issue));
        end
        else if (edge_dp_read && $isunknown(edge_dp_target))
            report($sformatf("datapath read to unknown macros %b", edge_dp_target));
        else if (edge_ring_issue && $isunknown({edge_ring_write, edge_ring_target}))
            report($sformatf("ring access with write %b to unknown macros %b", edge_ring_write, edge_ring_target));
        else begin
            armed = 1'b1;
            cycles++;
            shift_cycles += edge_test;
            for (int index = 0; index < MACROS; index++) begin
                dp_access = edge_dp_read && edge_dp_target[index];
                ring_read = edge_ring_issue && !edge_ring_write && edge_ring_target[index];
                ring_written = edge_ring_issue && edge_ring_write && edge_ring_target[index];
                pulses[index] += edge_pulses[index];
                reads[index] += dp_access + ring_read;
                writes[index] += ring_written;
                if (!edge_test) begin
                    func_pulses[index] += edge_pulses[index];
                    func_accesses[index] += dp_access + ring_read + ring_written;
                    if (edge_pulses[index] != dp_access + ring_read + ring_written)
                        report($sformatf("%s: %0d pulses for %0d datapath reads, %0d ring reads and %0d ring writes",
                                         NAMES[index], edge_pulses[index], dp_access, ring_read, ring_written));
                end
            end
        end
    end

    task automatic report(string message);
        failures++;
        if (failures <= MESSAGES)
            $error("macro accesses: %s", message);
    endtask

    final begin
        int own_missing;
        for (int index = 0; index < MACROS; index++) begin
            $display("SRAM COUNT %s: pulses %0d, reads %0d, writes %0d, cycles %0d, shift cycles %0d, duty %0.2f%%",
                     NAMES[index], pulses[index], reads[index], writes[index], cycles, shift_cycles,
                     cycles > 0 ? 100.0 * pulses[index] / cycles : 0.0);
            if (func_pulses[index] != func_accesses[index]) begin
                $error("macro accesses: %s pulsed %0d times in func for %0d accesses", NAMES[index], func_pulses[index],
                       func_accesses[index]);
                failures++;
            end
            if (!may_stay_idle(NAMES[index]) && (reads[index] == 0 || writes[index] == 0)) begin
                $error("macro accesses: %s was never read or never written", NAMES[index]);
                own_missing++;
            end
        end
        if (cycles == 0 || shift_run() && shift_cycles == 0) begin
            $error("macro accesses: no cycle checked");
            own_missing++;
        end
        if (failures > MESSAGES)
            $error("macro accesses: %0d violations in all", failures);
        close(cycles * MACROS, failures, own_missing);
    end

endmodule

// CAPTURE OF ONE READ
// A hold register loads, and a stage register takes rd_out, only in the data cycle: the cycle after this read was
// issued, in which every macro whose rd_out they take pulsed for a read. With the gate closed a macro keeps its
// last word, so a late capture does not show in the data and is caught here instead.
module sram_capture_check #(
    parameter int    MACROS = 1,
    parameter string HOLD = "hold",
    parameter string STAGE = ""        // stage register that takes rd_out directly, empty for none
) (
    input              clk,
    input              test_enable,
    input              read,
    input [MACROS-1:0] macro_clk,
    input [MACROS-1:0] macro_ce,
    input [MACROS-1:0] macro_we,
    input [MACROS-1:0] select,         // macros whose rd_out the registers take in this cycle
    input              hold_clk,
    input              stage_clk,
    input              stage_takes_data
);

    import sram_gate_results::*;

    longint            rises [MACROS];
    longint            rises_judged [MACROS];
    longint            hold_rises;
    longint            hold_judged;
    longint            stage_rises;
    longint            stage_judged;
    logic              edge_test;
    logic              edge_read;
    logic [MACROS-1:0] edge_ce;
    logic [MACROS-1:0] edge_we;
    logic [MACROS-1:0] edge_select;
    logic              edge_takes_data;
    logic              previous_read;
    logic [MACROS-1:0] previous_read_pulse;
    bit                armed;
    longint            cycles;
    longint            data_cycles;
    longint            hold_loads;
    longint            stage_loads;
    longint            held_over;
    longint            failures;

    initial
        open(CAPTURE);

    for (genvar index = 0; index < MACROS; index++) begin : macro_edges
        always @(posedge macro_clk[index])
            if (macro_clk[index] === 1'b1)
                rises[index]++;
    end

    always @(posedge hold_clk)
        if (hold_clk === 1'b1)
            hold_rises++;

    always @(posedge stage_clk)
        if (stage_clk === 1'b1)
            stage_rises++;

    always @(posedge clk) begin
        edge_test = test_enable;
        edge_read = read;
        edge_ce = macro_ce;
        edge_we = macro_we;
        edge_select = select;
        edge_takes_data = stage_takes_data;
    end

    always @(negedge clk) begin
        logic [MACROS-1:0] read_pulse;
        longint            hold_pulses;
        longint            stage_pulses;
        bit                data_cycle;
        for (int index = 0; index < MACROS; index++) begin
            read_pulse[index] = rises[index] > rises_judged[index] && edge_ce[index] === 1'b1
                                && edge_we[index] === 1'b0;
            rises_judged[index] = rises[index];
        end
        hold_pulses = hold_rises - hold_judged;
        hold_judged = hold_rises;
        stage_pulses = stage_rises - stage_judged;
        stage_judged = stage_rises;

        if ($isunknown({edge_test, edge_read})) begin
            if (armed)
                report($sformatf("test enable %b, read %b", edge_test, edge_read));
        end
        else if (armed && !edge_test) begin
            cycles++;
            if (previous_read && $isunknown(edge_select))
                report($sformatf("data cycle with unknown macro select %b", edge_select));
            data_cycle = previous_read === 1'b1 && !$isunknown(edge_select) && edge_select != '0
                         && (edge_select & ~previous_read_pulse) == '0;
            data_cycles += data_cycle;

            // Hold register
            if (hold_pulses > 1)
                report($sformatf("%s loaded %0d times in one cycle", HOLD, hold_pulses));
            else if (hold_pulses == 1 && !previous_read)
                report($sformatf("%s loaded with no read issued in the cycle before", HOLD));
            else if (hold_pulses == 1 && !data_cycle)
                report($sformatf("%s loaded from a macro with no read pulse in the cycle before (select %b, pulses %b)",
                                 HOLD, edge_select, previous_read_pulse));
            else if (hold_pulses == 0 && data_cycle)
                report($sformatf("%s missed the data cycle of a read", HOLD));
            hold_loads += hold_pulses;

            // Stage register
            if (STAGE != "" && stage_pulses > 0) begin
                if ($isunknown(edge_takes_data))
                    report($sformatf("%s loaded with its input select unknown", STAGE));
                else if (edge_takes_data && !data_cycle)
                    report($sformatf("%s took rd_out outside a data cycle", STAGE));
                else if (!edge_takes_data && data_cycle)
                    report($sformatf("%s took %s in a data cycle", STAGE, HOLD));
                stage_loads += edge_takes_data === 1'b1;
            end
            held_over += STAGE != "" && data_cycle && stage_pulses == 0;
        end
        else if (!edge_test)
            armed = 1'b1;

        previous_read = edge_read;
        for (int index = 0; index < MACROS; index++)
            previous_read_pulse[index] = read_pulse[index];
    end

    task automatic report(string message);
        failures++;
        if (failures <= MESSAGES)
            $error("capture: %s", message);
    endtask

    final begin
        int own_missing;
        if (STAGE == "")
            $display("SRAM CAPTURE %s: %0d data cycles, %0d loads, %0d func cycles", HOLD, data_cycles, hold_loads,
                     cycles);
        else begin
            $write("SRAM CAPTURE %s and %s: %0d data cycles, %0d hold loads, ", HOLD, STAGE, data_cycles, hold_loads);
            $display("%0d taken from rd_out, %0d held over a stall, %0d func cycles", stage_loads, held_over, cycles);
        end
        if (!may_stay_idle(HOLD) && hold_loads == 0) begin
            $error("capture: %s never loaded from a read", HOLD);
            own_missing++;
        end
        if (STAGE != "" && !may_stay_idle(HOLD) && (stage_loads == 0 || held_over == 0)) begin
            $error("capture: %s never took rd_out, or %s never held a word over a stall", STAGE, HOLD);
            own_missing++;
        end
        if (cycles == 0) begin
            $error("capture: no func cycle checked");
            own_missing++;
        end
        if (failures > MESSAGES)
            $error("capture: %0d violations in all", failures);
        close(cycles, failures, own_missing);
    end

endmodule

// BINDINGS
// Every wrapper watches the clock pin of its macro.
bind sram_256x32 sram_gate_check u_gate_check (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ce),
    .macro_clk   (u_macro.clk)
);

bind sram_256x64 sram_gate_check u_gate_check (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ce),
    .macro_clk   (u_macro.clk)
);

bind sram_256x128 sram_gate_check u_gate_check (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ce),
    .macro_clk   (u_macro.clk)
);

// Table accesses, decoded into macros here from the address, epoch and slot
bind protection_table sram_access_check #(
    .MACROS (8),
    .NAMES  ('{"u_protection.u_prot_bank[0]", "u_protection.u_prot_bank[1]", "u_protection.u_prot_bank[2]",
               "u_protection.u_prot_bank[3]", "u_protection.u_prot_bank[4]", "u_protection.u_prot_bank[5]",
               "u_protection.u_prot_bank[6]", "u_protection.u_prot_bank[7]"})
) u_access_check (
    .clk         (clk),
    .test_enable (test_enable),
    .dp_read     (dp_read),
    .dp_target   (8'd1 << dp_addr[10:8]),
    .ring_issue  (ring_issue),
    .ring_write  (ring_write),
    .ring_target (8'd1 << ring_addr[10:8]),
    .macro_clk   ({u_prot_bank[7].u_macro.clk, u_prot_bank[6].u_macro.clk, u_prot_bank[5].u_macro.clk,
                   u_prot_bank[4].u_macro.clk, u_prot_bank[3].u_macro.clk, u_prot_bank[2].u_macro.clk,
                   u_prot_bank[1].u_macro.clk, u_prot_bank[0].u_macro.clk})
);

bind adjacency_table sram_access_check #(
    .MACROS (1),
    .NAMES  ('{"u_adjacency.u_adjacency"})
) u_access_check (
    .clk         (clk),
    .test_enable (test_enable),
    .dp_read     (dp_read),
    .dp_target   (1'b1),
    .ring_issue  (ring_issue),
    .ring_write  (ring_write),
    .ring_target (1'b1),
    .macro_clk   (u_adjacency.u_macro.clk)
);

// Macros 0 to 2 are epoch 0 and 3 to 5 epoch 1. The datapath reads the three of the active epoch, the ring one
// slot of the shadow epoch.
bind repair_table sram_access_check #(
    .MACROS (6),
    .NAMES  ('{"u_repair.u_repair_epoch0[0]", "u_repair.u_repair_epoch0[1]", "u_repair.u_repair_epoch0[2]",
               "u_repair.u_repair_epoch1[0]", "u_repair.u_repair_epoch1[1]", "u_repair.u_repair_epoch1[2]"})
) u_access_check (
    .clk         (clk),
    .test_enable (test_enable),
    .dp_read     (dp_read),
    .dp_target   (active_epoch ? 6'b111000 : 6'b000111),
    .ring_issue  (ring_issue),
    .ring_write  (ring_write),
    .ring_target (active_epoch ? {3'b000, 3'd1 << ring_slot} : {3'd1 << ring_slot, 3'b000}),
    .macro_clk   ({u_repair_epoch1[2].u_macro.clk, u_repair_epoch1[1].u_macro.clk, u_repair_epoch1[0].u_macro.clk,
                   u_repair_epoch0[2].u_macro.clk, u_repair_epoch0[1].u_macro.clk,
                   u_repair_epoch0[0].u_macro.clk})
);

// Ring read captures
bind protection_table sram_capture_check #(
    .MACROS (8),
    .HOLD   ("u_protection.ring_rdata_hold")
) u_ring_capture_check (
    .clk              (clk),
    .test_enable      (test_enable),
    .read             (ring_issue & ~ring_write),
    .macro_clk        ({u_prot_bank[7].u_macro.clk, u_prot_bank[6].u_macro.clk, u_prot_bank[5].u_macro.clk,
                        u_prot_bank[4].u_macro.clk, u_prot_bank[3].u_macro.clk, u_prot_bank[2].u_macro.clk,
                        u_prot_bank[1].u_macro.clk, u_prot_bank[0].u_macro.clk}),
    .macro_ce         ({u_prot_bank[7].ce, u_prot_bank[6].ce, u_prot_bank[5].ce, u_prot_bank[4].ce,
                        u_prot_bank[3].ce, u_prot_bank[2].ce, u_prot_bank[1].ce, u_prot_bank[0].ce}),
    .macro_we         ({u_prot_bank[7].we, u_prot_bank[6].we, u_prot_bank[5].we, u_prot_bank[4].we,
                        u_prot_bank[3].we, u_prot_bank[2].we, u_prot_bank[1].we, u_prot_bank[0].we}),
    .select           (8'd1 << read_bank),
    .hold_clk         (capture_clk),
    .stage_clk        (1'b0),
    .stage_takes_data (1'b0)
);

bind adjacency_table sram_capture_check #(
    .MACROS (1),
    .HOLD   ("u_adjacency.ring_rdata_hold")
) u_ring_capture_check (
    .clk              (clk),
    .test_enable      (test_enable),
    .read             (ring_issue & ~ring_write),
    .macro_clk        (u_adjacency.u_macro.clk),
    .macro_ce         (u_adjacency.ce),
    .macro_we         (u_adjacency.we),
    .select           (1'b1),
    .hold_clk         (capture_clk),
    .stage_clk        (1'b0),
    .stage_takes_data (1'b0)
);

// The ring capture takes the shadow epoch, slot 3 muxing like slot 2.
bind repair_table sram_capture_check #(
    .MACROS (6),
    .HOLD   ("u_repair.ring_rdata_hold")
) u_ring_capture_check (
    .clk              (clk),
    .test_enable      (test_enable),
    .read             (ring_issue & ~ring_write),
    .macro_clk        ({u_repair_epoch1[2].u_macro.clk, u_repair_epoch1[1].u_macro.clk,
                        u_repair_epoch1[0].u_macro.clk, u_repair_epoch0[2].u_macro.clk,
                        u_repair_epoch0[1].u_macro.clk, u_repair_epoch0[0].u_macro.clk}),
    .macro_ce         ({u_repair_epoch1[2].ce, u_repair_epoch1[1].ce, u_repair_epoch1[0].ce,
                        u_repair_epoch0[2].ce, u_repair_epoch0[1].ce, u_repair_epoch0[0].ce}),
    .macro_we         ({u_repair_epoch1[2].we, u_repair_epoch1[1].we, u_repair_epoch1[0].we,
                        u_repair_epoch0[2].we, u_repair_epoch0[1].we, u_repair_epoch0[0].we}),
    .select           (read_epoch ? {3'b000, read_slot[1] ? 3'b100 : read_slot[0] ? 3'b010 : 3'b001}
                                  : {read_slot[1] ? 3'b100 : read_slot[0] ? 3'b010 : 3'b001, 3'b000}),
    .hold_clk         (capture_clk),
    .stage_clk        (1'b0),
    .stage_takes_data (1'b0)
);

// Datapath captures in the lookup, bound at the top, from which the lookup and the table macros are both reached
// downward. The simulator does not resolve upward names inside a concatenation.
bind molokai sram_capture_check #(
    .MACROS (8),
    .HOLD   ("u_lookup.protection_hold"),
    .STAGE  ("u_lookup.s3_entry")
) u_protection_capture_check (
    .clk              (clk),
    .test_enable      (scan_en),
    .read             (u_lookup.prot_read),
    .macro_clk        ({u_protection.u_prot_bank[7].u_macro.clk, u_protection.u_prot_bank[6].u_macro.clk,
                        u_protection.u_prot_bank[5].u_macro.clk, u_protection.u_prot_bank[4].u_macro.clk,
                        u_protection.u_prot_bank[3].u_macro.clk, u_protection.u_prot_bank[2].u_macro.clk,
                        u_protection.u_prot_bank[1].u_macro.clk, u_protection.u_prot_bank[0].u_macro.clk}),
    .macro_ce         ({u_protection.u_prot_bank[7].ce, u_protection.u_prot_bank[6].ce,
                        u_protection.u_prot_bank[5].ce, u_protection.u_prot_bank[4].ce,
                        u_protection.u_prot_bank[3].ce, u_protection.u_prot_bank[2].ce,
                        u_protection.u_prot_bank[1].ce, u_protection.u_prot_bank[0].ce}),
    .macro_we         ({u_protection.u_prot_bank[7].we, u_protection.u_prot_bank[6].we,
                        u_protection.u_prot_bank[5].we, u_protection.u_prot_bank[4].we,
                        u_protection.u_prot_bank[3].we, u_protection.u_prot_bank[2].we,
                        u_protection.u_prot_bank[1].we, u_protection.u_prot_bank[0].we}),
    .select           (8'd1 << u_protection.read_bank),
    .hold_clk         (u_lookup.protection_hold_clk),
    .stage_clk        (u_lookup.stage_clk[3]),
    .stage_takes_data (u_lookup.protection_issued)
);

bind molokai sram_capture_check #(
    .MACROS (6),
    .HOLD   ("u_lookup.repair_hold"),
    .STAGE  ("u_lookup.s6_sids")
) u_repair_capture_check (
    .clk              (clk),
    .test_enable      (scan_en),
    .read             (u_lookup.rep_read),
    .macro_clk        ({u_repair.u_repair_epoch1[2].u_macro.clk, u_repair.u_repair_epoch1[1].u_macro.clk,
                        u_repair.u_repair_epoch1[0].u_macro.clk, u_repair.u_repair_epoch0[2].u_macro.clk,
                        u_repair.u_repair_epoch0[1].u_macro.clk, u_repair.u_repair_epoch0[0].u_macro.clk}),
    .macro_ce         ({u_repair.u_repair_epoch1[2].ce, u_repair.u_repair_epoch1[1].ce,
                        u_repair.u_repair_epoch1[0].ce, u_repair.u_repair_epoch0[2].ce,
                        u_repair.u_repair_epoch0[1].ce, u_repair.u_repair_epoch0[0].ce}),
    .macro_we         ({u_repair.u_repair_epoch1[2].we, u_repair.u_repair_epoch1[1].we,
                        u_repair.u_repair_epoch1[0].we, u_repair.u_repair_epoch0[2].we,
                        u_repair.u_repair_epoch0[1].we, u_repair.u_repair_epoch0[0].we}),
    .select           (u_repair.read_epoch ? 6'b111000 : 6'b000111),
    .hold_clk         (u_lookup.repair_hold_clk),
    .stage_clk        (u_lookup.stage_clk[6]),
    .stage_takes_data (u_lookup.repair_issued)
);

bind molokai sram_capture_check #(
    .MACROS (1),
    .HOLD   ("u_lookup.adjacency_hold"),
    .STAGE  ("u_lookup.s8_adjacency")
) u_adjacency_capture_check (
    .clk              (clk),
    .test_enable      (scan_en),
    .read             (u_lookup.adj_read),
    .macro_clk        (u_adjacency.u_adjacency.u_macro.clk),
    .macro_ce         (u_adjacency.u_adjacency.ce),
    .macro_we         (u_adjacency.u_adjacency.we),
    .select           (1'b1),
    .hold_clk         (u_lookup.adjacency_hold_clk),
    .stage_clk        (u_lookup.stage_clk[8]),
    .stage_takes_data (u_lookup.adjacency_issued)
);
