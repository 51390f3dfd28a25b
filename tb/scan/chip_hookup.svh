// Chip pins for the scan testbenches

localparam int Chains = 8;

logic clk = 1'b0;
logic smp_clk = 1'b0;
logic tck = 1'b0;
logic rst_n = 1'b1;
logic smp_rst_n = 1'b1;
logic trst_n = 1'b1;
logic tms = 1'b1;
logic tdi = 1'b0;
logic test_mode = 1'b1;
logic scan_en = 1'b1;
logic [15:0] smp_data = '0;
logic [3:0] smp_tag = '0;
logic [Chains-1:0] scan_in = '0;
wire [Chains-1:0] scan_out;
wire rpt_clk;
wire rpt_valid;
wire [15:0] rpt_data;
wire tdo;

courser_chip dut (
  .clk(clk),
  .rst_n(rst_n),
  .smp_clk(smp_clk),
  .smp_rst_n(smp_rst_n),
  .smp_data(smp_data),
  .smp_tag(smp_tag),
  .rpt_clk(rpt_clk),
  .rpt_valid(rpt_valid),
  .rpt_data(rpt_data),
  .tck(tck),
  .tms(tms),
  .tdi(tdi),
  .tdo(tdo),
  .trst_n(trst_n),
  .test_mode(test_mode),
  .scan_en(scan_en),
  .scan_in(scan_in),
  .scan_out(scan_out)
);
