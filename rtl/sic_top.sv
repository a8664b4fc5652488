// Six-beam joint interference canceller.
module sic_top #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  output logic         axi_clk_out,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [51:0]  scan_in,
  output logic [51:0]  scan_out,

  // BEAM SAMPLES AND RESIDUALS
  input  logic [5:0]   beam_in_valid,
  output logic [5:0]   beam_in_ready,
  input  logic [191:0] beam_in_data,
  output logic [5:0]   res_out_valid,
  input  logic [5:0]   res_out_ready,
  output logic [191:0] res_out_data,

  // DESCRIPTORS AND REPLICA
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,
  input  logic         rep_valid,
  output logic         rep_ready,
  input  logic         rep_last,
  input  logic [63:0]  rep_data,

  // AXI4-LITE
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

endmodule
