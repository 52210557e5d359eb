// Top whose job_ready comes from a register without reset

module trr (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,
  input  logic          scan_en,
  input  logic [39:0]   scan_in,
  output logic [39:0]   scan_out,
  input  logic          job_valid,
  output logic          job_ready,
  input  logic [63:0]   job_data,
  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  output logic [39:0]   m_axi_araddr,
  output logic [7:0]    m_axi_arid,
  output logic [7:0]    m_axi_arlen,
  output logic [2:0]    m_axi_arsize,
  output logic [1:0]    m_axi_arburst,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,
  input  logic [255:0]  m_axi_rdata,
  input  logic [7:0]    m_axi_rid,
  input  logic [1:0]    m_axi_rresp,
  input  logic          m_axi_rlast,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  output logic          desc0_valid,
  input  logic          desc0_ready,
  output logic [63:0]   desc0_data,
  input  logic          prm0_req_valid,
  output logic          prm0_req_ready,
  input  logic [8:0]    prm0_req_addr,
  output logic          prm0_rsp_valid,
  output logic [127:0]  prm0_rsp_data,
  input  logic          prm0_free_valid,
  input  logic [4:0]    prm0_free_slot,
  output logic          desc1_valid,
  input  logic          desc1_ready,
  output logic [63:0]   desc1_data,
  input  logic          prm1_req_valid,
  output logic          prm1_req_ready,
  input  logic [8:0]    prm1_req_addr,
  output logic          prm1_rsp_valid,
  output logic [127:0]  prm1_rsp_data,
  input  logic          prm1_free_valid,
  input  logic [4:0]    prm1_free_slot,
  output logic          desc2_valid,
  input  logic          desc2_ready,
  output logic [63:0]   desc2_data,
  input  logic          prm2_req_valid,
  output logic          prm2_req_ready,
  input  logic [8:0]    prm2_req_addr,
  output logic          prm2_rsp_valid,
  output logic [127:0]  prm2_rsp_data,
  input  logic          prm2_free_valid,
  input  logic [4:0]    prm2_free_slot,
  output logic          desc3_valid,
  input  logic          desc3_ready,
  output logic [63:0]   desc3_data,
  input  logic          prm3_req_valid,
  output logic          prm3_req_ready,
  input  logic [8:0]    prm3_req_addr,
  output logic          prm3_rsp_valid,
  output logic [127:0]  prm3_rsp_data,
  input  logic          prm3_free_valid,
  input  logic [4:0]    prm3_free_slot,
  input  logic [319:0]  pt_in,
  output logic [319:0]  pt_out
);

  // Outputs held at 0 by the reset
  logic ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b0;
    end
  end

  // Job ready from a register that no reset reaches
  logic job_ready_q;

  always_ff @(posedge clk) begin
    job_ready_q <= job_ready_q;
  end

  assign job_ready = job_ready_q;
  assign m_axi_arvalid = ready_q;
  assign m_axi_rready = ready_q;
  assign {desc0_valid, desc1_valid, desc2_valid, desc3_valid} = {4{ready_q}};
  assign {prm0_req_ready, prm1_req_ready, prm2_req_ready, prm3_req_ready} = {4{ready_q}};
  assign {prm0_rsp_valid, prm1_rsp_valid, prm2_rsp_valid, prm3_rsp_valid} = {4{ready_q}};
  assign apb_pready = presetn;
  assign apb_pslverr = 1'b0;

endmodule
