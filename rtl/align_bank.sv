// Alignment bank of one link: two macros for the bitmap beats and a filled flag per entry in
// flops. A read looks up the flag in the cycle before E0 and enables the macros only when it is
// set, reading beat 0 at E0 and beat 1 at E1 into a capture register at the macro pins. The
// flags are clocked in groups of 16 entries, and only when a commit, a read or rd_clear touches
// a group.
module align_bank (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,
    input  logic                     wr_en,
    input  logic [8:0]               wr_addr,
    input  logic [63:0]              wr_data,
    input  logic                     commit_en,
    input  logic [7:0]               commit_entry,
    input  logic                     commit_filled,
    input  logic                     rd_start,
    input  logic [7:0]               rd_entry,
    input  logic                     rd_clear,
    input  logic                     hold,
    output logic                     filled,
    output logic [127:0]             hits,
    input  puv_bist_pkg::bist_pins_t bist,
    output logic [63:0]              bist_dout_a,
    output logic [63:0]              bist_dout_b
);

    // write registers at the macro pins
    logic        write_clk;
    logic        write_enable;
    logic [8:0]  write_addr;
    logic [63:0] write_data;

    puv_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (wr_en),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= wr_en;
        end
    end

    always_ff @(posedge write_clk) begin
        write_addr <= wr_addr;
        write_data <= wr_data;
    end

    // flag lookup
    // A commit registered in this cycle lands at the next edge, the same edge at which a read
    // clears its flag, so we pass it straight to the lookup and let the read's clear win.
    logic [255:0] flags;
    logic [255:0] flags_next;
    logic         commit_bypass;
    logic         read_hit;
    logic         read_slot_0;
    logic         read_slot_1;
    logic         read_enable;
    logic [8:0]   read_addr;

    assign commit_bypass = commit_en && commit_filled && (commit_entry == rd_entry);
    assign read_hit = rd_start && !hold && !rd_clear && (flags[rd_entry] || commit_bypass);
    assign read_enable = read_hit || (read_slot_0 && filled);
    assign read_addr = {rd_entry, read_slot_0};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_slot_0 <= 1'b0;
            read_slot_1 <= 1'b0;
            filled <= 1'b0;
        end else begin
            read_slot_0 <= rd_start;
            read_slot_1 <= read_slot_0;
            if (rd_start) begin
                filled <= read_hit;
            end
        end
    end

    // flag array
    always_comb begin
        for (int entry = 0; entry < 256; entry++) begin
            flags_next[entry] = flags[entry];
            if (commit_en && (commit_entry == 8'(entry))) begin
                flags_next[entry] = commit_filled;
            end
            if (rd_clear || (read_hit && (rd_entry == 8'(entry)))) begin
                flags_next[entry] = 1'b0;
            end
        end
    end

    for (genvar group = 0; group < 16; group++) begin : g_flag_group
        logic        group_enable;
        logic        group_clk;
        logic [15:0] group_flags;

        assign group_enable = rd_clear
                           || (commit_en && (commit_entry[7:4] == 4'(group)))
                           || (read_hit && (rd_entry[7:4] == 4'(group)));
        assign flags[group * 16 +: 16] = group_flags;

        puv_clock_gate u_gate (
            .clk         (clk),
            .enable      (group_enable),
            .test_enable (scan_en),
            .gated_clk   (group_clk)
        );

        always_ff @(posedge group_clk or negedge rst_n) begin
            if (!rst_n) begin
                group_flags <= '0;
            end else begin
                group_flags <= flags_next[group * 16 +: 16];
            end
        end
    end

    // write and read of one address
    // The macros have no conflict handling, so a write that meets a read of its address at the
    // same edge is dropped. It can only belong to the crossing being read, sent again or arrived
    // too late, and the read reaches that crossing's ID, so it is never committed afterwards.
    logic write_go;

    assign write_go = write_enable && !(read_enable && (read_addr == write_addr));

    // macros
    logic [63:0] read_data;
    logic [63:0] macro_dout_a;

    puv_sram u_ram0 (
        .clk          (clk),
        .write_enable (write_go),
        .write_addr   (write_addr),
        .write_data   (write_data[31:0]),
        .read_enable  (read_enable),
        .read_addr    (read_addr),
        .read_data    (read_data[31:0]),
        .bist         (bist),
        .bist_dout_a  (macro_dout_a[31:0])
    );

    puv_sram u_ram1 (
        .clk          (clk),
        .write_enable (write_go),
        .write_addr   (write_addr),
        .write_data   (write_data[63:32]),
        .read_enable  (read_enable),
        .read_addr    (read_addr),
        .read_data    (read_data[63:32]),
        .bist         (bist),
        .bist_dout_a  (macro_dout_a[63:32])
    );

    // read capture
    // DOUT goes straight into the capture register, because clock to DOUT leaves little of the
    // cycle. Beat 0 moves on to a second register when beat 1 arrives, so each DOUT bit loads a
    // single flop. The macro keeps its last output when it is not read, so the flag is applied
    // behind the registers. The port-B reads of MBIST use the same capture register.
    logic        bist_read_a;
    logic        bist_read_b;
    logic        capture_clk;
    logic        beat0_clk;
    logic        bist_a_clk;
    logic [63:0] capture;
    logic [63:0] beat0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_read_a <= 1'b0;
            bist_read_b <= 1'b0;
        end else begin
            bist_read_a <= bist.en && bist.a_men && bist.a_ren;
            bist_read_b <= bist.en && bist.b_men && bist.b_ren;
        end
    end

    puv_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (((read_slot_0 || read_slot_1) && filled) || bist_read_b),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    puv_clock_gate u_beat0_gate (
        .clk         (clk),
        .enable      (read_slot_1 && filled),
        .test_enable (scan_en),
        .gated_clk   (beat0_clk)
    );

    always_ff @(posedge capture_clk) begin
        capture <= read_data;
    end

    always_ff @(posedge beat0_clk) begin
        beat0 <= capture;
    end

    assign hits = {capture, beat0} & {128{filled}};
    assign bist_dout_b = capture;

    // port-A read data, for MBIST only
    puv_clock_gate u_bist_a_gate (
        .clk         (clk),
        .enable      (bist_read_a),
        .test_enable (scan_en),
        .gated_clk   (bist_a_clk)
    );

    always_ff @(posedge bist_a_clk) begin
        bist_dout_a <= macro_dout_a;
    end

endmodule
