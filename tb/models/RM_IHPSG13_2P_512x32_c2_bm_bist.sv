// Behavioural model of the two-port 512x32 macro, with the BIST_EN access rule and planted faults

// Pin events of all macro instances, read by the benches
package macro_pin_events;

    // ports that sample BIST_EN high, two per macro
    int bist_ports = 0;

    // ports that have sampled a falling BIST_EN
    int bist_falls = 0;

    // same-address write and read at one edge, through the two ports
    int conflicts = 0;

endpackage

module RM_IHPSG13_2P_512x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [8:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [8:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM,
    input  logic        B_CLK,
    input  logic        B_MEN,
    input  logic        B_WEN,
    input  logic        B_REN,
    input  logic [8:0]  B_ADDR,
    input  logic [31:0] B_DIN,
    input  logic        B_DLY,
    output logic [31:0] B_DOUT,
    input  logic [31:0] B_BM,
    input  logic        B_BIST_CLK,
    input  logic        B_BIST_EN,
    input  logic        B_BIST_MEN,
    input  logic        B_BIST_WEN,
    input  logic        B_BIST_REN,
    input  logic [8:0]  B_BIST_ADDR,
    input  logic [31:0] B_BIST_DIN,
    input  logic [31:0] B_BIST_BM
);

    logic [31:0] memory [0:511];

    // planted faults
    // +fault_macro=u_quad1.u_bank_b.u_ram0 +fault_kind=stuck1_bit7, and up to three more with
    // +fault_macro2 to 4 and +fault_kind2 to 4. The kinds are stuckV_bitN and short_bitsI_J in
    // the cells, and readA_stuckV_bitN or readB_stuckV_bitN in one port's sense amplifier. A
    // sense amplifier fault shows only on reads from the array through its own port, and not
    // on the word that a write returns in the same access.
    logic [31:0] stuck_mask;
    logic [31:0] stuck_value;
    logic [31:0] short_mask;
    logic [31:0] sense_a_mask;
    logic [31:0] sense_a_value;
    logic [31:0] sense_b_mask;
    logic [31:0] sense_b_value;

    // netlists may flatten the hierarchy into escaped names, or join it with slashes or
    // underscores, so both names are compared with every separator made an underscore
    function automatic string plain(string name);
        string result;
        result = "";
        for (int k = 0; k < name.len(); k++)
            if (name[k] == "." || name[k] == "/")
                result = {result, "_"};
            else if (name[k] != "\\" && name[k] != " ")
                result = {result, name.substr(k, k)};
        return result;
    endfunction

    // Each level of the wanted name must appear in this instance's name, in order and on
    // separator bounds. Levels may lie apart, since a netlist flattener can put a prefix on an
    // escaped name (u_quad2.u_u_bank_a.u_ram1).
    function automatic bit names_this(string wanted);
        string here;
        string level;
        int    from;
        int    size;
        bit    found;
        here = plain($sformatf("%m"));
        from = 0;
        level = "";
        for (int k = 0; k <= wanted.len(); k++) begin
            if (k < wanted.len() && wanted[k] != "." && wanted[k] != "/") begin
                level = {level, wanted.substr(k, k)};
                continue;
            end
            size = level.len();
            if (size == 0) return 0;
            found = 0;
            for (int start = from; start + size <= here.len() && !found; start++) begin
                if (here.substr(start, start + size - 1) == level
                    && (start == 0 || here[start - 1] == "_")
                    && (start + size == here.len() || here[start + size] == "_")) begin
                    found = 1;
                    from = start + size;
                end
            end
            if (!found) return 0;
            level = "";
        end
        return 1;
    endfunction

    task automatic plant(string macro_arg, string kind_arg);
        string macro_name;
        string kind;
        int    value;
        int    first;
        int    second;
        if (!$value$plusargs({macro_arg, "=%s"}, macro_name)) return;
        if (!names_this(macro_name)) return;
        if (!$value$plusargs({kind_arg, "=%s"}, kind)) begin
            $error("%m: %s without %s", macro_arg, kind_arg);
            return;
        end
        if (kind.len() > 10 && kind.substr(0, 4) == "stuck" && kind.substr(6, 9) == "_bit") begin
            value = kind.substr(5, 5).atoi();
            first = kind.substr(10, kind.len() - 1).atoi();
            stuck_mask[first[4:0]] = 1'b1;
            stuck_value[first[4:0]] = value[0];
        end else if (kind.len() > 16 && kind.substr(0, 3) == "read" && kind.substr(5, 10) == "_stuck"
                     && kind.substr(12, 15) == "_bit" && (kind[4] == "A" || kind[4] == "B")) begin
            value = kind.substr(11, 11).atoi();
            first = kind.substr(16, kind.len() - 1).atoi();
            if (kind[4] == "A") begin
                sense_a_mask[first[4:0]] = 1'b1;
                sense_a_value[first[4:0]] = value[0];
            end else begin
                sense_b_mask[first[4:0]] = 1'b1;
                sense_b_value[first[4:0]] = value[0];
            end
        end else if (kind.len() > 12 && kind.substr(0, 9) == "short_bits") begin
            second = -1;
            for (int k = 10; k < kind.len(); k++)
                if (kind[k] == "_")
                    second = k;
            if (second < 0) begin
                $error("%m: unknown fault kind %s", kind);
                return;
            end
            first = kind.substr(10, second - 1).atoi();
            second = kind.substr(second + 1, kind.len() - 1).atoi();
            short_mask[first[4:0]] = 1'b1;
            short_mask[second[4:0]] = 1'b1;
        end else begin
            $error("%m: unknown fault kind %s", kind);
            return;
        end
        $display("%m: fault %s planted", kind);
    endtask

    initial begin
        stuck_mask = '0;
        stuck_value = '0;
        short_mask = '0;
        sense_a_mask = '0;
        sense_a_value = '0;
        sense_b_mask = '0;
        sense_b_value = '0;
        plant("fault_macro", "fault_kind");
        plant("fault_macro2", "fault_kind2");
        plant("fault_macro3", "fault_kind3");
        plant("fault_macro4", "fault_kind4");
    end

    // shorted cells both store the AND of the bits written to them
    function automatic logic [31:0] stored(logic [31:0] word);
        logic [31:0] result;
        result = (word & ~stuck_mask) | (stuck_value & stuck_mask);
        if (short_mask != '0) begin
            if ((word & short_mask) != short_mask)
                result = result & ~short_mask;
            result = (result & ~stuck_mask) | (stuck_value & stuck_mask);
        end
        return result;
    endfunction

    // a word read from the array through a port's sense amplifiers
    function automatic logic [31:0] sensed(logic [31:0] word, logic [31:0] mask, logic [31:0] value);
        return (word & ~mask) | (value & mask);
    endfunction

    // pins selected by BIST_EN
    logic        a_clk;
    logic        a_men;
    logic        a_wen;
    logic        a_ren;
    logic [8:0]  a_addr;
    logic [31:0] a_din;
    logic [31:0] a_bm;
    logic        b_clk;
    logic        b_men;
    logic        b_wen;
    logic        b_ren;
    logic [8:0]  b_addr;
    logic [31:0] b_din;
    logic [31:0] b_bm;

    assign a_clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
    assign a_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
    assign a_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
    assign a_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
    assign a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    assign a_din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
    assign a_bm   = A_BIST_EN ? A_BIST_BM   : A_BM;
    assign b_clk  = B_BIST_EN ? B_BIST_CLK  : B_CLK;
    assign b_men  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
    assign b_wen  = B_BIST_EN ? B_BIST_WEN  : B_WEN;
    assign b_ren  = B_BIST_EN ? B_BIST_REN  : B_REN;
    assign b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    assign b_din  = B_BIST_EN ? B_BIST_DIN  : B_DIN;
    assign b_bm   = B_BIST_EN ? B_BIST_BM   : B_BM;

    // access on either pin set, for the BIST_EN rule; the first edges, while pin registers
    // without a reset still hold their power-up values, are not judged
    localparam int SETTLE_EDGES = 24;
    logic a_access;
    logic b_access;

    assign a_access = (A_MEN && (A_REN || A_WEN)) || (A_BIST_MEN && (A_BIST_REN || A_BIST_WEN));
    assign b_access = (B_MEN && (B_REN || B_WEN)) || (B_BIST_MEN && (B_BIST_REN || B_BIST_WEN));

    // port A
    int          a_edges;
    logic        a_bist_last;
    logic        a_access_last;
    logic        a_after_change;
    logic [31:0] a_dout;

    initial begin
        a_edges = 0;
        a_bist_last = 1'b0;
        a_access_last = 1'b0;
        a_after_change = 1'b0;
    end

    always @(posedge a_clk) begin
        if (a_edges < SETTLE_EDGES)
            a_edges++;
        if (a_edges >= SETTLE_EDGES && A_BIST_EN != a_bist_last && (a_access || a_access_last))
            $error("%m: port A access in the cycle before or at a change of A_BIST_EN");
        if (a_edges >= SETTLE_EDGES && a_after_change && a_access)
            $error("%m: port A access in the cycle after a change of A_BIST_EN");
        if (a_edges >= SETTLE_EDGES && A_BIST_EN !== a_bist_last) begin
            if (A_BIST_EN === 1'b1)
                macro_pin_events::bist_ports++;
            else if (a_bist_last === 1'b1) begin
                macro_pin_events::bist_ports--;
                macro_pin_events::bist_falls++;
            end
        end
        a_after_change <= (A_BIST_EN != a_bist_last);
        a_bist_last <= A_BIST_EN;
        a_access_last <= a_access;

        if (a_men && (a_wen || a_ren) && A_DLY !== 1'b1)
            $error("%m: A_DLY is not tied to 1");
        if (a_men && a_wen) begin
            memory[a_addr] <= stored((memory[a_addr] & ~a_bm) | (a_din & a_bm));
            if (a_ren)
                a_dout <= stored((memory[a_addr] & ~a_bm) | (a_din & a_bm));
        end else if (a_men && a_ren) begin
            // No conflict handling in the macro: a read meeting a write of the other port is
            // undefined, so the model returns corrupt data and stops the run.
            if (b_men && b_wen && b_addr == a_addr && B_BIST_EN == A_BIST_EN) begin
                a_dout <= sensed(~memory[a_addr], sense_a_mask, sense_a_value);
                macro_pin_events::conflicts++;
                $error("%m: port A read and port B write of address %0d at one edge", a_addr);
            end else
                a_dout <= sensed(memory[a_addr], sense_a_mask, sense_a_value);
        end
    end

    // port B
    int          b_edges;
    logic        b_bist_last;
    logic        b_access_last;
    logic        b_after_change;
    logic [31:0] b_dout;

    initial begin
        b_edges = 0;
        b_bist_last = 1'b0;
        b_access_last = 1'b0;
        b_after_change = 1'b0;
    end

    always @(posedge b_clk) begin
        if (b_edges < SETTLE_EDGES)
            b_edges++;
        if (b_edges >= SETTLE_EDGES && B_BIST_EN != b_bist_last && (b_access || b_access_last))
            $error("%m: port B access in the cycle before or at a change of B_BIST_EN");
        if (b_edges >= SETTLE_EDGES && b_after_change && b_access)
            $error("%m: port B access in the cycle after a change of B_BIST_EN");
        if (b_edges >= SETTLE_EDGES && B_BIST_EN !== b_bist_last) begin
            if (B_BIST_EN === 1'b1)
                macro_pin_events::bist_ports++;
            else if (b_bist_last === 1'b1) begin
                macro_pin_events::bist_ports--;
                macro_pin_events::bist_falls++;
            end
        end
        b_after_change <= (B_BIST_EN != b_bist_last);
        b_bist_last <= B_BIST_EN;
        b_access_last <= b_access;

        if (b_men && (b_wen || b_ren) && B_DLY !== 1'b1)
            $error("%m: B_DLY is not tied to 1");
        if (b_men && b_wen) begin
            memory[b_addr] <= stored((memory[b_addr] & ~b_bm) | (b_din & b_bm));
            if (b_ren)
                b_dout <= stored((memory[b_addr] & ~b_bm) | (b_din & b_bm));
        end else if (b_men && b_ren) begin
            if (a_men && a_wen && a_addr == b_addr && A_BIST_EN == B_BIST_EN) begin
                b_dout <= sensed(~memory[b_addr], sense_b_mask, sense_b_value);
                macro_pin_events::conflicts++;
                $error("%m: port B read and port A write of address %0d at one edge", b_addr);
            end else
                b_dout <= sensed(memory[b_addr], sense_b_mask, sense_b_value);
        end
    end

    assign A_DOUT = a_dout;
    assign B_DOUT = b_dout;

endmodule
