// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam int CONTROLS = 16;
  localparam realtime CLK_PERIOD = 1.25;
  localparam realtime PCLK_PERIOD = 10.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'bx;
  logic presetn = 1'bx;

  // Inputs idle, data unknown
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = 'x;
  logic [31:0]  apb_pwdata = 'x;

  wire          job_ready;
  wire          m_axi_arvalid;
  wire          m_axi_rready;
  wire          apb_pready;
  wire          apb_pslverr;
  wire [31:0]   apb_prdata;
  wire [3:0]    desc_valid;
  wire [3:0]    prm_req_ready;
  wire [3:0]    prm_rsp_valid;

  trr dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .scan_en         (1'b0),
    .scan_in         ('x),
    .scan_out        (),
    .job_valid       (1'b0),
    .job_ready       (job_ready),
    .job_data        ('x),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (1'b1),
    .m_axi_araddr    (),
    .m_axi_arid      (),
    .m_axi_arlen     (),
    .m_axi_arsize    (),
    .m_axi_arburst   (),
    .m_axi_rvalid    (1'b0),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rdata     ('x),
    .m_axi_rid       ('x),
    .m_axi_rresp     ('x),
    .m_axi_rlast     ('x),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .desc0_valid     (desc_valid[0]),
    .desc0_ready     (1'b1),
    .desc0_data      (),
    .prm0_req_valid  (1'b0),
    .prm0_req_ready  (prm_req_ready[0]),
    .prm0_req_addr   ('x),
    .prm0_rsp_valid  (prm_rsp_valid[0]),
    .prm0_rsp_data   (),
    .prm0_free_valid (1'b0),
    .prm0_free_slot  ('x),
    .desc1_valid     (desc_valid[1]),
    .desc1_ready     (1'b1),
    .desc1_data      (),
    .prm1_req_valid  (1'b0),
    .prm1_req_ready  (prm_req_ready[1]),
    .prm1_req_addr   ('x),
    .prm1_rsp_valid  (prm_rsp_valid[1]),
    .prm1_rsp_data   (),
    .prm1_free_valid (1'b0),
    .prm1_free_slot  ('x),
    .desc2_valid     (desc_valid[2]),
    .desc2_ready     (1'b1),
    .desc2_data      (),
    .prm2_req_valid  (1'b0),
    .prm2_req_ready  (prm_req_ready[2]),
    .prm2_req_addr   ('x),
    .prm2_rsp_valid  (prm_rsp_valid[2]),
    .prm2_rsp_data   (),
    .prm2_free_valid (1'b0),
    .prm2_free_slot  ('x),
    .desc3_valid     (desc_valid[3]),
    .desc3_ready     (1'b1),
    .desc3_data      (),
    .prm3_req_valid  (1'b0),
    .prm3_req_ready  (prm_req_ready[3]),
    .prm3_req_addr   ('x),
    .prm3_rsp_valid  (prm_rsp_valid[3]),
    .prm3_rsp_data   (),
    .prm3_free_valid (1'b0),
    .prm3_free_slot  ('x),
    .pt_in           ('x),
    .pt_out          ()
  );

  // Clocks, pclk at a random phase
  realtime pclk_phase;
  initial begin
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end
  initial begin
    pclk_phase = $urandom_range(999) * PCLK_PERIOD / 1000.0;
    #(pclk_phase);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // Control outputs by the reset that defines them
  string names [CONTROLS] = '{"job_ready", "m_axi_arvalid", "m_axi_rready",
    "desc0_valid", "desc1_valid", "desc2_valid", "desc3_valid",
    "prm0_req_ready", "prm1_req_ready", "prm2_req_ready", "prm3_req_ready",
    "prm0_rsp_valid", "prm1_rsp_valid", "prm2_rsp_valid", "prm3_rsp_valid",
    "apb_pready"};
  wire [CONTROLS-1:0] controls = {apb_pready, prm_rsp_valid, prm_req_ready, desc_valid,
                                  m_axi_rready, m_axi_arvalid, job_ready};
  bit clk_side_defined = 1'b0;
  bit apb_side_defined = 1'b0;
  bit pslverr_defined = 1'b0;
  bit enable_written = 1'b0;
  int samples = 0;
  int unknown = 0;
  int early_ready = 0;

  // Sample every control output eight times a clk cycle
  initial begin
    forever begin
      #(CLK_PERIOD / 8);
      samples++;
      for (int index = 0; index < CONTROLS; index++) begin
        bit defined;
        defined = index == CONTROLS - 1 ? apb_side_defined : clk_side_defined;
        if (defined && $isunknown(controls[index])) begin
          if (unknown < 10) $display("four_state: %s is %b at %.3f ns", names[index], controls[index], $realtime);
          unknown++;
        end
      end
      if (clk_side_defined && !enable_written && job_ready === 1'b1) begin
        if (early_ready == 0) $display("four_state: job_ready is 1 at %.3f ns, before CTRL.enable was written", $realtime);
        early_ready++;
      end
      if (pslverr_defined && $isunknown(apb_pslverr)) begin
        if (unknown < 10) $display("four_state: apb_pslverr is %b at %.3f ns", apb_pslverr, $realtime);
        unknown++;
      end
    end
  end

  // One APB access
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waits;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? data : 'x;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 32);
    $display("four_state: APB %s 0x%03h after %0d cycles: pready %b, pslverr %b, prdata 0x%08h",
             write ? "write" : "read", address, waits, apb_pready, apb_pslverr, apb_prdata);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_paddr <= 'x;
    apb_pwdata <= 'x;
  endtask

  // Reset sequence
  // The design's assertions are held off until the reset has reached the slices, because
  // before it their disable condition is unknown.
  realtime reset_start;
  initial begin
    $assertoff(0, dut);
    #0.001;
    reset_start = 3.0 + $urandom_range(1000) / 100.0;
    #(reset_start);
    rst_n = 1'b0;
    presetn = 1'b0;
    $display("four_state: pclk phase %.3f ns, both resets fall at %.3f ns", pclk_phase, $realtime);
    #0.001;
    clk_side_defined = 1'b1;
    apb_side_defined = 1'b1;
    @(posedge pclk);
    #0.001;
    pslverr_defined = 1'b1;
  end
  initial begin
    wait (rst_n === 1'b0);
    repeat (2) @(posedge clk);
    #0.001;
    $asserton(0, dut);
  end

  // Release each reset after its minimum length
  initial begin
    wait (rst_n === 1'b0);
    #(2 * CLK_PERIOD);
    rst_n = 1'b1;
    $display("four_state: rst_n rises at %.3f ns", $realtime);
  end
  initial begin
    wait (presetn === 1'b0);
    #(2 * PCLK_PERIOD);
    presetn = 1'b1;
    $display("four_state: presetn rises at %.3f ns", $realtime);

    // Let the configuration copy land, then enable and read back
    #300;
    $display("four_state: job_ready is %b before the enable", job_ready);
    enable_written = 1'b1;
    apb_access(1'b1, 12'h000, 32'h1);
    apb_access(1'b0, 12'h010, 'x);
    apb_access(1'b0, 12'h024, 'x);
    apb_access(1'b1, 12'h024, 32'h0);
    #200;
    $display("four_state: job_ready is %b after the enable", job_ready);
    $display("four_state: %0d samples, %0d unknown control values, %0d with job_ready before the enable", samples, unknown, early_ready);
    if (unknown != 0 || early_ready != 0) begin
      $error("four_state: control outputs wrong after reset");
    end
    $display("four_state: simulation done");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5000;
    $fatal(1, "four_state: time-out at %.3f ns", $realtime);
  end

endmodule
