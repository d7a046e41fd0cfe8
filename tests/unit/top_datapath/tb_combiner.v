// ============================================================================
// tb_combiner.v
// Combiner, staging buffer and output queue against the model
// ============================================================================

`timescale 1ns/1ps

module tb_combiner;

    // The readout model sees stall STALL_DELAY cycles late and its bins
    // reach the combiner READOUT_DELAY cycles after issue, so at most
    // STALL_DELAY + READOUT_DELAY + 2 bins are pushed once stall is high.
    parameter STALL_DELAY   = 4;
    parameter READOUT_DELAY = 5;
    parameter CREDIT        = STALL_DELAY + READOUT_DELAY + 3;
    parameter DEPTH         = CREDIT + 2;

    reg          clk;
    reg          reset;
    reg          slot_start;
    reg  [3:0]   g0_mask;
    reg          g0_staging;
    reg  [2:0]   g0_dest;
    reg  [3:0]   g1_mask;
    reg          g1_staging;
    reg  [2:0]   g1_dest;
    reg  [3:0]   g2_mask;
    wire [3:0]   bin_valid;
    wire [3:0]   bin_first;
    wire [3:0]   bin_last;
    wire [191:0] bin_data;
    wire         eq_push;
    wire [31:0]  eq_push_data;
    wire         eq_push_first;
    wire         eq_push_last;
    wire [3:0]   ld_valid;
    wire [31:0]  ld_data;
    wire         done;
    wire         eq_valid;
    reg          eq_ready;
    wire [31:0]  eq_data;
    wire         eq_first;
    wire         eq_last;
    wire         stall;
    wire         empty;

    fde_combiner u_combiner (
        .clk_core      (clk),
        .reset         (reset),
        .slot_start    (slot_start),
        .g0_mask       (g0_mask),
        .g0_staging    (g0_staging),
        .g0_dest       (g0_dest),
        .g1_mask       (g1_mask),
        .g1_staging    (g1_staging),
        .g1_dest       (g1_dest),
        .g2_mask       (g2_mask),
        .bin_valid     (bin_valid),
        .bin_first     (bin_first),
        .bin_last      (bin_last),
        .bin_data      (bin_data),
        .eq_push       (eq_push),
        .eq_push_data  (eq_push_data),
        .eq_push_first (eq_push_first),
        .eq_push_last  (eq_push_last),
        .ld_valid      (ld_valid),
        .ld_data       (ld_data),
        .done          (done)
    );

    fde_eq_out #(
        .DEPTH  (DEPTH),
        .CREDIT (CREDIT)
    ) u_eq_out (
        .clk_core   (clk),
        .reset      (reset),
        .push       (eq_push),
        .push_data  (eq_push_data),
        .push_first (eq_push_first),
        .push_last  (eq_push_last),
        .eq_valid   (eq_valid),
        .eq_ready   (eq_ready),
        .eq_data    (eq_data),
        .eq_first   (eq_first),
        .eq_last    (eq_last),
        .stall      (stall),
        .empty      (empty)
    );

    initial begin
        clk = 1'b0;
        forever #0.5 clk = ~clk;
    end

    // ------------------------------------------------------------------------
    // Case data
    // ------------------------------------------------------------------------

    reg [1023:0] case_name;
    integer      file;
    integer      count;
    integer      slots;
    integer      slot_cfg [0:31][0:8];
    integer      slot_base [0:31];
    reg [47:0]   terms [0:16383][0:3];
    reg [31:0]   eq_expect [0:16383];
    reg          eq_first_expect [0:16383];
    reg          eq_last_expect [0:16383];
    integer      eq_total;
    integer      ld_part_expect [0:16383];
    reg [31:0]   ld_expect [0:16383];
    integer      ld_total;
    integer      slot_eq [0:31];
    integer      slot_ld [0:31];
    integer      seed;
    integer      seed_start;
    integer      errors;
    integer      s;
    integer      k;
    integer      field;
    integer      value;
    integer      base;
    reg [47:0]   term;
    reg [31:0]   word;

    initial begin
        errors = 0;
        if (!$value$plusargs("case=%s", case_name)) begin
            $display("FAIL: no +case");
            $finish;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        seed_start = seed;

        file = $fopen({case_name, ".slots.txt"}, "r");
        count = $fscanf(file, "%h", slots);
        base = 0;
        for (s = 0; s < slots; s = s + 1) begin
            for (field = 0; field < 9; field = field + 1) begin
                count = $fscanf(file, "%h", value);
                slot_cfg[s][field] = value;
            end
            slot_base[s] = base;
            for (k = 0; k < slot_cfg[s][8]; k = k + 1) begin
                for (field = 0; field < 4; field = field + 1) begin
                    count = $fscanf(file, "%h", term);
                    terms[base + k][field] = term;
                end
            end
            base = base + slot_cfg[s][8];
        end
        $fclose(file);

        file = $fopen({case_name, ".eq.txt"}, "r");
        count = $fscanf(file, "%h", eq_total);
        for (k = 0; k < eq_total; k = k + 1) begin
            count = $fscanf(file, "%h %h %h", word, field, value);
            eq_expect[k]       = word;
            eq_first_expect[k] = field;
            eq_last_expect[k]  = value;
        end
        $fclose(file);

        file = $fopen({case_name, ".ld.txt"}, "r");
        count = $fscanf(file, "%h", ld_total);
        for (k = 0; k < ld_total; k = k + 1) begin
            count = $fscanf(file, "%h %h", field, word);
            ld_part_expect[k] = field;
            ld_expect[k]      = word;
        end
        $fclose(file);

        // outputs per slot, for the done check
        for (s = 0; s < slots; s = s + 1) begin
            slot_eq[s] = 0;
            slot_ld[s] = 0;
            for (field = 0; field < 2; field = field + 1) begin
                if (slot_cfg[s][3*field + 2] == 1) begin
                    slot_eq[s] = slot_eq[s] + slot_cfg[s][8];
                end
                if (slot_cfg[s][3*field + 2] >= 4) begin
                    slot_ld[s] = slot_ld[s] + slot_cfg[s][8];
                end
            end
            if (slot_cfg[s][6] != 0) begin
                slot_eq[s] = slot_eq[s] + slot_cfg[s][8];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Readout model: issue with stall seen late, fixed readout latency
    // ------------------------------------------------------------------------

    reg  [STALL_DELAY-1:0] stall_seen;
    reg                    steady;
    reg                    issuing;
    integer                issue_slot;
    integer                issue_index;
    reg                    pipe_valid [0:READOUT_DELAY-1];
    reg  [3:0]             pipe_active [0:READOUT_DELAY-1];
    reg                    pipe_first [0:READOUT_DELAY-1];
    reg                    pipe_last [0:READOUT_DELAY-1];
    reg  [191:0]           pipe_data [0:READOUT_DELAY-1];
    integer                stage;
    integer                random_word;

    always @(posedge clk) begin
        if (reset) begin
            stall_seen <= {STALL_DELAY{1'b0}};
        end else begin
            stall_seen <= {stall_seen[STALL_DELAY-2:0], stall};
        end
    end

    always @(posedge clk) begin
        for (stage = READOUT_DELAY - 1; stage > 0; stage = stage - 1) begin
            pipe_valid[stage]  <= pipe_valid[stage-1];
            pipe_active[stage] <= pipe_active[stage-1];
            pipe_first[stage]  <= pipe_first[stage-1];
            pipe_last[stage]   <= pipe_last[stage-1];
            pipe_data[stage]   <= pipe_data[stage-1];
        end
        random_word = $random(seed);
        if (reset) begin
            pipe_valid[0] <= 1'b0;
        end else if (issuing && !stall_seen[STALL_DELAY-1] && (steady || (random_word & 7) != 0)) begin
            pipe_valid[0]  <= 1'b1;
            pipe_active[0] <= slot_cfg[issue_slot][7];
            pipe_first[0]  <= (issue_index == 0);
            pipe_last[0]   <= (issue_index == slot_cfg[issue_slot][8] - 1);
            pipe_data[0]   <= {terms[slot_base[issue_slot] + issue_index][3],
                               terms[slot_base[issue_slot] + issue_index][2],
                               terms[slot_base[issue_slot] + issue_index][1],
                               terms[slot_base[issue_slot] + issue_index][0]};
            issue_index = issue_index + 1;
            if (issue_index == slot_cfg[issue_slot][8]) begin
                issuing = 1'b0;
            end
        end else begin
            pipe_valid[0] <= 1'b0;
        end
    end

    assign bin_valid = pipe_valid[READOUT_DELAY-1] ? pipe_active[READOUT_DELAY-1] : 4'd0;
    assign bin_first = (pipe_valid[READOUT_DELAY-1] && pipe_first[READOUT_DELAY-1]) ? pipe_active[READOUT_DELAY-1] : 4'd0;
    assign bin_last  = (pipe_valid[READOUT_DELAY-1] && pipe_last[READOUT_DELAY-1]) ? pipe_active[READOUT_DELAY-1] : 4'd0;
    assign bin_data  = pipe_data[READOUT_DELAY-1];

    // ------------------------------------------------------------------------
    // Output monitors
    // ------------------------------------------------------------------------

    integer eq_index;
    integer ld_index;
    integer pushes;
    integer loads;
    integer stall_cycles;
    reg     held_valid;
    reg [33:0] held_word;
    integer partition;

    initial begin
        eq_index     = 0;
        ld_index     = 0;
        pushes       = 0;
        loads        = 0;
        stall_cycles = 0;
        held_valid   = 1'b0;
    end

    always @(posedge clk) begin
        if (!reset) begin
            if (stall) begin
                stall_cycles = stall_cycles + 1;
            end
            if (eq_push) begin
                pushes = pushes + 1;
            end
            if (u_eq_out.write_store && u_eq_out.stored == DEPTH - 1) begin
                $display("ERROR: output queue overflow");
                errors = errors + 1;
            end

            if (held_valid && (!eq_valid || {eq_last, eq_first, eq_data} !== held_word)) begin
                $display("ERROR: eq_ changed while not accepted");
                errors = errors + 1;
            end
            held_valid = eq_valid && !eq_ready;
            held_word  = {eq_last, eq_first, eq_data};

            if (eq_valid && eq_ready) begin
                if (eq_index >= eq_total) begin
                    $display("ERROR: extra eq_ word %h", eq_data);
                    errors = errors + 1;
                end else if (eq_data !== eq_expect[eq_index] || eq_first !== eq_first_expect[eq_index] ||
                             eq_last !== eq_last_expect[eq_index]) begin
                    if (errors < 10) begin
                        $display("ERROR: eq_ word %0d got %h %b %b expected %h %b %b", eq_index, eq_data, eq_first,
                                 eq_last, eq_expect[eq_index], eq_first_expect[eq_index], eq_last_expect[eq_index]);
                    end
                    errors = errors + 1;
                end
                eq_index = eq_index + 1;
            end

            for (partition = 0; partition < 4; partition = partition + 1) begin
                if (ld_valid[partition]) begin
                    loads = loads + 1;
                    if (ld_index >= ld_total) begin
                        $display("ERROR: extra load word");
                        errors = errors + 1;
                    end else if (partition !== ld_part_expect[ld_index] || ld_data !== ld_expect[ld_index]) begin
                        if (errors < 10) begin
                            $display("ERROR: load %0d got %0d %h expected %0d %h", ld_index, partition, ld_data,
                                     ld_part_expect[ld_index], ld_expect[ld_index]);
                        end
                        errors = errors + 1;
                    end
                    ld_index = ld_index + 1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output ready pattern
    // ------------------------------------------------------------------------

    integer ready_word;
    integer ready_hold;

    initial begin
        ready_hold = 0;
        steady     = 1'b0;
    end

    // In the steady slot eq_ready stays high: the queue must pass one bin a
    // cycle without raising stall.
    always @(posedge clk) begin
        ready_word = $random(seed);
        if (steady) begin
            eq_ready <= 1'b1;
        end else if (ready_hold > 0) begin
            ready_hold = ready_hold - 1;
            eq_ready <= 1'b0;
        end else if ((ready_word & 255) == 0) begin
            ready_hold = 20 + ((ready_word >> 8) & 63);
            eq_ready <= 1'b0;
        end else begin
            eq_ready <= ((ready_word >> 16) & 3) != 0;
        end
    end

    // ------------------------------------------------------------------------
    // Slot sequence
    // ------------------------------------------------------------------------

    integer slot;
    integer pushes_before;
    integer loads_before;
    integer waited;
    integer gap;
    integer steady_stalls;
    integer steady_start;
    integer cycle_count;

    initial begin
        cycle_count = 0;
    end

    always @(posedge clk) begin
        cycle_count = cycle_count + 1;
    end

    initial begin
        reset       = 1'b1;
        slot_start  = 1'b0;
        issuing     = 1'b0;
        issue_slot  = 0;
        issue_index = 0;
        g0_mask     = 4'd0;
        g0_staging  = 1'b0;
        g0_dest     = 3'd0;
        g1_mask     = 4'd0;
        g1_staging  = 1'b0;
        g1_dest     = 3'd0;
        g2_mask     = 4'd0;
        repeat (5) @(posedge clk);
        reset <= 1'b0;
        repeat (3) @(posedge clk);
        #0.1;
        if (^{eq_push, ld_valid, done, eq_valid, stall, empty} === 1'bx) begin
            $display("ERROR: unknown control output after reset");
            errors = errors + 1;
        end

        for (slot = 0; slot < slots; slot = slot + 1) begin
            if (slot == slots - 1) begin
                while (!empty) begin
                    @(posedge clk);
                end
                steady = 1'b1;
                repeat (2) @(posedge clk);
                steady_stalls = stall_cycles;
                steady_start  = cycle_count;
            end
            pushes_before = pushes;
            loads_before  = loads;
            g0_mask    <= slot_cfg[slot][0];
            g0_staging <= slot_cfg[slot][1];
            g0_dest    <= slot_cfg[slot][2];
            g1_mask    <= slot_cfg[slot][3];
            g1_staging <= slot_cfg[slot][4];
            g1_dest    <= slot_cfg[slot][5];
            g2_mask    <= slot_cfg[slot][6];
            slot_start <= 1'b1;
            @(posedge clk);
            slot_start <= 1'b0;
            g0_mask    <= 4'bx;
            g1_mask    <= 4'bx;
            g2_mask    <= 4'bx;
            g0_dest    <= 3'bx;
            g1_dest    <= 3'bx;
            @(posedge clk);
            if (done && (slot_eq[slot] + slot_ld[slot] > 0 || slot_cfg[slot][2] == 2 || slot_cfg[slot][5] == 2)) begin
                $display("ERROR: slot %0d done at its start", slot);
                errors = errors + 1;
            end
            if (slot_cfg[slot][7] != 0) begin
                issue_slot  = slot;
                issue_index = 0;
                issuing     = 1'b1;
            end

            waited = 0;
            while (!done && waited < 20000) begin
                @(posedge clk);
                waited = waited + 1;
            end
            #0.1;
            if (!done) begin
                $display("ERROR: slot %0d never done", slot);
                errors = errors + 1;
            end
            if (pushes - pushes_before !== slot_eq[slot] || loads - loads_before !== slot_ld[slot]) begin
                $display("ERROR: slot %0d done after %0d pushes and %0d loads, expected %0d and %0d", slot,
                         pushes - pushes_before, loads - loads_before, slot_eq[slot], slot_ld[slot]);
                errors = errors + 1;
            end
            while (issuing) begin
                @(posedge clk);
            end
            gap = $random(seed) & 3;
            repeat (gap + 1) @(posedge clk);
        end

        if (stall_cycles !== steady_stalls) begin
            $display("ERROR: stall rose %0d cycles with eq_ready high", stall_cycles - steady_stalls);
            errors = errors + 1;
        end
        if (cycle_count - steady_start > slot_cfg[slots-1][8] + 20) begin
            $display("ERROR: steady slot of %0d bins took %0d cycles", slot_cfg[slots-1][8], cycle_count - steady_start);
            errors = errors + 1;
        end
        steady = 1'b0;

        waited = 0;
        while (eq_index < eq_total && waited < 50000) begin
            @(posedge clk);
            waited = waited + 1;
        end
        repeat (10) @(posedge clk);

        if (eq_index !== eq_total || ld_index !== ld_total) begin
            $display("ERROR: %0d of %0d eq_ words and %0d of %0d loads seen", eq_index, eq_total, ld_index, ld_total);
            errors = errors + 1;
        end
        if (!empty) begin
            $display("ERROR: output queue not empty at the end");
            errors = errors + 1;
        end
        if (stall_cycles == 0) begin
            $display("ERROR: the case never raised stall");
            errors = errors + 1;
        end

        $display("%0d eq_ words, %0d loads, stall high %0d cycles", eq_index, ld_index, stall_cycles);
        if (errors == 0) begin
            $display("PASS tb_combiner seed %0d", seed_start);
        end else begin
            $display("FAIL tb_combiner seed %0d: %0d errors", seed_start, errors);
        end
        $finish;
    end

    initial begin
        #1000000;
        $display("FAIL tb_combiner: timeout");
        $finish;
    end

endmodule
