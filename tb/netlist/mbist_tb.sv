// March C- through the register port of puv_top, on its netlist or its RTL
`timescale 1ns/1ps

module netlist_mbist_tb;

    `include "top_pins.svh"

    localparam real CORE_PERIOD = 8.3167;
    localparam real REG_PERIOD = 25.0;

    // 12 runs of March C- over 512 words take 61,440 core cycles
    localparam int LIMIT_CYCLES = 66000;
    localparam int POLL_REG_CYCLES = 100;
    localparam int ACK_LIMIT = 100;

    localparam logic [15:0] MBIST_CONTROL = 16'h0060;
    localparam logic [15:0] MBIST_FAIL = 16'h0064;

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;

    // reg_clk starts a third of its period late, asynchronous to core_clk
    initial begin
        #(REG_PERIOD / 3);
        forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
    end

    longint core_cycles = 0;
    always @(posedge core_clk)
        core_cycles <= core_cycles + 1;

    int handshake_faults = 0;

    // four-phase handshake, driven and sampled at the falling edge of reg_clk
    task automatic register_access(input logic write, input logic [15:0] address,
                                   input logic [31:0] data, output logic [31:0] value);
        int waited;
        @(negedge reg_clk);
        reg_we = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
        waited = 0;
        do begin
            @(negedge reg_clk);
            waited++;
        end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
        value = reg_rdata;
        if (reg_ack !== 1'b1) begin
            $display("no acknowledge %0d reg_clk cycles after a request to %04h", waited, address);
            handshake_faults++;
            value = 'x;
        end
        reg_req = 1'b0;
        waited = 0;
        do begin
            @(negedge reg_clk);
            waited++;
        end while (reg_ack !== 1'b0 && waited < ACK_LIMIT);
        if (reg_ack !== 1'b0) begin
            $display("reg_ack still %b %0d reg_clk cycles after the request fell", reg_ack, waited);
            handshake_faults++;
        end
    endtask

    initial begin
        logic [31:0] control;
        logic [31:0] fail_bits;
        longint start;
        longint done_at;
        bit running_seen;
        bit done_seen;
        bit passed_bit;

        // functional clocks, both resets applied and released
        scan_en = 1'b0;
        test_mode = 1'b0;
        repeat (8)
            @(posedge reg_clk);
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        repeat (20)
            @(posedge reg_clk);

        register_access(1'b0, MBIST_CONTROL, '0, control);
        if (control !== 32'd0)
            $display("MBIST_CONTROL reads %08h before the start", control);

        start = core_cycles;
        register_access(1'b1, MBIST_CONTROL, 32'd1, control);
        running_seen = 1'b0;
        done_seen = 1'b0;
        done_at = 0;
        while (!done_seen && core_cycles < start + LIMIT_CYCLES && handshake_faults == 0) begin
            register_access(1'b0, MBIST_CONTROL, '0, control);
            if (control[0] === 1'b1)
                running_seen = 1'b1;
            if (control[1] === 1'b1) begin
                done_seen = 1'b1;
                done_at = core_cycles - start;
            end else begin
                repeat (POLL_REG_CYCLES)
                    @(posedge reg_clk);
            end
        end
        passed_bit = control[2] === 1'b1;
        register_access(1'b0, MBIST_FAIL, '0, fail_bits);

        $display("MBIST_CONTROL %08h, MBIST_FAIL %08h, running seen %0d, done seen %0d", control,
                 fail_bits, running_seen, done_seen);
        for (int bit_index = 0; bit_index < 16; bit_index++)
            if (fail_bits[bit_index] !== 1'b0)
                $display("fail bit %0d (quadrant %0d, macro %0d) is %b", bit_index, bit_index / 4,
                         bit_index % 4, fail_bits[bit_index]);
        if (done_seen && running_seen && passed_bit && fail_bits === 32'd0 && handshake_faults == 0)
            $display("MBIST PASS puv_top: March C- done within %0d core cycles of its start, MBIST_FAIL %04h, passed bit set",
                     done_at, fail_bits[15:0]);
        else if (!done_seen)
            $display("MBIST FAIL puv_top: not done %0d core cycles after its start, MBIST_FAIL %04h",
                     core_cycles - start, fail_bits[15:0]);
        else
            $display("MBIST FAIL puv_top: done within %0d core cycles of its start, MBIST_FAIL %04h, passed bit %0d, %0d handshake faults",
                     done_at, fail_bits[15:0], passed_bit, handshake_faults);
        $finish;
    end

endmodule
