// Frames one link, adds its ID offset and decides which crossings reach the bank. A beat is
// framed in the link input register, and a header that extends the chain is checked against
// the read crossing in the cycle after. Bitmap beats of an accepted filled crossing are passed
// to align_bank as they arrive, which registers them at the macro pins, and the crossing's
// flag is committed only when the next header extends the chain too.
module link_rx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        beat_valid,
    input  logic [63:0] beat_data,
    input  logic [11:0] cfg_offset,
    input  logic [11:0] rd_xing,
    input  logic        hold,
    input  logic        clear,
    output logic        wr_en,
    output logic [8:0]  wr_addr,
    output logic [63:0] wr_data,
    output logic        commit_en,
    output logic [7:0]  commit_entry,
    output logic        commit_filled,
    output logic        hdr_valid,
    output logic [11:0] hdr_id,
    output logic [3:0]  err
);

    localparam logic [15:0] MARKER = 16'hB38F;
    localparam logic [11:0] LAST_ID = 12'd3563;
    localparam logic [12:0] ORBIT_COMPLEMENT = 13'd532;

    // Where a crossing stands against the read crossing. We test the plain difference against
    // the window and its images one orbit away instead of reducing it modulo 3564 first, which
    // keeps a second adder off this path.
    function automatic logic in_window(input logic signed [13:0] difference);
        in_window = (difference >= 14'sd1 && difference <= 14'sd235)
                 || (difference >= -14'sd3563 && difference <= -14'sd3329)
                 || (difference >= 14'sd3565 && difference <= 14'sd3799);
    endfunction

    function automatic logic is_early(input logic signed [13:0] difference);
        is_early = (difference >= 14'sd236 && difference <= 14'sd1781)
                || (difference >= -14'sd3328 && difference <= -14'sd1783)
                || (difference >= 14'sd3800);
    endfunction

    logic [1:0]  chain;
    logic [1:0]  chain_next;
    logic [1:0]  beats_left;
    logic [11:0] expected_id;
    logic        hdr_extended;
    logic        hdr_filled;
    logic        pending_valid;
    logic [11:0] pending_id;
    logic        pending_filled;
    logic        write_open;
    logic        late_owed;

    // framing stage: the beat in the link input register
    logic [11:0] beat_id;
    logic        beat_filled;
    logic        header_position;
    logic        header_beat;
    logic        bitmap_beat;
    logic        good_header;
    logic        in_sequence;
    logic        extended;
    logic        restarted;
    logic        broken;
    logic [11:0] adjusted_id;

    assign beat_id = beat_data[11:0];
    assign beat_filled = beat_data[12];
    assign header_position = (chain == 2'd0) || (beats_left == 2'd0);
    assign header_beat = beat_valid && header_position;
    assign bitmap_beat = beat_valid && !header_position;
    assign good_header = (beat_data[63:48] == MARKER) && (beat_data[47:13] == '0) && (beat_id <= LAST_ID);
    assign in_sequence = (chain != 2'd0) && (beat_id == expected_id);
    assign extended = header_beat && good_header && in_sequence;
    assign restarted = header_beat && good_header && !in_sequence;
    assign broken = header_beat && !good_header;

    // offset copies beside the adder
    // The pin register holds the offset for the whole quadrant. We copy it here together with
    // offset + 4096 - 3564, loaded in the same edge when the offset changes, so that the wrapped
    // and the plain sum are formed in parallel and the wrap only selects between them.
    logic [11:0] offset;
    logic [12:0] offset_wrapped;
    logic        offset_clk;

    puv_clock_gate u_offset_gate (
        .clk         (clk),
        .enable      ((cfg_offset != offset) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (offset_clk)
    );

    always_ff @(posedge offset_clk or negedge rst_n) begin
        if (!rst_n) begin
            offset <= 12'd0;
            offset_wrapped <= ORBIT_COMPLEMENT;
        end else begin
            offset <= cfg_offset;
            offset_wrapped <= {1'b0, cfg_offset} + ORBIT_COMPLEMENT;
        end
    end

    // adjusted ID: beat_id + offset, less 3564 when the sum reaches it
    logic [12:0] plain_sum;
    logic [13:0] wrapped_sum;

    assign plain_sum = {1'b0, beat_id} + {1'b0, offset};
    assign wrapped_sum = {2'b00, beat_id} + {1'b0, offset_wrapped};
    assign adjusted_id = (wrapped_sum[13:12] != 2'b00) ? wrapped_sum[11:0] : plain_sum[11:0];

    always_comb begin
        chain_next = chain;
        if (broken) begin
            chain_next = 2'd0;
        end else if (restarted) begin
            chain_next = 2'd1;
        end else if (extended && (chain != 2'd3)) begin
            chain_next = chain + 2'd1;
        end
    end

    // framing registers, clocked on beats
    // Gates of registers with a reset stay open while it is asserted, since a reset that is
    // already low at power-up has no edge of its own to load them.
    logic beat_clk;

    puv_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (beat_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk or negedge rst_n) begin
        if (!rst_n) begin
            chain <= 2'd0;
            beats_left <= 2'd0;
            expected_id <= '0;
            hdr_id <= '0;
            hdr_filled <= 1'b0;
        end else begin
            chain <= chain_next;
            if (header_beat) begin
                beats_left <= (good_header && beat_filled) ? 2'd2 : 2'd0;
            end else if (bitmap_beat) begin
                beats_left <= beats_left - 2'd1;
            end
            if (header_beat && good_header) begin
                expected_id <= (beat_id == LAST_ID) ? 12'd0 : beat_id + 12'd1;
                hdr_id <= adjusted_id;
                hdr_filled <= beat_filled;
            end
        end
    end

    // header events, also the status outputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hdr_valid <= 1'b0;
            hdr_extended <= 1'b0;
            err[1:0] <= 2'b00;
        end else begin
            hdr_valid <= extended && chain[1];
            hdr_extended <= extended;
            err[0] <= broken && (chain != 2'd0);
            err[1] <= restarted && (chain != 2'd0);
        end
    end

    // window stage: the header and the pending crossing against the read crossing
    logic signed [13:0] header_difference;
    logic signed [13:0] pending_difference;
    logic               header_accepted;
    logic               header_early;
    logic               header_late;
    logic               pending_due;
    logic               commit_now;
    logic               commit_late;
    logic               write_granted;

    assign header_difference = {2'b00, hdr_id} - {2'b00, rd_xing};
    assign pending_difference = {2'b00, pending_id} - {2'b00, rd_xing};

    assign header_accepted = hdr_extended && in_window(header_difference);
    assign header_early = hdr_extended && is_early(header_difference);
    assign header_late = hdr_extended && !in_window(header_difference) && !is_early(header_difference);

    // A commit decided in the cycle of a clear would reach the flags one edge after it, so the
    // clear drops the pending crossing instead, as hold does.
    assign pending_due = hdr_extended && pending_valid && !hold && !clear;
    assign commit_now = pending_due && in_window(pending_difference);
    assign commit_late = pending_due && !in_window(pending_difference);

    // A crossing whose beats may have been held back by MBIST is dropped, so that its flag can
    // never point at stale macro data. So is one caught by rd_clear, which may come with a new
    // offset, and one that the read has reached, since a link that stops for an orbit must not
    // commit it against the next orbit's reads.
    logic pending_reached;
    logic pending_clk;

    assign pending_reached = (pending_difference == 14'sd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
        end else begin
            if (hold || clear || restarted || broken) begin
                pending_valid <= 1'b0;
            end else if (hdr_extended) begin
                pending_valid <= header_accepted;
            end else if (pending_reached) begin
                pending_valid <= 1'b0;
            end
        end
    end

    puv_clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (header_accepted || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_id <= '0;
            pending_filled <= 1'b0;
        end else if (header_accepted) begin
            pending_id <= hdr_id;
            pending_filled <= hdr_filled;
        end
    end

    // bitmap writes, registered at the macro pins by align_bank
    assign write_granted = (header_accepted && hdr_filled) || write_open;
    assign wr_en = bitmap_beat && write_granted && !hold;
    assign wr_addr = {hdr_id[7:0], beats_left[0]};
    assign wr_data = beat_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_open <= 1'b0;
        end else begin
            write_open <= write_granted && !header_beat;
        end
    end

    // flag commit
    logic commit_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_en <= 1'b0;
        end else begin
            commit_en <= commit_now;
        end
    end

    puv_clock_gate u_commit_gate (
        .clk         (clk),
        .enable      (commit_now || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (commit_clk)
    );

    always_ff @(posedge commit_clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_entry <= '0;
            commit_filled <= 1'b0;
        end else begin
            commit_entry <= pending_id[7:0];
            commit_filled <= pending_filled;
        end
    end

    // Two late crossings can meet in one cycle (the pending one and the new header), so we keep
    // one owed pulse and send it in the next cycle that has no late event of its own.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            err[3:2] <= 2'b00;
            late_owed <= 1'b0;
        end else begin
            err[2] <= header_early;
            err[3] <= header_late || commit_late || late_owed;
            late_owed <= (header_late && commit_late) || (late_owed && (header_late || commit_late));
        end
    end

endmodule
