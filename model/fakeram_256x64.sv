// Parameter and cache SRAM model

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] rows [256];

  // Overwrite on write; a write cycle returns the old row on rd_out, as a
  // read-before-write array does, so a capture after a write sees stale data.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        rows[addr_in] <= wd_in;
      end
      rd_out <= rows[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
