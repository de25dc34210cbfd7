// ----------------------------------------------------------------------------
// gse_env.sv : gse with the response rule of the fetch port
// ----------------------------------------------------------------------------
module gse_env (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,

  input  logic         qry_valid,
  output logic         qry_ready,
  input  logic         qry_last,
  input  logic [255:0] qry_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic         res_last,
  output logic [63:0]  res_data,

  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic [47:0]  mem_req_data,

  input  logic         mem_rsp_valid,
  output logic         mem_rsp_ready,
  input  logic [8:0]   mem_rsp_tag,
  input  logic [1:0]   mem_rsp_beat,
  input  logic [255:0] mem_rsp_data,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp
);

  // Beats still owed, by tag. A response beat reaches the engine only if its
  // request was taken and the beat has not yet arrived, and the router drops
  // everything while core_rst_n is low.
  logic [3:0] owed [512];
  logic       rsp_owed;
  logic [8:0] req_tag;
  logic [3:0] req_beats;

  assign req_tag   = mem_req_data[47:39];
  assign req_beats = 4'((5'd2 << mem_req_data[38:37]) - 5'd1);
  assign rsp_owed  = mem_rsp_valid & core_rst_n & owed[mem_rsp_tag][mem_rsp_beat];

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      for (int t = 0; t < 512; t++)
        owed[t] <= '0;
    end else begin
      if (mem_req_valid && mem_req_ready)
        owed[req_tag] <= owed[req_tag] | req_beats;
      if (rsp_owed && mem_rsp_ready)
        owed[mem_rsp_tag][mem_rsp_beat] <= 1'b0;
    end
  end

  gse u_gse (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .qry_valid      (qry_valid),
    .qry_ready      (qry_ready),
    .qry_last       (qry_last),
    .qry_data       (qry_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_last       (res_last),
    .res_data       (res_data),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (mem_req_ready),
    .mem_req_data   (mem_req_data),
    .mem_rsp_valid  (rsp_owed),
    .mem_rsp_ready  (mem_rsp_ready),
    .mem_rsp_tag    (mem_rsp_tag),
    .mem_rsp_beat   (mem_rsp_beat),
    .mem_rsp_data   (mem_rsp_data),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

endmodule
