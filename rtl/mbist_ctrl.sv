// March C- controller for the 16 alignment-bank macros, broadcast to all four quadrants.
// A start raises hold, waits two idle cycles, raises BIST_EN and waits two more, then runs
// the six March elements for six backgrounds, each once per direction (write A read B, then
// write B read A). It leaves the same way, clears the flags, and allows the last compare to
// reach the quadrants' fail bits before done is set.
module mbist_ctrl (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        start,

    // broadcast, drives the quadrant pins
    output logic        mbist_en,
    output logic [8:0]  mbist_addr,
    output logic [2:0]  mbist_op,
    output logic        mbist_data,
    output logic [2:0]  mbist_bg,
    output logic        mbist_cmp,

    // status
    output logic        running,
    output logic        done,
    output logic        active,
    output logic        clear_request
);

    typedef enum logic [2:0] {
        IDLE   = 3'd0,
        ENTER  = 3'd1,
        MARCH  = 3'd2,
        LEAVE  = 3'd3,
        SETTLE = 3'd4,
        TAIL   = 3'd5
    } state_t;

    localparam logic [2:0] OP_IDLE = 3'd0;
    localparam logic [2:0] OP_HOLD = 3'd1;
    localparam logic [2:0] OP_WRITE_A = 3'd2;
    localparam logic [2:0] OP_READ_B = 3'd3;
    localparam logic [2:0] OP_WRITE_B = 3'd6;
    localparam logic [2:0] OP_READ_A = 3'd7;

    // waits, counted from the first cycle of each state; ENTER starts with hold on the broadcast,
    // LEAVE one cycle after the last operation, so both give two idle cycles around BIST_EN
    localparam logic [4:0] ENTER_EN = 5'd2;
    localparam logic [4:0] ENTER_LAST = 5'd5;
    localparam logic [4:0] LEAVE_EN = 5'd1;
    localparam logic [4:0] LEAVE_LAST = 5'd4;
    // SETTLE and TAIL together last 27 cycles from the release of hold
    localparam logic [4:0] SETTLE_LAST = 5'd7;
    localparam logic [4:0] TAIL_LAST = 5'd26;

    localparam logic [2:0] LAST_ELEMENT = 3'd5;
    localparam logic [2:0] LAST_BACKGROUND = 3'd5;

    state_t     state;
    logic [4:0] wait_count;

    // March position of the operation on the broadcast
    logic [2:0] element;
    logic       second;
    logic       reverse;

    // next position
    logic       down;
    logic       single;
    logic       address_last;
    logic       element_last;
    logic       march_last;
    logic [2:0] next_element;
    logic       next_second;
    logic [8:0] next_addr;
    logic [2:0] next_bg;
    logic       next_reverse;

    assign down = (element == 3'd3) || (element == 3'd4);
    assign single = (element == 3'd0) || (element == LAST_ELEMENT);
    assign address_last = down ? (mbist_addr == 9'd0) : (mbist_addr == 9'd511);
    assign element_last = (single || second) && address_last;
    assign march_last = element_last && (element == LAST_ELEMENT) && reverse && (mbist_bg == LAST_BACKGROUND);

    always_comb begin
        next_element = element;
        next_second = 1'b0;
        next_addr = mbist_addr;
        next_bg = mbist_bg;
        next_reverse = reverse;
        if (!single && !second) begin
            next_second = 1'b1;
        end else if (!address_last) begin
            next_addr = down ? mbist_addr - 9'd1 : mbist_addr + 9'd1;
        end else if (element == LAST_ELEMENT) begin
            next_element = 3'd0;
            next_addr = 9'd0;
            next_reverse = !reverse;
            next_bg = reverse ? mbist_bg + 3'd1 : mbist_bg;
        end else begin
            next_element = element + 3'd1;
            next_addr = (element == 3'd2) || (element == 3'd3) ? 9'd511 : 9'd0;
        end
    end

    // operation of the next position: elements 1 and 3 read 0 and write 1, 2 and 4 the reverse
    logic next_write;
    logic next_data;

    assign next_write = (next_element == 3'd0) || ((next_element != LAST_ELEMENT) && next_second);
    assign next_data = ((next_element == 3'd1) || (next_element == 3'd3)) ? next_second : ((next_element == 3'd2) || (next_element == 3'd4)) && !next_second;

    // sequence
    logic accept;
    logic active_clk;

    assign accept = start && ((state == IDLE) || (state == TAIL));

    // The gate stays open while the reset is asserted. A reset that is already low at power-up
    // has no falling edge, and a simulation from a random start would keep the register's value.
    puv_clock_gate u_gate (
        .clk         (clk),
        .enable      (accept || (state != IDLE) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            wait_count <= 5'd0;
            element <= 3'd0;
            second <= 1'b0;
            reverse <= 1'b0;
            mbist_en <= 1'b0;
            mbist_addr <= 9'd0;
            mbist_op <= OP_IDLE;
            mbist_data <= 1'b0;
            mbist_bg <= 3'd0;
            mbist_cmp <= 1'b0;
            done <= 1'b0;
            clear_request <= 1'b0;
        end else begin
            wait_count <= wait_count + 5'd1;
            clear_request <= 1'b0;
            if (accept) begin
                state <= ENTER;
                wait_count <= 5'd0;
                element <= 3'd0;
                second <= 1'b0;
                reverse <= 1'b0;
                mbist_addr <= 9'd0;
                mbist_bg <= 3'd0;
                mbist_op <= OP_HOLD;
                done <= 1'b0;
            end else begin
                case (state)
                    ENTER: begin
                        if (wait_count == ENTER_EN) begin
                            mbist_en <= 1'b1;
                        end
                        if (wait_count == ENTER_LAST) begin
                            state <= MARCH;
                            mbist_op <= OP_WRITE_A;
                            mbist_data <= 1'b0;
                            mbist_cmp <= 1'b0;
                        end
                    end
                    MARCH: begin
                        if (march_last) begin
                            state <= LEAVE;
                            wait_count <= 5'd0;
                            mbist_op <= OP_HOLD;
                            mbist_data <= 1'b0;
                            mbist_cmp <= 1'b0;
                        end else begin
                            element <= next_element;
                            second <= next_second;
                            reverse <= next_reverse;
                            mbist_addr <= next_addr;
                            mbist_bg <= next_bg;
                            mbist_data <= next_data;
                            mbist_cmp <= !next_write;
                            if (next_write) begin
                                mbist_op <= next_reverse ? OP_WRITE_B : OP_WRITE_A;
                            end else begin
                                mbist_op <= next_reverse ? OP_READ_A : OP_READ_B;
                            end
                        end
                    end
                    LEAVE: begin
                        if (wait_count == LEAVE_EN) begin
                            mbist_en <= 1'b0;
                        end

                        // xing_seq registers the clear once more, so asking one cycle early
                        // makes rd_clear reach the quadrants with the release of hold. A read
                        // between the two would find a flag from before the run over MBIST data.
                        if (wait_count == LEAVE_LAST - 5'd1) begin
                            clear_request <= 1'b1;
                        end
                        if (wait_count == LEAVE_LAST) begin
                            state <= SETTLE;
                            wait_count <= 5'd0;
                            mbist_op <= OP_IDLE;
                        end
                    end
                    // the tail goes on counting from the release
                    SETTLE: begin
                        if (wait_count == SETTLE_LAST) begin
                            state <= TAIL;
                            done <= 1'b1;
                        end
                    end
                    TAIL: begin
                        if (wait_count == TAIL_LAST) begin
                            state <= IDLE;
                        end
                    end
                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

    assign running = (state == ENTER) || (state == MARCH) || (state == LEAVE) || (state == SETTLE);
    assign active = (state != IDLE);

endmodule
