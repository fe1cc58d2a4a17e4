// Crossing sequencer: crossing counter T, slot phase and the read requests to the quadrants.
// While unlocked, the first header that the reference quadrant reports loads T and starts the
// three-cycle slot, and every later slot advances T and reads crossing T - D. A resynchronise
// command stops the reads, drains the pipeline and waits for the next report. The flags are
// cleared with the first read after a load or a new read delay or offset, so that no flag
// committed against an old read crossing survives into the new reads.
// The token of each read (valid, filled, crossing ID) starts here and moves down the band.
module xing_seq (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // configuration and commands
    input  logic [1:0]   ref_quadrant,
    input  logic [11:0]  read_delay,
    input  logic         resync,
    input  logic         config_clear,
    input  logic         mbist_clear,

    // quadrant reports: link A header of each quadrant, filled flags at E1
    input  logic [3:0]   report_valid,
    input  logic [47:0]  report_id,
    input  logic [3:0]   quad_filled,

    // read requests, drive the quadrant pins
    output logic         rd_start,
    output logic [11:0]  rd_xing,
    output logic         rd_clear,

    // status
    output logic [11:0]  xing_count,
    output logic         locked,
    output logic         ref_error,

    // stage tokens, bit n is high during cycle En
    output logic [16:0]  token_valid,
    output logic [16:2]  token_filled,
    output logic [11:0]  word_id
);

    localparam logic [11:0] ORBIT_LAST = 12'd3563;
    localparam logic [11:0] ORBIT = 12'd3564;
    localparam logic [4:0] DRAIN_LAST = 5'd26;

    logic        draining;
    logic [1:0]  phase;
    logic [4:0]  drain_count;
    logic [1:0]  ref_select;
    logic        clear_owed;

    // reference report
    logic        ref_valid;
    logic [11:0] ref_id;

    assign ref_valid = report_valid[ref_select];
    assign ref_id = report_id[12*ref_select +: 12];

    // slot boundaries
    logic slot_end;
    logic load;
    logic slot_load;

    assign slot_end = locked && (phase == 2'd2);
    assign load = !locked && !draining && ref_valid && !resync;
    assign slot_load = load || (slot_end && !resync);

    // crossing of the next slot and its read crossing. T - D is formed separately for the
    // loading report and for the counter, each with its wrap in parallel, and load selects last,
    // since the report comes straight from a quadrant pin at the far end of the band.
    logic [11:0] next_xing;
    logic [11:0] slot_xing;
    logic [11:0] delay_orbit;
    logic [11:0] delay_complement;
    logic [11:0] report_read;
    logic [11:0] count_read;
    logic [11:0] read_xing;

    function automatic logic [11:0] orbit_minus_delay(logic [11:0] xing, logic [11:0] delay, logic [11:0] complement);
        logic [12:0] difference;
        difference = {1'b0, xing} - {1'b0, delay};
        return difference[12] ? xing + complement : difference[11:0];
    endfunction

    assign next_xing = (xing_count == ORBIT_LAST) ? 12'd0 : xing_count + 12'd1;
    assign slot_xing = load ? ref_id : next_xing;
    assign delay_orbit = (read_delay >= ORBIT) ? read_delay - ORBIT : read_delay;
    assign delay_complement = ORBIT - delay_orbit;
    assign report_read = orbit_minus_delay(ref_id, delay_orbit, delay_complement);
    assign count_read = orbit_minus_delay(next_xing, delay_orbit, delay_complement);
    assign read_xing = load ? report_read : count_read;

    // reference sequence check against T of the slot the report lands in
    logic [11:0] expected_id;

    assign expected_id = slot_end ? next_xing : xing_count;

    // lock state, phase and drain
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            locked <= 1'b0;
            draining <= 1'b0;
            phase <= 2'd0;
            drain_count <= 5'd0;
            ref_select <= 2'd0;
            rd_start <= 1'b0;
            rd_clear <= 1'b0;
            clear_owed <= 1'b0;
            ref_error <= 1'b0;
        end else begin
            if (!locked || slot_end) begin
                ref_select <= ref_quadrant;
            end

            if (load) begin
                locked <= 1'b1;
                phase <= 2'd0;
            end else if (locked && resync) begin
                locked <= 1'b0;
                draining <= 1'b1;
                drain_count <= {3'd0, phase} + 5'd1;
            end else if (locked) begin
                phase <= slot_end ? 2'd0 : phase + 2'd1;
            end else if (draining) begin
                drain_count <= drain_count + 5'd1;
                draining <= (drain_count != DRAIN_LAST);
            end

            // a new read delay or offset owes a clear to the next read
            if (slot_load) begin
                clear_owed <= 1'b0;
            end else if (config_clear) begin
                clear_owed <= 1'b1;
            end

            rd_start <= slot_load;
            rd_clear <= mbist_clear || load || (slot_load && (clear_owed || config_clear));
            ref_error <= locked && ref_valid && (ref_id != expected_id);
        end
    end

    // T and the read crossing, loaded once per slot
    logic slot_clk;

    // The gate stays open while the reset is asserted. A reset that is already low at power-up
    // has no falling edge, and a simulation from a random start would keep the register's value.
    puv_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
            xing_count <= 12'd0;
            rd_xing <= 12'd0;
        end else begin
            xing_count <= slot_xing;
            rd_xing <= read_xing;
        end
    end

    // valid and filled tokens, one bit per cycle
    logic read_issued;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued <= 1'b0;
            token_valid <= '0;
            token_filled <= '0;
        end else begin
            read_issued <= rd_start;
            token_valid <= {token_valid[15:0], read_issued};
            token_filled <= {token_filled[15:2], token_valid[1] && (|quad_filled)};
        end
    end

    // crossing IDs, one stage per slot: stage k holds the ID from edge E(3k-2)
    logic        id_shift;
    logic        id_clk;
    logic [71:0] id_pipe;

    assign id_shift = token_valid[0] || token_valid[3] || token_valid[6] || token_valid[9] || token_valid[12] || token_valid[15];

    puv_clock_gate u_id_gate (
        .clk         (clk),
        .enable      (id_shift),
        .test_enable (scan_en),
        .gated_clk   (id_clk)
    );

    always_ff @(posedge id_clk) begin
        id_pipe <= {id_pipe[59:0], rd_xing};
    end

    assign word_id = id_pipe[71:60];

endmodule
