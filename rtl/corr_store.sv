// Correlation store: two banks of 16 chirps x 16 receivers, 96 bits a word, in three 512x32 macros
// side by side. Correlator writes always take port 0; a despreader read is granted in a cycle without
// a write and returns its data three cycles later.
module corr_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic        wr_en,
    input  logic [8:0]  wr_addr,
    input  logic [95:0] wr_data,
    input  logic        rd_req,
    input  logic [8:0]  rd_addr,
    output logic        rd_grant,
    output logic        rd_valid,
    output logic [95:0] rd_data
);

  logic       port_en;
  logic [8:0] port_addr;
  logic [1:0] read_pending;

  assign rd_grant = rd_req & ~wr_en;
  assign port_en = wr_en | rd_req;
  assign port_addr = wr_en ? wr_addr : rd_addr;

  for (genvar macro = 0; macro < 3; macro++) begin : word_slice
    sram_512x32 u_sram (
        .clk(clk),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .en(port_en),
        .we(wr_en),
        .addr(port_addr),
        .wdata(wr_data[32 * macro +: 32]),
        .rdata(rd_data[32 * macro +: 32])
    );
  end

  // Read data valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 2'b00;
      rd_valid <= 1'b0;
    end else begin
      read_pending <= {read_pending[0], rd_grant};
      rd_valid <= read_pending[1];
    end
  end

endmodule
