// The ingest unit as the sets see it: the commit ORed with the take in the
// reference, and the planted mutation alone in the other
module ingest_reference (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          clk_en,
  output logic          busy,
  output logic          waiting,
  input  logic          in_valid,
  input  logic [63:0]   in_data,
  input  logic          in_last,
  output logic          in_ready,
  input  logic          set_idx,
  input  logic          set_free,
  output logic          set_take,
  output logic          set_commit,
  output logic          set_drop,
  output logic          ct_wr_en,
  output logic          ct_wr_set,
  output logic [8:0]    ct_addr,
  output logic [63:0]   ct_wdata,
  output logic          pos_wr_en,
  output logic [8:0]    pos_addr,
  output logic [31:0]   pos_wdata,
  output logic          cal_wr_en,
  output logic          cal_wr_set,
  output logic [8:0]    cal_addr,
  output logic [63:0]   cal_wdata,
  output logic [1:0]    ctx_band,
  output logic [31:0]   ctx_seq,
  output logic [127:0]  ctx_a2,
  output logic [127:0]  ctx_c,
  output logic [127:0]  ctx_mean,
  output logic          drop_event
);

  logic commit;

  ifp_ingest u_ingest (.*, .set_commit(commit));

  // The plain variant leaves the take out, so that the proof is seen to fail
`ifdef PLAIN_REFERENCE
  assign set_commit = commit;
`else
  assign set_commit = commit || set_take;
`endif

endmodule

module ingest_mutated (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          clk_en,
  output logic          busy,
  output logic          waiting,
  input  logic          in_valid,
  input  logic [63:0]   in_data,
  input  logic          in_last,
  output logic          in_ready,
  input  logic          set_idx,
  input  logic          set_free,
  output logic          set_take,
  output logic          set_commit,
  output logic          set_drop,
  output logic          ct_wr_en,
  output logic          ct_wr_set,
  output logic [8:0]    ct_addr,
  output logic [63:0]   ct_wdata,
  output logic          pos_wr_en,
  output logic [8:0]    pos_addr,
  output logic [31:0]   pos_wdata,
  output logic          cal_wr_en,
  output logic          cal_wr_set,
  output logic [8:0]    cal_addr,
  output logic [63:0]   cal_wdata,
  output logic [1:0]    ctx_band,
  output logic [31:0]   ctx_seq,
  output logic [127:0]  ctx_a2,
  output logic [127:0]  ctx_c,
  output logic [127:0]  ctx_mean,
  output logic          drop_event
);

  ifp_ingest_mutated u_ingest (.*);

endmodule
