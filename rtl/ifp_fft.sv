// 512-point radix-2 decimation-in-frequency FFT in two bank pairs.
// One pair computes a pixel in place, one butterfly a cycle over nine passes,
// while the spectral stage unloads the other pair and nonlin then loads the
// next pixel into it. A pass starts only after the last write of the pass
// before, and it halves its results only when a value it reads lies outside
// -8192 to 8191, so the pixel leaves with the count of halvings as exponent.
module ifp_fft (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_en,
  output logic         busy,

  input  logic         nl_valid,
  output logic         nl_ready,
  input  logic [15:0]  nl_data,
  input  logic         nl_last,
  input  logic [1:0]   nl_pixel,
  input  logic         nl_set,

  output logic [3:0]   bank_a_men,
  output logic [31:0]  bank_a_addr,
  input  logic [127:0] bank_a_rdata,
  output logic [3:0]   bank_b_men,
  output logic [31:0]  bank_b_addr,
  output logic [127:0] bank_b_wdata,

  output logic         tw_rd_en,
  output logic [7:0]   tw_addr,
  input  logic [31:0]  tw_rdata,

  output logic         ul_valid,
  output logic         ul_set,
  output logic [1:0]   ul_pixel,
  output logic [3:0]   ul_exp,
  input  logic         ul_rd_en,
  input  logic [8:0]   ul_bin,
  output logic [31:0]  ul_rdata,
  input  logic         ul_release,

  input  logic         tw_hold,
  output logic         fft_idle
);

  typedef enum logic [2:0] {
    PAIR_EMPTY,
    PAIR_LOADING,
    PAIR_LOADED,
    PAIR_COMPUTING,
    PAIR_DONE
  } pair_state_t;

  // A pass is 256 read cycles and a drain of the loop latency (7 cycles).
  localparam logic [8:0] PASS_LAST_STEP = 9'd262;
  localparam logic [3:0] LAST_PASS = 4'd8;

  function automatic logic outside(input logic [15:0] value);
    outside = (signed'(value) < -16'sd8192) || (signed'(value) > 16'sd8191);
  endfunction

  // Row of the upper point of a butterfly, whose address is the index with a
  // zero inserted at the span bit
  function automatic logic [7:0] top_row(input logic [7:0] index, input logic [7:0] low_mask);
    top_row = (index & ~low_mask) | ((index & low_mask) >> 1);
  endfunction

  // Butterfly of a step. Pass s takes the step count rotated right by s, so
  // the 2^s butterflies that share a twiddle follow each other and the
  // twiddle is read once for them.
  function automatic logic [7:0] butterfly_index(input logic [7:0] count, input logic [3:0] shift);
    logic [15:0] doubled;
    doubled = {count, count} >> shift;
    butterfly_index = doubled[7:0];
  endfunction

  // Pair bookkeeping
  pair_state_t pair_state [2];
  pair_state_t pair_state_next [2];
  logic [1:0]  pair_set;
  logic [3:0]  pair_pixel;
  logic [1:0]  pair_peak;
  logic [7:0]  pair_exponent;
  logic        load_pair;
  logic        load_pair_next;
  logic        compute_pair;
  logic        unload_pair;
  logic        unload_pair_next;

  // Load. The load opening is registered from the next pair state, so it is
  // low in reset and nl_ready cannot complete a transfer there.
  logic [8:0]  load_index;
  logic [8:0]  load_point;
  logic        load_open;
  logic        load_take;
  logic        load_outside;

  // Sample i goes to address (i + 256) mod 512
  assign load_point   = {~load_index[8], load_index[7:0]};
  assign nl_ready     = clk_en && load_open;
  assign load_take    = nl_valid && nl_ready;
  assign load_outside = outside(nl_data);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_index <= '0;
    end else if (load_take) begin
      load_index <= nl_last ? 9'd0 : load_index + 9'd1;
    end
  end

  // Engine sequencing
  logic       engine_active;
  logic       engine_pair;
  logic [3:0] pass;
  logic [8:0] step;
  logic       pass_end;
  logic       pixel_end;
  logic       start_wanted;
  logic       start;

  assign pass_end     = engine_active && (step == PASS_LAST_STEP);
  assign pixel_end    = pass_end && (pass == LAST_PASS);
  assign start_wanted = (pair_state[compute_pair] == PAIR_LOADED) && !tw_hold;

  // A start also waits for fft_idle to fall, so no twiddle read is issued
  // within two cycles of a cycle in which fft_idle was high.
  assign start = start_wanted && !fft_idle && (!engine_active || pixel_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_active <= 1'b0;
      engine_pair   <= 1'b0;
      compute_pair  <= 1'b0;
      pass          <= '0;
      step          <= '0;
    end else if (start) begin
      engine_active <= 1'b1;
      engine_pair   <= compute_pair;
      compute_pair  <= ~compute_pair;
      pass          <= '0;
      step          <= '0;
    end else if (pixel_end) begin
      engine_active <= 1'b0;
      step          <= '0;
    end else if (pass_end) begin
      pass <= pass + 4'd1;
      step <= '0;
    end else if (engine_active) begin
      step <= step + 9'd1;
    end
  end

  // Span of the pass and its low-bit mask
  logic [8:0] span;
  logic [7:0] low_mask;

  assign span     = 9'h100 >> pass;
  assign low_mask = 8'(span - 9'd1);

  // Block exponent. The last result of a pass sits in the write registers in
  // the cycle of pass_end, so its peak is taken from write_peak there.
  logic       peak_seen;
  logic       write_peak;
  logic       peak_next;
  logic       pass_shift;
  logic [3:0] exponent;

  assign peak_next = peak_seen || write_peak;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_seen  <= 1'b0;
      pass_shift <= 1'b0;
      exponent   <= '0;
    end else if (start) begin
      peak_seen  <= 1'b0;
      pass_shift <= pair_peak[compute_pair];
      exponent   <= 4'(pair_peak[compute_pair]);
    end else if (pass_end && !pixel_end) begin
      peak_seen  <= 1'b0;
      pass_shift <= peak_next;
      exponent   <= exponent + 4'(peak_next);
    end else if (write_peak) begin
      peak_seen <= 1'b1;
    end
  end

  // Read address generation
  logic       read_issue;
  logic [7:0] read_index;
  logic [7:0] read_top;
  logic [7:0] read_bottom;
  logic       read_parity;
  logic [7:0] read_row_even;
  logic [7:0] read_row_odd;
  logic [1:0] read_men;
  logic [1:0] stage_swap;
  logic [3:0] top_select;
  logic [3:0] bottom_select;
  logic [5:1] stage_valid;
  logic [7:0] group_mask;
  logic       twiddle_new;

  assign read_issue  = engine_active && !step[8];
  assign read_index  = butterfly_index(step[7:0], pass);
  assign group_mask  = 8'(9'h0ff >> (4'd8 - pass));
  assign twiddle_new = (step[7:0] & group_mask) == '0;
  assign read_top    = top_row(read_index, low_mask);
  assign read_bottom = read_top | span[8:1];
  assign read_parity = ^read_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_men      <= '0;
      read_row_even <= '0;
      read_row_odd  <= '0;
      tw_rd_en      <= 1'b0;
      tw_addr       <= '0;
      stage_swap    <= '0;
      stage_valid   <= '0;
      top_select    <= '0;
      bottom_select <= '0;
    end else begin
      read_men      <= {read_issue && engine_pair, read_issue && !engine_pair};
      tw_rd_en      <= read_issue && twiddle_new;
      stage_valid   <= {stage_valid[4:1], |read_men};
      stage_swap    <= {stage_swap[0], read_parity};
      top_select    <= 4'b0001 << {engine_pair, stage_swap[1]};
      bottom_select <= 4'b0001 << {engine_pair, !stage_swap[1]};
      if (read_issue) begin
        read_row_even <= read_parity ? read_bottom : read_top;
        read_row_odd  <= read_parity ? read_top : read_bottom;
        tw_addr       <= read_index << pass;
      end
    end
  end

  // Butterfly
  logic [31:0] top_result;
  logic [31:0] bottom_result;

  ifp_fft_butterfly u_butterfly (
    .clk          (clk),
    .bank_rdata   (bank_a_rdata),
    .top_select   (top_select),
    .bottom_select(bottom_select),
    .twiddle      (tw_rdata),
    .shift        (pass_shift),
    .top_result   (top_result),
    .bottom_result(bottom_result)
  );

  // Write address generation, in the same butterfly order as the reads
  logic [7:0] write_index;
  logic [7:0] write_top;
  logic [7:0] write_bottom;
  logic       write_parity;
  logic       write_outside;

  assign write_top     = top_row(butterfly_index(write_index, pass), low_mask);
  assign write_bottom  = write_top | span[8:1];
  assign write_parity  = ^write_index;
  assign write_outside = outside(top_result[15:0]) || outside(top_result[31:16])
                      || outside(bottom_result[15:0]) || outside(bottom_result[31:16]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      write_peak  <= 1'b0;
    end else begin
      write_peak <= stage_valid[5] && write_outside;
      if (stage_valid[5]) begin
        write_index <= write_index + 8'd1;
      end
    end
  end

  // Port B registers, one set per bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_write
    localparam logic BANK_PAIR = 1'(bank / 2);
    localparam logic BANK_PARITY = 1'(bank % 2);

    logic        write_hit;
    logic        load_hit;
    logic        holds_top;
    logic        men_q;
    logic [7:0]  addr_q;
    logic [31:0] data_q;

    assign write_hit = stage_valid[5] && (engine_pair == BANK_PAIR);
    assign load_hit  = load_take && (load_pair == BANK_PAIR) && (^load_point == BANK_PARITY);
    assign holds_top = (write_parity == BANK_PARITY);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        men_q  <= 1'b0;
        addr_q <= '0;
        data_q <= '0;
      end else begin
        men_q <= write_hit || load_hit;
        if (write_hit) begin
          addr_q <= holds_top ? write_top : write_bottom;
          data_q <= holds_top ? top_result : bottom_result;
        end else if (load_hit) begin
          addr_q <= load_point[8:1];
          data_q <= {16'h0000, nl_data};
        end
      end
    end

    assign bank_b_men[bank]            = men_q;
    assign bank_b_addr[8*bank +: 8]    = addr_q;
    assign bank_b_wdata[32*bank +: 32] = data_q;
  end

  // Pair state
  assign ul_valid = (pair_state[unload_pair] == PAIR_DONE);

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pair_state_next[p] = pair_state[p];
      if (load_take && (load_pair == 1'(p))) begin
        pair_state_next[p] = nl_last ? PAIR_LOADED : PAIR_LOADING;
      end
      if (start && (compute_pair == 1'(p))) begin
        pair_state_next[p] = PAIR_COMPUTING;
      end
      if (pixel_end && (engine_pair == 1'(p))) begin
        pair_state_next[p] = PAIR_DONE;
      end
      if (ul_release && ul_valid && (unload_pair == 1'(p))) begin
        pair_state_next[p] = PAIR_EMPTY;
      end
    end
    load_pair_next   = load_pair ^ (load_take && nl_last);
    unload_pair_next = unload_pair ^ (ul_release && ul_valid);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        pair_state[p] <= PAIR_EMPTY;
      end
      load_pair   <= 1'b0;
      unload_pair <= 1'b0;
      load_open   <= 1'b0;
    end else begin
      pair_state  <= pair_state_next;
      load_pair   <= load_pair_next;
      unload_pair <= unload_pair_next;
      load_open   <= (pair_state_next[load_pair_next] == PAIR_EMPTY)
                  || (pair_state_next[load_pair_next] == PAIR_LOADING);
    end
  end

  // Pixel tags and block peaks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_set      <= '0;
      pair_pixel    <= '0;
      pair_peak     <= '0;
      pair_exponent <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (load_take && (load_pair == 1'(p))) begin
          pair_peak[p] <= load_outside || ((pair_state[p] == PAIR_LOADING) && pair_peak[p]);
          if (nl_last) begin
            pair_set[p]          <= nl_set;
            pair_pixel[2*p +: 2] <= nl_pixel;
          end
        end
        if (pixel_end && (engine_pair == 1'(p))) begin
          pair_exponent[4*p +: 4] <= exponent;
        end
      end
    end
  end

  // Unload port
  logic [7:0] unload_row;
  logic [1:0] unload_bank_q1;
  logic [1:0] unload_bank_q2;

  assign ul_set   = pair_set[unload_pair];
  assign ul_pixel = pair_pixel[2*unload_pair +: 2];
  assign ul_exp   = pair_exponent[4*unload_pair +: 4];

  // Bin k sits at address bitrev9(k), so its row is k[7:0] reversed.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_unload_row
    assign unload_row[bit_index] = ul_bin[7 - bit_index];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_bank_q1 <= '0;
      unload_bank_q2 <= '0;
    end else begin
      if (ul_rd_en) begin
        unload_bank_q1 <= {unload_pair, ^ul_bin};
      end
      unload_bank_q2 <= unload_bank_q1;
    end
  end

  assign ul_rdata = bank_a_rdata[32*unload_bank_q2 +: 32];

  // Port A: the spectral stage owns the finished pair, the butterfly the other.
  // The select sits behind the registers, because the unload read must reach
  // the bank in the cycle of ul_rd_en to return data two cycles later.
  for (genvar bank = 0; bank < 4; bank++) begin : g_read
    localparam logic BANK_PAIR = 1'(bank / 2);
    localparam logic BANK_PARITY = 1'(bank % 2);

    logic unload_owns;

    assign unload_owns = ul_valid && (unload_pair == BANK_PAIR);
    assign bank_a_men[bank] = unload_owns ? ul_rd_en && (^ul_bin == BANK_PARITY) : read_men[BANK_PAIR];
    assign bank_a_addr[8*bank +: 8] = unload_owns ? unload_row : (BANK_PARITY ? read_row_odd : read_row_even);
  end

  // Twiddle window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_idle <= 1'b0;
    end else begin
      fft_idle <= tw_hold && !engine_active;
    end
  end

  // Clock gate request
  assign busy = engine_active || ul_valid || (|bank_b_men) || start_wanted
             || (fft_idle != (tw_hold && !engine_active));

endmodule
