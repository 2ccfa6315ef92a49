// Port select for a memory that ingest writes and one other unit reads
module ifp_shared_port #(
  parameter int ADDR_WIDTH = 9,
  parameter int DATA_WIDTH = 64,
  parameter bit SET        = 1'b0
) (
  input  logic                  write_en,
  input  logic                  write_set,
  input  logic                  writer_clk_en,
  input  logic [ADDR_WIDTH-1:0] write_addr,
  input  logic [DATA_WIDTH-1:0] write_data,

  input  logic                  read_en,
  input  logic                  read_set,
  input  logic                  reader_clk_en,
  input  logic [ADDR_WIDTH-1:0] read_addr,

  output logic                  men,
  output logic                  wen,
  output logic [ADDR_WIDTH-1:0] addr,
  output logic [DATA_WIDTH-1:0] wdata
);

  logic write_request;
  logic read_request;

  // A request counts only in a cycle whose edge its unit will see. A request
  // left standing behind a closed unit gate would otherwise repeat, and a
  // stale write would take the port from the other user.
  assign write_request = write_en && write_set == SET && writer_clk_en;
  assign read_request  = read_en && read_set == SET && reader_clk_en;

  assign men   = write_request || read_request;
  assign wen   = write_request;
  assign addr  = write_request ? write_addr : read_addr;
  assign wdata = write_data;

endmodule
