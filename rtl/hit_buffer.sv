// Hits of the crossings in flight, kept from the bank read until the mask step
//
// A crossing's hits are written at E3 into the ring entry of its slot and read by the mask in
// cycle E9. Three entries are needed because the crossing two slots later writes at E9, one
// edge before the mask has taken the entry.
module hit_buffer (
    input  logic         clk,
    input  logic         scan_en,

    // write at E3
    input  logic         write_enable,
    input  logic [1:0]   write_slot,
    input  logic [127:0] write_a,
    input  logic [127:0] write_b,

    // read in cycle E9
    input  logic [1:0]   read_slot,
    output logic [127:0] read_a,
    output logic [127:0] read_b
);

    localparam int ENTRIES = 3;

    // ring entries
    for (genvar slot = 0; slot < ENTRIES; slot++) begin : ring
        logic         write_entry;
        logic         entry_clk;
        logic [127:0] stored_a;
        logic [127:0] stored_b;

        assign write_entry = write_enable & (write_slot == 2'(slot));

        puv_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (write_entry),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored_a <= write_a;
            stored_b <= write_b;
        end
    end

    // read select
    always_comb begin
        case (read_slot)
            2'd0: begin
                read_a = ring[0].stored_a;
                read_b = ring[0].stored_b;
            end
            2'd1: begin
                read_a = ring[1].stored_a;
                read_b = ring[1].stored_b;
            end
            default: begin
                read_a = ring[2].stored_a;
                read_b = ring[2].stored_b;
            end
        endcase
    end

endmodule
