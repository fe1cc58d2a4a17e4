// Register port master and protocol monitor

function automatic bit is_configuration(int address);
    return address == REG_CONTROL || address == REG_READ_DELAY || address == REG_WINDOW
           || address == REG_THRESHOLD || (address >= REG_OFFSET && address < REG_OFFSET + 4 * LINKS);
endfunction

function automatic int configuration_value(int address);
    case (address)
        REG_CONTROL: return cfg_control;
        REG_READ_DELAY: return cfg_read_delay;
        REG_WINDOW: return cfg_window;
        REG_THRESHOLD: return cfg_threshold;
        default: return (address >= REG_OFFSET && address < REG_OFFSET + 4 * LINKS)
                        ? cfg_offset[(address - REG_OFFSET) / 4] : 0;
    endcase
endfunction

// a core reset during an access: the read may return the value of either execution
function automatic void reset_seen_by_op();
    if (op_open) begin
        op_reset_seen = 1'b1;
        snap_count_low = 0;
        snap_ref_low = 0;
        snap_locked = 1'b0;
        snap_ever_locked = 1'b0;
    end
endfunction

// every access goes through one port process, so that its checks are built once
bit          request_pending;
bit          request_done;
bit          request_write;
bit          request_unchecked;
int          request_address;
int          request_data;
logic [31:0] request_value;

task automatic reg_access(bit write, int address, int data, output logic [31:0] value);
    wait (!request_pending);
    request_write = write;
    request_unchecked = 1'b0;
    request_address = address;
    request_data = data;
    request_done = 1'b0;
    request_pending = 1'b1;
    wait (request_done);
    value = request_value;
    request_pending = 1'b0;
endtask

initial begin
    int waited;
    request_pending = 1'b0;
    request_done = 1'b0;
    forever begin
        wait (request_pending && !request_done);
        @(negedge reg_clk);
        reg_we = request_write;
        reg_addr = 16'(request_address);
        reg_wdata = request_write ? 32'(request_data) : 32'hA5C3_0F96 ^ 32'(request_address);
        reg_req = 1'b1;
        op_before_reset = configuration_value(request_address);
        if (!request_unchecked)
            op_begin(request_write, request_address, request_data);
        waited = 0;
        do begin
            @(negedge reg_clk);
            waited++;
        end while (!reg_ack && waited < 4000);
        if (!reg_ack) begin
            fail($sformatf("no acknowledge for the access to 0x%04h", request_address));
            request_value = '0;
            op_open = 1'b0;
        end else begin
            request_value = reg_rdata;
            last_ack_edge = cyc;
            if (!request_unchecked)
                op_end(request_value);
        end
        reg_req = 1'b0;
        waited = 0;
        do begin
            @(negedge reg_clk);
            waited++;
        end while (reg_ack && waited < 4000);
        if (reg_ack)
            fail($sformatf("acknowledge of the access to 0x%04h never fell", request_address));
        request_done = 1'b1;
    end
end

// core edge count at the register clock edge that first samples each request
bit request_sampled;

initial begin
    request_sample_edge = -1;
    request_sampled = 1'b0;
end

always @(posedge reg_clk) begin
    if (reg_req && !request_sampled)
        request_sample_edge = cyc;
    request_sampled = reg_req;
end

// a read that the model does not judge, for values only the run can tell
task automatic reg_read_unchecked(int address, output logic [31:0] value);
    wait (!request_pending);
    request_write = 1'b0;
    request_unchecked = 1'b1;
    request_address = address;
    request_data = 0;
    request_done = 1'b0;
    request_pending = 1'b1;
    wait (request_done);
    value = request_value;
    request_pending = 1'b0;
endtask

task automatic reg_write(int address, int data);
    logic [31:0] value;
    reg_access(1'b1, address, data, value);
endtask

task automatic reg_read(int address, output logic [31:0] value);
    reg_access(1'b0, address, 0, value);
endtask

task automatic reg_check(int address);
    logic [31:0] value;
    reg_access(1'b0, address, 0, value);
endtask

// protocol monitor
logic        ack_before;
logic        req_before;
bit          reg_reset_recent;
logic [31:0] rdata_before;
int          reg_reset_edges;

initial begin
    ack_before = 1'b0;
    req_before = 1'b0;
    reg_reset_recent = 1'b0;
    rdata_before = '0;
    reg_reset_edges = 0;
end

// sampled at the falling edge: a rising reg_ack needs the request seen at the edge before,
// and reg_ack falls only once the request has gone
always @(negedge reg_clk)
    if (started)
        monitor_port();

function automatic void monitor_port();
    if (!reg_rst_n)
        reg_reset_edges++;
    else
        reg_reset_edges = 0;
    if (reg_reset_edges >= 2 && (reg_ack || reg_rdata != '0))
        fail($sformatf("register port in reset shows ack %0d, rdata %08h", reg_ack, reg_rdata));
    if (reg_rst_n && reg_reset_edges == 0 && !reg_reset_recent) begin
        if (reg_ack && !ack_before && !req_before)
            fail("reg_ack rose without a request");
        if (!reg_ack && ack_before && req_before)
            fail("reg_ack fell while reg_req was high");
        if (reg_ack && ack_before && reg_rdata != rdata_before)
            fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", rdata_before, reg_rdata));
    end
    reg_reset_recent = !reg_rst_n;
    ack_before = reg_ack;
    req_before = reg_req;
    rdata_before = reg_rdata;
endfunction

// every readable register once, each checked against the model
task automatic check_registers();
    reg_check(REG_ID);
    reg_check(REG_CONTROL);
    reg_check(REG_COMMAND);
    reg_check(REG_READ_DELAY);
    reg_check(REG_WINDOW);
    reg_check(REG_THRESHOLD);
    reg_check(REG_SEQUENCER);
    reg_check(REG_REF_ERRORS);
    for (int link = 0; link < LINKS; link++) begin
        reg_check(REG_OFFSET + 4 * link);
        reg_check(REG_LAST_ID + 4 * link);
    end
    reg_check(REG_MBIST_CONTROL);
    reg_check(REG_MBIST_FAIL);
endtask

task automatic check_counters();
    for (int link = 0; link < LINKS; link++)
        for (int kind = 0; kind < 4; kind++)
            reg_check(REG_ERRORS + 16 * link + 4 * kind);
    reg_check(REG_REF_ERRORS);
endtask

task automatic clear_counters();
    for (int link = 0; link < LINKS; link++)
        for (int kind = 0; kind < 4; kind++)
            reg_write(REG_ERRORS + 16 * link + 4 * kind, 0);
    reg_write(REG_REF_ERRORS, 0);
endtask

// a counter whose events have all been sure since its last clear must read exactly
function automatic void expect_exact_counters();
    for (int link = 0; link < LINKS; link++)
        for (int kind = 0; kind < 4; kind++)
            if (count_sure[link][kind] != count_any[link][kind])
                fail($sformatf("bench: ERRORS[%0d][%0d] not exact (%0d to %0d)", link, kind,
                               count_sure[link][kind], count_any[link][kind]));
endfunction
