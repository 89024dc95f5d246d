// =============================================================================
// rtmr_regspace.sv - register space arbiter and SRAM
// =============================================================================

module rtmr_regspace (
  input  logic             clk,
  input  logic             rst_n,

  // Ring entry, any word
  input  logic             ring_request,
  input  logic             ring_write,
  input  logic [7:0]       ring_address,
  input  logic [31:0]      ring_write_data,
  output logic             ring_grant,
  output logic             ring_read_valid,

  // Sideband engines, each within its own 64 words
  input  logic [3:0]       engine_request,
  input  logic [3:0]       engine_write,
  input  logic [3:0][5:0]  engine_address,
  input  logic [3:0][31:0] engine_write_data,
  output logic [3:0]       engine_grant,
  output logic [3:0]       engine_read_valid,

  output logic [31:0]      read_data
);

  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [31:0] sram_write_data;
  logic        ring_read_q;
  logic [3:0]  engine_read_q;

  // Fixed priority, ring first, then engines 0 to 3
  always_comb begin
    ring_grant      = ring_request;
    engine_grant    = '0;
    sram_enable     = 1'b1;
    sram_write      = ring_write;
    sram_address    = ring_address;
    sram_write_data = ring_write_data;
    if (!ring_request) begin
      sram_enable = 1'b0;
      for (int e = 3; e >= 0; e--) begin
        if (engine_request[e]) begin
          engine_grant    = 4'b0001 << e;
          sram_enable     = 1'b1;
          sram_write      = engine_write[e];
          sram_address    = {2'(e), engine_address[e]};
          sram_write_data = engine_write_data[e];
        end
      end
    end
  end

  // Read data follows the access by one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_read_q   <= 1'b0;
      engine_read_q <= '0;
    end else begin
      ring_read_q   <= ring_grant && !ring_write;
      engine_read_q <= engine_grant & ~engine_write;
    end
  end

  assign ring_read_valid   = ring_read_q;
  assign engine_read_valid = engine_read_q;

  rtmr_regspace_ram u_ram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (read_data)
  );

endmodule
