// puv_quadrant pins, idle until a bench drives them
logic         core_clk = 1'b0;
logic         core_rst_n = 1'b0;
logic         link_a_valid = 1'b0;
logic [63:0]  link_a_data = '0;
logic         link_b_valid = 1'b0;
logic [63:0]  link_b_data = '0;
logic         rd_start = 1'b0;
logic [11:0]  rd_xing = '0;
logic         rd_clear = 1'b0;
logic [11:0]  cfg_offset_a = '0;
logic [11:0]  cfg_offset_b = '0;
logic         win_valid = 1'b0;
logic [6:0]   win_lo = '0;
logic [6:0]   win_hi = '0;
logic         mbist_en = 1'b0;
logic [8:0]   mbist_addr = '0;
logic [2:0]   mbist_op = '0;
logic         mbist_data = 1'b0;
logic [2:0]   mbist_bg = '0;
logic         mbist_cmp = 1'b0;
// scan, SCAN_PORTS wide as in the netlist
logic         scan_en = 1'b0;
logic         test_mode = 1'b0;
logic [`SCAN_PORTS-1:0] scan_in = '0;
wire          hist_valid;
wire          hist_pass;
wire  [639:0] hist_count;
wire          stat_filled;
wire  [7:0]   stat_err;
wire  [1:0]   stat_hdr_valid;
wire  [23:0]  stat_hdr_id;
wire  [3:0]   mbist_fail;
wire  [`SCAN_PORTS-1:0] scan_out;

puv_quadrant dut (.*);
