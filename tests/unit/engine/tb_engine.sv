// ============================================================================
// tb_engine.sv
// Unit testbench of the transform engine
// ============================================================================

`timescale 1ns / 1ps

module tb_engine;

    // ------------------------------------------------------------------------
    // Clock, reset and engine
    // ------------------------------------------------------------------------

    logic         clk = 1'b0;
    logic         reset = 1'b1;
    logic         start = 1'b0;
    logic [3:0]   log2n = 4'd6;
    logic         inverse = 1'b0;
    logic [3:0]   headroom = 4'd0;
    logic         twd_valid = 1'b0;
    logic [7:0]   twd_addr = 8'd0;
    logic [31:0]  twd_data = 32'd0;
    wire          twd_ready;
    wire          busy;
    wire  [4:0]   shifts;
    wire  [3:0]   rd_en;
    wire  [27:0]  rd_row;
    logic [255:0] rd_data;
    wire  [3:0]   wr_en;
    wire  [27:0]  wr_row;
    wire  [255:0] wr_data;

    always #0.588 clk = ~clk;

    fde_engine u_engine (
        .clk_core  (clk),
        .reset     (reset),
        .scan_en   (1'b0),
        .start     (start),
        .log2n     (log2n),
        .inverse   (inverse),
        .headroom  (headroom),
        .busy      (busy),
        .shifts    (shifts),
        .rd_en     (rd_en),
        .rd_row    (rd_row),
        .rd_data   (rd_data),
        .wr_en     (wr_en),
        .wr_row    (wr_row),
        .wr_data   (wr_data),
        .twd_valid (twd_valid),
        .twd_addr  (twd_addr),
        .twd_data  (twd_data),
        .twd_ready (twd_ready)
    );

    // ------------------------------------------------------------------------
    // Half under transform: four 1R1W banks
    // ------------------------------------------------------------------------

    logic [63:0] bank_mem [4][128];

    always @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            if (rd_en[b]) begin
                rd_data[64 * b +: 64] <= bank_mem[b][rd_row[7 * b +: 7]];
            end
            if (wr_en[b]) begin
                bank_mem[b][wr_row[7 * b +: 7]] <= wr_data[64 * b +: 64];
            end
        end
    end

    function automatic int bank_of(int word);
        int even = 0;
        int odd = 0;
        for (int bit_index = 0; bit_index < 9; bit_index += 2) even ^= (word >> bit_index) & 1;
        for (int bit_index = 1; bit_index < 9; bit_index += 2) odd ^= (word >> bit_index) & 1;
        return even | (odd << 1);
    endfunction

    function automatic int word_of(int bank, int row);
        int word = row << 2;
        int even = bank & 1;
        int odd = (bank >> 1) & 1;
        for (int bit_index = 2; bit_index < 9; bit_index += 2) even ^= (word >> bit_index) & 1;
        for (int bit_index = 3; bit_index < 9; bit_index += 2) odd ^= (word >> bit_index) & 1;
        return word | even | (odd << 1);
    endfunction

    // ------------------------------------------------------------------------
    // Access monitor
    // ------------------------------------------------------------------------

    // Every read and write group is checked: four words, one per bank,
    // differing in exactly two word bits of opposite parity, inside the
    // block. Every word is read once and then written once in each pass,
    // and a pass reads nothing before the previous pass wrote its last word.
    int errors = 0;
    int group_errors = 0;
    int size = 64;
    int groups_per_pass = 8;
    int read_groups = 0;
    int write_groups = 0;
    int read_pass [512];
    int write_pass [512];
    int pass_shift_seen [8];

    function automatic bit group_ok(int words [4]);
        int mask = 0;
        int low = -1;
        int high = -1;
        int count = 0;
        for (int k = 1; k < 4; k++) begin
            int difference = words[k] ^ words[0];
            if (difference == 0) return 0;
            for (int j = 1; j < k; j++) if (words[j] == words[k]) return 0;
            mask |= difference;
        end
        for (int bit_index = 0; bit_index < 9; bit_index++) begin
            if ((mask >> bit_index) & 1) begin
                count++;
                if (low < 0) low = bit_index;
                else high = bit_index;
            end
        end
        if (count != 2) return 0;
        if (((low ^ high) & 1) == 0) return 0;
        for (int k = 0; k < 4; k++) if (words[k] >= size / 2) return 0;
        return 1;
    endfunction

    always @(negedge clk) begin
        if (!reset) begin
            if (!busy && (rd_en != 4'd0 || wr_en != 4'd0)) begin
                $display("ERROR: bank access while idle");
                group_errors++;
            end
            if (rd_en != 4'd0) begin
                int words [4];
                int pass;
                pass = read_groups / groups_per_pass;
                if (rd_en != 4'hf) begin
                    $display("ERROR: partial read enable %b", rd_en);
                    group_errors++;
                end
                if (read_groups % groups_per_pass == 0) begin
                    pass_shift_seen[pass] = u_engine.pass_shift;
                    if (write_groups != read_groups) begin
                        $display("ERROR: pass %0d reads before the last write of the previous pass", pass);
                        group_errors++;
                    end
                end
                for (int b = 0; b < 4; b++) begin
                    words[b] = word_of(b, int'(rd_row[7 * b +: 7]));
                end
                if (!group_ok(words)) begin
                    $display("ERROR: read group %0d %0d %0d %0d breaks the bank rule", words[0], words[1], words[2], words[3]);
                    group_errors++;
                end
                for (int b = 0; b < 4; b++) begin
                    if (words[b] < 512) begin
                        if (read_pass[words[b]] == pass + 1) begin
                            $display("ERROR: word %0d read twice in pass %0d", words[b], pass);
                            group_errors++;
                        end
                        read_pass[words[b]] = pass + 1;
                    end
                end
                read_groups++;
            end
            if (wr_en != 4'd0) begin
                int words [4];
                int pass;
                pass = write_groups / groups_per_pass;
                if (wr_en != 4'hf) begin
                    $display("ERROR: partial write enable %b", wr_en);
                    group_errors++;
                end
                for (int b = 0; b < 4; b++) begin
                    words[b] = word_of(b, int'(wr_row[7 * b +: 7]));
                end
                if (!group_ok(words)) begin
                    $display("ERROR: write group %0d %0d %0d %0d breaks the bank rule", words[0], words[1], words[2], words[3]);
                    group_errors++;
                end
                for (int b = 0; b < 4; b++) begin
                    if (words[b] < 512) begin
                        if (read_pass[words[b]] != pass + 1 || write_pass[words[b]] == pass + 1) begin
                            $display("ERROR: word %0d written out of order in pass %0d", words[b], pass);
                            group_errors++;
                        end
                        write_pass[words[b]] = pass + 1;
                    end
                end
                write_groups++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    logic [31:0] twiddle_table [256];
    logic [63:0] words_in [4096];
    logic [63:0] words_out [4096];
    logic [31:0] meta [32];

    string cases;
    string only;

    task automatic load_twiddles();
        for (int m = 0; m < 256; m++) begin
            @(negedge clk);
            twd_valid = 1'b1;
            twd_addr  = 8'(m);
            twd_data  = twiddle_table[m];
            @(posedge clk);
            while (!twd_ready) @(posedge clk);
            @(negedge clk);
            twd_valid = 1'b0;
        end
    endtask

    // Holds twd_valid until the entry is taken, then reads it back
    task automatic check_twiddle_write(int entry, logic [31:0] value);
        @(posedge clk);
        while (!(twd_ready === 1'b1)) @(posedge clk);
        @(negedge clk);
        twd_valid = 1'b0;
        repeat (3) @(negedge clk);
        if (u_engine.u_table1.u_bank.u_macro.mem[entry / 2][32 * (entry % 2) +: 32] !== value
            || u_engine.u_table2.u_bank.u_macro.mem[entry / 2][32 * (entry % 2) +: 32] !== value
            || u_engine.u_table3.u_bank.u_macro.mem[entry / 2][32 * (entry % 2) +: 32] !== value) begin
            $display("ERROR: twiddle entry %0d not written after the transform", entry);
            errors++;
        end
    endtask

    function automatic int pass_count(int n);
        return n / 2 + n % 2;
    endfunction

    task automatic run_case(string direction, int n);
        string stem;
        int blocks;
        int passes;
        int expected_cycles;
        stem = $sformatf("%s/eng_%s_n%0d", cases, direction, n);
        for (int k = 0; k < 32; k++) meta[k] = 'x;
        $readmemh({stem, ".in.hex"}, words_in);
        $readmemh({stem, ".out.hex"}, words_out);
        $readmemh({stem, ".meta.hex"}, meta);
        blocks = int'(meta[0]);
        if (blocks < 1 || blocks > 8) begin
            $display("ERROR: %s: bad block count", stem);
            errors++;
            return;
        end
        size = 1 << n;
        groups_per_pass = size / 8;
        passes = pass_count(n);
        // busy falls in the last cycle of the transform, in which the next
        // start is already taken, so it is high for one cycle less
        expected_cycles = passes * (size / 4 + 11) - 1;
        for (int blk = 0; blk < blocks; blk++) begin
            int cycles;
            int mismatches;
            int expected_shifts;
            int expected_pass_shifts;
            int group_errors_before;
            for (int w = 0; w < 512; w++) begin
                bank_mem[bank_of(w)][(w >> 2) & 127] = words_in[512 * blk + w];
                read_pass[w] = 0;
                write_pass[w] = 0;
            end
            read_groups = 0;
            write_groups = 0;
            group_errors_before = group_errors;
            @(negedge clk);
            start    = 1'b1;
            log2n    = 4'(n);
            inverse  = (direction == "inv");
            headroom = 4'(meta[1 + 3 * blk]);
            // Block 1 takes a twiddle entry in its start cycle, which must not
            // disturb the first twiddle reads
            if (blk == 1) begin
                twd_valid = 1'b1;
                twd_addr  = 8'(n * 17);
                twd_data  = twiddle_table[n * 17];
            end
            @(negedge clk);
            start    = 1'b0;
            log2n    = 4'd0;
            inverse  = 1'b0;
            headroom = 4'd0;
            twd_valid = 1'b0;
            cycles = 0;
            while (busy) begin
                cycles++;
                // Block 2 offers an entry during the transform, which must wait
                if (blk == 2 && cycles == 20) begin
                    twd_valid = 1'b1;
                    twd_addr  = 8'(n * 13);
                    twd_data  = ~twiddle_table[n * 13];
                end
                if (twd_valid && twd_ready) begin
                    $display("ERROR: twiddle entry taken during a transform");
                    errors++;
                end
                @(negedge clk);
                if (cycles > 4000) break;
            end
            if (blk == 2) begin
                check_twiddle_write(n * 13, ~twiddle_table[n * 13]);
                twd_valid = 1'b1;
                twd_data  = twiddle_table[n * 13];
                check_twiddle_write(n * 13, twiddle_table[n * 13]);
            end
            repeat (3) @(negedge clk);
            mismatches = 0;
            for (int w = 0; w < 512; w++) begin
                logic [63:0] actual;
                actual = bank_mem[bank_of(w)][(w >> 2) & 127];
                if (actual !== words_out[512 * blk + w]) begin
                    if (mismatches < 4) begin
                        $display("  word %0d: got %h, expected %h", w, actual, words_out[512 * blk + w]);
                    end
                    mismatches++;
                end
            end
            expected_shifts = int'(meta[2 + 3 * blk]);
            expected_pass_shifts = int'(meta[3 + 3 * blk]);
            for (int p = 0; p < passes; p++) begin
                if (pass_shift_seen[p] != ((expected_pass_shifts >> (2 * p)) & 3)) begin
                    $display("  pass %0d shift %0d, expected %0d", p, pass_shift_seen[p], (expected_pass_shifts >> (2 * p)) & 3);
                    mismatches++;
                end
            end
            if (cycles != expected_cycles || int'(shifts) != expected_shifts || mismatches != 0
                || group_errors != group_errors_before
                || read_groups != passes * groups_per_pass || write_groups != passes * groups_per_pass) begin
                $display("FAIL %s n=%0d block %0d: cycles %0d (expected %0d), shifts %0d (expected %0d), %0d mismatches, %0d group errors, %0d/%0d groups",
                         direction, n, blk, cycles, expected_cycles, shifts, expected_shifts, mismatches,
                         group_errors - group_errors_before, read_groups, write_groups);
                errors++;
            end else begin
                $display("pass %s n=%0d block %0d: %0d cycles, shifts %0d, %0d groups checked",
                         direction, n, blk, cycles, shifts, read_groups + write_groups);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
        if (!$value$plusargs("only=%s", only)) only = "";
        $readmemh({cases, "/twiddle.hex"}, twiddle_table);
        repeat (4) @(negedge clk);
        reset = 1'b0;
        @(negedge clk);
        if (twd_ready !== 1'b1) begin
            $display("ERROR: twd_ready low while idle");
            errors++;
        end
        load_twiddles();
        repeat (4) @(negedge clk);
        foreach (twiddle_table[m]) begin
            logic [63:0] word;
            case (m % 3)
                0: word = u_engine.u_table1.u_bank.u_macro.mem[m / 2];
                1: word = u_engine.u_table2.u_bank.u_macro.mem[m / 2];
                default: word = u_engine.u_table3.u_bank.u_macro.mem[m / 2];
            endcase
            if (word[32 * (m % 2) +: 32] !== twiddle_table[m]) begin
                $display("ERROR: twiddle entry %0d not written", m);
                errors++;
            end
        end
        foreach (cases_list[k]) begin
            string direction;
            int n;
            direction = cases_list[k].substr(0, 2);
            n = cases_list[k].substr(5, cases_list[k].len() - 1).atoi();
            if (only == "" || only == cases_list[k]) run_case(direction, n);
        end
        // Reset in mid-transform, then a clean run
        if (only == "") begin
            @(negedge clk);
            start = 1'b1;
            log2n = 4'd10;
            @(negedge clk);
            start = 1'b0;
            repeat (100) @(negedge clk);
            reset = 1'b1;
            @(negedge clk);
            repeat (2) begin
                @(negedge clk);
                if (busy !== 1'b0 || rd_en !== 4'd0 || wr_en !== 4'd0 || twd_ready !== 1'b0) begin
                    $display("ERROR: engine active in reset");
                    errors++;
                end
            end
            reset = 1'b0;
            run_case("fwd", 6);
        end
        if (errors == 0) $display("ENGINE BENCH PASS");
        else $display("ENGINE BENCH FAIL: %0d errors", errors);
        $finish;
    end

    string cases_list [10] = '{"fwd_n6", "fwd_n10", "fwd_n7", "fwd_n8", "fwd_n9",
                               "inv_n6", "inv_n7", "inv_n8", "inv_n9", "inv_n10"};

endmodule
