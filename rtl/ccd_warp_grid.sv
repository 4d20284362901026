module ccd_warp_grid (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        load_req,
  input  logic [7:0]  load_addr,

  input  logic        write_req,
  input  logic [7:0]  write_addr,
  input  logic [63:0] write_data,
  output logic        write_grant,

  input  logic        read_req,
  input  logic [7:0]  read_addr,
  output logic        read_grant,

  output logic [63:0] rd_data
);

  logic        access;
  logic        write;
  logic [7:0]  addr;
  logic        read_half_q;
  logic [63:0] lower_data;
  logic [63:0] upper_data;

  // knot load first, then knot write, then register read
  assign write_grant = write_req && !load_req;
  assign read_grant = read_req && !load_req && !write_req;

  assign access = load_req || write_req || read_req;
  assign write = write_grant;
  assign addr = load_req ? load_addr : (write_req ? write_addr : read_addr);

  // the half of the last read selects the output until the next read
  always_ff @(posedge clk) begin
    if (access && !write) begin
      read_half_q <= addr[7];
    end
  end

  ccd_sram_sp u_half0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (access && !addr[7]),
    .we      (write),
    .addr    (addr[6:0]),
    .wdata   (write_data),
    .rdata   (lower_data)
  );

  ccd_sram_sp u_half1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (access && addr[7]),
    .we      (write),
    .addr    (addr[6:0]),
    .wdata   (write_data),
    .rdata   (upper_data)
  );

  assign rd_data = read_half_q ? upper_data : lower_data;

endmodule
