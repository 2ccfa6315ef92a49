`timescale 1ns / 1ps

// Port rules of the spectrum stream, the AHB-Lite slave and the frame stream
module ifp_tb_protocol (
  input logic        clk_bus,
  input logic        checks_on,
  input logic        rst_ref_n,
  input logic        rst_fab_n,
  input logic        frm_tready,
  input logic [31:0] spc_tdata,
  input logic [7:0]  spc_tuser,
  input logic        spc_tvalid,
  input logic        spc_tlast,
  input logic        spc_tready,
  input logic        ahb_hsel,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hready,
  input logic        ahb_hreadyout,
  input logic        ahb_hresp
);

  // Reset ages in bus clock edges
  int ref_low_edges = 0;
  int ref_high_edges = 0;
  bit ref_long_low = 1'b0;
  int fab_high_edges = 0;

  always @(posedge clk_bus) begin
    if (!rst_ref_n) begin
      ref_low_edges <= ref_low_edges + 1;
      ref_high_edges <= 0;
      ref_long_low <= ref_long_low || ref_low_edges >= 4;
    end else begin
      ref_low_edges <= 0;
      ref_high_edges <= ref_high_edges + 1;
      if (ref_high_edges >= 3) ref_long_low <= 1'b0;
    end
    fab_high_edges <= rst_fab_n ? fab_high_edges + 1 : 0;
  end

  task automatic report(input string rule);
    $display("BENCH FAIL protocol: %s (%0.3f ns)", rule, $realtime);
    $finish;
  endtask

  // Spectrum stream: an offered beat is held until taken, through any core
  // reset. rst_fab_n is the stream's ARESETn and may withdraw it.
  spc_hold: assert property (@(posedge clk_bus) disable iff (!checks_on || !rst_fab_n)
    spc_tvalid && !spc_tready |=> spc_tvalid && $stable(spc_tdata) && $stable(spc_tuser) && $stable(spc_tlast))
    else report("spectrum beat changed or withdrawn before spc_tready took it");

  spc_abort_shape: assert property (@(posedge clk_bus) disable iff (!checks_on)
    spc_tvalid && spc_tuser[3] |-> spc_tlast && spc_tdata == 32'h0)
    else report("abort beat without spc_tlast or with nonzero spc_tdata");

  // AHB-Lite: two-cycle ERROR, zero-wait OKAY for IDLE, ready while in reset
  ahb_error_first: assert property (@(posedge clk_bus) disable iff (!checks_on || !rst_fab_n)
    ahb_hresp && !ahb_hreadyout |=> ahb_hresp && ahb_hreadyout)
    else report("first ERROR cycle not followed by the second");

  ahb_error_second: assert property (@(posedge clk_bus) disable iff (!checks_on || !rst_fab_n)
    ahb_hresp && ahb_hreadyout |-> $past(ahb_hresp && !ahb_hreadyout))
    else report("ERROR with ahb_hreadyout high that did not follow a first ERROR cycle");

  ahb_idle_okay: assert property (@(posedge clk_bus) disable iff (!checks_on || !rst_fab_n)
    ahb_hready && !(ahb_hsel && ahb_htrans[1]) |=> ahb_hreadyout && !ahb_hresp)
    else report("IDLE transfer not answered with a zero-wait OKAY");

  ahb_reset_ready: assert property (@(posedge clk_bus) disable iff (!checks_on)
    !rst_fab_n && $past(!rst_fab_n) |-> ahb_hreadyout && !ahb_hresp)
    else report("ahb_hreadyout low or ahb_hresp high during rst_fab_n");

  // Frame stream closed while the core is in reset or being reset
  frm_closed_fab_reset: assert property (@(posedge clk_bus) disable iff (!checks_on)
    !rst_fab_n |-> !frm_tready)
    else report("frm_tready high during rst_fab_n");

  frm_closed_after_fab_reset: assert property (@(posedge clk_bus) disable iff (!checks_on)
    rst_fab_n && fab_high_edges < 3 |-> !frm_tready)
    else report("frm_tready high less than three clk_fab cycles after rst_fab_n rose");

  // rst_ref_n reaches clk_fab through two registers, so allow four edges
  frm_closed_ref_reset: assert property (@(posedge clk_bus) disable iff (!checks_on)
    !rst_ref_n && ref_low_edges >= 4 |-> !frm_tready)
    else report("frm_tready high while rst_ref_n has been low for four clk_fab cycles");

  frm_closed_after_ref_reset: assert property (@(posedge clk_bus) disable iff (!checks_on)
    rst_ref_n && ref_long_low && ref_high_edges < 3 |-> !frm_tready)
    else report("frm_tready high less than three clk_fab cycles after rst_ref_n rose");

endmodule
