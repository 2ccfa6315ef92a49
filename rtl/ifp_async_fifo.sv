// Asynchronous FIFO between two clock domains. The words are held in registers
// on the write clock and read through a multiplexer on the read clock, under
// the write pointer as seen through a synchronizer, so a word is never read
// before it has been stable for two read clock edges. Each half has its own
// asynchronous reset and a synchronous clear that returns its pointer to zero.
// Every word and each pointer has its own clock gate, so a FIFO without
// traffic clocks only its pointer synchronizers.
module ifp_async_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  input  logic                     scan_en,

  input  logic                     wr_clk,
  input  logic                     wr_sync_clk,
  input  logic                     wr_rst_n,
  input  logic                     wr_clear,
  input  logic                     wr_push,
  input  logic [WIDTH-1:0]         wr_data,
  output logic [$clog2(DEPTH):0]   wr_level,

  input  logic                     rd_clk,
  input  logic                     rd_rst_n,
  input  logic                     rd_clear,
  input  logic                     rd_pop,
  output logic                     rd_valid,
  output logic [WIDTH-1:0]         rd_data
);

  localparam int ADDR = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] words;

  logic [ADDR:0]    wr_count;
  logic [ADDR:0]    wr_count_next;
  logic [ADDR:0]    wr_gray;
  logic [ADDR:0]    rd_gray_seen;

  logic [ADDR:0]    rd_count;
  logic [ADDR:0]    rd_count_next;
  logic [ADDR:0]    rd_gray;
  logic [ADDR:0]    wr_gray_seen;

  logic             wr_pointer_clk;
  logic             rd_pointer_clk;
  logic [DEPTH-1:0] word_clk;

  function automatic logic [ADDR:0] to_gray(input logic [ADDR:0] count);
    return count ^ (count >> 1);
  endfunction

  function automatic logic [ADDR:0] from_gray(input logic [ADDR:0] gray);
    logic [ADDR:0] count;
    for (int i = 0; i <= ADDR; i++) begin
      count[i] = ^(gray >> i);
    end
    return count;
  endfunction

  // write half
  assign wr_count_next = wr_count + 1'b1;

  ifp_clock_gate u_wr_pointer_gate (
    .clk      (wr_clk),
    .enable   (wr_push || wr_clear),
    .scan_en  (scan_en),
    .gated_clk(wr_pointer_clk)
  );

  always_ff @(posedge wr_pointer_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_count <= '0;
      wr_gray  <= '0;
    end else if (wr_clear) begin
      wr_count <= '0;
      wr_gray  <= '0;
    end else begin
      wr_count <= wr_count_next;
      wr_gray  <= to_gray(wr_count_next);
    end
  end

  // words, each loaded through its own gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    ifp_clock_gate u_gate (
      .clk      (wr_clk),
      .enable   (wr_push && wr_count[ADDR-1:0] == ADDR'(i)),
      .scan_en  (scan_en),
      .gated_clk(word_clk[i])
    );

    always_ff @(posedge word_clk[i]) begin
      words[i] <= wr_data;
    end
  end

  // The read pointer synchronizer may run on a gated copy of the write
  // clock, while the words and the write pointer take their own gates from
  // the write clock itself, so that no sink is behind two gates.
  ifp_sync #(.WIDTH(ADDR + 1)) u_rd_pointer_sync (
    .clk  (wr_sync_clk),
    .rst_n(wr_rst_n),
    .d    (rd_gray),
    .q    (rd_gray_seen)
  );

  assign wr_level = wr_count - from_gray(rd_gray_seen);

  // read half
  assign rd_count_next = rd_count + 1'b1;

  ifp_clock_gate u_rd_pointer_gate (
    .clk      (rd_clk),
    .enable   (rd_pop || rd_clear),
    .scan_en  (scan_en),
    .gated_clk(rd_pointer_clk)
  );

  always_ff @(posedge rd_pointer_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_count <= '0;
      rd_gray  <= '0;
    end else if (rd_clear) begin
      rd_count <= '0;
      rd_gray  <= '0;
    end else begin
      rd_count <= rd_count_next;
      rd_gray  <= to_gray(rd_count_next);
    end
  end

  ifp_sync #(.WIDTH(ADDR + 1)) u_wr_pointer_sync (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (wr_gray),
    .q    (wr_gray_seen)
  );

  assign rd_valid = !rd_clear && rd_gray != wr_gray_seen;
  assign rd_data  = words[rd_count[ADDR-1:0]];

endmodule
