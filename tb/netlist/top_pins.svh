// puv_top pins, idle until a bench drives them
logic         core_clk = 1'b0;
logic         core_rst_n = 1'b0;
logic         reg_clk = 1'b0;
logic         reg_rst_n = 1'b0;
logic         link_a0_valid = 1'b0;
logic [63:0]  link_a0_data = '0;
logic         link_b0_valid = 1'b0;
logic [63:0]  link_b0_data = '0;
logic         link_a1_valid = 1'b0;
logic [63:0]  link_a1_data = '0;
logic         link_b1_valid = 1'b0;
logic [63:0]  link_b1_data = '0;
logic         link_a2_valid = 1'b0;
logic [63:0]  link_a2_data = '0;
logic         link_b2_valid = 1'b0;
logic [63:0]  link_b2_data = '0;
logic         link_a3_valid = 1'b0;
logic [63:0]  link_a3_data = '0;
logic         link_b3_valid = 1'b0;
logic [63:0]  link_b3_data = '0;
logic         reg_req = 1'b0;
logic         reg_we = 1'b0;
logic [15:0]  reg_addr = '0;
logic [31:0]  reg_wdata = '0;
// scan, SCAN_PORTS wide as in the netlist
logic         scan_en = 1'b0;
logic         test_mode = 1'b0;
logic [`SCAN_PORTS-1:0] scan_in = '0;
wire          veto_valid;
wire  [47:0]  veto_word;
wire          reg_ack;
wire  [31:0]  reg_rdata;
wire  [`SCAN_PORTS-1:0] scan_out;

puv_top dut (.*);
