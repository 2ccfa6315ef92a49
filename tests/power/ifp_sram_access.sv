`timescale 1ns / 1ps

// Accesses of each SRAM macro, counted at its pins
package ifp_sram_access;

  longint window_reads[string];
  longint window_writes[string];
  longint run_reads[string];
  longint run_writes[string];
  int ports[string];

  bit run_open = 1'b0;
  bit window_open = 1'b0;

  // The macro's wrapper names it: u_fft0 in ...dut.u_fft0.u_macro.u_count_a
  // on the RTL, and in ...dut.\u_fft0.u_macro .u_count_a on a flat netlist
  function automatic string owner(input string path);
    string parts[$];
    string part;
    string name;
    part = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == ".") begin
        parts.push_back(part);
        part = "";
      end else begin
        part = {part, string'(path[i])};
      end
    end
    parts.push_back(part);
    name = "";
    for (int i = 1; i < parts.size(); i++) begin
      if (parts[i].substr(0, 6) == "u_macro") begin
        part = parts[i - 1];
        for (int j = 0; j < part.len(); j++) begin
          if (part[j] != "\\" && part[j] != " ") name = {name, string'(part[j])};
        end
      end
    end
    return name;
  endfunction

  function automatic void enrol(input string name);
    if (!ports.exists(name)) begin
      ports[name] = 0;
      window_reads[name] = 0;
      window_writes[name] = 0;
      run_reads[name] = 0;
      run_writes[name] = 0;
    end
    ports[name]++;
  endfunction

endpackage

// One port of a macro. An access is a rising edge at the macro's clock pin
// with MEN high and REN or WEN high.
module ifp_sram_access_count (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren
);

  string name;

  initial begin
    name = ifp_sram_access::owner($sformatf("%m"));
    ifp_sram_access::enrol(name);
  end

  always @(posedge clk) begin
    if (men === 1'b1 && ren === 1'b1) begin
      if (ifp_sram_access::run_open) ifp_sram_access::run_reads[name]++;
      if (ifp_sram_access::window_open) ifp_sram_access::window_reads[name]++;
    end
    if (men === 1'b1 && wen === 1'b1) begin
      if (ifp_sram_access::run_open) ifp_sram_access::run_writes[name]++;
      if (ifp_sram_access::window_open) ifp_sram_access::window_writes[name]++;
    end
  end

endmodule
