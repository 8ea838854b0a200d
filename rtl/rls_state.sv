// RLS state store: 192 records of 160 bits in five 256x32 SRAMs, one port shared by three users.
// The engine always wins the port. A restart clear writes one record per free cycle, and an AHB
// snapshot read waits for a cycle that neither the engine nor a clear uses. A read of word 0 copies
// the whole record into the snapshot; words 1 to 4 come from it while it holds the pair asked for.

module rls_state (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,

  // engine, served in the cycle presented
  input  logic         st_req,
  input  logic         st_we,
  input  logic [7:0]   st_addr,
  input  logic [159:0] st_wdata,
  output logic [143:0] st_rdata,

  // restart
  input  logic         clear_start,
  output logic         clearing,
  input  logic [15:0]  cfg_p0,

  // AHB read-back
  input  logic         snap_req,
  input  logic [12:2]  snap_addr,
  output logic         snap_ack,
  output logic [31:0]  snap_data
);

  localparam logic [7:0] LAST_PAIR = 8'd191;

  logic [7:0]   clear_pair;
  logic         snap_wait;
  logic [7:0]   snap_pair;
  logic [2:0]   snap_word;
  logic         snap_held;
  logic [7:0]   held_pair;
  logic [2:0]   snap_return;
  logic [159:0] snapshot;
  logic [159:0] rdata;
  logic         clear_write;
  logic         snap_read;
  logic [15:0]  p0;

  // port 0 arbitration
  assign clear_write = clearing & ~st_req;
  assign snap_read = snap_wait & ~st_req & ~clearing;
  assign p0 = (cfg_p0 == 16'd0) ? 16'd1 : cfg_p0;

  logic         port_en;
  logic         port_we;
  logic [7:0]   port_addr;
  logic [159:0] port_wdata;

  always_comb begin
    port_en = st_req | clear_write | snap_read;
    port_we = st_req ? st_we : clear_write;
    port_addr = snap_pair;
    port_wdata = {32'd0, p0, p0, 96'd0};
    if (st_req) begin
      port_addr = st_addr;
      port_wdata = st_wdata;
    end else if (clearing) begin
      port_addr = clear_pair;
    end
  end

  for (genvar macro = 0; macro < 5; macro++) begin : gen_macro
    sram_256x32 u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_mode (scan_mode),
      .scan_en   (scan_en),
      .en        (port_en),
      .we        (port_we),
      .addr      (port_addr),
      .wdata     (port_wdata[32*macro +: 32]),
      .rdata     (rdata[32*macro +: 32])
    );
  end

  assign st_rdata = rdata[143:0];

  // restart clear, pairs 0 to 191
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_pair <= '0;
    end else if (clear_start) begin
      clearing <= 1'b1;
      clear_pair <= '0;
    end else if (clear_write) begin
      clear_pair <= clear_pair + 8'd1;
      if (clear_pair == LAST_PAIR) begin
        clearing <= 1'b0;
      end
    end
  end

  // snapshot requests
  logic snap_hit;

  assign snap_hit = snap_held & (snap_addr[12:5] == held_pair) & (snap_addr[4:2] != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_wait <= 1'b0;
      snap_return <= '0;
      snap_held <= 1'b0;
      snap_ack <= 1'b0;
    end else begin
      snap_return <= {snap_return[1:0], snap_read};
      snap_ack <= (snap_req & snap_hit) | snap_return[2];
      if (snap_req & ~snap_hit) begin
        snap_wait <= 1'b1;
      end else if (snap_read) begin
        snap_wait <= 1'b0;
      end
      if (snap_return[2]) begin
        snap_held <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snap_req) begin
      snap_pair <= snap_addr[12:5];
      snap_word <= snap_addr[4:2];
    end
  end

  // The snapshot takes a clock only when a record returns.
  logic snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk  (clk),
    .en   (snap_return[2]),
    .te   (scan_en),
    .gclk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= rdata;
    held_pair <= snap_pair;
  end

  always_comb begin
    case (snap_word)
      3'd0: snap_data = snapshot[31:0];
      3'd1: snap_data = snapshot[63:32];
      3'd2: snap_data = snapshot[95:64];
      3'd3: snap_data = snapshot[127:96];
      default: snap_data = snapshot[159:128];
    endcase
  end

endmodule
