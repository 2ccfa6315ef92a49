// AHB-Lite register file and the fabric half of the twiddle bridge. We decode
// each address phase into registered responses, so a register access completes
// with no wait state and every bus output comes from a flop. A twiddle access
// is passed to the core as held data with a toggle request and its data phase
// waits for the toggle answer. The address-phase registers and the response
// state are reset by the pin, so that an access in the first cycle after reset
// is taken and held until the register file has left its synchronized reset.
module ifp_ahb_regs #(
  parameter logic [3:0] METAL_REVISION = 4'd0
) (
  input  logic        scan_en,

  input  logic        clk_fab,
  input  logic        rst_fab_pin_n,
  input  logic        fab_rst_n,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  input  logic        core_hold,
  output logic        run,
  output logic        rate_low,
  output logic        tw_hold,
  output logic [8:0]  k0_band0,
  output logic [8:0]  k0_band1,
  output logic        k0_toggle,

  input  logic        fft_idle,
  input  logic        rate_is_low,
  input  logic        drop_toggle,
  input  logic        tile_toggle,

  output logic        tw_req_toggle,
  output logic [7:0]  tw_req_addr,
  output logic [31:0] tw_req_wdata,
  output logic        tw_req_write,
  input  logic        tw_ack_toggle,
  input  logic [31:0] tw_ack_rdata,
  input  logic        tw_ack_error
);

  // ID: bits 31:4 are fixed, bits 3:0 are the metal revision
  localparam logic [27:0] ID_FIXED = 28'h1F9_0010;

  // register index, address bits 4:2
  localparam logic [2:0] INDEX_ID         = 3'd0;
  localparam logic [2:0] INDEX_CTRL       = 3'd1;
  localparam logic [2:0] INDEX_STATUS     = 3'd2;
  localparam logic [2:0] INDEX_IRQ_STATUS = 3'd3;
  localparam logic [2:0] INDEX_IRQ_ENABLE = 3'd4;
  localparam logic [2:0] INDEX_DROP_COUNT = 3'd5;
  localparam logic [2:0] INDEX_TILE_COUNT = 3'd6;
  localparam logic [2:0] INDEX_BAND_START = 3'd7;

  // write strobes
  localparam int STROBE_CTRL       = 0;
  localparam int STROBE_IRQ_STATUS = 1;
  localparam int STROBE_IRQ_ENABLE = 2;
  localparam int STROBE_DROP_COUNT = 3;
  localparam int STROBE_BAND_START = 4;

  // The core copy of BAND_START is held data without an answer, so we leave at
  // least this many clk_fab cycles between two updates. It covers a clock
  // switch (8 clk_half cycles) and three clk_half edges of the core capture.
  localparam logic [4:0] K0_GAP = 5'd24;

  // After TW_HOLD rises, TW_OPEN stays low until an fft_idle sampled under the
  // new hold can have come back, because a stale 1 from before a short clear
  // would open the window while the FFT restarts. The trip is at most about
  // 265 ns: the hold crossing (8.3 ns), five clk_core edges at low rate for the
  // synchronizer with one missed edge, the FFT gate enable and fft_idle
  // (83.3 ns), a clock switch of 8 clk_half cycles (133.3 ns), the fft_idle
  // crossing (8.3 ns) and three clk_fab edges of its synchronizer.
  localparam logic [4:0] TW_ROUND_TRIP = 5'd28;

  typedef enum logic [2:0] {
    PHASE_READY,
    PHASE_HOLD,
    PHASE_ERROR,
    PHASE_TW_SEND,
    PHASE_TW_WAIT
  } phase_t;

  phase_t      phase;
  phase_t      phase_next;

  // address phase
  logic        request;
  logic        live_word;
  logic        live_reg;
  logic        live_tw;

  logic        held_reg;
  logic        held_tw;
  logic        held_write;
  logic [7:0]  held_index;

  logic        take_live;
  logic        take_held;
  logic        start;
  logic        access_reg;
  logic        access_tw;
  logic        access_write;
  logic [7:0]  access_index;
  logic        start_reg;
  logic        start_tw;
  logic        start_error;

  logic [4:0]  write_strobe;
  logic [4:0]  write_strobe_next;
  logic [31:0] read_value;
  logic [3:0]  metal_revision;
  logic        tw_answered;
  logic        hreadyout_next;
  logic        hresp_next;

  // register file
  logic [2:0]  ctrl;
  logic [2:0]  ctrl_next;
  logic [1:0]  irq_status;
  logic [1:0]  irq_status_next;
  logic [1:0]  irq_enable;
  logic [1:0]  irq_enable_next;
  logic [15:0] drop_count;
  logic [15:0] drop_count_next;
  logic [15:0] tile_count;
  logic [15:0] tile_count_next;
  logic [17:0] band_start;
  logic [17:0] band_start_next;
  logic        tw_open_next;
  logic        tw_hold_rise;
  logic        tw_restart;
  logic [4:0]  tw_wait;

  // crossings
  logic        fft_idle_seen;
  logic        rate_is_low_seen;
  logic        drop_seen;
  logic        drop_last;
  logic        tile_seen;
  logic        tile_last;
  logic        tw_ack_seen;
  logic        drop_event;
  logic        tile_event;

  logic        k0_pending;
  logic [4:0]  k0_wait;
  logic        k0_send;

  // gated clocks of registers that load only on events
  logic        held_clk;
  logic        read_clk;
  logic        band_clk;
  logic        drop_clk;
  logic        tile_clk;
  logic        k0_clk;
  logic        tw_address_clk;
  logic        tw_data_clk;
  logic        load_read;
  logic        tw_data_load;

  // address phase decode
  assign request   = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign live_word = ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'b00;
  assign live_reg  = live_word && ahb_haddr[15:5] == '0;
  assign live_tw   = live_word && ahb_haddr[15:10] == 6'b000001;

  assign take_live = phase == PHASE_READY && request;
  assign take_held = phase == PHASE_HOLD && fab_rst_n;
  assign start     = (take_live && fab_rst_n) || take_held;

  assign access_reg   = take_held ? held_reg   : live_reg;
  assign access_tw    = take_held ? held_tw    : live_tw;
  assign access_write = take_held ? held_write : ahb_hwrite;
  assign access_index = take_held ? held_index : ahb_haddr[9:2];

  // The window is judged on tw_open_next, so a write that clears TW_HOLD on
  // this edge already closes it for the address phase ending on the same edge.
  assign start_reg   = start && access_reg;
  assign start_tw    = start && access_tw && tw_open_next;
  assign start_error = start && !access_reg && !(access_tw && tw_open_next);

  assign tw_answered = tw_ack_seen == tw_req_toggle;

  ifp_clock_gate u_held_gate (
    .clk      (clk_fab),
    .enable   (take_live),
    .scan_en  (scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_fab_pin_n) begin
    if (!rst_fab_pin_n) begin
      held_reg   <= 1'b0;
      held_tw    <= 1'b0;
      held_write <= 1'b0;
      held_index <= '0;
    end else begin
      held_reg   <= live_reg;
      held_tw    <= live_tw;
      held_write <= ahb_hwrite;
      held_index <= ahb_haddr[9:2];
    end
  end

  // data phase
  always_comb begin
    phase_next     = phase;
    hreadyout_next = 1'b1;
    hresp_next     = 1'b0;
    case (phase)
      PHASE_READY,
      PHASE_HOLD: begin
        if (take_live && !fab_rst_n) begin
          phase_next     = PHASE_HOLD;
          hreadyout_next = 1'b0;
        end else if (start_error) begin
          phase_next     = PHASE_ERROR;
          hreadyout_next = 1'b0;
          hresp_next     = 1'b1;
        end else if (start_tw) begin
          phase_next     = PHASE_TW_SEND;
          hreadyout_next = 1'b0;
        end else if (phase == PHASE_HOLD && !take_held) begin
          hreadyout_next = 1'b0;
        end else begin
          phase_next     = PHASE_READY;
        end
      end
      PHASE_ERROR: begin
        phase_next     = PHASE_READY;
        hresp_next     = 1'b1;
      end
      PHASE_TW_SEND: begin
        if (core_hold) begin
          phase_next     = PHASE_ERROR;
          hreadyout_next = 1'b0;
          hresp_next     = 1'b1;
        end else begin
          phase_next     = PHASE_TW_WAIT;
          hreadyout_next = 1'b0;
        end
      end
      PHASE_TW_WAIT: begin
        if (core_hold || (tw_answered && tw_ack_error)) begin
          phase_next     = PHASE_ERROR;
          hreadyout_next = 1'b0;
          hresp_next     = 1'b1;
        end else if (tw_answered) begin
          phase_next     = PHASE_READY;
        end else begin
          hreadyout_next = 1'b0;
        end
      end
      default: begin
        phase_next     = PHASE_READY;
      end
    endcase
  end

  always_comb begin
    write_strobe_next = '0;
    if (start_reg && access_write) begin
      case (access_index[2:0])
        INDEX_CTRL:       write_strobe_next[STROBE_CTRL]       = 1'b1;
        INDEX_IRQ_STATUS: write_strobe_next[STROBE_IRQ_STATUS] = 1'b1;
        INDEX_IRQ_ENABLE: write_strobe_next[STROBE_IRQ_ENABLE] = 1'b1;
        INDEX_DROP_COUNT: write_strobe_next[STROBE_DROP_COUNT] = 1'b1;
        INDEX_BAND_START: write_strobe_next[STROBE_BAND_START] = 1'b1;
        default:          write_strobe_next                    = '0;
      endcase
    end
  end

  // Metal revision: each bit has a TIEHI and a TIELO cell side by side. The
  // parameter picks the one that drives the bit; the other stays in the layout
  // with its output free, so that a change of the metal layers alone can move
  // the bit to the other value.
  for (genvar i = 0; i < 4; i++) begin : g_revision
    logic tie_high;
    logic tie_low;
    sg13g2_tiehi u_tie_high (
      .L_HI(tie_high)
    );
    sg13g2_tielo u_tie_low (
      .L_LO(tie_low)
    );
    assign metal_revision[i] = METAL_REVISION[i] ? tie_high : tie_low;
  end

  // Reads return the value that the register takes on this edge, so a read
  // right behind a write to the same register sees the written value.
  always_comb begin
    case (access_index[2:0])
      INDEX_ID:         read_value = {ID_FIXED, metal_revision};
      INDEX_CTRL:       read_value = {29'd0, ctrl_next};
      INDEX_STATUS:     read_value = {29'd0, rate_is_low_seen, core_hold, tw_open_next};
      INDEX_IRQ_STATUS: read_value = {30'd0, irq_status_next};
      INDEX_IRQ_ENABLE: read_value = {30'd0, irq_enable_next};
      INDEX_DROP_COUNT: read_value = {16'd0, drop_count_next};
      INDEX_TILE_COUNT: read_value = {16'd0, tile_count_next};
      INDEX_BAND_START: read_value = {7'd0, band_start_next[17:9], 7'd0, band_start_next[8:0]};
      default:          read_value = '0;
    endcase
  end

  always_ff @(posedge clk_fab or negedge rst_fab_pin_n) begin
    if (!rst_fab_pin_n) begin
      phase         <= PHASE_READY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      write_strobe  <= '0;
    end else begin
      phase         <= phase_next;
      ahb_hreadyout <= hreadyout_next;
      ahb_hresp     <= hresp_next;
      write_strobe  <= write_strobe_next;
    end
  end

  // read data
  // No register read has a side effect, so we load the read data at the start
  // of every access, writes and errors included. The gate enable then needs
  // the request alone and not the address decode, which comes late from the bus.
  assign load_read = take_live || take_held || (phase == PHASE_TW_WAIT && tw_answered);

  ifp_clock_gate u_read_gate (
    .clk      (clk_fab),
    .enable   (load_read),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_fab_pin_n) begin
    if (!rst_fab_pin_n) begin
      ahb_hrdata <= '0;
    end else if (phase == PHASE_TW_WAIT) begin
      ahb_hrdata <= tw_ack_rdata;
    end else begin
      ahb_hrdata <= read_value;
    end
  end

  // register file
  assign ctrl_next       = write_strobe[STROBE_CTRL] ? ahb_hwdata[2:0] : ctrl;
  assign irq_enable_next = write_strobe[STROBE_IRQ_ENABLE] ? ahb_hwdata[1:0] : irq_enable;
  assign tw_open_next    = ctrl_next[2] && ctrl[2] && tw_wait == '0 && fft_idle_seen && !core_hold;

  // An event in the same cycle as a clearing write keeps its bit set.
  always_comb begin
    irq_status_next = irq_status;
    if (write_strobe[STROBE_IRQ_STATUS]) begin
      irq_status_next = irq_status & ~ahb_hwdata[1:0];
    end
    irq_status_next = irq_status_next | {tile_event, drop_event};
  end

  // A clearing write in the same cycle as a drop wins and the drop is not counted.
  always_comb begin
    drop_count_next = drop_count;
    if (write_strobe[STROBE_DROP_COUNT]) begin
      drop_count_next = '0;
    end else if (drop_event && drop_count != 16'hFFFF) begin
      drop_count_next = drop_count + 1'b1;
    end
  end

  assign tile_count_next = tile_count + {15'd0, tile_event};

  assign band_start_next = write_strobe[STROBE_BAND_START] ? {ahb_hwdata[24:16], ahb_hwdata[8:0]} : band_start;

  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      ctrl       <= '0;
      irq_status <= '0;
      irq_enable <= '0;
      irq        <= 1'b0;
    end else begin
      ctrl       <= ctrl_next;
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq        <= |(irq_status_next & irq_enable_next);
    end
  end

  // counters and BAND_START, each behind its own gate
  ifp_clock_gate u_drop_gate (
    .clk      (clk_fab),
    .enable   (write_strobe[STROBE_DROP_COUNT] || drop_event),
    .scan_en  (scan_en),
    .gated_clk(drop_clk)
  );

  always_ff @(posedge drop_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count_next;
    end
  end

  ifp_clock_gate u_tile_gate (
    .clk      (clk_fab),
    .enable   (tile_event),
    .scan_en  (scan_en),
    .gated_clk(tile_clk)
  );

  always_ff @(posedge tile_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      tile_count <= '0;
    end else begin
      tile_count <= tile_count_next;
    end
  end

  ifp_clock_gate u_band_gate (
    .clk      (clk_fab),
    .enable   (write_strobe[STROBE_BAND_START]),
    .scan_en  (scan_en),
    .gated_clk(band_clk)
  );

  always_ff @(posedge band_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      band_start <= '0;
    end else begin
      band_start <= {ahb_hwdata[24:16], ahb_hwdata[8:0]};
    end
  end

  // twiddle window wait
  // A rate change during the wait adds a clock switch to the trip, so it
  // starts the wait again.
  assign tw_hold_rise = ctrl_next[2] && !ctrl[2];
  assign tw_restart   = tw_hold_rise || (tw_wait != '0 && ctrl_next[1] != ctrl[1]);

  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      tw_wait <= '0;
    end else if (tw_restart) begin
      tw_wait <= TW_ROUND_TRIP;
    end else if (tw_wait != '0) begin
      tw_wait <= tw_wait - 1'b1;
    end
  end

  assign run      = ctrl[0];
  assign rate_low = ctrl[1];
  assign tw_hold  = ctrl[2];

  // status and events from the core
  ifp_sync u_fft_idle_sync (
    .clk  (clk_fab),
    .rst_n(fab_rst_n),
    .d    (fft_idle),
    .q    (fft_idle_seen)
  );

  ifp_sync u_rate_sync (
    .clk  (clk_fab),
    .rst_n(fab_rst_n),
    .d    (rate_is_low),
    .q    (rate_is_low_seen)
  );

  ifp_sync u_drop_sync (
    .clk  (clk_fab),
    .rst_n(fab_rst_n),
    .d    (drop_toggle),
    .q    (drop_seen)
  );

  ifp_sync u_tile_sync (
    .clk  (clk_fab),
    .rst_n(fab_rst_n),
    .d    (tile_toggle),
    .q    (tile_seen)
  );

  ifp_sync u_tw_ack_sync (
    .clk  (clk_fab),
    .rst_n(fab_rst_n),
    .d    (tw_ack_toggle),
    .q    (tw_ack_seen)
  );

  // The core toggles return to 0 in a core reset. We drop every toggle change
  // seen while core_hold is high, so that return is not counted as an event.
  assign drop_event = drop_seen != drop_last && !core_hold;
  assign tile_event = tile_seen != tile_last && !core_hold;

  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      drop_last <= 1'b0;
      tile_last <= 1'b0;
    end else begin
      drop_last <= drop_seen;
      tile_last <= tile_seen;
    end
  end

  // twiddle request
  // The request toggle rests at 0 while core_hold is high, as the core half
  // does after its reset, so no request is left half done.
  assign tw_data_load = phase == PHASE_TW_SEND && !core_hold;

  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      tw_req_toggle <= 1'b0;
    end else if (core_hold) begin
      tw_req_toggle <= 1'b0;
    end else if (tw_data_load) begin
      tw_req_toggle <= !tw_req_toggle;
    end
  end

  ifp_clock_gate u_tw_address_gate (
    .clk      (clk_fab),
    .enable   (start_tw),
    .scan_en  (scan_en),
    .gated_clk(tw_address_clk)
  );

  always_ff @(posedge tw_address_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      tw_req_addr  <= '0;
      tw_req_write <= 1'b0;
    end else begin
      tw_req_addr  <= access_index;
      tw_req_write <= access_write;
    end
  end

  ifp_clock_gate u_tw_data_gate (
    .clk      (clk_fab),
    .enable   (tw_data_load),
    .scan_en  (scan_en),
    .gated_clk(tw_data_clk)
  );

  always_ff @(posedge tw_data_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      tw_req_wdata <= '0;
    end else begin
      tw_req_wdata <= ahb_hwdata;
    end
  end

  // core copy of BAND_START
  // We send the copy again after every core reset, since the core copy is
  // reset with the core and BAND_START is not.
  assign k0_send = k0_pending && k0_wait == '0 && !core_hold;

  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      k0_pending <= 1'b0;
      k0_wait    <= '0;
      k0_toggle  <= 1'b0;
    end else if (core_hold) begin
      k0_pending <= 1'b1;
      k0_wait    <= '0;
      k0_toggle  <= 1'b0;
    end else if (k0_send) begin
      k0_pending <= write_strobe[STROBE_BAND_START];
      k0_wait    <= K0_GAP;
      k0_toggle  <= !k0_toggle;
    end else begin
      k0_pending <= k0_pending || write_strobe[STROBE_BAND_START];
      if (k0_wait != '0) begin
        k0_wait <= k0_wait - 1'b1;
      end
    end
  end

  ifp_clock_gate u_k0_gate (
    .clk      (clk_fab),
    .enable   (k0_send),
    .scan_en  (scan_en),
    .gated_clk(k0_clk)
  );

  always_ff @(posedge k0_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      k0_band0 <= '0;
      k0_band1 <= '0;
    end else begin
      k0_band0 <= band_start[8:0];
      k0_band1 <= band_start[17:9];
    end
  end

endmodule
